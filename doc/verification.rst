Verification
============

The top-level testbench (tb/julgoldite_ddc_tb.sv) drives julgoldite_ddc only at its ports and
checks only what the ports and the registers show. It was written from the specification and the
interface document, and its expected outputs come from the reference model, not from the RTL. It
runs under Verilator, once for each run below, with the core clock period taken from the plusarg
period_ns.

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
                     and a clock that can stop
axil_master          AXI4-Lite write and read with handshake time-outs, and abandoning an access cut off by a
                     ctrl reset
stream_sink          TREADY patterns (random, stalled, one cycle in ten), the AXI4-Stream stability rule, each
                     context's samples in order against the model, and the arrival cycle of every model sample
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
through CGS, and the bench sets it to choose which comma polarity the search sees.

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
offsets and comma polarities, and fails on a stream sample that differs from the model, a TVALID
that falls or a payload that changes before TREADY, TVALID high in core reset, an AXI4-Lite READY
high in ctrl reset, a handshake that does not come within 40,000 ctrl cycles, a start of the link
with other than one ILAS from the transmitter, and the watchdog (800 us of simulated time). Every
start writes the case's SLOT_ADJUST move once the first data sample is in history.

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
               Prints FIGURE release_spread_cycles.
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
=============  ================================================================================  ============

R10 and R12 are layout items and are covered by the floorplan and clock checks. For R11 the
assertion in the sample path checks the latency of every sample, and the restart run checks that
FIRST_DATA_AT minus RELEASE_AT never changes.

Figures
-------

carriers_per_antenna is the smaller of the two antennas' counts of carriers whose every model sample
up to the end of the measured window arrived and matched. The window lies inside the long slot of
the hopping case, from six bank windows after its start to hop 53, because the specification leaves
out the last one to three output samples of every slot. release_spread_cycles is the larger of the
spreads (largest minus smallest) of RELEASE_AT and of FIRST_DATA_AT over the eight restarts.

Not covered
-----------

The testbench cannot override FE_ENGINES, so the swap behaviour of R1 is checked here only for the
top's value of one engine; two and three engines are covered by the frontend's unit testbench. The window check's
bound of 420 cycles to a window's first sample holds for one engine. A SYNC_POINT or RELEASE_COUNT
other than the default at a capture, a boundary that has already passed when SLOT_ADJUST moves it,
a SLOT_ADJUST write between the release and the first data sample, a buffer that runs low (the low
side of the fill monitor), scan shift and test_mode are not exercised by this testbench. RDATA of
an SLVERR read is not checked, because the interface leaves it undefined.

Mutants
-------

With the default seed, the sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the runs catch 29 and 18 of them against bars of 26 and 14. The three that survive
change nothing that the interface document defines at the ports, so the testbench has no check for
them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run can see it
   * - link_registers: resp_rdata loaded with the read value for writes as well as reads
       (the condition creq_valid && !creq_write stuck at 1)
     - The request bridge takes a target's read data only with its resp_valid, and the slave loads
       RDATA only for a read, so the read value of a write never reaches RDATA of an OKAY read. It
       stays in the bridge and appears only as RDATA of a read that a core reset answers with
       SLVERR, which the interface leaves undefined. This is the only port difference.
   * - farrow: sequence_step not cleared by the core reset (rst_n stuck at 1)
     - The core reset clears link_running at its first core_clk edge, and the engine's flush (link
       running low) clears sequence_step at the next edge. In the one cycle between, the engine's step
       pipeline is already in reset, and every register that the stray sequence can load (the w0, w1
       and w3 sums and the multiplier ring) is loaded afresh by the next step, which cannot start
       before the link runs again. No port differs.
   * - sample_path: held_multiframe_start loaded in the cycles without capture instead of at the
       capture
     - The held marker bits are used only in the cycle after a capture, and the buffers' read ports
       hold the same word in the cycle before every capture as at the capture. Cadence reads are 41
       or 42 cycles apart, the first 41 cycles after the release read. A release needs a
       RELEASE_COUNT far above 5 to find ILAS words in the buffers, and it is then preceded by two
       prefetch reads of the same head word. A full buffer would overwrite the head word, but
       it fails the readiness check of the release. A lane can otherwise rewrite the head word only
       after leaving RUN through SEARCH, which drops its CGS for a whole lane word and restarts the
       link before the rewrite. No port differs.

These conclusions were checked by applying each mutant by hand to a copy of the RTL. Every run
passes on each copy, and a checksum of every output port taken at every core cycle matches the
unmutated RTL in every run. The same holds for an extra core reset asserted in the cycle of a farrow
start, which leaves sequence_step set for one cycle under the second mutant. A read during a core
reset that follows a SYNC_POINT write returns 0x014C0001 under the first mutant and zero without it,
both with SLVERR. A property proof of link_release by k-induction (for RELEASE_COUNT from 5 to
62000) shows that a read in the cycle before a capture is always a prefetch that follows another
prefetch of the same address. Over the nine runs, none of about 20,000 captures saw the read port
change in the cycle before it. The mutated copies, the probe runs and the proof were working files
and are not kept in the repository, so these results cannot be rebuilt from it.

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
