.. ------------------------------------------------------------------
.. verification.rst
.. Verification plan of the rlm block
.. ------------------------------------------------------------------

==============================
Hengelo-RLM verification plan
==============================

1 Testbench
===========

The block is verified at its ports by the self-checking testbench ``rlm_tb``
(``tb/rlm_tb.sv``). Its runs are in functional mode, and one of them first takes the
block through shift and capture (section 5). A second testbench, ``rlm_test_tb``
(``tb/rlm_test_tb.sv``), runs the same test-mode sequence on its own. ``rlm_tb`` is written from the
specification (*Hengelo-RLM radio link monitor*) and the interface document
(*Hengelo-RLM interface*), not from the RTL, and it observes ports only. The
expected results come from the bit-exact reference model in ``model/``, which writes
one folder of case files per run into ``tests/cases/``. The testbench reads those
files and checks every record and register value against them.

The testbench is built by Verilator with ``--binary --timing`` and runs from the
repository root, once for each run of section 4. It uses no DPI, writes no file,
overrides no parameter of ``rlm`` and reaches no signal inside it, so the same
testbench runs on the RTL and on the netlists. Its parts are given in the table
below.

======================  ==========================================================
Part                    Function
======================  ==========================================================
Clock generators        dsp_clk, rx_clk and apb_clk with unrelated phases
Reset sequencer         initial reset of all domains, then each ``reset`` command
Element source          drives ``elem_*``, holding each element until it is taken
APB3 master             reads and writes with any number of wait states and
                        PSLVERR
Indication sink         drives ``ind_ready`` in one of three patterns and takes
                        records
Hold monitor            checks the input stop while ``ind_ready`` is held low
Record matcher          compares records in order with the expected segments
Port monitors           check the ports while a domain is in reset or under
                        memory test
Test-mode sequencer     drives ``test_mode``, ``scan_se``, ``scan_clk`` and
                        ``test_occ_sel``, and APB accesses on scan_clk
Watchdog                ends a run that has no verdict within its time limit
======================  ==========================================================

A run passes when its last line is ``BENCH PASS``. Any mismatch prints one line
``BENCH FAIL`` with the reason, the command line being executed and the simulation
time, and ends the run.

1.1 Clocks and modes
--------------------

The clocks are given in the table below. dsp_clk takes its period from the plusarg
``+period_ns``, so that the same testbench runs at any period that the sign-off
command sets. The ``rx_period`` command slows rx_clk for a stretch of a run, which the
rst_apb run does at 53 to 61 ns and at 227 ns (sections 3.12 and 3.13). The
generator reads the period at each rising edge, so a new period begins with a whole
high phase and no pulse is shortened.

=========  =============  ================  ============================
Clock      Period (ns)    First edge (ns)   Source
=========  =============  ================  ============================
dsp_clk    8.695          0.9               ``+period_ns``, else 8.695
rx_clk     16.276         3.1               ``rx_period``, else 16.276
apb_clk    25.0           5.7               fixed
scan_clk   40.0           none              test-mode sequence only
=========  =============  ================  ============================

Outside the test-mode sequence of section 5, ``test_mode``, ``scan_se``, ``scan_si``
and ``test_occ_sel`` are held at zero. Scan shift through the stitched chains and the
controllers' glitch freedom are verified by the scan shift simulation and the
controller netlist simulation.

Inputs change 1 ns after the rising edge of their clock, and outputs are sampled at
the falling edge. The clock controllers pass the clock through zero-delay cells, so
the flops inside the block see an edge a few delta cycles after the port; an input
driven at the edge itself could be taken at that edge. The value sampled at the
falling edge is the one that the next rising edge takes.

1.2 Initial reset
-----------------

Every run starts with the same sequence. All three reset ports fall 1 ns after time
zero, so that every asynchronous reset sees an edge, and stay low for 16 apb_clk
cycles. The port monitors are armed after the first 8, once every reset synchronizer
has acted. rst_rx_n is released first, at an rx_clk drive point, and the first
element of the first ``elements`` command is presented at once. rst_dsp_n follows two
rx_clk cycles later. rst_apb_n is released at the first apb_clk drive point after
that element has been taken, and an ID read starts in the same cycle.

The apb domain leaves reset last so that no configuration apply can be pending at the
first element, whatever the synchronizer latencies. The stream of every case starts
at least three symbols before its first symbol 0, so the default apply and the first
``cfg`` are both taken before the first window (generation 2), as the model assumes.

2 Case files
============

Each run reads the folder ``tests/cases/NAME/`` given by ``+test=NAME``. The files are
given in the table below. The testbench fails on a missing file, on a line that it
cannot parse and on a value that does not fit its field.

=================  ==================================================================
File               Content
=================  ==================================================================
commands.txt       the scenario, one command a line (section 2.1)
elements.hex       elements, 48 bits a line: symbol tag, subcarrier, I and Q
records.hex        expected records, 64 bits a line, in segments opened by a line
                   ``// segment K``; the sequence field is written as zero
coef.hex           256 coefficient words of 32 bits (needed by ``tables``)
bler.hex           256 BLER words of 16 bits (needed by ``tables``)
=================  ==================================================================

2.1 Commands
------------

Commands run in order, and element driving pauses while any other command runs,
except across a reset or memory test (section 3.3). Numbers are decimal unless they
start with ``0x``. The commands are given in the table below.

================================  ====================================================
Command                           Action
================================  ====================================================
``cfg`` and twelve values         writes CELL, NEIGHBOR, WINDOW, EESM and THRESH from
                                  OWN, SEQ, N1, N1EN, N2, N2EN, REPS, GAIN, SCALE,
                                  BETA, QIN and QOUT, reads the five back, then
                                  writes CTRL.APPLY = 1
``tables``                        loads both tables through TBL_ADDR and TBL_DATA,
                                  checks that INDEX has wrapped to 0 after each, and
                                  reads both back
``tables_check``                  waits until STATUS shows no reset or memory test,
                                  then reads both tables back without loading them
``elements FIRST COUNT``          drives elements FIRST to FIRST + COUNT - 1, one per
                                  rx_clk cycle while ``elem_ready`` allows
``gap CYCLES``                    holds ``elem_valid`` low for CYCLES rx_clk cycles
``rx_period NS``                  runs rx_clk at NS ns (17 to 1023) from its next
                                  rising edge, or at 16.276 ns for 0, and returns
                                  once the new period has begun
``reset DOMAIN CYCLES``           resets rx, dsp or apb alone for CYCLES cycles of its
                                  clock in mid-traffic (section 3.3), then opens a
                                  segment
``apply_reset WIDTH DELAY``       presents the first element of the next
                                  ``elements`` command, a take point, and resets the
                                  apb domain for WIDTH ns from DELAY ns after the
                                  element is taken, while the stream goes on
                                  (section 3.12)
``reset_write WIDTH ADDR DATA``   resets the apb domain for WIDTH ns from an apb_clk
                                  drive point while the stream goes on, and from the
                                  first drive point after the release writes DATA
                                  to ADDR, one of CELL to THRESH, without APPLY
                                  (section 3.13)
``apply_write READS ADDR DATA``   reads CTRL back to back until APPLY reads 0, at
                                  most READS times, the first read showing 1, then
                                  writes CTRL.APPLY = 1 and DATA to ADDR, one of CELL
                                  to THRESH, in the next two accesses (section 3.13)
``ind_ready PATTERN [CYCLES]``    0 holds ``ind_ready`` low, 1 high, 2 random; with
                                  CYCLES the pattern holds for CYCLES dsp_clk cycles
                                  in the background and ``ind_ready`` then returns
                                  high
``mbist``                         runs the memory test in mid-traffic (section 3.4),
                                  then opens a segment
``mbist_reset DELAY CYCLES``      starts the memory test as ``mbist`` does and resets
                                  the dsp domain for CYCLES dsp_clk cycles from DELAY
                                  cycles after ``bist_start`` rises (section 3.4),
                                  then continues as ``reset dsp``
``apb_read ADDR EXP MASK``        reads ADDR, checks no PSLVERR and
                                  ``(data & MASK) == EXP``
``apb_err ADDR WRITE DATA``       reads or writes ADDR, checks PSLVERR, and for a read
                                  checks that the data is zero
``apb_write ADDR DATA``           writes ADDR and checks no PSLVERR
``wait_records N``                waits until N records of the current segment are
                                  received
``segment``                       opens a segment
``resync``                        opens a segment at the header out of sequence that
                                  the next ``elements`` command makes ingest write
``bist_start LEVEL``              drives ``bist_start`` low, held for four dsp_clk
                                  cycles, or high; as the first command, 1 holds it
                                  high from time zero, and a later rise runs the
                                  memory test as ``mbist`` does and leaves it high
                                  (section 3.7)
``dsp_pulse CYCLES``              resets the dsp domain for CYCLES dsp_clk cycles
                                  with no element presented, waits for the flush to
                                  reach the write side, then opens a segment (section
                                  3.10)
``short_count EXP``               reads SHORT_COUNT and checks that it equals EXP
``table_read TABLE INDEX LIMIT``  reads a table word in the background while the
                                  following commands drive elements (section 3.8)
``table_write_reset INDEX FIRST   cuts TBL_DATA writes by apb resets from FIRST to
LAST LENGTH``                     LAST ns into the access, then reads the tables back
                                  (section 3.9)
``table_wait_reset`` and six      reads coefficient word INDEX and cuts its wait by
values                            an apb reset of LENGTH ns from DELAY ns into it,
                                  then writes TBL_ADDR = ADDR unless it is 0 and
                                  makes a table access, a write when WRITE is 1,
                                  within LIMIT dsp_clk cycles (section 3.11)
``end``                           waits for the rest of the current segment, checks,
                                  prints the figures and the verdict
================================  ====================================================

A hold of ``ind_ready`` without CYCLES must not outlast the elements that the block
can absorb (two records waiting, then the hold-off and the crossing buffer), because
the testbench reaches the next command only once the elements are taken. With CYCLES
the input can stop and resume within one ``elements`` command.

2.2 Plusargs
------------

Besides ``+test=NAME`` and ``+period_ns``, a run takes the plusargs in the table
below. Both act on the testbench alone and leave the case files as generated.

====================  ============================================================
Plusarg               Effect
====================  ============================================================
``+ind_hold=CYCLES``  every ``ind_ready 0 CYCLES`` command holds for the given
                      number of dsp_clk cycles instead, and each such hold must stop
                      the input (section 3.5). A case without one fails.
``+test_modes``       the test-mode sequence of section 5 runs twice, with
                      ``scan_se`` changing in the low and then the high phase of the
                      fast clock, before the initial reset
====================  ============================================================

3 Checks
========

3.1 Records
-----------

Records are taken on ``ind_valid`` and ``ind_ready`` and compared in order with the
current segment of ``records.hex``, with the sequence field masked. The sequence field
is checked against the testbench's own count of records since the last dsp reset,
modulo 4,096. A record that was offered and not yet taken must stay offered with the
same data, except across a dsp reset.

A segment boundary is opened by ``reset``, ``mbist``, ``mbist_reset``, ``resync`` and
``segment``, once the command has finished. The matching rules at a boundary are
given in the table below.

================================================  ==================================================
Records                                           Allowed
================================================  ==================================================
First record after a boundary                     may be the previous segment's next record
Head of a segment                                 up to 3 records not received
Tail before a reset, memory test or ``resync``    up to 3 records not received
Tail before ``segment``                           none missing
Every other record                                received in order and equal to the model's
================================================  ==================================================

At a header out of sequence the dsp units drop every subframe that they have not
finished (specification, section 5.2), and which ones have finished depends on timing,
so ``resync`` allows the same tail as a reset.

Missing records that the rules allow are reported as ``NOTE`` lines. At ``end`` the
testbench waits for the rest of the current segment and then for another 50 us, so
that a record that the model does not expect fails the run. It then checks that the
commands opened every segment of ``records.hex``, and, unless ``ind_ready`` is held
low, that RECORD_COUNT equals the records received since the dsp reset.

3.2 Ports while a domain is in reset
------------------------------------

The port monitors run throughout a run and sample at the falling edge of the port's
clock. Their checks are given in the table below. A dsp reset and the memory test
reach the write side of the crossing buffer through synchronizers (specification,
section 4.3), so elem_ready is checked for them only after an allowance of four
dsp_clk and four rx_clk cycles from the assertion. A dsp reset shorter than that
allowance fails the run, since elem_ready would go unchecked.

=====================================  ====================  ========================
Condition                              Port                  Checked from
=====================================  ====================  ========================
rst_rx_n low                           ``elem_ready`` low    the first rx_clk edge
rst_dsp_n low                          ``elem_ready`` low    after the allowance
rst_dsp_n low                          ``ind_valid`` low     the first dsp_clk edge
rst_apb_n low                          ``apb_pready`` low    the first apb_clk edge
memory test running, bist_done low     ``elem_ready`` low    after the allowance
=====================================  ====================  ========================

Every registered output changes just after a rising edge of its clock, while the
clock is still high. A further monitor, armed with the others, fails the run when one
of them changes while its clock is low: ``elem_ready`` on rx_clk, ``ind_valid``,
``ind_data``, ``bist_done`` and ``bist_fail`` on dsp_clk, and ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` on apb_clk. The apb outputs are not checked while
``rst_apb_n`` is low, because the reset clears them at once in either phase of
apb_clk. The other checks sample at the falling edge, so a root clock inverted inside
a clock controller would pass them.

3.3 Reset of one domain
-----------------------

A ``reset`` command starts while the stream runs. The elements of the next
``elements`` command are presented throughout, so they wait at the port while
``elem_ready`` is low, and an apb reset, which ingest runs through, leaves the stream
going. When the reset ends the testbench checks the following:

* An ID read starts in the first apb_clk cycle after the release. After an apb reset
  its setup phase is sampled at the first apb_clk edge after the release. The access
  must end without PSLVERR and return 0x524C4D01.
* The held element is presented at the first rx_clk edge after the release and must
  be taken within 256 rx_clk cycles.
* If the tables are loaded, the testbench waits until STATUS shows no domain in reset
  and reads both tables back without writing them, since the tables keep their
  contents through a reset of any domain (specification, section 4.1).

Elements taken before a dsp reset reaches the write side of the buffer are flushed
with the partial symbol. The model does not depend on them, because a reset falls in
the middle of a reference symbol and the stream resumes at least three symbols before
a symbol 0.

3.4 Memory test
---------------

The ``mbist`` command raises ``bist_start`` for four dsp_clk cycles while the stream
runs, and checks that ``elem_ready`` stays low until ``bist_done`` rises (section
3.2), that ``bist_done`` rises within 150,000 dsp_clk cycles, and that ``bist_fail``
is low. A ``bist_done`` left high by an earlier test must fall within 64 cycles of the
start. The tables count as lost afterwards, so the scenario reloads them with
``tables``.

The ``mbist_reset`` command raises ``bist_start`` in the same way and asserts
``rst_dsp_n`` DELAY dsp_clk cycles after it rises. ``bist_start`` reaches the MBIST
through a two-flop synchronizer and an edge detector, and the reset through the two
edges of its synchronizer, so with a DELAY of 17 the reset reaches the MBIST in the
cycle that ends its 16-cycle wait (specification, section 12), before any engine has
driven a macro. The tables must then read back unchanged, as after any reset (section
3.3). ``elem_ready`` is checked low from the allowance of section 3.2 until the reset.

3.5 Input stop while ind_ready is held low
------------------------------------------

While ``ind_ready`` is held low, the block keeps one record at the port and one more
in the mapper, and then stops the input with ``elem_ready`` low. No record is lost
(*Hengelo-RLM interface*, section 4, and specification, section 8.4). The hold
monitor counts the rx_clk cycles in which an element waits at the port with the rx
and dsp domains out of reset. A wait of 512 cycles marks the input as stopped, since
every other stall of the specification, section 3.6, is far shorter in the cases
(sequence preparation takes at most 124 cycles). The checks are given in the table
below.

==================  ==============================================================
Check               Fails when
==================  ==============================================================
Record waiting      the input stops with ``ind_valid`` low
Stop point          the input stops before the buffer can be full (below)
Input held          an element is taken after the stop while ``ind_ready`` is still
                    held low
Input resumed       the waiting element is not taken within 2,048 rx_clk cycles
                    after ``ind_ready`` returns high
Stop reached        under ``+ind_hold``, a hold ends without a stop
==================  ==============================================================

The stop point follows from the hold-off of the specification, section 5.6. With
the record of subframe S at the port and that of S + 1 in the mapper, the combiner
may start subframes up to S + 3 and holds off S + 4 at its symbol-0 header. That
symbol writes at most 199 words (header, six configuration words and 192 element
words) and symbols 1 to 3 write none, so the 256-word buffer cannot be full before
symbol 4 of S + 4 has written its header and 56 more words, at most three an element.
The element waiting at the stop must therefore be at least the 19th of that symbol,
counted in the case's element list from the start of the hold. Records that are lost
or taken twice fail the record matcher of section 3.1, and a record withdrawn while
waiting fails the indication sink.

3.6 Time limits
---------------

Every wait of the testbench is bounded, so that a fault fails a run with a reason
instead of hanging it. The limits are given in the table below.

=====================================  ================================================
Wait                                   Limit
=====================================  ================================================
APB access                             4,096 wait states
Element after a reset or memory test   256 rx_clk cycles after the release, and
                                       150,000 more in the initial reset with
                                       ``bist_start`` high (section 3.7)
Element after an ``ind_ready`` hold    2,048 rx_clk cycles after the stop ends
``wait_records`` and ``end``           500 us
STATUS after a reset                   1,000 reads
``table_read``                         LIMIT dsp_clk cycles from its setup phase
Access after the reset of              LIMIT dsp_clk cycles from its setup phase
``table_wait_reset``
Take-point element of ``apply_reset``  64 rx_clk cycles (section 3.12)
CTRL reads of ``apply_write``          READS reads (section 3.13)
Whole run                              300 us, plus 100 us for each ``cfg``,
                                       ``apb_read``, ``apb_err``, ``apb_write``,
                                       ``reset``, ``apply_reset``, ``reset_write``,
                                       ``apply_write``, ``mbist_reset``, ``bist_start``
                                       without a rise, ``dsp_pulse``, ``short_count``,
                                       ``table_read`` and reset position of
                                       ``table_write_reset``, the length of each reset,
                                       the DELAY of each ``mbist_reset`` and the LIMIT
                                       of each ``table_read`` and ``table_wait_reset``,
                                       two apb_clk cycles for each read that
                                       ``apply_write`` allows,
                                       200 us for each ``table_wait_reset``, 2 ms for
                                       each ``tables``, ``tables_check``, ``mbist``,
                                       rise of ``bist_start`` and ``table_write_reset``,
                                       four rx_clk cycles for each element, the ``gap``
                                       cycles, 64 rx_clk cycles for each
                                       ``apply_reset`` and two for each ``rx_period``,
                                       all at the rx_clk period in effect, the
                                       ``ind_ready`` holds, 500 us for each
                                       ``wait_records`` and 650 us for ``end``, and
                                       400 us for ``+test_modes``
=====================================  ================================================

3.7 Level on bist_start
-----------------------

Only a rising edge of ``bist_start`` starts a memory test (*Hengelo-RLM interface*,
section 1, and specification, section 12). The testbench makes every edge itself, and
a monitor allows one rise of ``bist_done`` for each edge until a dsp reset. A
``bist_done`` rise without one fails the run. After every dsp reset with
``bist_start`` high, 32 STATUS reads (about 1.6 us) must show STATUS[2] low, and a test
started at the release shows there within a few apb_clk cycles. The tables must then
read back unchanged (section 3.3), since a dsp reset keeps them (specification,
section 11.2), and the held element must be taken within the usual 256 rx_clk cycles.

STATUS cannot be read in the initial reset, because the apb domain leaves it only
after the first element has been taken (section 1.2). With ``bist_start`` high from
time zero, an element held back there therefore waits for ``bist_done``, which the
monitor reports.

The mbist run holds ``bist_start`` high from time zero and drops it only before its
``mbist_reset``, whose edge must still start a test. The rst_dsp run ends with a test
started by a rising edge and left high, a table load, a dsp reset of 30 cycles in
symbol 7 with ``bist_start`` still high, and an ``mbist`` after ``bist_start`` has
been dropped, which must start a test again.

3.8 Table access during a stream
--------------------------------

A TBL_DATA access waits while the interpolator reads the coefficient table for a
window (*Hengelo-RLM interface*, sections 2.2 and 4), and no longer than that one
read. At LANES = 1 the read takes the 4,608 MAC cycles of a window and 20 more
(specification, sections 7.3 and 15.3). The limit of ``table_read`` is 5,031
dsp_clk cycles, the subframe that the specification, section 15.3, gives a window at
R = 1. It leaves about 400 cycles for the request's two crossings and the access, and
it is well below the 9,256 cycles of two reads, so an access that waits across a
window boundary fails.

After its ``ind_ready`` holds, the backpressure run streams six subframes of
reference symbols alone at R = 1 without neighbors (specification, section 3.1: a
missing symbol is absent from the stream). A window then arrives every 1,440 dsp_clk
cycles, faster than the interpolator estimates one, so the input is held back and a
window always waits. After two subframes, a read of coefficient word 0 starts in the
background. Its word is checked against coef.hex, and the records of the stream
against the model.

3.9 apb reset in a table write
------------------------------

A reset of the apb domain leaves both tables as they were (specification, sections
4.1 and 11.2), and the request to the dsp domain carries its address and data
unchanged while it is in flight (specification, section 10). The tables run ends with
two ``table_write_reset`` sweeps, over BLER words 1 to 23 with resets of 50 ns and
words 128 to 150 with resets of 75 ns. Each TBL_DATA write is cut by ``rst_apb_n``
falling 27 to 49 ns, in steps of 1 ns, after ``apb_psel`` rises. That falls after
the first apb_clk edge of the access, which raises the request, and up to the
second. The master drops ``apb_psel`` at the next apb_clk edge. Each write carries
the value that its word holds already, so the table reads the same whether the cut
write takes place or not.

After each reset an ID read starts in the first apb_clk cycle, then coefficient word 0
is read. After each sweep both tables are read back in full.

3.10 Short dsp resets and SHORT_COUNT
-------------------------------------

The first symbol after a flush, resumed in the middle, counts as short
(specification, section 3.1), ingest keeps its counters through a flush (section
3.6), and the stream content never depends on timing (section 3.3). The framing run
ends with 41 steps, each made of a full symbol 13, a ``dsp_pulse`` of 3 to 11 cycles,
elements 70 and 71 of symbol 0 of the next subframe, a gap of 0 to 40 rx_clk cycles, a
second ``dsp_pulse`` of 11 to 3 cycles, elements 72 to 75 of the same symbol and a
``short_count``. Symbol 0 is written after the flush, so ingest prepares its
sequences and pads subcarriers 0 to 69 before it takes element 71. Both resumed
symbols are short, so SHORT_COUNT must rise by 2 in every step. A failing step
reports the rise and the rx_clk cycles from element 71 to the second reset.

``dsp_pulse`` waits four dsp_clk and four rx_clk cycles from the assertion before
the next element is presented, so that the element is never taken ahead of the
flush (specification, section 4.3). The pulses are shorter than that allowance, so
the port monitors leave ``elem_ready`` unchecked in them. The steps complete no
subframe and expect no record.

3.11 apb reset in a table read's wait
-------------------------------------

A TBL_DATA read returns the word at INDEX of the selected table and a write writes it
(*Hengelo-RLM interface*, section 2.2), and an APB access in the first cycle after a
reset is taken normally once ``apb_pready`` is high (section 4). An apb reset returns
the register file to its defaults while ingest and the dsp units run on
(specification, section 11.2), so a coefficient read that the reset cuts can still be
waiting for the interpolator in the dsp domain when the next access starts. That
access may wait until the cut read has ended, but it must make its own access
(DR-49).

The backpressure run ends with nine ``table_wait_reset`` tries in a stream of
reference symbols alone at R = 1. A gap of 8,063 rx_clk cycles, three reads of the
table, first lets the interpolator finish the windows that the stream before has
queued. Each try is placed 160 elements (2.6 us) into symbol 0 of a subframe, so the
interpolator has just started to read the coefficient table for the window before it
and no other window waits. TBL_ADDR is written with 73 and a TBL_DATA read starts,
which waits for that window's read. ``rst_apb_n`` falls 1,010 to 2,978 ns after the
setup phase of the read begins, in steps of 246 ns that move the fall through the
phases of apb_clk, and stays low for 50 to 75 ns. The master drops ``apb_psel`` at the
next apb_clk edge. A read that has ended before the reset fails the try, since it
leaves nothing to cut.

In the first apb_clk cycle after the release, one of the accesses of the table below
starts, in turn, three tries each. TBL_ADDR reads 0 after the reset, so the first
kind reads coefficient word 0.

====================================  ====================  ==============================
Access after the reset                Word                  Checks
====================================  ====================  ==============================
TBL_DATA read                         coefficient word 0    word of coef.hex, then
                                                            TBL_ADDR reads 0x001
TBL_ADDR = 0x00C, TBL_DATA read       coefficient word 12   word of coef.hex, then
                                                            TBL_ADDR reads 0x00D
TBL_ADDR = 0x1FF, TBL_DATA write of   BLER word 255         TBL_ADDR reads 0x100, then the
0x0001                                (0 in bler.hex)       word reads 0x0001
====================================  ====================  ==============================

Each access must end without PSLVERR within 10,062 dsp_clk cycles of its setup phase,
twice the LIMIT of ``table_read`` (section 3.8), since it can wait for the rest of the
cut read and then for a window's read of its own. The BLER word is then written back
with its value from bler.hex. The records of the run use BLER words 151 to 166, so the
write changes none of them.

Each reset also applies the default configuration (*Hengelo-RLM interface*, section
2.1). The run applies the defaults itself one subframe before the first try, and the
stream of the tries comes from PCI 0 with sequence offset 0, beside a neighbor of
PCI 2 at -6 dB that the defaults do not monitor, so an apply after a reset changes
only GEN. The stream pauses during a try, so the apply is written ahead of the next
element, 416 elements before the take point, and the model gives the generation of
every record. The records are checked as in the rest of the run, and no segment is
opened.

On the RTL of release 1.4 the run fails at the first try, where coefficient word 0
reads 0x0FADFE25, the cut read's word 73. A copy of the testbench that reports each
try and goes on was run on 42 tries, with the reset placed at random in the same
ranges. On that RTL all 42 failed, 14 of each access: each read returned word 73 and
each written word read back as 0, while every access ended without PSLVERR and with
INDEX stepped. On an RTL in which the register file waits after an apb reset until the dsp
agent is seen free, all 42 passed, and each access after a reset ended 4,078 to 4,294
dsp_clk cycles after its setup phase. The bad case ``regs_wait_ack.sed`` of
``make bench-bad`` makes the register file see the agent free by its acknowledge
alone, and the run must then fail at the first try.

3.12 apb reset after a take
---------------------------

After an apb reset the register file applies the defaults, and CTRL.APPLY reads 1
until ingest has taken that apply. An apply in flight when the reset comes is taken
before the default apply or not at all (*Hengelo-RLM interface*, section 2.1). Ingest
runs on through the reset (specification, section 11.2), so it may still read the
applied values of an apply that it has just taken, or still acknowledge it, when the
register file leaves the reset. The applied values must therefore hold through the
reset, and the default apply may start only once ingest reads free (specification,
section 10).

The rst_apb run ends with seven tries at R = 1, where every symbol 11 is a take point
(specification, section 3.4). Each try applies the run's cells with a loop gain, EESM
and thresholds other than the defaults, so that a window of either configuration can
be told apart. The ``apply_reset`` command then presents the first element of the
next symbol 11 and pulls ``rst_apb_n`` low for WIDTH ns, DELAY ns after the rx_clk
edge that takes that element. The testbench reaches no signal inside the block
(section 1), so the take is found from the stream. The element is held back until its
edge puts an apb_clk edge 1 to 3 ns after the fall, for 19 rx_clk cycles at most at
16.276 ns and 24 at the slowed periods below. With a delay under 13 ns at 16.276 ns
the register file thus sees a clock edge in its reset before the next rx_clk edge. The
following are checked after each reset:

* An ID read starts in the first apb_clk cycle after the release, as after ``reset``
  (section 3.3), and the next 16 reads of CTRL (about 0.8 us) must show APPLY = 1,
  since the next take point is a subframe away.
* 64 elements into the next symbol 11, CTRL.APPLY must read 0, and GEN must have
  risen by 2 since the try began, once for each take.
* The records of the window after the cut apply's take must carry its values and
  generation, and those of the next window the defaults. The dsp units run on, so the
  records stay in one segment.

The rule of the specification, section 10, holds at any ratio of the clocks, but at
the nominal clocks the synchronizer's delay alone covers it. Ingest sees the request
fall two rx_clk edges after the reset clears it and drops its acknowledge at the third,
within 48.8 ns. The register file leaves the reset at the second apb_clk edge after
``rst_apb_n`` rises, and its busy synchronizer, whose reset value is 1, holds the
default apply for two more edges, over 75 ns after the fall. Tries 5 to 7 therefore
slow rx_clk to 53 to 61 ns with ``rx_period`` for the reset and the 16 CTRL reads,
and return it to 16.276 ns before the stream goes on. Ingest then drops its
acknowledge of the cut apply 150 to 182 ns after the fall, so it still holds it at the
register file's first edge out of reset (77 ns), and only ingest's busy level holds
back the default apply.

The tries are given in the table below, with the state of the handshake at the fall
as a copy of ``rlm_tb`` that reads it inside the block found it. The tries add
0.71 ms of simulated time to the run.

===  ===========  ==========  ==========  ============================================
Try  rx_clk (ns)  Width (ns)  Delay (ns)  Handshake at the fall
===  ===========  ==========  ==========  ============================================
1    16.276       2           1           request high, acknowledge not yet raised
2    16.276       20          9           request high, acknowledge not yet raised
3    16.276       5           50          request and acknowledge high
4    16.276       10          110         request released, acknowledge still high
5    61           2           1           request high, acknowledge not yet raised
6    53           10          9           request high, acknowledge not yet raised
7    57           5           70          request and acknowledge high
===  ===========  ==========  ==========  ============================================

The RTL of commit 9532c2a starts the default apply while the apb domain is still in
reset. The first apb_clk edge of the reset then copies the defaults into the applied
values, and in tries 1 and 2 ingest takes them for the cut apply. The run fails on the
first record of the window after try 1, which carries the defaults with the cut
apply's generation::

    BENCH FAIL segment 1 record 6: received 80050adfffe15009 (valid 1 in 0 out 0
    subframe 0 window 5 bler 2783 sinr -31 gen 5 sequence 9), expected
    c005005e000c5000 (valid 1 in 1 out 0 subframe 0 window 5 bler 94 sinr 12 gen 5
    sequence 0)

``make bench-bad`` makes the same change in the current RTL, an apply start that
ignores ingest's busy level (``tests/cases/bench/apply_busy_ignored.sed``), and
requires this failure.

With ingest's busy level stuck at 0 (``tests/cases/bench/cfg_busy_stuck.sed``, also
refused by ``make bench-bad``), the register file starts the default apply at the
sixth apb_clk edge after the fall (127 ns), while ingest still acknowledges the cut
apply. It takes that acknowledge for its own and ends the apply without a take, so
CTRL.APPLY reads 0 within the 16 reads, and GEN rises by 1 instead of 2. The run stops
at try 5::

    BENCH FAIL CTRL.APPLY reads 0 at read 4 after the apb reset of 2 ns, 1 ns after
    the take, before a take point could take the default apply (commands.txt line 40:
    apply_reset 2 1, at 1102956.700 ns)

A copy of ``rlm_tb`` that reports every failure and runs on found CTRL.APPLY at 0 in
each of tries 5 to 7 (from read 4, 3 and 9), and none in tries 1 to 4.

3.13 Staged writes after an apb reset and after an apply
--------------------------------------------------------

A write of CELL, NEIGHBOR, WINDOW, EESM or THRESH changes only the value read back.
An APPLY written while no apply is queued or in flight carries the staged values at
its write, and the apply after an apb reset carries the defaults until software
writes APPLY (*Hengelo-RLM interface*, section 2.1). Both can wait for ingest's busy
level before they start, and the values that they carry must not depend on that wait
(specification, section 10). A staged write that ends during the wait must therefore
reach ingest only with a later APPLY. The rst_apb run ends with two checks of this,
which add 0.40 ms of simulated time to it.

For both checks the stream carries the run's cells 318 and 322 and cell 0 at -3 dB,
with noise at -18 dB, so that the defaults monitor a real cell. A window of the
defaults then gives an SINR of -28 to -45 (1/16 of a factor of two) and is told apart
from one of the run's configuration of section 3.12, which gives -11 to 8.

The first check starts with that configuration applied and taken. In each of the
next five subframes the ``reset_write`` command pulls ``rst_apb_n`` low in symbol 2
for WIDTH ns from an apb_clk drive point, while the stream goes on, and writes one
staged register from the first drive point after the release, with no APPLY. The
write ends at the second apb_clk edge after the register file leaves its reset, the
edge at which the reset value of the busy synchronizer has just passed (section
3.12), one edge before the default apply can start. The register is then read back,
and the default apply is taken at the subframe's symbol 11. The reset falls 1 ns
after an apb_clk edge, so the release comes 1 to 24 ns ahead of the next one. The
tries are given in the table below.

===  ==========  ============  ========  ==========  ===================================
Try  Width (ns)  Release (ns   Register  Value       Fields written
                 before edge)
===  ==========  ============  ========  ==========  ===================================
1    50          24            CELL      0x005B013E  OWN_PCI 318, SEQ_OFFSET 91
2    123         1             NEIGHBOR  0x00008142  N1_PCI 322, N1_EN 1
3    172         2             WINDOW    0x001E0001  REPS 1, LOOP_GAIN 30
4    201         23            EESM      0x015E0BB8  EESM_SCALE 3000, EESM_BETA 350
5    250         24            THRESH    0xFFFF4000  QIN 16384, QOUT 65535
===  ==========  ============  ========  ==========  ===================================

Each written value changes what the records of a window show: the cell, the
interference of a neighbor, R, the EESM result, or the in-sync and out-of-sync flags
of a window whose BLER lies above 2 %. The records of the window after each try must
carry the defaults with the try's generation, as the model gives them, and every
register must read back its written value. An APPLY written in the first cycles
after a reset can join the default apply or follow it, which changes only GEN, so
the tries write none there and the model gives every generation.

The second check applies the same configuration again and stops the stream after
the first element of the next symbol 11, which takes it. rx_clk is then slowed to
227 ns with ``rx_period``, so that ingest's acknowledge and busy level fall one such
cycle apart, and the ``apply_write`` command reads CTRL back to back until APPLY
reads 0 (at most 256 reads, the first of which must read 1). In the next two
accesses it writes CTRL.APPLY = 1 and CELL = 0x005B00DF (OWN_PCI 223, a cell that
the stream does not carry). rx_clk then returns to 16.276 ns, CELL must read back
0x005B00DF, and the stream goes on. The APPLY is taken at the next symbol 11, and the
records of the window after it must carry cell 318. An ``apb_write`` of CTRL.APPLY = 1
early in the next subframe is taken one symbol 11 later, and the records of the last
window must carry cell 223 (out of sync) with GEN up by one more.

Each access of the testbench takes two apb_clk cycles, so the CELL write ends five
apb_clk edges after the edge that answers the first read of 0. An APPLY that waits
for the busy level can only carry that write when the level reaches the register
file seven or eight apb_clk edges after the acknowledge, depending on where the CTRL
reads fall, that is with rx_clk slower than about 175 to 200 ns. On an RTL whose
apply ends on the acknowledge alone (``release_busy_ignored.sed`` below), the check
passed with rx_clk at 53, 57, 61, 100, 150 and 175 ns and failed at 200 and 227 ns,
so the periods of section 3.12 do not reach this case. CTRL.APPLY reads 0 at read
21 on the RTL of commit ab63601, and at read 16 with ``release_busy_ignored.sed``.

The bad inputs of ``make bench-bad`` are given in the table below, with the record
at which each must fail the rst_apb run.

=============================  ========================================  =============
Script                         Change in ``rlm_regs.sv``                 Failure
=============================  ========================================  =============
``default_copies_staged.sed``  the default apply copies the staged       record 21,
                               registers                                 try 1
``release_busy_ignored.sed``   an apply ends on ingest's acknowledge     record 27,
                               alone, without its busy level             second check
=============================  ========================================  =============

On the RTL of release 1.5 (``rlm_regs.sv`` of commit 835e280) the run fails at the
first record of the window after try 1, which carries cell 318 with the default
apply's generation::

    BENCH FAIL segment 1 record 21: received c514007800094018 (valid 1 in 1 out 0
    subframe 5 window 20 bler 120 sinr 9 gen 4 sequence 24), expected
    85141269ffda4000 (valid 1 in 0 out 0 subframe 5 window 20 bler 4713 sinr -38
    gen 4 sequence 0) (commands.txt line 72: elements 68210 2688, at 1508152.997 ns)

Copies of the case with a single try, placed where try 1 is, were run on that RTL,
and each failed. With tries 2, 4 and 5 the first record after the try differs too
(SINR -41 and -39 instead of -38, and the in-sync flag set), and try 3 stops at
``apply_write`` with CTRL.APPLY still 1 after 256 reads, because the default apply
carried R = 2 and moved the take point. A copy of the case without the five tries
fails on that RTL at the window after the APPLY of the second check, which carries
cell 223::

    BENCH FAIL segment 1 record 22: received 861518a9ffd65019 (valid 1 in 0 out 0
    subframe 6 window 21 bler 6313 sinr -42 gen 5 sequence 25), expected
    c615005e000c5000 (valid 1 in 1 out 0 subframe 6 window 21 bler 94 sinr 12 gen 5
    sequence 0) (commands.txt line 72: elements 65522 7630, at 1553523.507 ns)

``release_busy_ignored.sed`` gives release 1.5's logic with only the default apply
mended. The whole run then passes the first check and fails at the window after the
APPLY of the second::

    BENCH FAIL segment 1 record 27: received 811a0bbcffe0a01e (valid 1 in 0 out 0
    subframe 1 window 26 bler 3004 sinr -32 gen 10 sequence 30), expected
    c11a00820008a000 (valid 1 in 1 out 0 subframe 1 window 26 bler 130 sinr 8 gen 10
    sequence 0) (commands.txt line 87: elements 78962 7630, at 1772715.762 ns)

4 Runs
======

The runs and what each covers are given in the table below, with the plusargs of
section 2.2 where a run has them. Their scenarios come from the model's case
generator, and every run checks its records against the model and applies the checks
of section 3.

==============  ==========================================================  ==========
Run             Content                                                     Findings
==============  ==========================================================  ==========
workload        one element per rx_clk cycle with no gap, R = 1, own cell   DR-03,
                and two neighbors on own data; the figures of section 6     DR-16
rst_rx          rx reset alone in reference symbol 4 at R = 2, then a       DR-05,
                change to R = 4                                             DR-06,
                                                                            DR-14
rst_dsp         dsp reset alone in reference symbol 7 at R = 2, tables      DR-05,
                read back after the reset, then a change to R = 3; then a   DR-06,
                memory test left with ``bist_start`` high over a dsp        DR-14,
                reset, and a new edge (section 3.7)                         DR-15
rst_apb         apb reset alone in reference symbol 4, defaults read back,
                configuration applied again, R = 2; then seven apb resets
                just after takes of an apply at R = 1, three of them with
                rx_clk slowed to 53 to 61 ns (section 3.12); then five apb
                resets, each followed at once by a staged write, and an
                APPLY and a CELL write as soon as an apply has ended with
                rx_clk at 227 ns (section 3.13)
framing         short symbols, a gap inside a symbol, stray elements,
                SHORT_COUNT, STRAY_COUNT and GEN read with an ID read
                before each, so that every rx register read follows an
                access that the register file answers itself; then, with
                two neighbors and an offset of 150 Hz, six headers out of
                sequence (``resync``), each two subframes on from a symbol
                11 and placed in one of the six cycles in which the loop's
                angle is in the CORDIC, FREQ read as zero after each, and
                RESYNC_COUNT read; then 41 pairs of short dsp resets
                around a resumed symbol 0, SHORT_COUNT after each
                (section 3.10)
config          changes of R and of the neighbor set at several offsets     DR-05,
                from a subframe boundary                                    DR-08
backpressure    ``ind_ready`` held low for eight subframes                  DR-49
                (``+ind_hold=40248``), so that the input stops about four
                subframes in and stays stopped for the rest of the hold,
                then released, then random; then a coefficient read
                during a stream of reference symbols alone (section 3.8);
                then nine apb resets in a coefficient read's wait, each
                followed by a table access (section 3.11)
tables          the test-mode sequence of section 5 (``+test_modes``),      DR-07
                then identity, reset values, PSLVERR on unmapped
                addresses, staged registers, table load; then apb resets
                in TBL_DATA writes (section 3.9)
dr01            residual offset of 200 Hz at R = 1, then R = 4, FREQ read   DR-01,
                after the stream stops                                      DR-13
dr02_dr04       a weak own cell (-27 dB) with little noise (-36 dB) and no  DR-02,
                neighbor, so that the pilot correlations stay below 2^15    DR-04,
                and the noise estimate keeps the low bits of the CORDIC     DR-12
                magnitude; then no neighbor, a neighbor on own pilots
                (PCI 0 and 3), neighbors on own data, two neighbors of
                equal shift (PCI 1 and 4)
mbist           ``bist_start`` high from time zero (section 3.7); memory    DR-09
                test ended by a dsp reset 17 dsp_clk cycles after
                ``bist_start`` rises (``mbist_reset``), at the end of the
                MBIST's 16-cycle wait, tables read back unchanged; then a
                memory test started in mid-traffic, tables reloaded,
                records after
low_sinr        records go out of sync and come back
==============  ==========================================================  ==========

The sign-off takes at most twelve runs of the testbench, so the checks of sections 3.7
to 3.13 are appended to the runs of their topic and follow every earlier check of the
run. The hold of ``bist_start`` from time zero is the exception: it opens the mbist
run, and a test that it starts ends that run before its other checks. The
requirements that these checks cover are given in the table below.

========================================  ==========================  ============  =======
Requirement                               Source                      Run           Check
========================================  ==========================  ============  =======
Only a rising edge of ``bist_start``      interface 1, specification  mbist,        3.7
starts a memory test                      12                          rst_dsp
A dsp reset keeps the tables              specification 11.2          rst_dsp       3.3
A TBL_DATA access waits for one window's  interface 2.2 and 4         backpressure  3.8
read of the coefficient table
An apb reset keeps the tables, and a      specification 4.1, 10 and   tables        3.9
request's address and data stay stable    11.2
The first symbol after every flush,       specification 3.1, 3.3      framing       3.10
resumed in the middle, is short           and 3.6
A table access after an apb reset makes   interface 2.2 and 4,        backpressure  3.11
its own access while the one that the     specification 11.2
reset cut still waits
The defaults are applied after an apb     interface 2.1,              rst_apb       3.12
reset, and the applied values hold until  specification 10 and 11.2
ingest reads free
A staged write reaches ingest only with   interface 2.1,              rst_apb       3.13
an APPLY written after it, however long   specification 10
an apply waits for ingest's busy level
========================================  ==========================  ============  =======

The findings of the design review that this testbench does not cover are the glitch
freedom of DR-07 (the controller netlist simulation), DR-10 and DR-11 (synthesis and
clock tree runs) and DR-17 (the memory test unit testbench with a port A fault). The loop bound of DR-01 and the lane counts of DR-03
are measured by the unit testbenches.

5 Test-mode sequence
====================

The test-mode sequence drives ``test_mode``, ``scan_se``, ``scan_clk`` and
``test_occ_sel`` through shift and capture and checks what the ports show. It runs in
``rlm_tb`` under ``+test_modes``, ahead of the initial reset and before the port
monitors of section 3.2 are armed, and in ``rlm_test_tb``, which needs no case files
and follows the same rules (ports only, no DPI, no file written). The clocks are
those of section 1.1, and scan_clk is pulsed by the testbench with a period of
40 ns. In test mode the apb root is scan_clk, so with ``scan_se`` low the testbench
makes APB accesses on scan_clk pulses while the dsp and rx roots stand still.

The capture handshake is checked by counting the rising edges of the selected fast
clock port from each ``scan_se`` edge, because ``scan_se`` is synchronized by two flops
in the controller. The number of capture pulses is not visible at a port, so it is
read from the register agents of the dsp and rx domains, which synchronize a request
by two flops and acknowledge it on the third edge: a request raised on scan_clk
stays unacknowledged through one window of two pulses and is acknowledged in the
next. The checks are given in the table below.

=================================  ==================================================
Step                               Check
=================================  ==================================================
Functional start                   RESYNC_COUNT is 1 after an rx reset and
                                   STRAY_COUNT 1 after a stray element, and the (r)
                                   registers, read in a row with an ID read before
                                   each, return their own values
Memory test started, then          STATUS read on scan_clk shows the memory test
``test_mode`` raised               running, and a staged register can be written
apb reset in test mode with        the first STATUS read after it shows no memory
scan_clk held                      test, the second shows it again, and CELL reads 0
dsp and rx resets in test mode     ``bist_done``, ``ind_valid`` and ``elem_ready`` are
with every root held               low at once, and STATUS shows each reset after
                                   its synchronizer
Each capture window                ``test_occ_done`` low before the window, high from
                                   the sixth fast clock edge after ``scan_se`` falls,
                                   low from the third after it rises
dsp read over capture windows      a RESYNC_COUNT read is not acknowledged with the
                                   dsp clock held, after an rx window or after one
                                   dsp window, ends three scan_clk pulses after the
                                   second dsp window and returns 0, since the dsp
                                   reset cleared the count
rx read over capture windows       the same for STRAY_COUNT with the domains swapped
Shift                              ``test_occ_done`` stays low over eight scan_clk
                                   pulses
Return to func mode                after the resets, STATUS is clear,
                                   ``test_occ_done`` low, and a stray element is
                                   counted
=================================  ==================================================

A read that is acknowledged after the other domain's window shows a pulse in the
wrong domain, one acknowledged after a single window more than two pulses, and one
not acknowledged after two windows fewer than two. The state of the fast domains
after shift pulses differs between the RTL, where they act as functional edges, and
a netlist with stitched chains, so every domain is reset before the return to func
mode.

``scan_se`` changes in the low phase of the selected fast clock in one pass and in
the high phase in the other, since DR-07 arises when ``scan_se`` falls while the fast
clock is high. ``rlm_tb`` makes both passes in one run, and ``rlm_test_tb`` one in
each of its runs, ``+se_phase=0`` and ``+se_phase=1``. The two passes take about
17 us of simulated time and well under a second.

6 Figures
=========

The workload run prints two figures, which the sign-off command reads as goals. They
are given in the table below.

=====================  ======================================================  =======
Figure                 Definition                                              Goal
=====================  ======================================================  =======
``elem_stall_cycles``  rx_clk cycles with ``elem_valid`` high and              0
                       ``elem_ready`` low during the ``elements`` commands
``interp_cycles``      INTERP_CYCLES read at the end of the run                4,608
=====================  ======================================================  =======

The testbench fails the workload run when INTERP_CYCLES is not 4,608/LANES for a
LANES of 1 to 4, since any other value means that the MAC issue stalled. The stall
count is left to the goal.

7 Running
=========

``make -C tb all`` builds the testbench once into ``build/tb/`` with the RTL of
``rtl/rlm.f`` and the kit models of the SRAM macros and clock cells, and makes the
runs of the ``bench`` entry of ``design.json``, one for each line of plusargs, as the
sign-off command does. It prints the time of each run. ``make -C tb run TEST=NAME``
builds if needed and makes the run of case NAME with its plusargs. Each run writes its
log to ``build/tb/run.NAME.log``, whose last line but one gives the simulated time. The
twelve runs together must take less than 40 s, because the gate-level and mutant checks
repeat them many times. They simulate 13.97 ms in all, 1.4 ms of it for the checks of
sections 3.7 to 3.10, 0.57 ms for those of section 3.11, 0.71 ms for those of
section 3.12 and 0.40 ms for those of section 3.13. On the RTL of commit ab63601
they took 45.2 s at a load average of 1.3 and 47.0 s at one of 10 (``make -C tb
all``), and 42.5 s without the checks of section 3.13 at a load average of 4.3. At
about 390 us of simulated time a second, the rst_apb run took 4.8 s with those
checks and 3.8 s without them. On the RTL of release 1.5 the runs took 31.8 s at a
load average of 3.4, and earlier measurements on a shared machine ranged from 28 to
45 s with the load, so the limit of 40 s is met only on a quiet machine. Inside the
sign-offs of runs 29 and 30, beside other builds, the runs took 48 and 46 s, over
the limit, and the sign-off noted that this slows its gate and mutant checks. The sign-off command builds ``rlm_test_tb`` with the same options as
``rlm_tb`` and runs it with ``+se_phase=0`` and ``+se_phase=1`` as an extra bench.

8 Mutants
=========

The mutant check of the sign-off command must catch 26 of the 30 mutants drawn over
all modules and 14 of the 20 drawn in control logic. At a release only ``rlm_tb``
counts, so every test that a mutant needs is placed there, and ``rlm_test_tb`` adds
nothing that ``rlm_tb`` lacks. The five mutants that survived the draw of the frozen
RTL (commit 8961d39), and the test or the reason for each, are given in the table
below.

=========================================  ==============================================
Mutant                                     Test or reason
=========================================  ==============================================
MBIST wait of 16 cycles shortened to 12    mbist run: the dsp reset of its
(``rlm_mbist``)                            ``mbist_reset`` command reaches the MBIST as
                                           the wait ends. With the shorter wait the
                                           engines have written the first words of every
                                           table, and the coefficient table reads 0 at
                                           word 0.
BLER RAM enable not gated in a test        not visible at the ports. Once the dsp reset
(``rlm_sram_sp``, ``u_bler_ram``)          has acted, the BLER RAM's functional enable
                                           is low whenever ``bist_run`` is high: the
                                           hold rises 16 cycles before ``bist_run`` and
                                           falls after it, no table request starts
                                           while it is high, one in flight ends within
                                           four cycles, and the mapper's table read
                                           stops at the flush that the hold raises.
Checkerboard background stuck              not visible at the ports with the kit's
(``rlm_sram_sp``, ``u_est1_ram``)          fault-free macro model. A good memory passes
                                           with either background, the last write of
                                           each pass stores the same words, and no
                                           estimate word is read before it is written.
                                           The memory test unit testbench passes with
                                           this change too, because the checkerboard
                                           pass alone finds its stuck data bits.
First power sum of a PRB loaded only       not visible at the ports. Own elements are
when ``sum_valid`` is low                  taken at least two cycles apart
(``rlm_combiner``)                         (specification, section 5.4), so the load
                                           comes one cycle later with the same sum and
                                           PRB, and the register of that parity is read
                                           for PRB j - 2 at least two cycles before it.
CORDIC stage 4 not cleared by a flush      framing run: FREQ must read zero after each
(``rlm_cordic``)                           of the six headers out of sequence, and a
                                           stage that keeps its angle through the
                                           resynchronization lets it update FREQ. Each
                                           of the six stages is caught.
=========================================  ==============================================

The changes of the first and the last row are applied by the sed scripts
``mbist_wait_12.sed`` and ``cordic_stage_clear.sed`` in ``tests/cases/bench/``, as bad
inputs of the two checks. The six headers of the
framing run reach the CORDIC in its six stage cycles only with the cycle timing of
the frozen RTL and of the case as generated. The gaps that place them were found with
a probe of the RTL, and a change that moves the combiner's timing needs them found
again, although the run still passes without them.

The figures of each mutant run are recorded in ``runs/bench.rst``.

On the clock-gated RTL (commit 1697b70) the check caught 27 of 30 and 20 of 20 with
``rlm_tb`` alone. The survivors were the two ``rlm_sram_sp`` mutants of the table
above and a new one, bit 0 of the interference estimator's fourth queue entry
(``u_interf.queue[105]``, the subframe parity of the word held there) stuck at 0.
The estimator's unit testbench drives neighbor words back to back, fills that entry
and catches the mutant. No stream at the block's ports fills it, because the
combiner paces the neighbor words as follows:

* With two neighbors every third word of a reference symbol is an own word, since
  the two ports of each cell lie three subcarriers apart (specification, section
  3.2). The combiner never takes two own words one or three cycles apart, so it
  passes at most two neighbor words in four cycles, and with one neighbor one word in
  two cycles.
* The estimator takes two cycles for a word, one for pilot 0 and four for pilot 31,
  which it visits twice, so until the last pilots of a symbol it keeps up with the
  combiner.
* The four words of pilot 31 arrive within six cycles, and the first of them leaves
  the queue as the third arrives, so the queue holds at most three words. The next
  header waits until the estimator is idle.

A probe of the RTL, a copy of ``rlm_tb`` that reads the estimator's queue count,
found three words at most in the twelve runs and never loaded the fourth entry. It
found no more with ``ind_ready`` held low in the workload and dr02_dr04 runs until
the combiner held off a symbol-0 header behind the whole symbol, so that the
combiner then read the crossing buffer at its full rate. The sign-off counts
``rlm_tb`` alone, so the mutant stays a listed miss, and no run was added for it.

With the clock gate wrapper written as its latch and AND (commit 15d8046), the mutant
check of ``make ci-signoff``'s sign-off configuration, run on 2026-12-23 on that RTL,
caught 26 of 30 and 20 of 20 with ``rlm_tb`` alone, the bar of 26. The four survivors
were ``u_interf.queue[105]`` and the two ``rlm_sram_sp`` mutants as above, and a new
one inside the wrapper: the clock of ``u_ingest.u_gold.gen_ready[0].u_gate_x2_ready``
stuck at 1 in ``clk & enable_latched``, so that the gated clock is the latched enable
and the bank ``x2_ready[0]`` loads at the falling edge in its enable's cycle, half a
cycle early. Its enable is a one-cycle pulse at the end of a cell's preparation, and
its data, ``x2_work``, changes only at the following rising edge, so the bank takes the
same value. The mutant shows only where the Gold generator's ``load`` reads
``x2_ready[0]`` at the rising edge that ends that pulse's cycle. The element ingest
never loads there: its ``load`` needs ``prepared``, which is low from the cycle after
``prepare`` until the third cell is done, and in the three cases of its unit testbench
every load fell in the cycle of ``prepare``. The Gold generator's unit testbench
(tb/unit/gold) drives the module outside that use, with a load in the last cycle of
cell 0's preparation, and checks ``seq_bits`` against the sequence that it computes
from the specification, section 3.3. It passes on seeds 1 to 3, and ``make gold-bad``
runs it with the mutant applied to that one gate (tests/cases/gold/gate_clock_stuck.sed),
which fails every seed on those loads alone. The sign-off counts ``rlm_tb`` alone, so
the mutant stands there as a listed miss.

The mutant check of ``signoff run signoff/rlm.toml -j 4 --only
lock,design,bench,mutants,coverage --out build/signoff/bench``, run on 2026-12-23 at
commit 07d54a9 (the RTL of commit 15d8046), again caught 26 of 30 and 20 of 20 with
``rlm_tb`` alone. Its four survivors are those listed above: the gate wrapper's
clock stuck at 1, ``u_interf.queue[105]`` and the two ``rlm_sram_sp`` mutants.
The sign-off of run 26 (release 1.4's RTL, commit 3a107b3) caught 26 of 30 and 20 of
20 with ``rlm_tb`` alone, with the same four survivors (runs/run26.rst). The RTL of
release 1.5 adds one mutant to the draw, ``u_ingest.cfg_busy`` stuck at 0, which the
next paragraph treats. The sign-off of run 28 (release 1.5, testbench of commit
835e280) caught 26 of 30 and 20 of 20 with ``rlm_tb`` alone, with the same four
survivors (runs/run28.rst). With the testbench of release 1.4, the same check on
that RTL caught 25 of 30 and failed. The RTL of release 1.6 adds the flop
``u_regs.apply_default``, and the sign-offs of runs 29 and 30 (testbench of commits
734b56c and 046c1c9) caught 26 of 30 and 20 of 20 with ``rlm_tb`` alone, with the
same four survivors (runs/run29.rst, runs/run30.rst).

Under Verilator, the gated RTL with the kit's model of sg13g2_slgcp_1 (a latch
primitive) was seen to diverge from the ungated RTL when trace-only modules were
bound into the testbench: the element source lost one rx_clk cycle at about
212.95 us, and the framing run then failed. The committed testbench, without those
modules, passes all 12 runs with the figures of release 1.1. A behavioral latch and
AND in place of the cell for Verilator alone removed the divergence, but the
sign-off's design check refuses such a tool switch. Since commit 15d8046 the wrapper
itself is that latch and AND for every tool that reads the RTL, and synthesis reads
a cell view of the wrapper (specification, section 11.5). The experiment with the
trace-only modules has not been repeated on that RTL, so the fragility stays listed
as open. The netlist simulations are not affected, since the cells' clock-to-output
delays order the gated and ungated flops.

On the RTL that waits for ingest to read free after an apb reset (commit af865db), the
mutant ``u_ingest.cfg_busy`` stuck at 0 (``rlm_ingest``) is caught by the rst_apb run
in tries 5 to 7 of section 3.12, which slow rx_clk to 53 to 61 ns. At the nominal
clocks ingest drops its acknowledge within 48.8 ns of the fall, before the reset value
of the register file's busy synchronizer has passed, so the level is not needed
there, and the first four tries and the other eleven runs pass with the mutant. With
rx_clk slowed, ingest still acknowledges the cut apply when the register file starts
the default apply, and the run fails at try 5 with CTRL.APPLY reading 0 (section
3.12). ``tests/cases/bench/cfg_busy_stuck.sed`` is the bad input of this check.

The checks of section 3.13 came after run 28, and the mutant check has not been run
with them.

9 RTL against the synthesized netlist
=====================================

The sign-off command compares the final netlist with the RTL register by register
(check ``rtl``). Where it leaves registers without a partner, ``make rtl-equiv``
compares the RTL with the flow's synthesized netlist, one kept module at a time, with
Yosys and the ABC that comes with it (``scripts/rtl_equiv/README.md``). Registers that
both sides name alike are cut, and their next states are compared beside the module's
outputs. The points without a register in their cone are proved by ABC's SAT sweep, by
simulation on all input values where they have at most 30 inputs, or by ABC's
combinational checker. The others go to ABC's sequential sweep, which pairs the
registers that synthesis merged, recoded or named otherwise by induction from the reset
state. A register left unproven is kept uncut in a next round, up to four rounds and
400 kept registers. A point still unproven, a tool error and a time-out of 1,800 s
each fail the module.

The RTL side goes through the same state machine, memory, arithmetic and Booth passes
as synthesis, so a fault of those passes is not found. The SRAM macros and the wrappers of the
clock gate and clock multiplexer are black boxes on both sides (the RTL's gate is
its latch and AND, the netlist's the kit cell). The RTL side also runs
the ``SYNTH_CANONICALIZE_TCL`` script of ``flow/config.mk``, as synthesis does. A netlist
made without that script, such as run 12's, is checked with ``RTL_EQUIV_HOOK=`` left
empty.

``make rtl-equiv-bad`` runs the check on the two altered netlists of the table below,
made by the sed scripts in ``tests/cases/rtl/``, and requires each to be refused with
its register among the unproven points.

===========================  ==========  ============================================
Case                         Module      Change
===========================  ==========  ============================================
``interf_count_d.sed``       u_interf    ``count[0]`` loads ``count[1]``
``combiner_theta_d.sed``     u_combiner  phase bit ``theta[5]`` loads ``theta[6]``
===========================  ==========  ============================================

The results on run 12's synthesized netlist (``make rtl-equiv NETLIST=...
RTL_EQUIV_HOOK=``) are given in the table below, with two modules at a time beside a
third check, on a machine shared with a layout run. The ports and cut registers are the
points of the last round, and the kept registers those left uncut in it. All points are
proved, so the check passes.

=================  ============  =============  ==============  ======  =====
Module             Output ports  Cut registers  Kept registers  Rounds  Time
=================  ============  =============  ==============  ======  =====
u_combiner         36            2,304          72              2       229 s
u_interp           25            1,844          0               1       74 s
u_interf           8             1,307          0               1       46 s
u_ingest           7             1,188          0               1       43 s
u_mapper           17            915            0               1       39 s
u_regs             13            258            0               1       22 s
u_xbuf             10            238            0               1       20 s
u_mbist            4             13             0               1       18 s
u_clkctl_dsp       8             6              0               1       17 s
u_clkctl_rx        8             6              0               1       16 s
u_rst_dsp          2             4              0               1       17 s
u_rst_rx           2             4              0               1       17 s
u_rst_apb          2             4              0               1       17 s
u_bist_start_sync  1             2              0               1       18 s
=================  ============  =============  ==============  ======  =====

In u_combiner's last round 10 points, products of its multipliers, were proved by
simulation on all input values, a number that varies slightly with ABC's random
patterns. Its first round left the window count unproven, because the RTL side merges
``win_count[0]`` with ``bank``, which always holds the same value, and the netlist keeps
both. The second round keeps the 72 registers of that count and of the parser cone that
feeds it uncut and pairs them by the sequential sweep. The ports of the clock controllers
include the pins of their clock gate and clock multiplexer. Before this method, the
check's equivalence passes proved u_regs, u_mapper, u_ingest and u_interf of the same
netlist and ran out of 18,000 s on u_combiner.

On run 16's synthesized netlist, made with the register-name hook (``make rtl-equiv
NETLIST=...``, the hook left at its default), all 14 modules were proved with no point
unproven, u_combiner in 186 s on 2,141 points and the other modules in 8 to 68 s, on a
machine shared with a sign-off run. The bad cases below were not run again on that netlist.

Both altered netlists are refused, as the table below gives, on run 12's synthesized
netlist and two modules at a time. Each named register is unproven in the first round,
and the u_interf case stops after its third round at the limit of 400 kept registers.

===========================  ==========  =====================================  =====
Case                         Module      Outcome                                Time
===========================  ==========  =====================================  =====
``interf_count_d.sed``       u_interf    unproven after 3 rounds, 851 points    489 s
``combiner_theta_d.sed``     u_combiner  unproven after 4 rounds, 24 points     617 s
===========================  ==========  =====================================  =====
