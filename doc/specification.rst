============================
Julgoldite-DDC specification
============================

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC, which holds two of them, one
for each antenna pair. It takes four JESD204B lanes from one antenna pair, channelizes each antenna
with a 2x-oversampled 256-bin polyphase filter bank on the 200 kHz grid, and delivers 32 hopping GSM
carriers per antenna at two samples per symbol on AXI4-Stream. It is one hardened level,
julgoldite_ddc, in ASAP7 at 1062.5 MHz.

Operation
=========

Each lane carries one converter (antenna 0 I and Q on lanes 0 and 1, antenna 1 on lanes 2 and 3) as
40-bit words on its own recovered clock. A lane receiver decodes 8b/10b, finds code-group
synchronization and the start of the initial lane alignment sequence (ILAS), and writes the lane's
words into its own elastic buffer from the ILAS on. The release unit counts core cycles from a
captured SYSREF edge and, at a programmed count, starts reading all four buffers on the same edge.
From then on one word is read from every buffer each 10625/256 core cycles, and the sample path
writes each word pair into the two sample histories a fixed number of cycles after its read. The
default release count and SYNC~ point, the buffer fill at the release and the transmitter phase and
lane skew that they tolerate are derived in the link's section "Release count".

Every 128 input samples (one hop), the filter bank computes the 256 polyphase branches of an antenna
with one multiply-accumulate unit, transforms them with a 256-point FFT in the antenna's FFT bank, and
opens a read-out window for the bins. Antenna 1's hops lie half a hop after antenna 0's, so one MAC and
one butterfly serve both antennas.

In each window the front-end engines step the 32 carrier-antenna contexts of the antenna. A step
fetches the carrier's current bin, derotates it by the context's NCO, resamples it from 400 ksps to two
samples per symbol with a cubic Farrow interpolator, applies the AGC and updates the frequency loop.
The output samples leave on AXI4-Stream through a FIFO. At every timeslot boundary, each context
takes its next hop bin and the equalizer's corrections for the burst, which software writes over
AXI4-Lite ahead of the boundary. FE_ENGINES (1 to 3) sets the number of engines. It changes how
long a swap takes, never the throughput. The design is built with one engine, the count whose first
synthesis came nearest the estimate of 51,000 instances.

Rates
-----

======================  =====================================================  ========================================
Quantity                Value                                                  Origin
======================  =====================================================  ========================================
core cycle              941.176 ps                                             1062.5 MHz
lane word               40 bits, 4 code groups, 2 samples of 16 bits           L = M = 4, F = 2, S = 1, N = N' = 16
lane word rate          25.6 MHz, one word each 41.50390625 core cycles        10625/256
input sample rate       51.2 Msps for each converter, one each 20.752 cycles
multiframe              32 frames, 16 lane words, 625 ns, 664.0625 cycles      K = 32
hop                     128 input samples, 2.5 us, 2656.25 cycles              2x oversampling of 256 bins
bin sample rate         400 ksps                                               51.2 Msps / 128
resampling ratio        65/48                                                  400 ksps to 2 x 270.833 ksym/s
output                  64 contexts x 541.667 ksps, one sample each 30.65      34.667 Msps
                        cycles on average
timeslot                576.923 us, 384000/13 input samples, 3000/13 hops      156.25 symbols
MAC load                2048 taps in 2656 cycles a hop, 77%                    2 antennas x 256 branches x 4 taps
butterfly load          2048 butterflies in 2656 cycles a hop, 77%             2 antennas x 8 stages x 128
======================  =====================================================  ========================================

Scrambling is off, so the transmitter replaces characters (/F/ and /A/) and the receiver restores the
replaced octets.

Clocks, resets and modes
------------------------

===========================  ==================  ======================================================================
Clock                        Frequency           Use
===========================  ==================  ======================================================================
core_clk                     1062.5 MHz          elastic-buffer read side, release, sample path, filter bank,
                                                 frontend, request bridge
ctrl_clk                     531.25 MHz          AXI4-Lite slave. A synchronous divide-by-two of core_clk with rising
                                                 edges aligned at the pins, so every path between the two is timed in
                                                 one core period and none has a synchronizer.
lane_clk_0 to lane_clk_3     25.6 MHz            lane receiver and elastic-buffer write side of one lane. Recovered,
                                                 asynchronous to every other clock. Every crossing to core_clk goes
                                                 through a two-flop synchronizer or a Gray pointer.
scan_clk (scan_shift only)   100 MHz             every register, through the core_clk pin
===========================  ==================  ======================================================================

Each domain has its own active-low reset port (core_rst_n, ctrl_rst_n, lane_rst_n_0 to lane_rst_n_3).
A reset asserts asynchronously and is released by a reset synchronizer on the second rising edge of the
domain's own clock. Registers behind the synchronizer use the reset synchronously, because ASAP7's scan
flip-flops have no asynchronous clear. A domain that must know of another domain's reset samples it
through two flip-flops of its own: the core domain sees the synchronized ctrl reset and each
lane_rst_n_N port this way. The ctrl domain needs no view of the core reset, because the request
bridge answers a request that meets a core reset with SLVERR itself. No port accepts a transfer while
the logic behind it is in reset.

The two modes are func (test_mode = 0, scan_en = 0) and scan_shift (test_mode = 1, scan_en = 1). In
scan_shift, a clock mux in front of ctrl_clk and each lane clock selects core_clk, the reset
synchronizers pass their ports straight through, and the eight scan chains shift at 100 MHz.

Memory clock gates
~~~~~~~~~~~~~~~~~~

The kit's memory views charge 1.345 pJ on each edge of each clock pin, whatever the memory's enables:
2.86 mW for a pin on core_clk at 1062.5 MHz. Release 1.3 ran every memory clock pin on core_clk
ungated, and the memories' own power was 35.9 mW of the 106.92 mW of sign-off's power run (run 034).
From release 1.4, seven of the twelve core_clk memory pins run behind a clock gate (the ICG of the
clock-gate wrapper, test enable scan_en) that opens only in the cycles in which the memory may be
accessed. The gate is the memory's alone, so the memory sees an edge exactly in the cycles in which
the gate's enable was 1 at the rising edge. The memory's own enables stay as they were, so every
access, and every cycle without one, does what it did in release 1.3: a memory without a clock edge
holds its read data, as it does with its enable low.

======================  =================  ===================================================  ==========  ==========
Memory clock pin        Gate               Enable, and when it is known                         Duty        Saving
======================  =================  ===================================================  ==========  ==========
elastic buffer read     one a lane, in eb  read window = read_prefetch or at_release or tick,    3.8%        4 x 2.75
(rclk) x 4                                 all three registers of the release unit, so known    (ren_in)    mW
                                           at the clock edge. A superset of the read enable:
                                           the release decision can assert it only in the
                                           at_release cycle. One enable for all four gates.
history (clk) x 2       one each, in       write enable or read enable of that history:         37.0%,      2 x 1.80
                        history            hist_wr_en (a register) or the MAC's issue for that   36.7%       mW
                                           antenna (two registers and an AND); the memory's
                                           own enable
context (clk)           one, in            dispatch_valid or an engine's write cycle: the       4.1%        2.74 mW
                        context_store      dispatch slot and the context's two state bits
                                           (registers and a 64-way select), and the engines'
                                           step registers; the memory's own enable
======================  =================  ===================================================  ==========  ==========

Duties are those of the memories' enables in sign-off's power run of release 1.3 (run 034), and each
saving is 2.86 mW times the share of cycles that the gate keeps closed: 17.3 mW in all, for a goal of
95.0 mW against 106.92 mW. Each gate adds an ICG's own clock power of a few microwatts.

Not gated, with the reason:

- The coefficient RAM (enable 69.2% of the cycles, about 0.9 mW to gain) and the two FFT banks (read
  35.5% and write 38.9%, about 3.6 mW a bank) stay on the ungated tree in this release. The FFT bank's
  butterfly path runs from one port's read data to the other port's write, both of the same memory,
  and gating both pins puts two gates' skew on the block's busiest memory path; the three memories
  above reach the goal without it.
- The registers: no register gate changes. 45% of the flops sit behind no gate (run 027's report of
  release 1.2, which run 034 repeats), mostly in the engines' datapaths and the link's lanes.

The elastic buffers' read enable carries the release decision, the AND of the four head markers (read
data of the buffers) and the four ready flags, whose path from the buffers' read ports back to their
enables is one core cycle along the west edge. The read window does not wait for that decision, so no gate
enable lies on the path. The path still starts at a gated pin, so its slack moves with that pin's
insertion delay. The four gates take the same enable net, and all four buffers and all four Gray read
pointers (registers on the ungated tree) advance on the same edge. In scan_shift
the test enable holds every gate open, so the memories are clocked in each shift cycle as in release
1.3. A core reset clears the registers that make all three enables, so the gates stay closed through
it; a ctrl or lane reset alone changes no enable but through the core logic that it already stops
(a lane reset restarts the link, which clears the read window). The flow places each gate at its
memory's clock pin as an ICGx8DC, which drives the pin as fast as the BUFx12 that release 1.3 put
there, and hangs it on the register tree where that buffer was. The pin's insertion delay therefore
stays near release 1.3's, and the gate's enable is checked at the gate's clock input, one gate delay
ahead of the pin. An assertion holds the read window over every elastic-buffer read. The context store
and the histories gate on the memory's own enable.

In scan_shift, scan_en holds each gate's test enable at 1, so the gates are open and the seven gated
memory pins are clocked in every shift cycle. Their contents and read data are don't-care in shift,
because the read data reach only flop D pins (which scan_en deselects) and gate enables (which the test
enable overrides). The shift constraints hold scan_en at its other loads and leave the gates' test
enables free, so every timing view of the mode clocks these pins and the registers behind the register
gates (implementation, "Exceptions").

Subsystems and their boundaries
===============================

The top level holds the clock muxes, the reset synchronizers and four subsystems. Every boundary
signal below is in the core_clk domain unless stated.

========================  ===========================================================================
Subsystem                 Contents
========================  ===========================================================================
link                      four lane receivers and elastic buffers, release, sample path, link registers
filter_bank               two histories, the coefficient RAM, the bank MAC, the FFT and its two banks
frontend                  FE_ENGINES engines, the context RAM, slot unit, hop table, corrections, output
regs                      AXI4-Lite slave (ctrl_clk) and the request bridge into the core domain
========================  ===========================================================================

Sample numbering
----------------

Sample n of an antenna is counted from the first data sample after the release (n = 0). Data word
i (one read of all four buffers after the ILAS) carries samples 2i and 2i + 1 of both antennas. A
complex sample is {I[15:0], Q[15:0]}.

History word w of an antenna holds samples 4w to 4w + 3 (modulo 1024), sample 4w + j at bits
[32j+31:32j]. The write for an even data word i carries samples 2i and 2i + 1 in bits [63:0] and
zero in bits [127:64]. The write for an odd word carries the held pair in bits [63:0] and the new
pair in bits [127:64]. Both antennas are written in the same cycle at address (i / 2) mod 256.

During the ILAS the sample path writes zero to all 256 words of both histories, so every sample with
a negative index reads as zero and the bank output depends only on the data after the release.

Hop m of antenna a (m = 1, 2, ...) has its boundary when sample 128m + 64a - 1 has been written.
Its bank output is bin sample m of every bin of that antenna.

Link to filter bank
-------------------

==================  =====  ================================================================================
Signal              Width  Meaning
==================  =====  ================================================================================
hist_wr_en          1      write both histories this cycle; has priority over every bank read
hist_wr_addr        8      history word address
hist_wr_data_0      128    antenna 0 word
hist_wr_data_1      128    antenna 1 word
sample_tick         1      this write carries data word i, i >= 0 (not asserted for the ILAS clearing writes)
data_start          1      asserted with the sample_tick of data word 0
link_running        1      high from the release until the next link restart; low flushes the bank and frontend
==================  =====  ================================================================================

The interval from the elastic-buffer read of a data word to its history write is the same fixed
number of core cycles, at most five, for every word and after every restart.

Filter bank to frontend
-----------------------

==================  =====  ================================================================================
Signal              Width  Meaning
==================  =====  ================================================================================
window_start[a]     1      pulse: bin sample m of antenna a is readable (windows come in order m = 1, 2, ...)
window_open[a]      1      high while antenna a's bins may be read; stays high for at least 390 cycles
bin_rd_valid        1      read request, at most one a cycle, only for an antenna whose window is open
bin_rd_antenna      1      antenna of the request
bin_rd_bin          8      bin k, 0 to 255 (bin k is centred on k x 200 kHz, bins 128 to 255 are negative)
bin_rd_data         32     {I, Q} of bin k with the oversampling sign (-1)^(k m) applied, exactly 3 cycles after the request
==================  =====  ================================================================================

Register requests
-----------------

The bridge in regs sends one request at a time into the core domain. creq_valid and exactly one of
the target selects (creq_link, creq_bank, creq_frontend) pulse for one cycle. creq_write, creq_addr
and creq_wdata hold from that cycle until the target's response. The target answers each request
exactly once with a one-cycle resp_valid, at least one cycle later, carrying resp_rdata for a read
and resp_error. A target may take as long as its resource needs (a coefficient access waits for a
free MAC cycle, a hop-table or correction write waits for the end of a swap hold-off), but it must
always answer, and a core reset discards the request on both sides.

Address regions: 0x0000 is the ID register in regs, 0x0004 to 0x00FF belong to link, 0x0100 to
0x0FFF to frontend and 0x1000 to 0x1FFF to filter_bank. The bridge answers every other address with
SLVERR itself. A target answers an address that it does not implement within its region with SLVERR.

Schedules and sizes
===================

Hop timing
----------

The filter bank's section "Hop schedule" gives the cycles measured for each step of a hop. They
follow from the counts of its units. A MAC pass takes 1024 issue cycles, one stall for each of the 25
or 26 history writes that fall inside it, and seven pipeline stages, so the last branch of antenna 0
is written at cycle 1057 after its boundary. The transform issues its 1024 reads (8 stages of 128
butterflies) one a cycle and writes its last word 9 cycles after its last read, so it ends at cycle
2090. The window then stays open until the antenna's next boundary, 565 or 566 cycles later. The
MAC and the butterfly each work 2048 cycles in a hop of 2656.25, which is the 77% load of the rates
table.

Antenna 1 runs the same steps 1328 cycles (32 data words) later. A MAC pass (1057 cycles) ends before
the other antenna's boundary, and a transform (1033 cycles) ends before the other antenna's starts, so
neither unit is ever asked for twice. The two antennas' windows are separated by gaps of about 762
cycles, and slot_strobe is pulsed in one of these gaps.

Word widths and scaling
-----------------------

Input samples are 16-bit two's complement, and the prototype's coefficients are 17-bit signed. A
product takes 33 bits (at most 2^31 in magnitude), and the four products of a branch are summed
exactly in 35 bits. The branch output is the sum divided by 2^16, rounded and saturated to 16 bits,
and the FFT keeps 16-bit I and Q through its eight stages, halving every butterfly output. The top
output of a butterfly therefore never overflows, and only the rotation by the twiddle can saturate
its bottom output.

By the bin formula of the filter bank's section "Transform", a tone of amplitude A at the centre of
bin k gives a bin sample of magnitude A x S / 2^24, where S is the sum of the 1024 taps. A prototype
with S = 2^24 has unity gain at the bin centres. With its passband half a bin spacing wide on each
side, the centre tap of such a prototype is about S / 256 = 2^16, so the 17-bit range holds a gain of
just under one. The FFT's overall 2^-8 offsets its coherent gain of 256, so a carrier keeps its
amplitude scale from the bank input to its bin.

Slot timer
----------

A timeslot of 156.25 GSM symbols lasts 576.923 us, which is 384000/13 input samples. The slot unit
counts positions in thirteenths of an input sample, in which a slot is exactly 384000, so the
boundaries never drift. SLOT_LENGTH is kept in thirteenths of a hop, and its default of 3000 is
384000 / 128. A slot is 230 10/13 hops, and because 10 and 13 have no common factor, the boundaries
take all 13 phases within a hop in turn, repeating every 13 slots.

Bin sample m of antenna a lies at 13 x (128m + 64a), so the two antennas together have a bin every
832 units (64 samples). The earlier of the two switch bins therefore lies less than 64 samples after
the boundary, and the other one 64 samples later. The interpolator counts in 1/65 of an
input sample, in which the output spacing (6144 units) and a distance in thirteenths (5 units each)
are both whole numbers, so the first output of a slot lies exactly at the boundary plus the timing
correction.

Swap duration
-------------

The strobe of a boundary comes in the gap after the later of the two antennas' last windows before
their switch bins, two cycles after that window closes. This is about 1330 to 2660 cycles after the
history write of the boundary's sample, depending on where the boundary falls in the hop. The two switch
windows follow, the earlier at the end of that gap and the later one 1328 cycles after it, so the later
switch window starts about 2089 cycles after the strobe. The swap ends with the step of carrier 31 in
that window. A window_start starts the dispatcher two cycles later, and engine e (e = 0 to
FE_ENGINES - 1) takes carrier FE_ENGINES x f + e at cycle 4e of frame f, each frame being 12 cycles,
so carrier 31 is dispatched 2 + 12 floor(31 / FE_ENGINES) + 4 (31 mod FE_ENGINES) cycles after the
window_start.

==========  ==============================  ==================  =====================
FE_ENGINES  Carrier 31 after window_start   From slot_strobe    From the boundary
==========  ==============================  ==================  =====================
1           374                             about 2463          about 3790 to 5120
2           186                             about 2275          about 3600 to 4930
3           126                             about 2215          about 3540 to 4870
==========  ==============================  ==================  =====================

SWAP_STATUS bits [31:16] report the figure from slot_strobe. The hop-table and correction write
hold-off lasts as long. With one engine the swap ends at most 4.82 us after the boundary.

Resets of one domain
====================

The table collects what a reset of one clock domain alone does while the others run. The register
outcomes are detailed in the interface document's section "Requests that meet".

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Reset
     - Effect
     - Return to operation
   * - core_rst_n
     - Every core_clk register of the link, filter bank, frontend and request bridge takes its reset
       value, and with it every core-domain register of the register map. The coefficient, history,
       FFT and context RAMs keep their contents. sync_n falls at the first core_clk edge, so the
       transmitter returns to CGS and every lane to SEARCH. m_axis_tvalid falls with the reset itself
       and the output FIFO is emptied. A core-register access taken during the reset, or in flight
       when it starts, completes with SLVERR.
     - The link arms 1536 cycles after the reset ends and waits for CGS on all lanes and a SYSREF edge.
       The coefficients are kept, but the hop table and corrections are zero and SLOT_LENGTH is 3000
       again, so software must write them before the first boundary after the release.
   * - ctrl_rst_n
     - From the first ctrl_clk edge of the reset, AWREADY, WREADY, ARREADY, BVALID and RVALID are
       low. The access in flight is discarded without a response. A request that has already reached
       a core target is completed there, so a write may take effect, and its answer is dropped. The
       core domain runs on unaffected.
     - An access presented during the reset is taken at the first ctrl_clk edge after it. A
       core-register access waits until the dropped request has been answered.
   * - lane_rst_n_N
     - The lane's receiver and buffer write side reset on lane_clk_N and write nothing. Within three
       core_clk edges after the port falls, the core treats the lane as not in CGS and not ready,
       ignores its pointer and fill, sets LANE_RESET and restarts the link. sync_n falls, the reads stop,
       link_running falls, the filter bank and the engines drop their work in flight, pending swaps
       are cancelled and every context becomes inactive. Samples already in the output FIFO still
       leave, and register accesses are answered as usual.
     - The link arms 1536 cycles after the core sees the reset end. lane_clk_N must run again before
       the reset ends, so that the lane's own registers take the reset within that guard. Every
       context swaps at the first slot boundary after the next release.

.. include:: parts/link.rst

.. include:: parts/filter_bank.rst

.. include:: parts/frontend.rst

.. include:: parts/regs.rst

.. include:: parts/implementation.rst
