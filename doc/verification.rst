Verification
============

The top-level testbench (tb/julgoldite_ddc_tb.sv) drives julgoldite_ddc only at its ports and
checks only what the ports and the registers show. It was written from the specification and the
interface document, and its expected outputs come from the reference model, not from the RTL. It
runs under Verilator, once for each run below, with the core clock period taken from the plusarg
period_ns. A second bench of the same top, tests/stop/stop_tb.sv, stops the block while the frontend
engine has steps in flight (below, "Stops with steps in flight").

Testbench
---------

===================  ==========================================================================================
Module               Function
===================  ==========================================================================================
julgoldite_ddc_tb    clocks, resets, SYSREF, the runs and their checks
jesd_transmitter     the JESD204B transmitter: CGS while SYNC~ is low, ILAS of four multiframes from its first
                     multiframe boundary after SYNC~ rises (link configuration in the second), then data with
                     character replacement, scrambling off
jesd_lane            one lane: delay of a whole number of code groups, 8b/10b encoding with running disparity,
                     a serial offset of 0 to 9 bits within the word, the running disparity at which /K/ words
                     start, words of invalid code groups, 40-bit words on the lane's own clock, phase changes
                     and a clock that can stop low or high
axil_master          AXI4-Lite write and read with a time-out on every handshake, and abandoning an access cut
                     off by a ctrl reset
stream_sink          TREADY patterns (random, stalled, one cycle in ten), the AXI4-Stream stability rule, each
                     context's samples in order against the model, the carrier order within each window, and
                     the arrival cycle of every model sample
===================  ==========================================================================================

core_clk has the period of the plusarg, rounded to whole picoseconds, and ctrl_clk toggles at each
rising edge of core_clk, so its rising edges coincide with every second one. The transmitter's word
clock and the four lane clocks run at exactly 10625/256 core periods. Each lane clock has its own
phase against the transmitter's word clock. The delay of a lane, in code groups, is its skew, and
the delay modulo four is the position of the transmitter's octet 0 in the lane word, so one setting
gives both the skew and the octet offset of the lane. The bit offset moves the code groups within
the word, so the comma search must find a phase other than zero. The encoder sits after the delay,
so a change of delay or phase while the transmitter sends /K/ keeps the running disparity valid.
Every /K/ word holds four K28.5, so the running disparity at the start of a word stays the same
through CGS, and the bench sets it to choose which comma polarity the search sees. In the test_mode
run ctrl_clk and the lane clocks stop high and the AXI4-Lite master runs on core_clk, which then
clocks the ctrl domain.

SYSREF rises on a fixed grid of the link's multiframe boundaries (floor(k x 10625/16) cycles),
either every second multiframe or as one pulse when LINK_STATUS shows WAIT_SYSREF. The transmitter's
multiframe boundaries lie a set number of words after that grid. The bench drives every input half a
core cycle away from the rising edges and reads every output between edges, so no value depends on
the order in which the simulator runs the processes of one edge.

Vectors
-------

tests/gen_cases.py writes the vectors into tests/cases/ with the reference chain model/ddc.py, which
joins model/link.py, model/bank.py and model/frontend.py. Each case has the lane samples (ten
tones near bin centres and noise on each antenna, with a run of equal samples that makes the
transmitter send /F/ and /A/), the register writes made before the release (SLOT_LENGTH, the 512
coefficients of a 1024-tap Blackman-windowed prototype, the hop table and the corrections), the
writes made after the first data sample and after each slot strobe, every context's model samples
and the bank window that produced each of them.

========  ===========  ==================================================================================
Case      SLOT_LENGTH  Content
========  ===========  ==================================================================================
hopping   41           new hop table and corrections at every boundary from 2 to 14, SLOT_ADJUST moves
                       of +29 8/13 samples after strobe 4 and -14 10/13 samples after strobe 8,
                       SLOT_LENGTH 3000 written after strobe 13, so boundary 15 lies far beyond the
                       run; 56 hops
steady    40           one hop table and one set of corrections for every boundary, with one timing
                       correction (-400) for all 64 contexts; SLOT_ADJUST +70 5/13 samples written
                       after the first data sample of every start; 40 hops
========  ===========  ==================================================================================

The moves of hopping put boundary 5 1/13 sample after an antenna-0 bin time and boundary 9 1/13
sample after an antenna-1 bin time, each switch bin a full bin after its boundary. Boundaries 2, 3,
7 and 8 fall while an antenna-1 engine window is open and boundaries 11 and 12 while an antenna-0
window is open. The 13 boundaries from 2 to 14 lie at 13 different positions in the hop, two
pairs of them 1/13 sample apart. In steady every context of an antenna keeps the
same interpolator counter, so windows of 64 samples recur, and the move puts the first strobe one
window later than without it.

The generator also checks the model itself. Over boundaries 2 to 14 of hopping, every context has
a first output in every slot and it lies exactly at the boundary plus its timing correction, so both
antennas of a carrier switch at the same boundary. Within the long slot, consecutive outputs of a
context are exactly one output period (48/65 of a bin sample) apart and their count over the
measured window is within two of 2 x 270.833 ksym/s times the window.

Runs
----

Every run starts from all resets, with random lane phases, delays of up to 60 code groups, bit
offsets and comma polarities, and fails on a stream sample that differs from the model, a sample
whose carrier is lower than that of the sample before it in the same window, a TVALID that falls
or a payload that changes before TREADY, TVALID high in core reset, an AXI4-Lite READY high in
ctrl reset, a handshake that does not come within 40,000 cycles of the bus clock, a start of the
link with other than one ILAS from the transmitter, and the watchdog (800 us of simulated time).
Every start writes the case's SLOT_ADJUST move once the first data sample is in history. The runs
lane_slow and test_mode set their lanes as their rows below state.

Wherever the stream is checked with TREADY high, the window check follows the traffic. The samples
of each model window must all leave before the first sample of the next one, and every slot_strobe
since the release must come after the last sample of the window before the model's switch window
and 760 to 1200 cycles before the first sample of the switch window, less 1328 cycles for each
window without samples in between. The strobe comes two cycles after a window closes, the gap
before the next window is about 762 cycles, and a window's first sample leaves 46 to about 420
cycles after it opens, depending on the first carrier with an output. A strobe one window early or
late breaks both bounds.

=============  ================================================================================  ============
Run            Checks                                                                            Review item
=============  ================================================================================  ============
workload       Hopping case with TREADY high: every output sample against the model; exactly     R1, R3, R7,
               the model's 14 strobes, each within 4 cycles of the grid of bank windows          R14, R16
               (1328.125 cycles) on which the model places it, and the window check; the
               entries for each boundary written right after the strobe before it and complete
               before the next strobe; every context's samples of the measured window (inside
               the long slot) delivered; no sticky error in LINK_STATUS and no drop. Prints
               FIGURE carriers_per_antenna.
restart        Eight restarts by LINK_CONTROL, with new lane phases and delays and the           R2, R4, R5,
               transmitter's boundary at -4 to +3 words (-166 to +124 cycles) from the link's    R9, R11,
               boundary; restarts 2 and 5 have one lane 60 to 63 code groups late and the next   R16
               0 to 3, a full multiframe of skew. Each restart gives every lane the bit offset
               (3r + 7n + 1) mod 10 for restart r and lane n while it is synchronized, after
               another offset for 600 cycles if the lane already has it, with the comma
               polarity alternating. Each lane therefore counts its bad words, drops sync and
               searches again (lane 2 at offset 5 with the positive comma at restart 0).
               Periodic SYSREF for restarts 0 to 3, one pulse each for 4 to 7. After each:
               no sticky error in LINK_STATUS, FIRST_DATA_AT minus RELEASE_AT unchanged, and
               the stream against the model, with the window check, after restarts 0, 3 and 6.
               SYNC~ rises 997 cycles after the captured SYSREF pulse. Prints a RESTART line
               for each restart and FIGURE release_spread_cycles.
core_reset     Core reset in mid-traffic while a coefficient read is in flight (SLVERR, or OKAY   R5, R8, R13
               with the right value); SYNC~ low; SLVERR for a core register and OKAY for ID
               during the reset; a SLOT_LENGTH write in the first cycle after the reset (OKAY
               with effect, or SLVERR without); reset values; a new start with one SYSREF pulse
               and the stream against the model. Then a core reset in mid-traffic while an odd
               coefficient write waits for the MAC, and 20 more core resets asserted 0.3 to
               19.3 half core cycles after the ctrl edge that drives an odd coefficient write,
               so that the reset meets every stage of the access at both ctrl_clk levels: each
               write answered OKAY or SLVERR, then ID and SLOT_LENGTH read back. All registers
               are written again, a new start and the stream against the model follow, and
               last a core reset of a quarter core cycle between edges must still reset the
               core domain.
ctrl_reset     Ctrl reset while a RELEASE_AT read is in flight; a SLOT_LENGTH read in the first   R8, R13
               cycle after the reset returns SLOT_LENGTH, not the dropped answer. Ctrl reset
               while an odd coefficient write waits for the MAC; the pair read back in the
               first cycles after the reset. A hop-table write made right after a strobe and
               held off, dropped by a ctrl reset of four ctrl cycles; the SLOT_LENGTH read in
               the first cycle after it returns SLOT_LENGTH, and only after the swap time that
               SWAP_STATUS reports. The stream continues against the model across all three,
               with no restart.
lane_reset     Lane 2 reset alone in mid-traffic with its clock running, 300 cycles after a       R6, R15
               strobe, while a hop-table write made right after the strobe is held off: SYNC~
               low within 16 cycles, the held write accepted within 64 cycles of the reset with
               OKAY, SWAP_STATUS zero, a coefficient read answered within 64 cycles although a
               MAC pass had about 750 taps left, LANE_RESET set, a LINK_STATUS read in the
               first cycle after the reset, a new start and the stream against the model, in
               which every context swaps at the first boundary after the release.
lane_stopped   Lane 1's clock stopped, then its reset while an odd coefficient write waits for   R6, R13
               the MAC: SYNC~ falls within 16 cycles although the lane has no clock, and the
               write is answered OKAY; the clock restarts at a new phase before the reset ends;
               recovery as in lane_reset.
registers      ID; SLVERR with no effect for unmapped addresses and partial strobes; SYNC_POINT   R7
               and RELEASE_COUNT written, read back and restored; all 512 coefficients read
               while the MAC runs, and 32 pairs rewritten with their own values, the even one
               first with another value that a read must not return; the stream unchanged;
               hop-table writes right after three strobes held until the swap time
               that SWAP_STATUS reports and accepted within 16 cycles of it; hop-table reads
               during the swaps answered within 40 cycles.
backpressure   TREADY high one cycle in ten through three strobes, with windows of 64 samples:    R17
               no drop, every sample against the model, and the largest FIFO occupancy inferred
               and printed. Then TREADY high 40% of cycles at random for 10,000 cycles with no
               drop; then a 6,000-cycle stall: the overflow flag set, the drop counter at least
               the number of model samples missing from the stream and at most that plus the
               drops that runs of equal (saturated) samples can hide, and the W1C clear; a
               second 6,000-cycle stall after the clear sets the flag and the counter again;
               the stream against the model throughout.
lane_drift     Three words of invalid code groups on every lane at once: CODE_ERROR set on       \-
               every lane, the link running with SYNC~ high and no CGS_LOST. Four such words
               on lane 0: SYNC~ low, CGS_LOST set and a new start. Then the transmitter and all
               lanes run 1.5% fast: FILL_ERROR and then CODE_ERROR (words dropped at a full
               buffer) set on every lane, while the link keeps running with SYNC~ high.
lane_slow      The four lanes with one delay of 60 to 63 code groups, one phase, bit offset and  \-
               comma polarity, so their buffers hold the same fill at every read. After the
               release the transmitter and the lanes run 2% slow and the buffers drain:
               FILL_ERROR set on all four lanes at the same LINK_STATUS read, before any sample
               that differs from the model leaves the stream, and the link still running.
test_mode      test_mode high throughout. The lanes send /K/ for 600 cycles in reset, then the   \-
               lane clocks and ctrl_clk stop high and the resets end: ID read, every lane in
               CGS and the link waiting for SYSREF, SYNC~ 997 cycles after one SYSREF pulse,
               then the release, which finds no ILAS, fails with SYNC~ low and RELEASE_ERROR
               set.
=============  ================================================================================  ============

Output FIFO status
------------------

HIGH_WATER in STREAM_STATUS came with release 1.2 and is part of the RTL from release 1.3 on. Every
bring-up reads STREAM_STATUS as 0 before the first sample, the workload run reads exactly 0x00020000
(HIGH_WATER 1) after each strobe's writes and at its end, and the backpressure run reads HIGH_WATER
64 after its first stall. The run high_water checks the rest.

=============  ================================================================================  ============
Run            Checks                                                                            Review item
=============  ================================================================================  ============
high_water     Steady case with TREADY high: HIGH_WATER 1 once a sample has passed. A window of  R34, R35,
               32 samples that follows an empty gap: a restarting write in the gap reads 0,      R36, R37,
               TREADY is held low over the window, and STREAM_STATUS reads HIGH_WATER 31 (the    R39, R40,
               first sample in the output register); four samples out, a restarting write reads  R41
               27; a write of 0xFFFE_FFFF changes nothing. Sixteen restarting writes, each with
               one pop from 2 edges before to 13 after the ctrl_clk edge that takes the write,
               compared exactly with the rule (a pop at the acting edge is counted, one before
               it is not), the data handshake 8 core cycles after the taking edge. A
               6,000-cycle stall: 0x0081 in bits 31:16 during the stall and after the drain,
               DROPPED above 0. A ctrl reset in mid-traffic: the read in the first cycle after
               it returns the word from before. Full FIFO with a pop, and the restarting write
               against a ctrl reset, both described below. A core reset in mid-traffic: the
               read in the first cycle after it returns OKAY and 0.
=============  ================================================================================  ============

Full FIFO with a pop
~~~~~~~~~~~~~~~~~~~~

A sample offered at the edge at which a full FIFO moves one into the output register must be dropped
and counted, and the fill then falls to 63 (R34). The offered push is not seen at the ports, so the
bench predicts it from the step schedule of the frontend. With one engine carrier c is dispatched
12 c cycles after the first dispatch of its window, and its first and second outputs enter the FIFO
44 and 46 cycles after its dispatch. A sample pushed at edge n into an empty FIFO leaves at edge
n + 2 with TREADY high, so every window delivered that way gives an anchor, the arrival of a sample
less its offset. A window counts only when all its samples arrived, at least four, and all give the
same anchor. The release reads a lane word every 10625/256 cycles, so the anchor of a window lies
exactly 10,625 cycles after that of the window eight earlier, and the run fails when two measured
anchors break this.

The case takes a window whose push schedule is known in this way and whose samples, with those of
the one or more windows before it, exceed 68. TREADY is low from the gap before those windows, after
a restarting write that reads 0. The bench then raises TREADY for exactly two edges: one edge before
the predicted push of a sample a that comes after at least one drop, and at the predicted push of
the window's last sample b. The first pop lets a in only if a comes no earlier than predicted, and
the second drops b only if b comes no later, so a delivered and b lost prove that the second pop met
the push of b. Neither a nor b may equal a neighbouring sample of its context, because the sink
cannot tell two equal samples apart.

From the restarting write on, the bench steps a copy of the FIFO rule of model/stream.py at every
rising edge, with the predicted pushes, the sink's TREADY and the acting edge of each restarting
write. m_axis_tvalid must equal the rule's output valid at every edge. Every STREAM_STATUS read must
equal the rule's DROPPED and OVERFLOW after the second edge after the taking edge and its HIGH_WATER
after the third. The rule must see exactly one push against a pop at a full FIFO, at the second pop.
After the pop STREAM_STATUS reads 0x0081 in bits 31:16, and a restarting write then reads
0x007E0000 (fill 63). After the drain every offered sample must have come out exactly when the rule
accepted it. In the run the stall covers windows 32 and 33, 96 samples are offered and 30 dropped,
5 equal a neighbour and are not compared, and STREAM_STATUS reads 0x0081001C before the pop,
0x0081001E after it (the pop's push and the one two edges before it) and 0x007E0000 after the
restarting write.

Restarting write against a ctrl reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A restarting write launched into the core domain must act even when a ctrl reset drops it (R40).
The write taken at ctrl_clk edge t is launched at core_clk edge t + 1 and acts at t + 4, and its
AWREADY and WREADY rise at t + 6. The sweep has nine trials, with ctrl_rst_n asserted half a core
cycle before edge t + k for k = 0 to 8. At k = 0 the reset meets the taking edge, so the write is
not taken and must have no effect. From k = 1 on the first ctrl_clk edge of the reset comes after
the launch.

Each trial follows a window that ran the full FIFO over since the last restart, so it starts with
OVERFLOW set, DROPPED above 0 and HIGH_WATER 64 (a trial is skipped for a window too small to do
so). In the gap after the window 2 + k samples are taken out, the write is made and the reset is
asserted, held for about eight core cycles and released just after a ctrl_clk edge. The read is
presented from the first ctrl_clk edge r after ctrl_rst_n rises. The copy of the FIFO rule is
started from the state that the first read gives, with the acting edge t + 4 for k of 1 or more,
and the read must equal it and the explicit value: HIGH_WATER 62 - k, OVERFLOW 0 and DROPPED 0, or
the word from before the trial for k = 0. The run prints the sweep as a table::

     t      reset from  first ctrl edge  READY high before it  pops  read taken  STREAM_STATUS  expected    HIGH_WATER  OVERFLOW  DROPPED
     67585  t + 0       t + 0          0 cycles               2    r + 4       0x0081003f     0x0081003f   64         1         63
     70245  t + 1       t + 2          0 cycles               3    r + 4       0x007a0000     0x007a0000   61         0         0
     71571  t + 2       t + 2          0 cycles               4    r + 4       0x00780000     0x00780000   60         0         0
     72913  t + 3       t + 4          0 cycles               5    r + 4       0x00760000     0x00760000   59         0         0
     74243  t + 4       t + 4          0 cycles               6    r + 4       0x00740000     0x00740000   58         0         0
     75557  t + 5       t + 6          0 cycles               7    r + 4       0x00720000     0x00720000   57         0         0
     78215  t + 6       t + 6          0 cycles               8    r + 4       0x00700000     0x00700000   56         0         0
     79549  t + 7       t + 8          2 cycles               9    r + 4       0x006e0000     0x006e0000   55         0         0
     80887  t + 8       t + 8          1 cycles              10    r + 4       0x006c0000     0x006c0000   54         0         0

Every read is taken at r + 4, the first ctrl_clk edge after the synchronized reset ends. The READY
column counts the falling core_clk edges at which AWREADY, WREADY or ARREADY was high with
ctrl_rst_n low before the first ctrl_clk edge of the reset. The interface allows this, because it
holds the READY outputs low only from that edge, so the port check fails on READY high in a ctrl
reset only from that edge on. At k = 7 and 8 AWREADY and WREADY are high when the reset is asserted,
and the master completes the write handshake at the first edge of the reset. The specification's
rule that no port accepts a transfer while the logic behind it is in reset does not say whether that
edge counts. Release 1.1's bench had the stricter port check, which none of its runs met.

Faults and run time
~~~~~~~~~~~~~~~~~~~

Five deliberate faults stand in the sign-off configuration as patches in tests/faults. The first
four are faults of the output FIFO's status and must fail sign-off's bench check, in the run
high_water. The fifth, engine_steps_kept_at_stop, removes the clearing of the frontend engine's step
pipeline at a core reset or a link stop; sign-off runs ``make stop-bench`` on the patched copy as the
fault's command, which must fail and name a sample that left before the next release's first slot
strobe (below, "Stops with steps in flight").

============================  ====================================================  =========================================
Fault                         Change                                                First failing check
============================  ====================================================  =========================================
high_water_clear_ignored      the mark ignores the restarting write                 the restarting write in the gap reads
                                                                                    0x00020000, not 0
high_water_fill_after_edge    the mark takes the fill after the edge                the restart sweep, pop at the acting edge
drop_missed_with_pop          drop = push_valid && full && !take, so the offered    full FIFO with a pop, the read after the
                              sample vanishes uncounted when a pop meets it         pop (DROPPED 0x1D, the rule 0x1E)
restart_lost_with_ctrl_reset  the frontend passes the clear to the FIFO only while  the ctrl reset sweep at k = 1 and 2,
                              the core sees no ctrl reset                           which read the word from before
engine_steps_kept_at_stop     the engine's step pipeline holds its steps through a  make stop-bench (not high_water): stale
                              core reset or a link stop instead of clearing them    samples after the first stop's release
============================  ====================================================  =========================================

Each of the first four fails high_water alone. restart_lost_with_ctrl_reset and
drop_missed_with_pop pass all twelve runs of the bench without the two cases above. While the bench was written, nine hand-planted faults of the rule were run against it (the clear
ignored, the fill taken after the edge, a restart to 0 before the maximum, the output register counted,
saturation at 63, no core reset, a clear on any write, the fill in place of the maximum, a reset value
of 1). Seven failed the first version of the bench; the other two passed it and fail the final one,
whose restart sweep compares exactly. The seven were not run again against the final bench, whose
checks that caught them are unchanged. Sign-off's mutant draw on release 1.3's sources (run 031) does
not land in the high-water logic, and the bench catches 29 of its 30 mutants and 18 of the 20 in
control logic. The reference model's FIFO rule has worked cases of its own (``make stream-model``),
which fail with the mark taken after the edge (``make stream-model-fault``).

The two cases add 30 us of simulated time to the high_water run (76 us against 46 us), which took
0.78 s against 0.50 s under Verilator 5.046 on this machine, and the twelve runs took 10.1 s
together.

The frontend's unit testbench runs with ``make frontend-bench`` (one, two and three engines). Its stall check reads HIGH_WATER 64 with OVERFLOW, and its restarting
write, made while the FIFO is still full, reads 0x00800000. It passes for all three engine counts
in about 25 s, most of it the three Verilator builds. It is built with Verilator's --assert, so the
frontend's concurrent assertions hold on every cycle of it: the two that hold the registered dispatch
slot and swap-read select equal to what the dispatch counters give (design review R44) were each
seen to fail there once, on a copy with the antenna's next value left out and on one with the slot
taken from the current dispatching, and pass on the RTL. Verilator 5.046 evaluates them without
--assert as well (the first of those copies fails the same way in a build without it), so sign-off's
bench checks them in each of its runs on the RTL, where they pass.

Release 1.4's memory clock gates keep the function, so the testbench and its cases are unchanged, and
every run's log from sign-off's bench on the RTL equals release 1.3's line for line apart from the
simulator's own timing lines (run 035). The unit testbenches run with the gates and the kit's ICG
behaviour of tests/frontend: the link bench (tests/link) through its eleven link starts, the filter
bank bench (``make -C tests/bank``) and the frontend bench for one to three engines. The assertion in
eb that every buffer read falls inside the read window (design review R46) holds on every cycle of
the link bench and of sign-off's bench, and it failed in the link bench at 4,272 ns on a copy of the
release unit with at_release taken out of the window.

From release 1.6 the link bench runs with ``make link-bench`` in CI and among the own checks, in 61
link starts: the SYNC~ point at 13 points, the guard, and 24 restarts while an ILAS is on its way to
the lanes (the link section, "Verification"). ``make link-bench-fault`` fails it on copies of the RTL
with release 1.5's 512-cycle guard and with release 1.5's lane receiver.

R10 and R12 are layout items and are covered by the floorplan and clock checks. For R11 the
assertion in the sample path checks the latency of every sample, and the restart run checks that
FIRST_DATA_AT minus RELEASE_AT never changes.

Stops with steps in flight
--------------------------

The runs above stop the link only where the frontend engine is idle. All twelve runs were run on a
copy of the RTL that printed the engine's step pipeline at every change of its reset or flush (with
the fault below planted), and every stop found the pipeline empty: the restarts, core resets, lane
resets and lane stops of restart, core_reset, lane_reset, lane_stopped and lane_drift, and the last
core reset of high_water. Each stop follows the traffic or a fixed wait after a release, and so lies
at the same place in the window grid, in a gap. An engine that keeps its steps in flight through a
stop therefore passed all twelve runs (design review R76).

A second bench of the same top, tests/stop/stop_tb.sv (module stop_tb), reuses the transmitter,
lane, AXI4-Lite master and stream sink above, with the lanes at fixed phases, delays and bit offsets.
``make stop-bench`` builds and runs it, in CI and among the own checks, and sign-off runs it as an
extra bench in its coverage and mutant checks. It brings the steady case up with periodic SYSREF,
checks its measured window against the model, and then stops the block six times, each a set delay after the first sample of a window's burst leaves (after at least 200
quiet cycles): four LINK_CONTROL writes, sent 0, 17, 46 and 95 cycles after that sample, and two
core resets, asserted 40 and 75 cycles after it. A step takes 49 cycles and a new one starts every
12 while the burst lasts, so each stop must see a sample leave within 16 cycles before SYNC~ falls,
or the bench fails because the stop found the engine idle. From 8 cycles after SYNC~ falls to the
first slot strobe after the next release, no sample may leave: by the specification's reset table
the engines drop their work in flight and every context waits for its swap. After each stop a new
release follows (periodic SYSREF after a LINK_CONTROL write; after a core reset every register is
written again and one pulse follows), and every context must deliver the model's samples of the
measured window from its first one.

On the RTL the stops see the last sample 11, 4, 9, 11, 5 and 4 cycles before SYNC~ falls, the bench
passes in 4,509 samples, and it takes 3.0 s under Verilator 5.046. With the engine's step pipeline
kept through a reset or a stop (the fault engine_steps_kept_at_stop) the cut steps finish after the
release: the first stop already shows four stale samples, antenna 0 carriers 1 to 4, about 4,500
cycles after SYNC~ fell and before the first slot strobe, the same contexts' samples then differ
from the model's, and the bench ends with 165 mismatches and 22 samples in a quiet time. With the stop sent
700 cycles after a burst's first sample the idle check fails (the last sample left 339 cycles before
SYNC~ fell; run on a copy of the bench). Sign-off's bench check runs the main bench alone, and its
coverage and mutant checks count the stop bench except at a release, where the bars rest on the
twelve runs above.

Figures
-------

carriers_per_antenna is the smaller of the two antennas' counts of carriers whose every model sample
up to the end of the measured window arrived and matched. The window lies inside the long slot of
the hopping case, from six bank windows after its start to hop 53, because the specification leaves
out the last one to three output samples of every slot. release_spread_cycles is the larger of the
spreads (largest minus smallest) of RELEASE_AT and of FIRST_DATA_AT over the eight restarts.

Link restarts
-------------

The restart run prints one line for each of its eight restarts, for example::

   RESTART 2 sysref periodic captured 118204 sync 997 release 2545 first 5202 phase 21.63 12.35 2.90 24.29 skew 53 60 1 19 offset -2

The line gives the SYSREF scheme, the core cycle of the captured SYSREF pulse, the count at which
SYNC~ rose, RELEASE_AT and FIRST_DATA_AT, each lane clock's phase in ns against the transmitter's
word clock, each lane's skew in code groups and the transmitter's multiframe boundary in lane words
after SYSREF. The counts are core cycles from the captured edge. scripts/restart_table.py turns the
output of the run into a table of the eight restarts with the spreads of RELEASE_AT and
FIRST_DATA_AT, and the table states its generator. The script fails on a restart line that it cannot
parse, a missing restart, a missing FIGURE release_spread_cycles line or one that disagrees with the
lines, and a run that did not end with BENCH PASS. tests/restart/bad_output.txt is the output of a restart
run in which one line has lost a field, and the script must fail on it.

Not covered
-----------

The testbench cannot override FE_ENGINES, so the swap behaviour of R1 is checked here only for the
top's value of one engine; two and three engines are covered by the frontend's unit testbench. The window check's
bound of 420 cycles to a window's first sample holds for one engine. A SYNC_POINT or RELEASE_COUNT
other than the default at a capture, a boundary that has already passed when SLOT_ADJUST moves it,
a SLOT_ADJUST write between the release and the first data sample and scan shift are not exercised
by this testbench. test_mode is run only with scan_en low and every lane holding one /K/ word, and
a buffer that runs low only with all four lanes at one fill. RDATA of an SLVERR read is not
checked, because the interface leaves it undefined.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, against
bars of 26 and 14 caught. Without the runs lane_slow and test_mode and the carrier order check, the
runs caught 29 and 18 of the default draw and 28 and 17 of the draw with seed 2. With them they
catch 29 and 18 of each draw. The table gives every survivor of those two draws, and one of seed 2
on an earlier revision of the RTL, with the run that now fails on it or the reason why no port can
show it. Each killed mutant was run on the check's mutated netlist with that mutant switched on
(plusarg signoff_mutant), and the named run fails on it and passes with no mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - read_fill bit 1 of lane 0's elastic buffer stuck at 1 (seed 2)
     - Killed by lane_slow. Lane 0 reads a fill of 1 as 3 and 0 as 2, so it is flagged only when its
       fill wraps to 63, about two lane words after the other three lanes, and the first
       LINK_STATUS read with a fill error shows 0xE in FILL_ERROR.
   * - frontend frame bit 0 inverted (seed 2)
     - Killed by the carrier order check in every run with traffic (workload, restart, registers and
       others). Each window dispatches its carriers as 1, 0, 3, 2 and so on, and the stream shows
       carrier 2 after carrier 3 of the same window.
   * - test_mode stuck at 0 at the select inverter of lane 1's clock mux (seed 2, earlier RTL)
     - Killed by test_mode. Lane 1's clock is then lane_clk_1 or core_clk, which stays high with
       lane_clk_1 stopped high, so lane 1 never finds CGS, LINK_STATUS reads 0x100D and the link
       never waits for SYSREF.
   * - link_registers resp_rdata loaded with the read value for writes as well (creq_valid &&
       !creq_write stuck at 1, default seed)
     - No defined port value differs. resp_rdata feeds only the bridge's response_rdata, which takes
       every answer, and the slave loads RDATA from it only when it takes the response of a read.
       The bridge raises response_valid for a request only on the edge at which that request's own
       answer loads response_rdata, so an OKAY read always returns its own answer, which is the same
       in both versions. The only other response is the SLVERR that the bridge holds from its reset,
       which carries the data of the last answer before the core reset. After a write to a link
       register that data is the register's value instead of zero (0x014C0001 after a SYNC_POINT
       write), and RDATA keeps it until the next read loads RDATA. The interface gives RDATA no
       value with SLVERR, so no check can be written for it.
   * - farrow sequence_step not cleared by the core reset (rst_n stuck at 1, default seed)
     - No port differs. The core reset clears link_running on its first core_clk edge, and the
       flush (link_running low) clears sequence_step on the second, which the synchronized reset
       always holds. Between the two edges the mutant holds {sequence_step[9:0], start} instead of
       zero, and the second edge can load from it only w3_imag and w1_imag (through the imaginary
       clock gate), w0_real and w0_imag (through the w0 gate) and the ring's operand with its chain
       and round. The engine takes the farrow output only in the cycles of a step (step_at, which
       the reset clears), and the next step starts at the earliest 1536 cycles later, when the link
       runs again. That step loads each of these registers before it reads it: w3 and w1 at start
       and the cycle after, w0 at sequence_step[10] ahead of the last Horner step, and all four ring
       slots with its four chain entries, so nothing of the stray sequence is left.
   * - sample_path held_multiframe_start loaded in the cycles without capture instead of at the
       capture (default seed)
     - No port differs. The held bit is read only in the cycle after a take, and a take is always a
       capture, so the mutant uses the read port's marker from the cycle before the capture instead
       of from the capture cycle. The port does not change between the two. Ticks come 41 or 42
       cycles apart, the first 41 after the release, with no read in between. A successful release
       comes at count RELEASE_COUNT - 2 (at least 3), after prefetches of the head word on the two
       edges before it with no advance, restart or reset between them, and its readiness needs a
       fill of 3 to 28 words, so the head word was written at least two lane words earlier and no
       write has wrapped onto it. A lane that would write address 0 again leaves RUN and drops CGS
       at least two lane words before, which restarts the link. A release that fails (a
       RELEASE_COUNT below 5 finds empty buffers, one that wraps finds them full) has no take.
       ALIGN_ERROR, the only user of the bit, is therefore the same.
   * - enable of antenna 1's history RAM stuck at 1 (seed 2)
     - No port differs. The RAM then also reads in cycles without a request, at the address that the
       MAC presents, and writes are unchanged because write_enable still decides them. sample_2
       takes the read port on every edge, but a valid token passes on only on the edge after a read
       that the MAC issued, and the RAM performs that read in both versions, so the extra reads
       change the read port only in cycles whose value no token uses. This is the idle-pin case that
       the check sets aside for a RAM, but its analysis does not finish on this design.
   * - bank_mac valid not flushed by the core reset or a link stop ('!rst_n || !link_running' stuck
       at 0 for valid, seed 2)
     - No port differs. Issue stops at once (active is still flushed) and done is still flushed, so
       the up to seven tokens in flight can only finish their stages, advance the stage counters
       and write branch pairs into the FFT bank of the pass that was cut off. The counters are
       cleared by the next start. The bank is read only by a transform after mac_done and by the
       frontend in a window opened by fft_done, both cleared by the stop, and the first pass of that
       antenna after the restart, at the earliest 1536 cycles later, writes all 128 words before its
       done, so no transform reads a stray word.
   * - frame_0_replaced of lane 2 without '!in_ilas' (stuck at 1, seed 2)
     - No port differs under any lane input that the interface defines. The signal then differs only
       in ILAS words with K28.7 in octet 1, which no transmitter sends in ILAS and which the lane
       flags as a position error in both versions (allowed[1] in ILAS does not use it). Such a word
       has octet 1 and its control bit written differently, and restored_3, so previous_last, does
       not depend on octet 1 in ILAS. The core uses an ILAS word only for its marker bits (36 to 39),
       so octet 1 and bit 33 of an ILAS word never reach history, unless a drained buffer returns an
       old ILAS word as data, when the stream is wrong in both versions.

Each survivor without a killing run was run with every run of the testbench on the mutated netlist,
and every run passes.

Four-state reset check
----------------------

make four-state simulates julgoldite_ddc in Icarus Verilog from the state in which every register
and memory word is unknown. Its own testbench (tests/four_state/four_state_tb.sv) drives every clock
at its period, with the rising edges of ctrl_clk on every second core_clk edge, holds all six resets
low for 400 core cycles and then releases them together. The inputs stay idle, with every valid and
ready low, test_mode and scan_en low and /K/ words on all four lanes, except for one SYSREF pulse 700
cycles after the release, so that sync_n rises and falls again at the failed release. From core cycle
261 of the reset to 4,000 cycles after the release, the testbench checks at every core_clk edge that
AWREADY, WREADY, BVALID, BRESP, ARREADY, RVALID, RRESP, m_axis_tvalid, slot_strobe, sync_n and
scan_out are 0 or 1. It names each unknown output with its cycle and ends with the count of outputs
that passed and failed.

Icarus 13 does not read the unpacked array parameters and the unpacked function port of bank_mac,
so the check simulates a copy of the RTL in which tests/four_state/bank_mac_icarus.patch writes the
same arithmetic with expressions and a packed port. The patched module was proved equivalent to the
original with the Yosys equivalence passes (equiv_make, equiv_simple and equiv_induct). Icarus skips
the concurrent assertions.

make four-state-fault runs the same check on a copy in which tests/faults/four_state_unreset.patch
removes the reset of BVALID in axil_slave, and passes only when the check fails. BVALID then stays
unknown from the first checked cycle to the last, because BREADY is low and no write arrives.
