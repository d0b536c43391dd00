Julgoldite-DDC interface
========================

This document specifies what is seen at the ports and in the registers of julgoldite_ddc. Counts are
core_clk cycles unless stated.

Ports
-----

=====================  =====  ==========  ===========================================================
Port                   Dir    Clock       Description
=====================  =====  ==========  ===========================================================
core_clk               in     \-          1062.5 MHz core clock from the SoC PLL, and the scan clock
ctrl_clk               in     \-          531.25 MHz, synchronous divide-by-two of core_clk
core_rst_n             in     async       core domain reset, active low
ctrl_rst_n             in     async       ctrl domain reset, active low
lane_clk_N             in     \-          recovered clock of lane N, 25.6 MHz (N = 0 to 3)
lane_rst_n_N           in     async       reset of lane N, active low
lane_data_N[39:0]      in     lane_clk_N  four 10-bit code groups, bit 0 first in time
sysref                 in     core_clk    JESD204B SYSREF, sampled on core_clk
sync_n                 out    core_clk    JESD204B SYNC~, active low
s_axil_*               \-     ctrl_clk    AXI4-Lite slave, 16-bit byte address, 32-bit data
m_axis_tdata[31:0]     out    core_clk    {I[15:0], Q[15:0]}
m_axis_tuser[5:0]      out    core_clk    {antenna, carrier[4:0]}
m_axis_tvalid          out    core_clk    AXI4-Stream valid, low while the core domain is in reset
m_axis_tready          in     core_clk    AXI4-Stream ready
slot_strobe            out    core_clk    one-cycle pulse for each slot boundary
test_mode              in     static      1 selects core_clk for every clock and bypasses the reset synchronizers
scan_en                in     scan_clk    scan shift enable, also the test enable of every clock gate
scan_in[7:0]           in     scan_clk    scan chain inputs
scan_out[7:0]          out    scan_clk    scan chain outputs, tied low until the chains are stitched
=====================  =====  ==========  ===========================================================

Every output is driven by a register, except m_axis_tvalid, which is a register gated by the
synchronized core reset, and scan_out.

Lane data
---------

Bit n of lane_data_N is serial bit n of the lane word, so code group k (k = 0 first in time) is
lane_data_N[10k+9:10k] with bit a of the code group at bit 10k. Each lane carries one converter
with F = 2 and K = 32: a lane word holds two frames, and each frame holds one 16-bit two's-complement
sample, most significant octet first. Lane 0 carries antenna 0 I, lane 1 antenna 0 Q, lane 2
antenna 1 I and lane 3 antenna 1 Q.

Output stream
-------------

Each transfer carries one output sample of one carrier-antenna context. m_axis_tdata holds I in bits
[31:16] and Q in bits [15:0], both 16-bit two's complement, and m_axis_tuser holds the antenna in bit
5 and the carrier in bits [4:0]. There is no TLAST, TKEEP or TSTRB. m_axis_tdata and m_axis_tuser
hold their values while m_axis_tvalid is high and m_axis_tready is low.

The samples leave in the order in which the engines produce them. The two antennas' windows alternate,
one every 1328 cycles. Within a window the contexts of that antenna come in carrier order 0 to 31,
each with none, one or two samples in time order, for every FE_ENGINES. Each context's samples are
therefore in time order, spaced 48/65 of a bin sample (1.846 us) apart. A context delivers nothing
after a release until its first swap. The first sample of each slot lies exactly at the slot boundary
plus the context's timing correction, and the last one to three samples of each slot, which fall in
the guard period, are not produced (the frontend's section "Slot boundaries and swaps").

On average a window gives 43.3 samples (one every 30.65 cycles). A window gives at most two samples
for each context, 64 in all. This largest burst recurs whenever the contexts of an antenna share a
counter phase, as they do after a swap with equal timing corrections. The engines produce the 64 samples of a window within 375, 187 or 127
cycles for one, two or three engines. A 64-entry FIFO and the output register hold them. If the
equalizer accepts at least one sample every 20 cycles on average, over any 1328 cycles in which
m_axis_tvalid is high, the FIFO never overflows. A sample that finds the FIFO full is dropped and
counted in STREAM_STATUS. Other samples and the context's own state are not affected.

HIGH_WATER in STREAM_STATUS (added by release 1.2) gives the largest fill of the FIFO, so software
can see how close the back-pressure came to dropping samples. Every sample enters the FIFO first, and
the engines offer at most one sample at each core_clk edge. The fill counts the samples that the FIFO
holds and has not yet moved into the output register. The sample in the output register, which
m_axis_tvalid presents, is not counted, so the fill runs from 0 to 64 and a full FIFO reads 64.

Fill n is the fill after core_clk edge n. A sample offered at edge n is accepted when fill n - 1 is
below 64 and raises fill n by one. It is dropped when fill n - 1 is 64, even if a sample moves out at
edge n, and a dropped sample does not change the fill. A sample moves from the FIFO into the output
register at edge n, lowering fill n by one, when fill n - 1 is above 0 and the output register is
empty or m_axis_tvalid and m_axis_tready are both high. A core reset makes the fill 0. With a sink
that holds m_axis_tready high, every sample leaves the FIFO at the edge after it was accepted, so
HIGH_WATER reads 1 once a sample has passed.

At every edge n + 1, HIGH_WATER takes the larger of its own value and fill n, so a sample is counted
one edge after the edge that accepts it. A core reset sets HIGH_WATER to 0. The restarting write is
a write of 1 to OVERFLOW, whether or not OVERFLOW is set. At the edge n + 1 at which it acts, which is
the edge at which it clears OVERFLOW and DROPPED, HIGH_WATER takes fill n whatever its own value, and
the maximum starts again from there. A write of 0 to OVERFLOW, a ctrl reset and a link restart do not
restart HIGH_WATER, although a restarting write that a ctrl reset drops after its launch into the core
domain still acts.

A STREAM_STATUS access taken at ctrl_clk edge t reaches the frontend at the first core_clk edge after
t, and the frontend answers at the third (n = 1 in the bus timing below). A read returns DROPPED and
OVERFLOW as they are after the second core_clk edge after t, and HIGH_WATER as it is after the third.
A restarting write acts at the fourth.

slot_strobe pulses for one cycle for each slot boundary, about 1330 to 2660 cycles after the history
write of the boundary's sample and before the first swap of that boundary. It also starts the hold-off
of the hop-table and correction writes.

Register bus
------------

The slave carries out one access at a time. It takes a read when ARVALID is high, and a write only when
AWVALID and WVALID are both high. The ctrl_clk edge at which an idle slave sees these valid signals
is the edge that takes the access. A write is accepted only after it has completed, in the core domain
for a core-domain register. AWREADY and WREADY are high together for one cycle once it has completed,
and BVALID follows on the next ctrl_clk edge. A target that holds a write off therefore keeps WREADY
low for as long as it does. A read is accepted at once, with ARREADY high for the cycle after the edge
that takes it, and RVALID follows when the answer is known. RDATA carries no defined value with SLVERR.

=====================================================  =======================================================
Access                                                 ctrl_clk edges from the edge that takes it
=====================================================  =======================================================
read answered by the slave                             RVALID rises 1 edge later
write answered by the slave                            AWREADY and WREADY high for the next cycle, BVALID rises 1 edge later
read of a core-domain register                         RVALID rises 2 + ceil(n / 2) edges later
write of a core-domain register                        AWREADY and WREADY rise 2 + ceil(n / 2) edges later, BVALID 1 edge after that
=====================================================  =======================================================

Here n is the number of core cycles by which the target's answer comes later than the cycle after the
request. It is 0 for the link, 1 or more for the frontend, and up to 46 for a coefficient access.
With a master that holds BREADY and RREADY high and presents the next access at once, the slave takes
a new access every third ctrl_clk cycle for accesses that it answers itself, every fourth for
core-domain reads and every fifth for core-domain writes.

The master on the register bus must be reset with ctrl_rst_n as its interface reset, because a ctrl
reset discards the access in flight without a response.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide and word aligned. Bits not listed read
as zero and ignore writes. A write whose strobes are not all set, an access to an unmapped or
unaligned address, and an access to a core-domain register while the core domain is in reset complete
with SLVERR and have no effect. Every register other than ID is in the core domain.

=================  ===================  ======  ==============  ==========================================================
Address            Register             Access  Reset           Function
=================  ===================  ======  ==============  ==========================================================
0x0000             ID                   RO      0x4A444443      identifies the block, a write has no effect
0x0004             LINK_CONTROL         WO      \-              link restart
0x0008             LINK_STATUS          RO/W1C  0x00000000      link state and sticky errors
0x0010             SYNC_POINT           RW      0x014C0001      SYNC~ release point
0x0014             RELEASE_COUNT        RW      0x000009F1      count of the release (2545)
0x0018             RELEASE_AT           RO      0x00000000      count of the last successful release
0x001C             FIRST_DATA_AT        RO      0x00000000      count of the last first data write into history
0x0100             SLOT_LENGTH          RW      0x00000BB8      slot length (3000)
0x0104             SLOT_ADJUST          WO      \-              moves the next slot boundary
0x0108             STREAM_STATUS        RO/W1C  0x00000000      dropped output samples, FIFO high-water mark
0x010C             SWAP_STATUS          RO      0x00000000      swap state and duration
0x0200 + 4c        HOP_TABLE[c]         RW      0x00000000      next bin of carrier c, c = 0 to 31
0x0400 + 4x        CORRECTION[x]        RW      0x00000000      corrections of context x = 32 antenna + carrier
0x1000 + 4k        COEFFICIENT[k]       RW      none            prototype tap k and 1023 - k, k = 0 to 511
=================  ===================  ======  ==============  ==========================================================

The counts in the link registers are core cycles from the captured SYSREF edge (count 0). Every other
address in 0x0004 to 0x1FFF, and 0x0001 to 0x0003 and 0x2000 to 0xFFFF, is unmapped.

Link registers
~~~~~~~~~~~~~~

A read of LINK_CONTROL or a write to a read-only link register completes with OKAY and no effect. A
read of LINK_CONTROL returns zero.

================  ======  =============  ======  =================================================================
Register          Bits    Field          Access  Meaning
================  ======  =============  ======  =================================================================
LINK_CONTROL      0       RESTART        WO      writing 1 restarts the link
LINK_STATUS       3:0     CGS            RO      lane n is out of reset and reports code-group synchronization
LINK_STATUS       4       WAIT_SYSREF    RO      armed with all lanes in CGS, waiting for a SYSREF edge
LINK_STATUS       5       SYNC_RELEASED  RO      sync_n is high
LINK_STATUS       6       RUNNING        RO      the link is running (from the release to the next restart)
LINK_STATUS       8       RELEASE_ERROR  W1C     a lane was not ready or had no first word at the release
LINK_STATUS       9       CGS_LOST       W1C     a lane left CGS after the capture
LINK_STATUS       10      SYSREF_PHASE   W1C     a later SYSREF edge was more than one cycle off the multiframe grid
LINK_STATUS       11      ALIGN_ERROR    W1C     a read's markers did not match its position
LINK_STATUS       12      LANE_RESET     W1C     a lane was in reset
LINK_STATUS       19:16   CODE_ERROR     W1C     lane n delivered a word with a code, disparity, position or overflow error
LINK_STATUS       23:20   FILL_ERROR     W1C     lane n's fill was outside 2 to 29 words before a read
SYNC_POINT        3:0     MULTIFRAME     RW      multiframe N of the SYNC~ release, reset 1
SYNC_POINT        25:16   OFFSET         RW      cycles into multiframe N, reset 332
RELEASE_COUNT     15:0    COUNT          RW      count of the release, reset 2545
RELEASE_AT        15:0    COUNT          RO      count of the last successful release
FIRST_DATA_AT     15:0    COUNT          RO      count at which the first data sample of the last start was written into history
================  ======  =============  ======  =================================================================

A restart (by LINK_CONTROL, a core reset, a lane reset, a loss of CGS or a release error) drives
sync_n low, stops the reads and ends link_running. The link arms 1536 cycles later and captures the
first SYSREF edge that arrives while every lane reports CGS. sync_n rises at count
floor(N x 10625/16) + OFFSET + 1 (997 by default), and the release happens at count COUNT of
RELEASE_COUNT. A write to SYNC_POINT or RELEASE_COUNT takes effect at the next captured edge. An
OFFSET of 664 or more places the point in a later multiframe. RELEASE_COUNT must leave the first data write, 2657 cycles after the release, below count
65536, where the count saturates. RELEASE_AT and FIRST_DATA_AT therefore read the same after every
start with the same settings.

A sticky bit is set by its event and cleared by writing 1 to it. An event in the cycle of its clearing
write leaves the bit set. SYSREF_PHASE, ALIGN_ERROR, CODE_ERROR and FILL_ERROR leave the link running.

Frontend registers
~~~~~~~~~~~~~~~~~~

The frontend answers SLVERR, with no effect, for a write to SWAP_STATUS, a SLOT_LENGTH below 40 and a
SLOT_ADJUST thirteenths field above 12. A read of SLOT_ADJUST returns zero.

================  ======  =============  ======  =================================================================
Register          Bits    Field          Access  Meaning
================  ======  =============  ======  =================================================================
SLOT_LENGTH       15:0    LENGTH         RW      slot length in thirteenths of a hop, 40 to 65535, reset 3000
SLOT_ADJUST       23:8    SAMPLES        WO      signed move in input samples
SLOT_ADJUST       3:0     THIRTEENTHS    WO      further move in thirteenths of an input sample, 0 to 12
STREAM_STATUS     15:0    DROPPED        RO      samples dropped at a full FIFO, saturating at 65535
STREAM_STATUS     16      OVERFLOW       W1C     a sample was dropped, writing 1 also clears DROPPED
STREAM_STATUS     23:17   HIGH_WATER     RO      largest FIFO fill since the core reset or the last write of 1 to OVERFLOW (release 1.2)
SWAP_STATUS       0       HOLDOFF        RO      hop-table and correction writes are held off
SWAP_STATUS       1       ACTIVE         RO      at least one context has swapped since the release
SWAP_STATUS       15:8    STROBES        RO      slot strobes since the release, modulo 256
SWAP_STATUS       31:16   SWAP_CYCLES    RO      cycles from the last slot_strobe to its last swap, saturating
HOP_TABLE[c]      7:0     BIN            RW      bin of carrier c from its next swap on
CORRECTION[x]     11:0    FREQUENCY      RW      signed, in 2^-16 turn a bin sample (6.10 Hz)
CORRECTION[x]     23:12   TIMING         RW      signed, in thirteenths of an input sample, values below -1664 act as -1664
CORRECTION[x]     31:24   GAIN           RW      start gain, exponent in [31:28] and mantissa in [27:24]
================  ======  =============  ======  =================================================================

Boundary s of a slot lies at 128 x LENGTH x s thirteenths of an input sample from data sample 0, plus
every SLOT_ADJUST move written before its strobe. A LENGTH write applies from the next slot_strobe, so
the boundary after that strobe lies the new length later. A SLOT_ADJUST write moves the next boundary
whose strobe has not yet pulsed, and every later one, by 13 x SAMPLES + THIRTEENTHS. A write before
the first data sample after a release has no effect, because that sample sets the first boundary
afresh. The first boundary after a release is boundary 1, placed by the LENGTH in force at data
sample 0. Boundary 0 swaps nothing.

At the swap of context x at its switch bin, the engine takes BIN from HOP_TABLE of its carrier and the
three corrections from CORRECTION[x]. The frequency integral starts from FREQUENCY and the gain from
GAIN, while the NCO phase and the sample history start from zero. The first output of the slot then
lies at the boundary plus TIMING. A GAIN of g gives the
start gain (1 + m/16) x 2^(e - 4), with e = g[7:4] and m = g[3:0].

A link restart clears SWAP_STATUS, cancels the pending swaps and ends the hold-off, and every context
stops until it swaps at the first boundary after the next release. STREAM_STATUS, SLOT_LENGTH and the
tables keep their values through a restart.

Coefficient registers
~~~~~~~~~~~~~~~~~~~~~

COEFFICIENT[k] holds tap k, and by symmetry tap 1023 - k, of the prototype filter as a 17-bit signed
value in bits [16:0]. A read returns bits [16:0] with bits [31:17] zero. The RAM has no write mask, so
coefficients are written in pairs:

* A write to an even index k stores bits [16:0] in a holding register and leaves the RAM as it was.
* A write to an odd index k writes the pair of k - 1 and k, with the new value for k and the holding
  register for k - 1, whichever even index the holding register was written for. Software therefore
  writes COEFFICIENT[2p] and then COEFFICIENT[2p + 1].
* A read returns the RAM, never the holding register.

The holding register is cleared by a core reset, and the RAM keeps its contents through it. The
coefficients are undefined after power-up until they are written. Addresses 0x1800 to 0x1FFF are
unmapped.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one address or resource. Where the
outcome depends on an order, the order is stated or stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI4-Lite read and write both waiting at the edge that takes an access
     - The kind that was not taken last goes first, and the first such choice after a ctrl reset
       goes to the read. An access that waits is taken only after the master has accepted the
       response of the access before it, so neither kind waits for more than one access of the
       other. A read taken after a write to the same read-write register returns the written value.
   * - COEFFICIENT read or odd write against the MAC
     - The MAC keeps the RAM. The access takes the next cycle without a tap, at most 42 cycles away
       during a pass, and is answered within 47 cycles. A pass that overlaps a write uses the old
       pair for taps read before the write and the new pair after it, so one hop can mix them.
   * - COEFFICIENT even write against the MAC
     - No meeting. The even write only loads the holding register and is answered in the next cycle.
   * - HOP_TABLE or CORRECTION write against a swap
     - A write that arrives from slot_strobe to the last swap of that boundary waits, with AWREADY and
       WREADY low, until that swap. It then completes and applies at the next boundary. A write that
       completes before slot_strobe, including in the cycle in which the strobe is decided, applies at
       that boundary. Both antennas of a carrier therefore always take the same entries.
   * - HOP_TABLE or CORRECTION read against a swap
     - The read waits at most one cycle for a cycle without a swap read and returns the register's
       value, also during the hold-off.
   * - HOP_TABLE or CORRECTION access against an ordinary step
     - No meeting. A step reads the tables only when it is a swap.
   * - LINK_STATUS or STREAM_STATUS clear against an event in the same cycle
     - The bit stays set. For STREAM_STATUS, DROPPED restarts at 1.
   * - Restarting write of STREAM_STATUS against a FIFO push, pop or drop at the same edge
       (added by release 1.2)
     - HIGH_WATER takes the fill before that edge. A sample accepted at that edge is counted at the
       next edge, and a sample moved out at that edge is still counted.
   * - Read of STREAM_STATUS against the restarting write (added by release 1.2)
     - No meeting. The slave carries out one access at a time, and the write acts in the core domain
       before the slave raises AWREADY and WREADY, so every later read, until the next core reset or
       restarting write, returns the restarted HIGH_WATER or a larger one.
   * - FIFO push against a pop at a full FIFO (added by release 1.2)
     - The offered sample is dropped and counted in DROPPED, and the fill falls to 63.
   * - SYNC_POINT or RELEASE_COUNT write against a link start
     - A start keeps the values taken at its captured SYSREF edge. The write applies from the next
       captured edge.
   * - LINK_CONTROL restart, lane reset or loss of CGS during a swap hold-off
     - The restart ends the hold-off at once and cancels the pending swaps, and a held-off write
       then completes.
   * - SYSREF edge against the link state
     - The first edge while the link is armed and every lane reports CGS is captured. An edge during
       the 1536-cycle guard, or while a lane is not in CGS, is ignored. Later edges restart nothing
       and only set SYSREF_PHASE if they are more than one cycle off the multiframe grid.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ctrl reset alone
     - Outcome
   * - access in flight
     - Discarded without a response. A request already launched into the core domain is completed
       by its target, so a write may take effect, and its answer is dropped.
   * - access presented during the reset
     - Taken on the first ctrl_clk edge after the reset ends.
   * - access presented in the first cycle after the reset
     - Carried out normally. A core-domain access waits until the target of a dropped request has
       answered, which for a write held off by a swap is the rest of the hold-off.
   * - access answered by the slave after the reset
     - Answered at once, even while a dropped request is still at its target.
   * - the core domain
     - Not affected. The link, the filter bank, the frontend, the registers and the stream run on.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Core reset alone
     - Outcome
   * - access answered by the slave
     - Answered as usual.
   * - core-domain access taken at a ctrl_clk edge at which the synchronized core reset is asserted
     - SLVERR, no effect.
   * - core-domain access taken at the first ctrl_clk edge at which the synchronized core reset is
       deasserted
     - Carried out normally.
   * - core reset asserted after the edge that takes the access and before the ctrl_clk edge that
       takes its response
     - SLVERR. The access has no effect if the reset acts on the core_clk edge that follows the
       taking edge, and otherwise the target may or may not have acted on it.
   * - core reset acting first on the ctrl_clk edge that takes the response
     - The response taken at that edge stands.
   * - output stream
     - m_axis_tvalid falls with the reset itself, and the samples in the FIFO are lost. m_axis_tready
       is ignored. After the reset, m_axis_tvalid stays low until the first swap after the next release.
   * - SYSREF in the first cycles after the reset
     - Ignored until the link arms, 1536 cycles after the reset ends.

The synchronized core reset asserts as soon as core_rst_n falls and is deasserted on the second rising
edge of core_clk after core_rst_n rises. These outcomes hold for a core reset of any length, including
one shorter than a ctrl_clk cycle that the ctrl domain never sees.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Lane reset alone
     - Outcome
   * - register accesses
     - Answered as usual. LANE_RESET is set and CGS of the lane reads 0 while the core sees the reset.
   * - output stream
     - The link restarts, so no new samples are produced, and the samples already in the FIFO leave
       as usual.
   * - the first cycle after the reset ends
     - Register accesses are answered as usual. The link arms 1536 cycles after the core sees the end
       of the reset, which it does two or three core_clk edges after lane_rst_n_N rises.
