.. ------------------------------------------------------------------
.. interface.rst
.. Ports and registers of the rlm block
.. ------------------------------------------------------------------

==========================
Hengelo-RLM interface
==========================

1 Ports
=======

The block ``rlm`` has the ports below, grouped by interface and edge. Every
transfer is sampled on the rising edge of its clock. Directions are seen from the
block.

=========================  ===  =====  ========  =========================================
Port                       Dir  Width  Clock     Function
=========================  ===  =====  ========  =========================================
``elem_valid``             in   1      rx_clk    element present
``elem_ready``             out  1      rx_clk    element taken when both are high
``elem_data``              in   32     rx_clk    [31:16] I, [15:0] Q, signed
``elem_symbol``            in   8      rx_clk    [7:4] subframe 0 to 9, [3:0] symbol 0 to 13
``elem_subcarrier``        in   8      rx_clk    subcarrier 0 to 191
``ind_valid``              out  1      dsp_clk   record present
``ind_ready``              in   1      dsp_clk   record taken when both are high
``ind_data``               out  64     dsp_clk   record (section 3)
``apb_psel``               in   1      apb_clk   APB3 select
``apb_penable``            in   1      apb_clk   APB3 enable
``apb_pwrite``             in   1      apb_clk   APB3 write
``apb_paddr``              in   12     apb_clk   byte address, bits [1:0] ignored
``apb_pwdata``             in   32     apb_clk   write data
``apb_prdata``             out  32     apb_clk   read data
``apb_pready``             out  1      apb_clk   transfer ends
``apb_pslverr``            out  1      apb_clk   transfer failed
``dsp_clk``                in   1      --        115 MHz
``rx_clk``                 in   1      --        61.44 MHz
``apb_clk``                in   1      --        40 MHz
``scan_clk``               in   1      --        25 MHz, test only
``rst_dsp_n``              in   1      async     dsp domain reset, active low
``rst_rx_n``               in   1      async     rx domain reset, active low
``rst_apb_n``              in   1      async     apb domain reset, active low
``scan_se``                in   1      scan_clk  scan enable
``scan_si``                in   8      scan_clk  scan chain inputs
``scan_so``                out  8      scan_clk  scan chain outputs
``test_mode``              in   1      static    test mode
``test_occ_sel``           in   1      static    capture domain: 0 dsp_clk, 1 rx_clk
``test_occ_done``          out  1      async     capture window done
``bist_start``             in   1      async     rising edge starts the memory test
``bist_done``              out  1      dsp_clk   memory test done
``bist_fail``              out  1      dsp_clk   memory test found a fault
=========================  ===  =====  ========  =========================================

Element input and indication output are valid/ready streams: once a source raises
valid it holds valid and its data until the transfer. The elements of one symbol
arrive in ascending subcarrier order; the specification (*Hengelo-RLM radio link
monitor*, section 3.1) gives the handling of short symbols and stray elements. In
functional mode ``test_mode`` and ``scan_se`` are low.

2 Registers
===========

The register map is given in the table below. Registers are 32 bits wide and word
aligned. A write to a read-only register has no effect. An access to an address not
in the table ends with PSLVERR and reads zero.

=======  ==============  ======  =============  ===========================================
Offset   Name            Access  Reset          Fields
=======  ==============  ======  =============  ===========================================
0x000    ID              RO      0x524C4D01     block identity and version
0x004    CTRL            RW      --             [0] APPLY: write 1 to apply the staged
                                                configuration; reads 1 while an apply is
                                                queued or in flight
0x008    STATUS          RO      --             [0] rx domain in reset, [1] dsp domain in
                                                reset, [2] memory test running,
                                                [3] bist_done, [4] bist_fail
0x010    CELL            RW      0              [8:0] OWN_PCI, [23:16] SEQ_OFFSET
0x014    NEIGHBOR        RW      0              [8:0] N1_PCI, [15] N1_EN, [24:16] N2_PCI,
                                                [31] N2_EN
0x018    WINDOW          RW      0x00120000     [7:0] REPS (R - 1), [22:16] LOOP_GAIN
0x01C    EESM            RW      0x010A0F64     [15:0] EESM_SCALE, [31:16] EESM_BETA
0x020    THRESH          RW      0x199A051F     [15:0] QIN, [31:16] QOUT
0x040    INTERP_CYCLES   RO (d)  0              [15:0] MAC issue cycles of the last window
0x044    FREQ            RO (d)  0              [23:0] NCO frequency word, signed
0x048    RESYNC_COUNT    RO (d)  0              [15:0] flushes and headers out of sequence
0x04C    RECORD_COUNT    RO (d)  0              [15:0] records issued, counted when the
                                                mapper makes a record, so it can lead the
                                                records taken at the port by up to two
0x050    SHORT_COUNT     RO (r)  0              [15:0] short symbols
0x054    STRAY_COUNT     RO (r)  0              [15:0] runs of stray elements
0x058    GEN             RO (r)  0              [3:0] generation of ingest's configuration
0x100    TBL_ADDR        RW      0              [7:0] INDEX, [8] TABLE: 0 coefficients,
                                                1 BLER
0x104    TBL_DATA        RW (d)  --             table word at INDEX, see section 2.2
=======  ==============  ======  =============  ===========================================

Fields not listed read zero. The counters wrap and are cleared by their own domain's
reset. Registers marked (d) live in the dsp domain and those marked (r) in the rx
domain.

2.1 Configuration
-----------------

CELL, NEIGHBOR, WINDOW, EESM and THRESH are *staged*: a write changes only the value
read back. Writing 1 to CTRL.APPLY copies them into the applied configuration, which
ingest takes at its next take point and holds for a whole window (specification,
section 3.4). An apply is in flight from its start until ingest has ended the
four-phase handshake, one rx_clk cycle after its acknowledge falls. A write of APPLY
while an apply is in flight is queued and copies the staged values when it starts.
More writes while one is queued change nothing. GEN counts the applies that ingest
has taken since the rx reset, modulo 16. An apply is taken at the first take point
more than 8 rx_clk cycles after the APPLY write ends, or, when it was queued, more
than 24 rx_clk cycles after the take of the apply before it. At a take point closer
than that, whether it is taken there or at the next one is free.

The register file also applies the configuration after an apb reset (the defaults)
and when the rx domain leaves reset (the applied values). CTRL.APPLY reads 1 after
an apb reset until the default apply has been taken. An apply not yet taken when the
rx domain enters reset is taken after the reset, ahead of the register file's own
apply. An APPLY that meets the register file's own apply after a reset (queued when
the rx domain leaves reset, or written in the first apb_clk cycles after a reset
ends) is either joined with it or taken as a separate apply. The staged values are
applied either way, and only GEN differs. A joined APPLY copies them when the apply
that it joins starts. Without an APPLY, the apply after an apb reset carries the
defaults of the table below, also when a staged register was written before it
started. An apply in flight when an apb reset comes is either taken before the
default apply or not at all, and the default apply starts only once ingest has ended
the handshake of the cut one.

The configuration fields are given in the table below.

============  ========  ============================================================
Field         Default   Meaning
============  ========  ============================================================
OWN_PCI       0         physical cell identity of the serving cell, 0 to 503
SEQ_OFFSET    0         sequence index m' of the lowest monitored pilot, 0 to 219
N1_PCI        0         neighbor 1 identity
N1_EN         0         neighbor 1 enabled
N2_PCI        0         neighbor 2 identity
N2_EN         0         neighbor 2 enabled
REPS          0         repetitions per window minus one (R = 1 to 256)
LOOP_GAIN     18        frequency loop gain, 0 to 127
EESM_SCALE    3940      round(4096 * log2(e) / beta)
EESM_BETA     266       round(256 * beta * ln 2)
QIN           1311      in-sync BLER threshold, fraction of 65,536 (2 %)
QOUT          6554      out-of-sync BLER threshold (10 %)
============  ========  ============================================================

2.2 Table access
----------------

The coefficient table (256 words of 32 bits, specification section 4.2) and the BLER
table (256 words of 16 bits) are reached through TBL_ADDR and TBL_DATA. A write of
TBL_DATA writes the word at INDEX of the table selected by TABLE; a read returns it.
Either access then increments INDEX, wrapping from 255 to 0, so a table is loaded or
read back with consecutive accesses; an access that ends with PSLVERR leaves INDEX
unchanged. BLER words use bits [15:0]; bits [31:16] are ignored on a write and read
as zero.

A TBL_DATA access holds ``apb_pready`` low until the dsp domain has done it. It waits
while the interpolator reads the coefficient table for a window, or the mapper reads
the BLER table for a record, so it can take up to one window's interpolation
(specification, section 7.3) and about 100 dsp_clk cycles more, about 4,710 at
LANES = 1. It ends with PSLVERR, without effect and reading zero, while the dsp
domain is in reset or the memory test runs. The other (d) and (r) registers are read
the same way and end with PSLVERR while their domain is in reset. A write to them
ends without error and has no effect. An access during which its domain enters reset
ends with PSLVERR, or normally with the answer from before the reset when that answer
came first, and a TBL_DATA write may have taken place in either case. The register
file sees another domain's reset through a two-flop synchronizer, so an access in the
first two apb_clk cycles after that domain leaves reset can still end with PSLVERR.

An apb reset does not stop a (d) or (r) access or a TBL_DATA access that it cuts. The
first such access after the reset waits, with ``apb_pready`` low, until the cut one
has ended in its domain, which for a table access can take up to the wait given
above, and then makes its own access.

3 Record
========

Each record is 64 bits, one per complete subframe, as the table below gives. The
specification (section 8) defines each field.

=======  =============  ========================================================
Bits     Field          Meaning
=======  =============  ========================================================
63       valid          estimates of the current configuration were used
62       in_sync        valid and BLER at most QIN
61       out_of_sync    valid and BLER at least QOUT
60       zero
59:56    subframe       subframe number of the record
55:48    window         number of the estimated window used, modulo 256
47:32    bler           BLER, fraction of 65,536
31:16    sinr           effective SINR, 1/16 of a factor of two, signed
15:12    gen            generation of the subframe's configuration
11:0     sequence       records issued since the dsp reset before this one,
                        modulo 4,096 (0 for the first)
=======  =============  ========================================================

When valid is low, the window, bler and sinr fields are zero.

4 Requests that meet
====================

Where requests can meet on one address or resource, the outcome is given in the
table below.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Element while the buffer is full or         ``elem_ready`` low; the element waits at the port
flushed, or while ingest pads
Record due while ``ind_ready`` is low       the record waits; one more waits in the mapper;
                                            then the input stops (``elem_ready`` low). No
                                            record is lost.
Configuration write during a window         staged only; takes effect at a window start after
                                            APPLY
APPLY while an apply is in flight           queued once
Take point at most 8 rx_clk cycles after    taken there or at the next take point
the APPLY write ends, or at most 24 after
the previous take for a queued apply
Table access while the interpolator or      waits, ``apb_pready`` low
mapper reads that table
Table access during the memory test or      PSLVERR, no effect
while the dsp domain is in reset
(d) or (r) register read while its domain   PSLVERR, reads zero
is in reset
(d) or (r) access during which its domain   PSLVERR, or normal end with the answer from
enters reset                                before the reset when that came first (a
                                            TBL_DATA write may have taken place)
(d), (r) or TBL_DATA access after an apb    waits, ``apb_pready`` low, until the access that
reset, while the access that the reset      the reset cut has ended in its domain; then made
cut still runs in its domain                normally
``bist_start`` while a test runs            ignored
Element or APB access in the first cycle    taken normally once ``elem_ready`` or
after a reset ends                          ``apb_pready`` is high
==========================================  ===================================================

5 Integration
=============

The block's supply pins VDD and VSS are on TopMetal1. The chip's TopMetal2 straps
are assumed to cross them at the pitch given in the physical section of the
specification; the static IR drop limit of 3 % per rail applies to the block alone.
Every port is timed against the budgets of the specification, counted from the mean
clock arrival at the port registers, with an sg13g2_buf_2 driver and a 20 fF load.
