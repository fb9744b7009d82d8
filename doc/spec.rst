.. ------------------------------------------------------------------
.. spec.rst
.. Specification of the Hengelo-RLM radio link monitor
.. ------------------------------------------------------------------

=====================================
Hengelo-RLM radio link monitor (rlm)
=====================================

1 Design
========

Hengelo-RLM is the radio link monitor of an LTE-M and NB-IoT modem. It takes the
resource elements of 16 monitored PRBs from the FFT, estimates the channel of the
serving cell on antenna ports 0 and 1 and the interference of up to two neighbor
cells, and issues one 64-bit record per subframe with the effective SINR, the BLER
of a hypothetical control channel, and in-sync and out-of-sync flags.

The block is one flat hard macro, ``rlm``, on IHP SG13G2 with eight SRAM macros
of the kit. It has four mutually asynchronous clocks and three modes (func,
shift, capture). Ports and registers are specified in the interface document
(*Hengelo-RLM interface*); this document specifies the function, the memories,
the clocking and the physical plan.

The main figures are given in the table below.

============================  ==================================================
Item                          Value
============================  ==================================================
Element input                 one element per rx_clk cycle, no stall
Monitored bandwidth           16 PRBs, 192 subcarriers, 14 symbols per subframe
Reference symbols             0, 4, 7 and 11, ports 0 and 1
Cells                         own cell and up to two neighbor cells
Repetitions R                 1 to 256 subframes per accumulation window
Interpolator                  LANES complex MAC lanes, 4,608/LANES cycles a window
Loop bound                    at most 20 dsp_clk cycles (section 9)
Record                        64 bits, one per subframe
SRAMs                         8 kit macros, 503,150 um\ :sup:`2`
============================  ==================================================

2 Data flow
===========

Elements enter on the west edge in rx_clk and leave as records on the north edge
in dsp_clk. The units are listed in data-flow order in the table below.

==========================  ==================  ========  =====================================
Unit                        Module              Clock     Function
==========================  ==================  ========  =====================================
Ingest                      ``rlm_ingest``      rx_clk    framing, reference element selection,
                                                          Gold sequences, descrambling, headers,
                                                          configuration take-up
Crossing buffer             ``rlm_xbuf``        both      asynchronous FIFO on the two-port SRAM
Combiner                    ``rlm_combiner``    dsp_clk   stream parsing, NCO, rotator, coherent
                                                          accumulation, phase detector, loop
                                                          filter, noise estimate
Interference estimator      ``rlm_interf``      dsp_clk   neighbor reference correlation per
                                                          colliding subcarrier
Interpolator                ``rlm_interp``      dsp_clk   Wiener interpolation, estimate RAM
                                                          arbitration
Mapper                      ``rlm_mapper``      dsp_clk   SINR, EESM, BLER lookup, record
Register file               ``rlm_regs``        apb_clk   APB3 slave, configuration, status,
                                                          table access
Memory BIST                 ``rlm_mbist``       dsp_clk   March test of all eight macros
Clock controllers           ``rlm_clkctl``      per root  root mux and two-pulse capture gate
==========================  ==================  ========  =====================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through the
wrappers ``rlm_sram_sp``, ``rlm_sram_dp``, ``rlm_clkgate``, ``rlm_clkmux``,
``rlm_sync`` and ``rlm_reset_sync``. The SRAM wrappers are instantiated in the top
module under the instance names of section 4.

2.1 Numbers and operators
-------------------------

All arithmetic is on two's complement integers. ``x >>> n`` is an arithmetic shift
right (a floor division by 2\ :sup:`n`), ``sat_n(x)`` clamps ``x`` to the range of
an n-bit signed number, and ``clamp(x, lo, hi)`` clamps to ``[lo, hi]``. ``conj``
negates the imaginary part. A complex value has I as its real and Q as its
imaginary part. No result is rounded unless a rounding is stated.

3 Ingest (rx_clk)
=================

3.1 Element order and framing
-----------------------------

Elements arrive with a subframe number (0 to 9), a symbol number (0 to 13) and a
subcarrier number (0 to 191). Within a symbol the subcarriers are expected in
ascending order, one element each. Ingest keeps the tag of the current symbol and
the next expected subcarrier ``next_sc``.

An element is handled by the first rule that applies:

1. *Stray.* The subframe is above 9, the symbol above 13 or the subcarrier above 191,
   or the tag equals the current symbol's and the subcarrier is below ``next_sc``.
   The element is dropped. A run of consecutive stray elements adds one to
   STRAY_COUNT.
2. *Same symbol.* The tag equals the current symbol's. Missing subcarriers from
   ``next_sc`` up to the element's subcarrier are padded with zero elements, the
   element is taken, and ``next_sc`` becomes its subcarrier plus one.
3. *New symbol.* The tag differs from the current symbol's. If the current symbol
   has ``next_sc`` below 192, its remaining subcarriers are padded with zero
   elements. The element's tag becomes the current symbol, and the element is taken
   as in rule 2 with ``next_sc`` starting at 0.

A symbol that needed padding (in rule 2 or 3) adds one to SHORT_COUNT, once per
symbol, when the element that needs the padding is framed, so a flush before the
padding is written does not lose the count. The first symbol after a flush, resumed in the middle, counts as short, and a
run of stray elements ends at a flush. A padded element is handled exactly as a received element with I and Q
zero. Padding writes reference elements to the crossing buffer, so ingest may hold
``elem_ready`` low while it pads; no other stall occurs at one element per cycle.
Any change of tag starts a new symbol, so a missing symbol is simply absent from the
stream, and the dsp units detect it from the headers (section 5.2).

3.2 Reference elements
----------------------

A cell with physical cell identity ``pci`` (0 to 503) has ``vshift = pci mod 6``.
Its reference element of port ``p`` in symbol ``l`` with pilot index ``i`` (0 to
31) lies on subcarrier ``k = 6 i + ((v + vshift) mod 6)``, where ``v`` is given in
the table below (3GPP TS 36.211, section 6.10.1.2, normal cyclic prefix).

=========  ===================  ===================
Port       symbols 0 and 7      symbols 4 and 11
=========  ===================  ===================
0          v = 0                v = 3
1          v = 3                v = 0
=========  ===================  ===================

Reference symbols have the index ``s`` = 0, 1, 2, 3 for symbols 0, 4, 7, 11. The
cells are the own cell (always), neighbor 1 and neighbor 2 (each when enabled).
Where several cells or ports have a reference element on one subcarrier, one word
is written for each, in the order own port 0, own port 1, neighbor 1 port 0,
neighbor 1 port 1, neighbor 2 port 0, neighbor 2 port 1.

3.3 Gold sequence and descrambling
----------------------------------

The reference sequence is that of 3GPP TS 36.211, section 6.10.1.1, with the Gold
sequence of section 7.2 (``Nc`` = 1600). For a cell and a reference symbol,

* ``ns = 2 * subframe + (symbol >= 7)`` and ``l = symbol mod 7``,
* ``c_init = 2^10 * (7 * (ns + 1) + l + 1) * (2 * pci + 1) + 2 * pci + 1``
  (normal cyclic prefix), taken modulo 2\ :sup:`31`,
* ``x1(0) = 1``, ``x1(1..30) = 0``, ``x1(n + 31) = x1(n + 3) xor x1(n)``,
* ``x2(0..30)`` are the bits of ``c_init``, LSB first,
  ``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)``,
* ``c(n) = x1(n + 1600) xor x2(n + 1600)``.

Pilot ``i`` of either port uses sequence index ``m = SEQ_OFFSET + i``, with
``a = 1 - 2 c(2m)`` and ``b = 1 - 2 c(2m + 1)``. SEQ_OFFSET (0 to 219) is the index
``m'`` of 3GPP TS 36.211 for the lowest monitored pilot. For the received element
``x = xI + j xQ`` the descrambled value is ``x * conj(a + j b)``, without the
factor 1/sqrt(2)::

    dI = (a * xI + b * xQ) mod 2^17      (17 bits, two's complement)
    dQ = (a * xQ - b * xI) mod 2^17
    I  = dI >>> 5                        (12 bits)
    Q  = dQ >>> 5

The sum wraps only for both inputs at -32768, which a front end with headroom never
gives.

Ingest prepares the sequence state of the next reference symbol while earlier
symbols arrive: at the first element of every symbol it starts preparing the next
reference symbol after that symbol (after symbol 11, symbol 0 of the next subframe,
modulo 10), with the configuration that will hold for it. The preparation takes at
most 200 rx_clk cycles, well below the 576 cycles between two reference symbol
starts. Only at the first element of a reference symbol that ingest is going to write
and whose sequences are not ready (after a flush or a jump in the stream) does
ingest hold ``elem_ready`` low until they are (at most 124 cycles). The stream
content therefore never depends on timing, and in a stream that starts at least one
symbol before its first symbol 0 no stall occurs. The one exception is an apply taken
at the first element of the first symbol 0 after a flush, whose sequences are then
prepared again. SEQ_OFFSET values above 219 are accepted and continue the sequence.

3.4 Windows and configuration take-up
-------------------------------------

Ingest holds the configuration of the current window: the three cell identities,
the two neighbor enables, SEQ_OFFSET, R and the dsp parameters of section 5.1. It
counts the repetition index ``rep`` (0 to R - 1) of each subframe, and a subframe
with ``rep = 0`` starts a window.

After a flush ingest writes nothing until the next symbol 0, which starts a window
with ``rep = 0``. Afterwards ``rep`` increases by one at
every written symbol 0 and returns to 0 after R - 1.

A configuration applied over APB reaches ingest through a four-phase handshake
(section 10). Ingest takes a pending configuration at a *take point*:

* the first element of symbol 11 of a subframe with ``rep = R - 1``, or
* the first element of any symbol while no window has started since a flush.

The new values (including the new R) hold from the next symbol 0, which starts a
window, for the whole window. The sequences of that symbol 0 are prepared with the
new cell identities. Each take increments the 4-bit generation ``gen`` (reset 0).

3.5 Words written to the crossing buffer
----------------------------------------

Ingest writes 32-bit words. Bits [7:6] give the kind: 0 own cell, 1 neighbor 1,
2 neighbor 2, 3 header.

The element word is given in the table below.

=======  ========  ================================================
Bits     Field     Meaning
=======  ========  ================================================
31:20    I         descrambled I, 12 bits signed
19:8     Q         descrambled Q, 12 bits signed
7:6      kind      0 own, 1 neighbor 1, 2 neighbor 2
5        port      antenna port
4:0      pilot     pilot index i
=======  ========  ================================================

A header word (kind 3, bits [5:0] = 0) is written ahead of the element words of
every reference symbol. Its fields are given in the table below.

=======  =========  ================================================
Bits     Field      Meaning
=======  =========  ================================================
31:28    subframe   0 to 9
27:26    s          reference symbol index 0 to 3
25:18    rep        repetition index within the window
17       start      window start (``s = 0`` and ``rep = 0``)
16:13    gen        generation of the window's configuration
12:8     zero
7:6      kind       3
5:0      zero       header
=======  =========  ================================================

Every window-start header is followed by six configuration words (kind 3, bits
[5:0] = 1 to 6, payload in bits [31:8]) that carry the window's parameters, as the
table below gives. Unused payload bits are zero. The dsp units load them at every
window-start header, so both sides of the buffer parse a window with the same
values, whatever happened to either side's reset.

=====  ============================================================================
Word   Payload bits [31:8]
=====  ============================================================================
1      [16:8] own PCI, [25:17] neighbor 1 PCI, [26] neighbor 1 enable,
       [27] neighbor 2 enable
2      [16:8] neighbor 2 PCI, [24:17] R - 1, [31:25] LOOP_GAIN
3      [23:8] EESM_SCALE
4      [23:8] EESM_BETA
5      [23:8] QIN
6      [23:8] QOUT
=====  ============================================================================

3.6 Flow control
----------------

``elem_ready`` is low while the rx side of the crossing buffer is flushed (any
reset, section 11, or the MBIST), while the buffer cannot take the words of the
current element, while ingest pads, and while it waits for sequences (section 3.3). In the workload of one element per rx_clk
cycle none of these occur, and the stall count is zero.

While the write side of the buffer is flushed, ingest takes no element. It leaves a
flush as it leaves a reset, with its framing and sequence state cleared, and keeps
its configuration, generation and counters. The first element taken after a flush
therefore starts a new symbol, and the next symbol 0 starts a window.

4 Memories and crossing buffer
==============================

4.1 Macros
----------

Every macro is a kit macro with its ``*_DLY`` pins tied high and its bit masks all
ones. Every read data bus is registered directly at the macro pins, because the
clock-to-output delay at the slow corner (5.3 ns for 256 words, 6.4 ns for 512)
leaves too little of the 8.695 ns period for logic. A read therefore returns its
data two cycles after the address is presented. The macros and their use are given
in the table below.

==============================  ===============================  ============  ======================
Instance                        Macro                            Written by    Read by
==============================  ===============================  ============  ======================
``u_xbuf_ram``                  RM_IHPSG13_2P_256x32_c2_bm_bist  ingest        combiner
``u_acc0_ram``, ``u_acc1_ram``  RM_IHPSG13_1P_256x48_c2_bm_bist  combiner      combiner, interpolator
``u_est0_ram``, ``u_est1_ram``  RM_IHPSG13_1P_512x32_c2_bm_bist  interpolator  mapper, combiner
``u_coef_ram``                  RM_IHPSG13_1P_256x32_c2_bm_bist  APB           interpolator
``u_ivar_ram``                  RM_IHPSG13_1P_256x16_c2_bm_bist  interference  interference
``u_bler_ram``                  RM_IHPSG13_1P_256x16_c2_bm_bist  APB           mapper
==============================  ===============================  ============  ======================

The combiner also writes and reads the single pilots in the estimate RAMs (section
5.5), through the interpolator's arbiter.

Table memories (coefficients and BLER) keep their contents through a reset of any
domain, because no reset reaches their address or control flops asynchronously
(section 11.2). They are lost in a memory test.

4.2 Word formats
----------------

The accumulator, estimate, coefficient, variance and BLER words are given in the
table below.

======  ====  ==================================  ==========================================
RAM     Bits  Fields                              Address
======  ====  ==================================  ==========================================
acc     48    [47:24] I, [23:0] Q                 ``{port, s[1:0], pilot[4:0]}``
est     32    [31:16] I, [15:0] Q                 estimates ``half * 256 + k``, k = 0 to 191;
                                                  single pilots ``192 + 32 * s + pilot``,
                                                  s = 0, 1
coef    32    [31:16] real, [15:0] imaginary      ``class * 12 + tap``, class 0 to 19,
                                                  tap 0 to 11
ivar    16    signed sum of four z                ``{half, neighbor, q[5:0]}``, neighbor 0 or
                                                  1, q = k div 3
bler    16    unsigned                            effective SINR index 0 to 255
======  ====  ==================================  ==========================================

Coefficients are in Q1.14 (16,384 is 1.0). BLER values are fractions of 65,536.
Words 448 to 511 of the estimate RAMs are not used.

4.3 Crossing buffer
-------------------

``rlm_xbuf`` is an asynchronous FIFO of 256 words on ``u_xbuf_ram``: port A writes
in rx_clk and port B reads in dsp_clk. The pointers are 9-bit Gray counts, each
passed to the other side through a two-flop ``rlm_sync``. The read side presents a
valid/ready stream and hides the two-cycle RAM latency with a prefetch register.

The buffer has two flush inputs. The write side is held flushed while the rx domain
is in reset or while the dsp domain's reset or the MBIST hold, synchronized into
rx_clk, is asserted. The read side is held flushed while the dsp domain is in reset,
the MBIST hold is asserted, or the rx reset, synchronized into dsp_clk, is asserted.
All these flushes are synchronous to the side's clock on both edges, so no pointer
or RAM control flop changes between clock edges. Each side holds its flush request
until the other side has followed it, and stays flushed until that exchange is
complete, so that even a reset of one cycle leaves both pointers at zero. While a side is flushed its
pointers are zero and its RAM enable is low. The read side's flush is the dsp units'
*flush* (section 5.2).

A 192-element symbol with up to 192 reference words and its header takes 192 rx_clk
cycles (360 dsp_clk cycles) to arrive and at most about 270 dsp_clk cycles to
drain, so the buffer never fills in the workload.

5 Combiner (dsp_clk)
====================

5.1 Stream parsing
------------------

The combiner reads every word of the buffer. It keeps the window parameters loaded
from the configuration words (the *window configuration*): own PCI, neighbor PCIs and
enables, R, LOOP_GAIN, EESM_SCALE, EESM_BETA, QIN, QOUT and ``gen``. It passes
neighbor element words to the interference estimator, and processes own element
words itself. The own cell's ``vshift`` gives ``a = vshift mod 3``, the offset of
the own pilot grid used by the interpolator and mapper.

5.2 Synchronization
-------------------

After a flush the dsp units are *unsynchronized*: they discard every word until a
header with the window-start flag, then load the six configuration words that
follow and process the window. A header is *in sequence* when it is the next
reference symbol after the previous header: ``s`` increases by one with the same
subframe, or ``s`` goes from 3 to 0 with the subframe increased by one modulo 10.
The ``rep`` and ``start`` fields must also follow (``rep`` increases by one at
``s = 0`` and returns to 0, with ``start``, after R - 1). A header out of sequence,
or one that arrives before all element words of the previous symbol, makes the dsp
units unsynchronized (one count in RESYNC_COUNT), as does every flush other than the
one of a dsp reset, which clears the count. A header out of sequence that carries the
start flag starts a window at once. Configuration words are taken by position.
While unsynchronized the dsp units hold no partial state: the NCO phase and
frequency, the window count, the validity of estimates, and every pending subframe
are cleared. Table contents and a record already presented at the output are kept.

5.3 NCO and rotator
-------------------

The NCO holds a 24-bit phase ``theta`` (2\ :sup:`24` is one turn) and a 24-bit
signed frequency word ``freq`` in phase per OFDM symbol. Both are zero after a
flush. Each reference symbol has the absolute symbol time
``T = 14 * subframe + symbol`` (0 to 139). At a header, with ``T_prev`` the time of
the previous header since the flush::

    theta = theta + freq * ((T - T_prev) mod 140)      (modulo 2^24)

The first header after a flush leaves ``theta`` at zero. ``freq`` is the value after
every loop update that precedes the header in the stream. The phase applied to a
symbol therefore depends only on the stream, not on when the words cross the buffer.
The NCO steps once per symbol, not once per cycle, for that reason. To meet the loop
bound, the combiner prepares the sine and cosine of the next reference symbol's
phase as soon as the loop updates (section 9).

The sine and cosine come from a quarter-wave table with 256 entries over a
10-bit index ``n = theta[23:14]``: ``SIN(n) = round(2047 * sin(2 pi n / 1024))``
and ``COS(n) = SIN(n + 256)``. The rotator multiplies each own element ``x`` by
``exp(-j theta)``::

    eI = (xI * COS + xQ * SIN) >>> 11          (14 bits)
    eQ = (xQ * COS - xI * SIN) >>> 11

5.4 Coherent accumulation
-------------------------

The two accumulator RAMs are banks of a ping-pong pair. The combiner writes the
active bank, which changes at every window start; the first window after a flush
uses bank 0. The rotated element ``e`` of port ``p``, reference symbol ``s`` and
pilot ``i`` goes to address ``{p, s, i}``. In the window's first repetition
(``rep = 0``) the word is written as ``e`` sign-extended to 24 bits; in later
repetitions ``e`` is added to the stored word. The sum cannot overflow, since
256 * 2\ :sup:`13` < 2\ :sup:`23`. The bank holds at most two accesses per own
element, so an own element takes two cycles.

A window is *complete* when the last own element of symbol 11 of repetition R - 1
has been written. The combiner then hands the bank, the window configuration and
the window number (counted from 0 since the flush) to the interpolator. A window
broken by a flush or resynchronization is never handed over.

5.5 Single pilots, phase detector and noise estimate
----------------------------------------------------

The phase step and noise of the current repetition come from single pilots, not from
the accumulated bank, which holds a sum of repetitions for R > 1. In symbols 0 and 4
(``s`` = 0, 1) the rotated own element is also written to the estimate RAM of its
port at word ``192 + 32 * s + i``. In symbols 7 and 11 (``s`` = 2, 3) the single
pilot of symbol ``s - 2`` is read back as ``r``, and for each own element ``e``::

    c = e * conj(r)                      (complex, 29 bits)
    p = eI^2 + eQ^2 + rI^2 + rQ^2

Per symbol, ``C`` is the sum of ``c`` over all 64 own elements. Per PRB (subcarriers
12 j to 12 j + 11, own pilots ``i`` = 2 j and 2 j + 1 of both ports), ``C_j`` and
``P_j`` are the sums of ``c`` and ``p`` over its four own elements.

The *magnitude* and *angle* of a complex value ``z`` are computed by one vectoring
CORDIC, defined bit by bit:

1. Normalization: ``m = (zI xor (zI >>> 63)) or (zQ xor (zQ >>> 63))``, ``nb`` the
   number of significant bits of ``m`` (0 for m = 0), ``sh = max(0, nb - 15)``,
   ``x = zI >>> sh``, ``y = zQ >>> sh`` (both now within 16 bits).
2. If ``x < 0``: ``x = -x``, ``y = -y``, ``ang = 32768``; else ``ang = 0``.
3. For ``t`` = 0 to 11: if ``y >= 0`` then ``x, y, ang = x + (y >>> t),
   y - (x >>> t), ang + ATAN(t)`` else ``x, y, ang = x - (y >>> t), y + (x >>> t),
   ang - ATAN(t)``, with ``ATAN(t) = round(atan(2^-t) * 65536 / (2 pi))``. All
   values are exact integers (x and y stay within 18 bits).
4. ``angle(z) = ang mod 65536`` (2\ :sup:`16` is one turn), and
   ``magnitude(z) = ((x * 19898) >>> 15) << sh``.

The ATAN values are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10 and 5.

The phase detector gives ``phi = angle(C)`` as a signed 16-bit value, the residual
phase step over seven symbols. The loop filter then updates::

    freq = freq + phi * LOOP_GAIN                       (24 bits, wraps)

LOOP_GAIN = 37 removes a step in one update (256 * 1/7 per symbol is about 36.6);
the default of 18 halves it. The update takes effect for every header that follows
the symbol in the stream.

The noise of PRB ``j`` in symbol ``s`` is ``n_j,s = max(0, P_j - 2 * magnitude(C_j))``,
the power of the pilot differences after the PRB's own phase step is removed. At the
end of symbol 11 the PRB's noise variance for the subframe is::

    N_j = (n_j,2 + n_j,3) >>> 4                        (27 bits)

held in 16 registers for each subframe parity, so the mapper reads one subframe's
values while the next subframe's are computed.

5.6 Subframe completion and hold-off
------------------------------------

A subframe is *complete* when its symbol 11 has been processed by the combiner and
the interference estimator. The combiner then hands the mapper the subframe number,
its parity, its window number and repetition, the window configuration, and whether
its window is the first since the flush. The combiner does not start a subframe (its
symbol-0 header) while the mapper has not finished reading the inputs of the subframe
two before it, because that subframe's noise registers, variance half and estimate
half would be overwritten. In the workload this hold-off never occurs.

6 Interference estimator (dsp_clk)
==================================

6.1 Correlation per subframe
----------------------------

For each enabled neighbor ``n``, port and reference symbol, the descrambled
neighbor pilots ``y_i`` give::

    z_i = (yI_i * yI_(i+1) + yQ_i * yQ_(i+1) + 256) >>> 9     for i = 0 to 30
    z_31 = z_30

the real part of ``y_i * conj(y_(i+1))``, rounded. The own cell's data is
uncorrelated between pilots six subcarriers apart, while the neighbor's channel is
correlated, so the mean of ``z`` measures the neighbor's power without the own data
power on the same elements. (Averaging ``|y|^2`` instead counts the own data as
interference and, where both neighbors collide, twice.)

Pilot ``i`` of neighbor ``n`` lies on subcarrier ``k``, with ``q = k div 3`` (0 to
63). The variance word at ``{half, n, q}`` (half = subframe parity) accumulates::

    s = 0:    word = sat16(z)
    s > 0:    word = sat16(word + z)

so at the end of the subframe each word holds the sum of four ``z``, one from each
reference symbol (ports 0 and 1 alternate). Each update is a read-modify-write of
the single-port RAM, two cycles, and consecutive updates never address the same
word, since each neighbor has its own words (DR-04). A symbol of one neighbor needs
66 updates, so two neighbors need at most 264 cycles of the 360 that a symbol takes
to arrive.

6.2 Long-term average
---------------------

A single ``z`` is dominated by the own data: with own data 20 dB above the
neighbor's pilots, the product of two data elements is a hundred times the
neighbor's power, with zero mean. A useful estimate therefore needs thousands of
terms, which only averaging over nearby subcarriers and over subframes gives
(DR-12). Once the symbol 11 updates of a subframe are done, the estimator reads the
subframe's 64 words of each enabled neighbor and updates, for each group
``g = q div 8`` of 24 subcarriers::

    S      = sum of word[half, n, q] over q = 8 g to 8 g + 7     (19 bits)
    G[n,g] = sat24(S << 4)                     if the average is fresh
             sat24(G[n,g] + S - (G[n,g] >>> 4)) otherwise

``G`` is a first-order average with a time constant of 16 subframes, scaled so that
it equals the mean of ``yI_i yI_(i+1) + yQ_i yQ_(i+1)``, the neighbor's power in
element units. The average is fresh in the first subframe after a flush or
resynchronization, and in the first subframe in which the neighbor is enabled or has
another PCI than in the previous subframe. The ``G`` of a disabled neighbor is zero.
The estimator then signals the combiner that the subframe is done, and the mapper
copies the 16 values of ``G`` when it takes the subframe.

7 Interpolator (dsp_clk)
========================

7.1 Pilot window
----------------

Both ports have their pilots on the grid ``k_g = 3 g + a`` for ``g`` = 0 to 63,
with symbols 0 and 7 on one half of the positions and symbols 4 and 11 on the other.
Let ``par_p = 1`` if the port's symbol-0 offset ``(v + vshift) mod 6`` is ``a + 3``,
else 0. The merged pilot of port ``p`` at ``g`` with ``i = g >> 1`` is::

    A = acc[p, 0, i] + acc[p, 2, i]      if (g and 1) = par_p
    A = acc[p, 1, i] + acc[p, 3, i]      otherwise
    pil_p(g) = (A * RECIP) >>> 16          (16 bits; at most 4,094 in magnitude)

with ``RECIP = floor(65536 / (2 R))``, computed by the interpolator from R.

7.2 Wiener filter
-----------------

For subcarrier ``k`` (0 to 191) the window starts at
``g0 = clamp(floor((k - a) / 3) - 5, 0, 52)`` and ``d = k - (3 g0 + a)`` (-2 to 35).
For ``d <= 17`` the class is ``cls = d + 2`` and tap ``t`` uses
``w_t = coef[cls * 12 + t]``. For ``d >= 18`` the class is ``cls = 35 - d`` and tap
``t`` uses ``w_t = conj(coef[cls * 12 + 11 - t])``: the upper edge is the lower
edge mirrored, which reverses the taps and conjugates the coefficients. Then::

    h = sum over t = 0..11 of w_t * pil_p(g0 + t)       (exact)
    estI = sat16(Re h >>> 14),  estQ = sat16(Im h >>> 14)

The estimate of window ``w`` goes to word ``(w mod 2) * 256 + k`` of the port's
estimate RAM.

7.3 Lanes and schedule
----------------------

The interpolator issues LANES complex MACs per cycle, with the same coefficient word
for every lane in a cycle, so the lanes work on estimates of the same class: at
LANES = 2 one lane for each port. A window takes 2 x 192 x 12 = 4,608 MACs, issued
in 4,608/LANES consecutive cycles at LANES = 1 and 2. At LANES = 3 and 4 the edge
classes occur an odd number of times, so the lanes cannot all be busy: the schedule
then takes 1,692 and 1,368 cycles. The pilot window register is refilled from the
bank ahead of need, one word a cycle, so the issue never stalls. INTERP_CYCLES holds
the cycles from the first to the last MAC issue of the last window, inclusive. An APB
access to the coefficient table is served once the current window's reads have
ended, alongside the next window's setup, which leaves the RAM free. Windows that
queue therefore never delay it, and it never delays a window.

Estimates reach each estimate RAM through a small write queue. The interpolator owns
the estimate RAMs and arbitrates them: the combiner's single-pilot accesses always
win (they have fixed latency), then the write queue, then the mapper's reads, which
wait. No access is lost. A single-pilot read returns its data three cycles after the
request, and a mapper read three cycles after its grant. The interpolator signals the
mapper when window ``w`` is estimated, with ``w``. INTERP_CYCLES is updated at the
end of every estimated window, kept through a flush, and saturates at 65,535.

8 Mapper (dsp_clk)
==================

8.1 Record timing and validity
------------------------------

The mapper issues one record for every complete subframe, in order. Subframe ``s``
with repetition ``rep`` in window ``m`` uses the estimates of window ``e``::

    e = m        if rep = R - 1   (the mapper waits until window m is estimated)
    e = m - 1    otherwise

The record is valid when window ``e`` exists (``e >= 0``) and has the same
generation as window ``m``. Otherwise it is issued with the valid bit and both flags
low and the SINR, BLER and window fields zero.

8.2 SINR per subcarrier
-----------------------

The own data subcarriers are the 128 with ``k mod 3 != a``. For each, in ascending
``k``, with ``j = k div 12``::

    S  = h0I^2 + h0Q^2 + h1I^2 + h1Q^2             (estimates of window e, 33 bits)
    I  = sum over enabled neighbors n with vshift_n mod 3 = k mod 3 of
         max(0, G[n, k div 24])
    D  = 2 * (N_j + I)
    l  = -256                        if S = 0
         255                         if S > 0 and D = 0
         clamp(L(S) - L(D), -256, 255) otherwise

Where a neighbor also sends data, its data power on the own pilots is already part
of ``N_j``, so on the subcarriers that its pilots hit the denominator counts the
neighbor twice and the SINR reads low by up to 3 dB there. The error is on the safe
side for the out-of-sync decision and is kept.

``L(x)`` is a log2 with four fraction bits: for ``x > 0``, ``e = floor(log2 x)`` and
``f = ((x << 4) >> e) and 15``, ``L(x) = 16 e + f``. ``l`` is the SINR in units of
1/16 of a factor of two (0.188 dB).

8.3 EESM and BLER
-----------------

For each subcarrier, with ``i = l >>> 4`` and ``f = l and 15``::

    v = POW2(f) * EESM_SCALE                      (POW2(f) = round(32768 * 2^(f/16)))
    u = floor(v * 2^i)                            (u / 2^27 = SINR * log2(e) / beta)
    w = 0                                         if u >= 2^32
        NPOW2((u >> 23) and 15) >> (u >> 27)      otherwise
    NPOW2(f) = round(65536 * 2^(-f/16))

``W`` is the sum of ``w`` over the 128 subcarriers. Its logarithm is taken with
eight fraction bits, ``L8(x) = 256 e + (((x << 8) >> e) and 255)``, because near the
out-of-sync point ``-log2`` of the mean is below one and four fraction bits would
step the effective SINR by 1.5 to 3 dB. The effective SINR is::

    mm    = 5888 - L8(W)                           (W > 0; 5888 = 256 * 23)
    g     = mm * EESM_BETA
    l_eff = 255                      if W = 0
            -256                     if g = 0
            clamp(L(g) - 256, -256, 255) otherwise

with EESM_SCALE = round(4096 * log2(e) / beta) and EESM_BETA =
round(256 * beta * ln 2). The defaults are for beta = 1.5 (3940 and 266). The BLER
is ``bler = BLER_TABLE[clamp(l_eff + 128, 0, 255)]``, and the flags are::

    in_sync     = valid and bler <= QIN
    out_of_sync = valid and bler >= QOUT

8.4 Record
----------

The record is given in the table below.

=======  =============  ========================================================
Bits     Field          Meaning
=======  =============  ========================================================
63       valid          estimates of the current configuration were used
62       in_sync
61       out_of_sync
60       zero
59:56    subframe       0 to 9
55:48    window         ``e mod 256`` (zero when not valid)
47:32    bler           (zero when not valid)
31:16    sinr           ``l_eff`` sign-extended (zero when not valid)
15:12    gen            generation of the subframe's window
11:0     sequence       records issued since the dsp reset before this one,
                        modulo 4,096 (0 for the first)
=======  =============  ========================================================

The record waits in the output register until ``ind_ready`` is high, and one more
record can wait inside the mapper. A record is never dropped: once both are held,
the mapper stops, and the combiner's hold-off (section 5.6) and then the buffer stop
the input with ``elem_ready`` low.

9 Loop bound
============

The frequency loop updates twice per subframe, after symbols 7 and 11 (DR-01). The
bound is counted from the clock edge that loads the symbol's last own element into
the rotator's multiplier input registers to the edge that loads them with a sine and
cosine computed with the updated frequency word, so the rotator's own stages are
inside the count. The budget is given in the table
below.

===========================================================  ======
Step                                                         Cycles
===========================================================  ======
Rotator, aligned with the single pilot's return              3
Detector product and correlation sum                         3
Normalization                                                1
Arctangent, CORDIC vectoring, 12 iterations at two a cycle   6
Loop filter and phase of the next reference symbol           2
Sine and cosine lookup into the multiplier inputs            1
Total                                                        16
===========================================================  ======

The limit is 20 cycles. The measured value is in the combiner's unit testbench
(``make loop-bound``), at R = 1 and R = 4.

10 Register file (apb_clk)
==========================

``rlm_regs`` is an APB3 slave with the register map of the interface document. It
holds two copies of the configuration: the *staged* registers, which software writes
at any time, and the *applied* copy, which is stable while ingest may read it. An
apply copies the staged registers into the applied copy and raises a four-phase
request to ingest, which takes the values at its next take point (section 3.4) and
acknowledges. An apply is raised:

* when software writes CTRL.APPLY (queued if one is in flight),
* after a reset of the apb domain, with the default values,
* when the rx domain leaves reset while the apb domain is out of reset, with the
  applied values unchanged, so that a reset of the rx domain alone does not lose the
  configuration.

Values held in the rx and dsp domains (counters, INTERP_CYCLES, FREQ) and the two
tables are reached through a four-phase request to that domain, with ``apb_pready``
low until the other side acknowledges. The request's address, table address and
data are captured at the start of an access and held until the next one, through a
reset of either domain, so the other side samples them only after its synchronized
request rises. The applied copy is likewise held through an apb reset until the
default apply replaces it. The default apply loads the default values themselves, not
the staged registers, since software may write those before it starts; an APPLY
written before or in the cycle of its start joins it, and it then copies the staged
registers (interface, section 2.1).

An apb reset clears the register file's side of a request at once, while the other
side may still be working on it: a TBL_DATA access can hold a table request for up
to one window's read, and an acknowledge falls only once the cleared request has
been seen. The rx and dsp agents and ingest therefore each drive a *busy* level,
high while their request is seen, their acknowledge is high or a table request is
held. The register file synchronizes each busy level into apb_clk with a reset value
of 1, and raises a request, or starts an apply and changes the applied copy, only
once that side reads free. An access after an apb reset thus waits until the access
that the reset cut has ended, and then makes its own. The rule holds at any ratio of
the clocks. At the nominal clocks ingest and the rx agent drop a cut acknowledge
within three rx_clk cycles, before the register file can act on it after its reset,
so there the busy levels change the outcome only for the dsp agent's table requests.
At any ratio, the values that an apply carries do not depend on how long its start
waits: the defaults for the apply after an apb reset, and for an APPLY the staged
registers at its start.

11 Clocks, resets and modes
===========================

11.1 Clocks
-----------

All four clocks are mutually asynchronous and are created on their ports in every
mode. The clocks are given in the table below.

=========  =========  ===========  ====================  =================================
Clock      Frequency  Period (ns)  Setup uncertainty     Registers
=========  =========  ===========  ====================  =================================
dsp_clk    115 MHz    8.695        0.261 ns              combiner, interf., interp., mapper,
                                                         MBIST, buffer read side
rx_clk     61.44 MHz  16.276       0.489 ns              ingest, buffer write side
apb_clk    40 MHz     25.0         0.75 ns               register file
scan_clk   25 MHz     40.0         1.2 ns                every scan flop in shift
=========  =========  ===========  ====================  =================================

Hold uncertainty is 0.05 ns for every clock. Each domain's root is a clock mux:
``u_clkctl_dsp`` and ``u_clkctl_rx`` give the dsp and rx roots, ``u_clkmux_apb``
the apb root.

11.2 Resets
-----------

Each domain has an active-low reset port (``rst_dsp_n``, ``rst_rx_n``,
``rst_apb_n``), synchronized by ``rlm_reset_sync`` into two signals: one asserted at
once and released after two clock edges, and one asserted and released on clock
edges. In test mode the raw port bypasses both. Flops that drive SRAM address or
control pins, and flops read by logic outside their own reset (the buffer pointers
and every flop flushed by another domain's reset), use the second, so that an
asynchronous assertion can neither disturb a running macro nor be seen between clock
edges by logic that is still running. Other flops use the first.

What a reset of one domain alone does is given in the table below.

=========  ===================================================================================
Reset      Effect
=========  ===================================================================================
rx         Ingest returns to its initial state, and its configuration to the defaults. Both
           sides of the buffer are flushed, the dsp units become unsynchronized (section 5.2),
           and ``elem_ready`` is low. When it ends, the register file applies the configuration
           again and ingest starts a window at the next symbol 0. With the apb domain out of
           reset, that apply reaches ingest before ``elem_ready`` rises, so the first window
           after the reset has the applied values.
dsp        The dsp units and the buffer's read side return to their initial state, the write
           side is flushed, ``ind_valid`` is low, and APB accesses that need the dsp domain end
           with PSLVERR. The tables keep their contents unless the reset stops a memory test
           (section 12).
apb        The register file returns to its defaults, and the default configuration is
           applied, to be taken at ingest's next take point. Ingest and the dsp units run on,
           and end any request that the reset cut before they take the next (section 10).
=========  ===================================================================================

No port accepts a transfer while the logic behind it is in reset: ``elem_ready`` is
low while either side of the buffer is flushed, ``ind_valid`` is low while the dsp
domain is in reset, and ``apb_pready`` is driven by flops of the apb domain, which an
apb reset clears.

11.3 Modes and clock controllers
--------------------------------

The modes are set by ``test_mode`` and ``scan_se``, as the table below gives.

=========  =========  =======  ==========================================================
Mode       test_mode  scan_se  Clock at the registers of each domain
=========  =========  =======  ==========================================================
func       0          0        dsp_clk, rx_clk and apb_clk
shift      1          1        scan_clk at all three roots
capture    1          0        two pulses of dsp_clk or rx_clk, as ``test_occ_sel``
                               selects; the apb root is held, since scan_clk is held low
=========  =========  =======  ==========================================================

Each fast controller has a capture gate (``u_gate``, sg13g2_slgcp_1 with its test
pin tied low) on the fast clock and a root mux (``u_mux``) after it. The gate is
enabled by ``test_mode`` low or by the two-pulse window. The mux selects scan_clk
when ``test_mode`` and ``scan_se`` are both high, and switches only while both its
inputs are low, because the tester holds scan_clk low around the handshake and the
gate is closed outside the window (DR-07).

The capture handshake runs as follows. The tester holds scan_clk low and drops
``scan_se``. The selected controller synchronizes that edge into its fast clock,
opens the gate for exactly two cycles, and raises ``test_occ_done``. The tester
raises ``scan_se`` to shift again, which clears ``test_occ_done``. The controller's
flops and the synchronizer first stages are not scanned.

11.4 Clock trees
----------------

Each domain's tree starts at its root mux. The port's wire to the controller is
repeated every 800 um by sg13g2_buf_16, and the tree below the mux is built by the
tree builder from the placed sinks, with the SRAM clock pins joined to the leaf nets
of the registers that write them. After the tree builder has placed the buffers,
every tree buffer, wire repeater and pad takes the smallest cell that drives its
load within the slew target of its place, at the slow corner (1.08 V, 125 C) with
0.15 ns of input slew. The targets and the largest load of each cell are given in
the table below.

=======================  ============  ======  ======  ======  =======
Place                    Slew target   buf_2   buf_4   buf_8   buf_16
=======================  ============  ======  ======  ======  =======
Net that drives sinks    0.15 ns       43 fF   82 fF   170 fF  338 fF
Net inside the tree      0.12 ns       33 fF   61 fF   129 fF  255 fF
Wire repeater            0.08 ns       19 fF   33 fF   73 fF   144 fF
=======================  ============  ======  ======  ======  =======

Liberty's fanout limit of 8 sets the cluster size. A leaf cluster of 8 flops
(2.75 fF each) with about 10 fF of wire loads its buffer with 30 to 36 fF, which a
buf_2 drives within its target, where release 1.1 used a buf_16 whose input alone
is 15.9 fF. The wire repeaters carry every sink of their clock in series and set
the shift arrival, so they get the tightest target. The tree builder adds no dummy
load, and early register groups are delayed by buf_1 pads only where the balance
needs them. Buffers of the tree builder stand up to 600 um apart, and
the nets that this leaves over the fanout limit are split after the tree.

The SRAM halos stand in rows with channels of about 20 um between them, and routed
clock wires do not take those channels but run round the row's end: in run 25 the
input wire of a dsp leaf buffer at (672, 888) ran out to x = 1146 um, and that leaf's
registers were the dsp tree's latest. The tree builder times Manhattan wires and
does not see this. After the split, the tree stage therefore takes each tree net
whose loads a row parts, a row being the halos widened by 12 um on every side, so
that channels narrower than 24 um count as closed (flow/clock_tree.tcl,
unwall_tree_nets). A load across a row from its driver's other loads moves to the
nearest net below the same gate or mux, at the same number of buffers from it, that
has room under the fanout limit and whose driver it reaches without crossing a row.
A buffer across a row from all its loads moves to them, out of the halos, and when
it moves more than 200 um a copy of its feeder, beside the feeder, drives it alone,
so that the feeder's other loads keep their wire. SRAM clock pins lie inside their
halos and are left where they are.

The insertion budget of 2.7 ns runs from the clock port through the controller and
any functional gate to every flop and SRAM clock pin. The port, its repeated wire,
the capture gate and the mux take about 0.6 ns, which leaves 2.1 ns for the tree. A
functional gate takes 0.24 ns at a 20 fF load and 0.29 ns at 30 fF (sg13g2_slgcp_1,
CLK to GCLK), and the flops behind it need one or two cluster levels of their own.
The tree builder clusters the gates' clock pins apart from the flops, mostly four to
a net and often several hundred um from their buffer, and puts the first buffer below a gate at
the middle of its flops. The tree stage therefore places every buffer that a gate
drives beside the gate, so that the gate drives a short wire, before the sizes are
set. It then moves each gate whose latest flop is later than the domain's latest
free sink up its branch, in one round, to the deepest tree net that has room under
the fanout limit and clocks the flops in time, allowing 0.15 ns for the pad that a
gate on a net that also drives buffers is given, or else to the nearest such net of
its tree. The new net's buffer must stand within 300 um of the gate and on its side
of the SRAM rows, because the estimate leaves out the wire to it, and a move that
leaves the gate's flops later than before is undone. The buffer nearest each of the
domain's latest sinks grows one size while that brings them in. Early groups are
then padded to a window of 0.35 ns. The skew limit is 0.6 ns in each domain. In
shift the three trees are balanced by pads ahead of each mux's scan_clk input,
which bring the middle of each tree's window to that of the latest tree without
taking any tree past the latest sink of the three, so that the span stays within
0.6 ns and no tree's insertion grows. A port wire whose last segment would be
longer than 500 um gets one more repeater at its loads.

Placement estimates do not hold for the trees once routed. Branches with long wires
come out later than estimated and those with short wires earlier: in run 18 the dsp
sinks spread 0.437 ns at the tree stage and 0.639 ns routed. Some gates also stand
far from their buffer, and some gated banks sit on both sides of an SRAM stack, so
their wires give slow edges. The timing ECO therefore mends the trees on
extractions of the routed layout, and times them in shift mode
(flow/eco_clock.tcl):

- Before the first repair round, a tree buffer whose sinks see more than 0.17 ns
  of slew at the slow corner gets a copy of itself beside its far sinks. The copy
  is fed from the buffer's own input net, so those sinks keep their number of
  stages, and it is made only where a tree buffer drives that net and the net has
  room under the fanout limit. That buffer then takes the smallest cell that drives
  its new load, a star of wire to each of its loads, within the inner slew target.
  The extraction gives 1.29 times the
  typical slew at the slow corner, so 0.17 ns stands for about 0.13 ns at the
  typical corner, against the limit of 0.15 ns. Where the sinks stand in one group,
  or the input net has no room for a copy, the buffer itself moves to the centre of
  its sinks, so that the long wire lies ahead of it and drives one pin, and its
  feeder is sized as for a copy. A centre, for a move or a copy, that lies in an
  SRAM's halo widened by 12 um is moved to the nearest edge of it: in run 25 a
  buffer moved into u_coef_ram's halo was put back 67 um away by legalization. In run 22 the tree builder had put the leaf buffers
  of two gated banks (u_combiner/power_clk, u_regs/request_clk) in a column up to
  325 um from their registers, and 8 register clock pins saw 0.179 to 0.207 ns at the
  typical corner.
- Before the second round, on the extraction of the first, register groups that
  are clocked more than 0.45 ns ahead of their domain's latest sink get buf_1
  pads, in up to three passes, as at the tree stage, and then those more than
  0.45 ns ahead of the latest sink of all three trees, for the scan_clk span. A
  pad moves every sink behind it, all of a gate's bank or of a buffer's subtree,
  so the pads of a group are counted to keep the latest of those sinks no later
  than the latest sink of the tree (of all trees, for the span): no pad takes a
  sink past the insertion that the tree already has. In run 21 the pads were
  counted from the group's own registers alone, and the apb tree's latest sink in
  shift came out 0.1 ns later than in run 20, at 2.732 ns against the 2.7 ns
  limit. Pads wait for the copies to be routed, since pads decided on placement
  estimates of the copies' nets came out up to 0.25 ns longer than planned.
- Pads ahead of the latest tree's mux only add to the insertion. Before the shift
  balance of the first round and before the pads of the second, while the latest
  tree's latest register is 0.02 ns or more later than the other trees', that tree
  gives back the pad next to its mux, each removal timed. In run 22 the apb tree's
  scan_clk input kept the four buf_1 pads (0.485 ns) of the tree stage, and its
  latest register in shift came out 0.19 ns later than the dsp tree's, which had no
  pad; the clock report gave 2.670 ns against the 2.7 ns limit, and a reroute of the
  apb root net in a trial of the same database took the ECO's figure 0.06 ns later.
- The pads that the shift balance puts ahead of a mux's scan_clk input go in one
  at a time, each timed on the extraction, and one that takes the tree's latest
  register past the latest of all trees is taken out again.
- Every net that these edits change gets a new global route under a new name, and
  is routed again with the repair round's cells; after routing each such net takes
  its own name back, so that a port's net keeps the port's name (run 25). Repair rounds go on, four at
  most, while a pin is over its slew limit, the setup slack is negative or the hold
  slack is below 0.01 ns, and a fourth round that leaves a pin over its limit or a
  negative slack stops the stage with an error (run 21's ended with -0.013 ns of
  hold and no error). Run 22's loop ended after round 2 on +0.0017 ns of hold, at a
  scan input whose clock the round's own pads had moved after its repair; the
  0.01 ns target gives such a path another round.

A move to the centre of the sinks does not help a buffer whose sinks stand in two
groups far apart: in run 29 the leaf clkbuf_3_3__f of u_regs/u_dsp_agent/start_clk,
whose input net had no room for a copy, moved between three sinks below and two
above, and the sign-off read 309.1 ps on all five at the typical corner. The stage
``eco_pins`` (flow/eco_pins.tcl), after the timing ECO, moves clock pins named in
its list to a leaf of the same tree and depth that stands beside them and has room
under the fanout limit, and routes the changed nets again. The list is written for
one layout: the stage stops when a pin is not on the named leaf or the new leaf is
full, and it must end with no router marker, no net without a wire and no open.

Repair sizes cells in place, and the legalizer moves no FIRM cell. A synchronizer
stage, which the placement stage fixes beside its partner, can then overlap a fixed
neighbour once sized up (run 29, in global routing). Before each legalization after
a repair, in global routing and in each round of the timing ECO, a FIRM cell that
overlaps another one is handed to the legalizer, unless it is a spare, and fixed
again afterwards (flow/firm_cells.tcl).

The two stages of each synchronizer hang on one clock net. The net between them is
dont-touch, so that no repair separates them, and the path between them therefore
holds only with the first stage's clock-to-output against the skew between their
clock pins. In run 21 the stages of u_regs/u_rx_ack_sync, 19.14 um apart, were on
different leaf nets, and the path kept -0.013 ns of hold through every ECO round.
After the tree is balanced (flow/cts.tcl), the first stage joins the second stage's
net, or the second the first's, whichever has room under the fanout limit of 8; with
neither, the first stage trades nets with the register of the second stage's net that
stands nearest to it. Nets are joined only where both come through tree buffers alone
from the same gate, mux or port, with the same number of inversions, so that no
register changes its clock or enable. The ECO's buffer copies keep the two stages of a
pair together, and the ECO joins any pair that it finds apart before its first round.

11.5 Functional clock gates
---------------------------

A register bank that the workload leaves idle most of the time is clocked through a
functional clock gate, an ``rlm_clkgate`` (sg13g2_slgcp_1) placed in the unit beside
the bank. Its enable is the bank's load enable, which the RTL computes as before, and
the bank's flops load on every edge of the gated clock. A bank is gated when it holds
16 bits or more and its enable duty on the workload is below 0.6. Smaller banks,
pipeline registers that load in every cycle, the clock controllers, the reset
synchronizers and every synchronizer stage stay on the domain's root tree. The duty
of each bank and the workload that gave it are recorded in the power record
(runs/power.rst, section 2).

The wrapper ``rlm_clkgate`` (rtl/rlm_clkgate.sv) describes the cell's function: a
latch that is open while the clock is low and takes the enable or the test enable,
and an AND of the clock with the latch's output. Synthesis reads the wrapper's cell
view (flow/rlm_clkgate_cell.sv, named in flow/config.mk) in its place, so every gate
of the netlist, the capture gates of section 11.3 among them, is one
sg13g2_slgcp_1. The sign-off rtl check compares that cell in the final netlist with
the wrapper's latch and AND; a kit cell that the RTL instantiated would be read there
as a black box with no clock behind it.

The gates of each unit are given in the table below, counted on the placed
netlist. The other 647 flops of the block are in the SRAM wrappers' memory test
engines, the clock controllers, the reset synchronizers and the MBIST, none of
them gated.

=======================  ============  =====  ===========  ===========
Unit                     Clock         Gates  Gated flops  Unit flops
=======================  ============  =====  ===========  ===========
Combiner                 dsp           28     1,894        2,845
Interpolator             dsp           44     1,467        1,989
Interference estimator   dsp           47     1,177        1,361
Mapper                   dsp           15     791          938
Crossing buffer logic    dsp, rx       5      160          289
Ingest                   rx            25     1,179        1,313
Register file            apb, dsp, rx  9      342          438
Total                                  173    7,010        9,173
=======================  ============  =====  ===========  ===========

Each gate's test pin is ``scan_se``. Its behavior in each mode is given in the table
below.

=========  ================================================================
Mode       Gated clock
=========  ================================================================
func       follows the enable, latched while the root clock is low
shift      open, since ``scan_se`` is high, so every gated flop shifts
capture    follows the enable, so the enable paths are tested at speed in
           the two pulses of the window
=========  ================================================================

The enable is latched while the clock is low, so it must arrive before the rising
edge at the gate. The gate stands above its bank in the tree by the gate's own
delay and its subtree, which the gating check of the timing analysis takes from the
path's budget in every mode and corner. Twenty gates of banks with an asynchronous reset
are also open while that reset is asserted, so that a reset held from time zero
still reaches their flops in a zero-delay simulation, where the asynchronous reset
of a flop acts only on an edge of its inputs. Most enables are register outputs or
short cones of the unit's control state. The deeper ones are the stream parser's
decodes in the combiner (``take_own``, ``take_nbr``, the configuration word loads),
the cross-unit ``sf_fire`` and ``hand_over``, the crossing buffer's ``write`` and
enables from ports (the APB signals in the register file, ``elem_valid`` and
``ind_ready``).

12 Memory BIST
==============

A rising edge on ``bist_start``, synchronized into dsp_clk, starts a test. A level
held high through a dsp reset or from power-up is not a rising edge. The MBIST
holds both sides of the buffer flushed, which keeps ``elem_ready`` low and the dsp
units idle and unsynchronized, waits 16 cycles so that the rx side has seen the
flush, and starts the engines of all eight wrappers at once. Each engine drives the
memory enables low for one cycle on each side of every BIST_EN change, as the macro
datasheet requires. A single-port engine runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) with solid and checkerboard backgrounds. The two-port
engine runs March C- through the BIST port of port A, then of port B, and then
writes through port A and reads through port B with the address repeated in the
data and its inverse, so that a fault of port A's decoder or drivers is found. Both
BIST clock pins of the two-port macro are on dsp_clk.

When every engine is done, ``bist_done`` rises and ``bist_fail`` gives the OR of
their results. Both hold until the next start or a dsp reset, which clears them. The
coefficient and BLER tables must be reloaded after a test. A dsp reset stops a
running test, and the tables must then be reloaded too. An rx or apb reset does not
stop a test. A start while a test runs is ignored. APB table accesses during a test
end with PSLVERR.

13 Scan
=======

Eight scan chains are stitched by location after placement, each inside one clock
domain, so no chain crosses between two clock trees: the split follows the flop
count of each domain. Controller flops and synchronizer first stages are not
scanned, and no chain ends on a synchronizer first stage. Functional clock gates are
sg13g2_slgcp_1 with ``scan_se`` on the test pin, so every gated flop shifts
(section 11.5).
The scan ports ``scan_si`` and ``scan_so`` are declared in the RTL; ``scan_so`` is
driven low until the chains are stitched.

14 Floorplan
============

14.1 Outline and rows
---------------------

The core is a rectangle of aspect 1.25:1, wider than tall, sized for 54 %
utilization, counted as standard-cell and macro area over the core less the
keep-out. A 200 x 200 um keep-out at the south-east corner, for the chip's fuse
bank, holds no cells and no metal of any layer. Signals use Metal1 to Metal5; the
grid uses Metal1 rails, TopMetal1 straps, and a Metal5 macro grid over the SRAMs'
Metal4 supply pins. The block's supply pins are on TopMetal1, and nothing is drawn on
TopMetal2.

Macros are placed in N or FS orientation only, so that their Metal4 supply pins
cross the Metal5 straps, each with its pin edge toward its logic and a 40 um
channel. The rows are given in the table below.

==========================  ===========  ==================================================
Row                         Orientation  Macros, west to east
==========================  ===========  ==================================================
South, along the core edge  FS           ``u_xbuf_ram``, gap for the south ports,
                                         ``u_acc0_ram``, ending 40 um west of the keep-out
Middle, lower               N            ``u_acc1_ram``, ``u_coef_ram``, ``u_ivar_ram``
Middle, upper               FS           ``u_est0_ram``, ``u_est1_ram``, ``u_bler_ram``
==========================  ===========  ==================================================

Band A, between the south and middle rows, holds ingest at the west edge, the
buffer logic, the combiner, the interference estimator and the interpolator. Band B,
between the middle rows and the north edge, holds the mapper, the register file and
the output registers. The middle rows leave a gap of at least 250 um for the nets
and the clock trunk between the bands. The dsp_clk controller stands on the north
side of that gap, below its port, and the rx_clk controller beside ingest. Pins are
placed by interface: element input on the west edge, indications, APB, clocks and
resets on the north edge, and scan, test and BIST on the south edge.

The outline, the derived sizes and the grid pitches are given in section 15 from the
first synthesis.

14.2 Spare cells
----------------

Groups of spare cells are spread over the standard-cell area, so that a functional
change after the base layers are frozen can be made in metal alone. They serve no
function until such a change takes them, and they are the block's only cells of that
kind. The late changes most likely in this design are a new flag of the record or of a register, a counter
bit, a comparison against a register value, an enable or a select in front of an
existing register, a register with reset, and a gate for a new register bank. A group
holds the cells of one such change of one or two bits, as given in the table below.
A wider change (a field of several bits, a comparison over a word, a new gated bank)
takes the cells of several neighboring groups. Most of these changes fall in band B
(mapper, register file and output registers), but a change of the estimators can
fall anywhere in band A, so the groups cover the whole core alike.

=====================  =====  =====================================================
Cell                   Count  Use
=====================  =====  =====================================================
sg13g2_sdfrbpq_1       2      register with reset (flag or counter bit); a scan
                              flop, so that a change stitches it into a chain
sg13g2_slgcp_1         1      clock gate for a new register bank (section 11.5)
sg13g2_mux2_1          2      select, or the hold path of an enabled register
sg13g2_nand2_1         2      decode, flags and enables
sg13g2_nor2_1          2      decode, flags and enables
sg13g2_and2_1          1      enable term
sg13g2_or2_1           1      set term
sg13g2_xor2_1          2      comparator bit, counter increment
sg13g2_xnor2_1         1      comparator bit
sg13g2_a21oi_1         1      set and clear terms, carry
sg13g2_o21ai_1         1      set and clear terms, carry
sg13g2_inv_1           2      polarity
sg13g2_buf_2           1      repeater on a long new net
sg13g2_dlygate4sd3_1   1      hold repair of a new link
sg13g2_antennanp       1      diode for a long new net
sg13g2_tielo           6      ties, at most 8 inputs each (the Liberty fanout limit)
=====================  =====  =====================================================

Every input of a spare is tied low by a tie cell of its own group, and every output
is left open. A spare register therefore has its clock low and its reset held
asserted, holds 0 and is on no clock tree. A change that takes it must release its
reset. The groups are made in the placement stage, after the scan
chains are stitched, and are placed at their grid points, legalized with the other
cells and then held in place. The spares are on no scan chain, and they are kept out
of the clock trees, the repairs, the timing ECO and the fill. Each is named
``spare_<group>_<kind>_<index>`` and each tie net ``spare_<group>_tie_<index>``,
where the group is named by the row and column of its grid tile
(``spare_r03c05_nand2_0``), so that a later change can name them all by the pattern
``spare_*``.

A change that takes a spare register must also give it a clock, a reset and a scan
connection. Its clock comes from a leaf net of the domain's tree that has room under
the fanout limit of 8 and the leaf buffer's load, and the clock report and the
sign-off's clock items of that change must show the skew and insertion limits held.
The register is stitched into the nearest link of a chain of its domain, which
lengthens that chain by one, and the own scan check fails while a taken spare is off
the chains. A spare that still has all its inputs on its ties is counted apart by
the scan and floorplan checks.

A spare gate that a change inserts into a dsp_clk path adds its own delay and a
detour, out from the existing driver to the group and back to the existing load, each
leg as long as the distance to the group. The added delay of each kind against that
distance is given in the table below at the slow corner, with the 5 % late derate,
a drive-1 driver with 0.15 ns of input slew, a 2.7 fF load and each leg as one pi
section of the platform's signal wire with the slow corner's capacitance factor of
1.12 (``make spare-reach``, ``scripts/spare_reach.tcl``). The flop is charged its
wire into D and its setup, and the clock gate its GATE leg.

=====================  ======  ======  ======  ======  ======  ======  ======  ======
Added delay (ns)       0 um    25 um   50 um   75 um   100 um  125 um  150 um  175 um
=====================  ======  ======  ======  ======  ======  ======  ======  ======
sg13g2_sdfrbpq_1       0.377   0.401   0.426   0.479   0.536   0.585   0.635   0.685
sg13g2_slgcp_1         0.154   0.210   0.267   0.324   0.383   0.434   0.486   0.538
sg13g2_mux2_1          0.274   0.342   0.416   0.498   0.574   0.647   0.719   0.788
sg13g2_nand2_1         0.086   0.163   0.243   0.331   0.426   0.508   0.593   0.677
sg13g2_nor2_1          0.104   0.207   0.313   0.421   0.532   0.636   0.742   0.846
sg13g2_and2_1          0.142   0.209   0.291   0.374   0.454   0.524   0.596   0.665
sg13g2_or2_1           0.175   0.257   0.340   0.422   0.503   0.574   0.645   0.714
sg13g2_xor2_1          0.203   0.282   0.376   0.484   0.589   0.693   0.795   0.895
sg13g2_xnor2_1         0.184   0.280   0.377   0.475   0.580   0.683   0.789   0.892
sg13g2_a21oi_1         0.126   0.232   0.339   0.447   0.558   0.658   0.760   0.862
sg13g2_o21ai_1         0.149   0.261   0.376   0.492   0.609   0.718   0.831   0.944
sg13g2_inv_1           0.057   0.138   0.225   0.317   0.413   0.497   0.581   0.665
sg13g2_buf_2           0.123   0.196   0.268   0.341   0.410   0.472   0.536   0.598
=====================  ======  ======  ======  ======  ======  ======  ======  ======

A change is allowed 1.0 ns of a path, about 11 % of the dsp_clk period. In run 20,
102 of the 20,636 setup endpoints of func at the slow corner had less slack than
that, and 69 had less than 0.8 ns. Within 1.0 ns the o21ai_1, the slowest kind, reaches
175 um, and every other kind reaches at least 200 um, so the distance limit is
175 um, Manhattan, from any point of the standard-cell rows to the nearest group that
holds each kind. The delay gate is used for hold and is not put in series on a setup
path, so it does not set the limit. A change on a path with less than its allowance,
such as u_combiner/angle_request to u_cordic/x[0][12] at +0.126 ns in run 20, adds no
spare in series there, and otherwise waits for a revision of the base layers. The
sign-off of each change judges its slack, as for any layout. ``make spare-allowance``
lists the endpoints below the allowance from a sign-off run's timing table; for
release 1.3 (run 23) it lists 92 of the 20,735 setup endpoints of func at the slow
corner, registers and output ports, 60 of them in u_interp.

The groups stand at the centres of the tiles of a grid over the core. The core is
divided into round(width / 160 um) columns and round(height / 160 um) rows, so that
on an unobstructed grid the farthest point of a tile is one pitch from its group,
about 160 um. A grid point that falls on a macro, its halo, a channel without rows or
the keep-out moves to the nearest place where the whole group fits in three rows.
Points are taken in order of the distance they moved, and one that lands within half
a pitch of a point already taken is dropped. The floorplan check measures the
largest distance from points every 10 um along every row to the nearest group holding
each kind, and fails above 175 um. The moved groups stand in the rows along the macro
edges, most of them in front of an SRAM pin edge, where they take sites from the read
registers.

The floorplan counts the spares of every grid point of the core that it is about to
make into the standard-cell area that sizes the core at 54 % (section 15.2), and sizes
the core again until the grid stops changing. The cell density of each unit's region
decides whether the distance limit's grid also gives each group a fair share of the
cells. It is given in the table below for the placement of run 21
(``make spare-density``), where the SRAM wrappers' regions are tiles of rows along
the macros. A unit's region is the set of tiles where it holds
most of the cells.

==============  =====  ===========  ======  =========  ======  ==========
Unit            Tiles  Rows (mm2)   Cells   Cells per  Groups  Cells per
                                            mm2                group
==============  =====  ===========  ======  =========  ======  ==========
u_combiner      39     0.887        33,109  37,337     39      849
u_interp        27     0.543        18,979  34,937     27      703
u_interf        13     0.310        9,268   29,879     13      713
u_ingest        10     0.251        7,631   30,424     12      636
u_mapper        8      0.201        6,908   34,427     8       864
u_regs          4      0.075        2,308   30,874     4       577
u_xbuf          3      0.051        1,508   29,346     4       377
SRAM wrappers   8      0.031        669     --         5       --
==============  =====  ===========  ======  =========  ======  ==========

The densest regions hold fewer than 900 cells a group, below the usual one group per
1,000 cells, so the pitch of the distance limit serves every unit and no region needs
a finer grid. The 113th group stands in a tile without other cells. The number of groups
therefore follows from the distance limit and the macros. It is more than the usual 1
to 2 % of the cells, because a coarser grid leaves rows beyond 175 um at the macros and
the core's corners. In run 21 the floorplan reserved 46,594 um\ :sup:`2` for the 12 x 10
grid, and 113 groups were placed (7 grid points dropped), 3,051 cells of which 2,373
are logic and 678 tie cells, 43,878 um\ :sup:`2` in all, about 2.8 % of the placed
cells. The core grew from 1913.76 x 1530.90 um to 1942.08 x 1553.58 um and the die
from 3,004,499 to 3,093,000 um\ :sup:`2` (2.95 %), within the 3,220,000
um\ :sup:`2` goal.

15 Sizes and margins
====================

15.1 Size
---------

The plan estimated 31,000 cells of about 19.4 um\ :sup:`2`. The first synthesis of
the complete RTL (ORFS, hierarchical, Booth multipliers, area mapping at the slow
corner, LANES = 1) gives the unit sizes in the table below, without the buffers that
ABC adds.

==============================  ======  =====  ===================
Unit                            Cells   Flops  Area (um\ :sup:`2`)
==============================  ======  =====  ===================
Combiner                        28,647  2,845  374,916
Interpolator                    17,963  1,993  245,340
Interference estimator          9,315   1,364  135,882
Ingest                          7,908   1,314  124,827
Mapper                          7,919   979    110,719
Register file                   2,109   440    36,535
Crossing buffer logic           1,179   289    21,704
SRAM wrappers (BIST engines)    2,245   634    44,670
Controllers, resets, MBIST      176     45     3,152
Total                           77,461  9,897  1,097,744
==============================  ======  =====  ===================

LANES is set to 1, the value nearest to 31,000 cells; LANES = 2 adds about 5,800
cells. The count stays well above the estimate: the combiner alone needs its CORDIC,
six multipliers and 864 noise-register flops, and the interference estimator holds
768 flops of long-term averages (DR-12). The design is neither padded nor cut to
reach the estimate.

15.2 Outline
------------

The core is sized from the standard-cell area at floorplan (1,161,987
um\ :sup:`2`, after ABC's buffers are removed and tie cells added) and the macros'
503,149 um\ :sup:`2`, at 54 % over the core less the 40,000 um\ :sup:`2`
keep-out, and 1.25:1. This gives a core of 1980.00 x 1583.82 um (53.8 %) in a die of
2000.16 x 1606.50 um. The middle rows leave a 610 um gap and band A is 797 um tall,
band B 340 um.

15.3 Throughput margins
-----------------------

The margins that set the pipeline are given in the table below, as measured in the
unit benches and the workload run.

===================================================  ===========  ===========
Item                                                 Needed       Available
===================================================  ===========  ===========
Reference symbol drain, two neighbors (dsp_clk)      261          360
Sequence preparation, three cells (rx_clk)           124          576
Interpolation per window, LANES = 1 (dsp_clk)        4,608 + 20   5,031 at R = 1
Mapper per record (dsp_clk)                          665          5,031
Loop bound (dsp_clk)                                 16           20
===================================================  ===========  ===========

15.4 Power grid
---------------

The grid's layers and pitches are given in the table below. The TopMetal1 straps
are the block's supply pins, and every rail is joined to each TopMetal1 strap of its
net by a via stack. Rows end 10 um from each macro, and rows narrower than 60 um
are left out, so that every rail crosses a strap of its net.

==========================  ==========  ==========  ==================================
Layer                       Width (um)  Pitch (um)  Use
==========================  ==========  ==========  ==================================
Metal1                      0.44        row         Rails along every row
Metal5, over SRAMs          2.2         10.08       Straps across the SRAMs' Metal4 pins
TopMetal1                   5.0         50.4        Block supply pins, VDD and VSS in turn
TopMetal2 (chip, assumed)   chip's      100         VDD and VSS in turn, first VDD 50 um
                                                    above the die's lower edge
==========================  ==========  ==========  ==================================

Static IR drop is judged with the supply fed only where an assumed chip TopMetal2
strap crosses a TopMetal1 pin of its own net, so each net is fed every 200 um along
each of its pins. The limit is 3 % of the supply on each rail.
