Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete
cases through it. Each finding below has its failing case, its severity, the fix now in the design
(or the reason for none), and the test or run that covers it. R1 to R12 come from the review of the
plan. R13 to R17 come from a second reading of the plan and requirements, with nothing run at the
time; each was then checked against the design as built. R18 to R23 come from reading the first full
layout (run 011) against the requirements, and each was confirmed on its reports before the fix.
R24 to R30 come from runs 014 to 018 and were confirmed the same way. R31 to R33 come from reading release
1.0's hand-off views and layout against the requirements' hand-off, ECO and sign-off paragraphs, and
each was confirmed on the 1.0 layout (run 021) before the fix. R34 to R41 come from the review of
release 1.2's change to the specification (HIGH_WATER in STREAM_STATUS) by a reviewer given only the
requirements and the changed interface specification, before its RTL was written. R42 to R45 record
four choices made when release 1.3 took that change into its RTL and a fresh layout, each with the
failing case that it avoids; no separate review was held for them. R46 to R57 come from release 1.4's
memory clock gates. R46 to R48 and R58 record choices of the plan and of its layouts. R49 to R57 come from
a review of the plan, the RTL change and the first tree-stage database by a reviewer who had no part
in the plan, asked to break the release decision, scan shift, each reset, the memories' timing, the first
access after a gate opens and hold. The reviewer ran the three unit benches, the four-state check, a
planted fault and small timing netlists of the gate cells, and queried the tree-stage databases of the
first layout (run 035) and of release 1.3 (run 034); the top-level bench, gate-level and scan-shift
simulation and sign-off were not part of the review. R59 to R67 come from release 1.5's plan for the
stages' timing and the shift constraints. A reviewer who had no part in the plan tried to break it with
read-only timing sessions on run 038's databases (release 1.4 rebuilt) and the first tree stage of the
new flow; R59 to R64 and R66 are its findings, R65 comes from reading sign-off's own shift timing of run
038, and R67 records what the review found sound. Sign-off, the scan-shift simulation and the Liberty
compare were not part of that review. R68 and R69 come from sign-off's reading of run 039, the first
full run of release 1.5's flow. R75 comes from sign-off's reading of run 044. R70 to R74 are faults of release 1.5 found by reading it against the
interface and the requirements, each worked through on the link's unit bench or on release 1.5's
outputs before the fix. R76 is a gap of the testbench after release 1.6: a reported one-line fault in
the frontend engine that passed every check of CI.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A swap done in free engine slots races a step. With one engine, a strobe at hop phase 11/13
       is followed by swaps that finish before antenna 1's window, so antenna-1 contexts step their
       old bin with the new hop entry. With two engines, one engine's swap write of a context is
       overwritten by the other's write-back of a step.
     - high
     - The swap is part of the step: a pending bit for each context and a switch bin for each
       antenna. A step of a pending context takes the new entries and clears the bit.
     - bench run test=workload (every sample of the hopping case against the model, strobes on
       the model's window grid, window check); one and three engines in the frontend's unit
       testbench
   * - R2
     - During CGS every code group is K28.5, so comma alignment locks to any of four octet
       positions. Lanes that lock differently pair I and Q of different frames, and the landing
       cycle of the first sample moves by 41 cycles between restarts.
     - high
     - lane_rx shifts its word extraction so that the ILAS /R/ lands in octet 0 of word 0.
     - bench run test=restart (random octet offset of every lane, and a new bit offset of every
       lane at each restart)
   * - R3
     - A slot is 3000/13 hops, so boundaries fall at 13 phases within a hop. Restarting the
       interpolator on the hop grid puts the first output of a slot up to 2.31 us late.
     - high
     - Slot boundaries are counted in input samples; the swap takes the switch bin and the
       remainder in thirteenths.
     - bench run test=workload (13 consecutive slots of the hopping case against the model;
       tests/gen_cases.py checks that each first output lies at its boundary plus TIMING)
   * - R4
     - A lane with nearly one multiframe of skew completes CGS after the first boundary after
       SYSREF, so SYNC~ waits for the next one and the late lane misses the release.
     - medium
     - SYNC~ is released at a programmed multiframe after the captured SYSREF edge, and capture
       is armed only once all lanes report CGS.
     - bench run test=restart (restarts 2 and 5, one lane skewed by a full multiframe)
   * - R5
     - A periodic SYSREF every two multiframes restarts the counter before the release count, so
       the link never releases. A one-shot SYSREF leaves the link waiting after a core reset.
     - high
     - Capture is armed at each restart; later edges are only phase-checked; the integration notes
       state the SoC's SYSREF duty.
     - bench runs test=restart (periodic SYSREF for restarts 0 to 3, one-shot for 4 to 7) and
       test=core_reset
   * - R6
     - A lane's recovered clock stops when its PHY loses lock, so none of its registers reset and
       the core keeps reading stale words.
     - high
     - Each lane reset is seen by the core through its own core-clocked flops; the release unit
       treats the lane as not in CGS and not ready and ignores its pointer.
     - bench runs test=lane_reset (clock running) and test=lane_stopped (clock stopped)
   * - R7
     - With one engine the swap sweep spans about 810 cycles; a hop-table write during it is
       taken by one antenna now and the other at the next slot.
     - high
     - One 32-bit correction register for each context; writes to the hop table and corrections
       are held off from slot_strobe to the last swap.
     - bench runs test=workload (entries written right after every strobe) and test=registers
       (writes held until the swap time that SWAP_STATUS reports)
   * - R8
     - An AXI write accepted before a core reset never gets BVALID, or a stale core-side response
       answers the first read after a ctrl reset.
     - medium
     - The request and response pair is cleared by either reset, a core reset answers SLVERR, and
       a request tag drops stale responses.
     - bench runs test=core_reset and test=ctrl_reset (a held hop-table write dropped by a ctrl
       reset, and the read in the first cycle after it)
   * - R9
     - SYNC~ reaching the transmitter within a cycle or two of its multiframe boundary makes the
       ILAS start a coin toss between two multiframes.
     - medium
     - SYNC~ is released at a programmed offset within the multiframe, mid-multiframe by default.
     - bench run test=restart (transmitter boundary at -4 to +3 words)
   * - R10
     - The coefficient RAM cannot sit north of the history channel without breaking the macro
       spacing rule, and its pins face only west or east.
     - high
     - The coefficient RAM is placed flush north outside the history pair's x span, with a
       register stage on its address and on its read data.
     - floorplan check in CI
   * - R11
     - The history RAM has no write mask, so writing a history word only when complete lands
       samples about 43 cycles after their read.
     - medium
     - Each data word is written at once with the held pair; the dead-sample argument is stated
       in the specification.
     - RTL assertion on the read-to-history latency, active in every bench run
   * - R12
     - West-edge port registers clocked 70 ps after the east ones, within the 80 ps domain skew,
       miss sign-off's 30 ps window about the mean.
     - medium
     - Port registers of each clock within 30 ps of their mean, measured by the clock report at
       both corners after the tree.
     - clock report of the clock tree stage (core_clk's port registers within 22.5 ps of their
       mean at the slow corner after the first tree); the sign-off clocks check has not run yet
   * - R13
     - A reset synchronizer asserts without a clock. A running domain that uses another domain's
       synchronized reset directly sees it part-way through a cycle, so one register of an access
       returns to idle while another misses it, and the bus hangs.
     - high
     - Every reset that another domain observes passes through two flops of that domain, with no
       asynchronous clear, before its logic uses it.
     - bench runs test=core_reset (20 core resets across the life of a coefficient write, one
       in mid-traffic), test=ctrl_reset and test=lane_stopped (coefficient write in flight)
   * - R14
     - Pending bits set at the slot boundary itself make an antenna swap in a window before its
       switch bin, one hop early.
     - high
     - slot_strobe and the pending bits come after both antennas' last windows before their switch
       bins have closed and before either switch-bin window opens.
     - bench run test=workload (boundaries 1/13 sample after a bin time of each antenna and
       inside engine windows of both) with the window check, which every steady-case run
       with TREADY high also applies
   * - R15
     - A link loss during a swap hold-off blocks AXI4-Lite writes until the link returns, which
       may never happen if software must request the one-shot SYSREF.
     - high
     - Every link restart ends the hold-off and cancels the pending swaps; every context then
       swaps at the first slot boundary after the release.
     - bench run test=lane_reset (held hop-table write accepted within 64 cycles of a lane
       reset 300 cycles after the strobe; every context swaps at the first boundary after the
       release)
   * - R16
     - The slot counter restarts at the first data sample after each release, at an arbitrary
       phase against the air interface.
     - medium
     - SLOT_ADJUST moves the next slot boundary by a signed number of samples and thirteenths.
     - bench runs test=workload (moves after strobes 4 and 8) and test=restart (a move after
       every release), both against the model with the window check
   * - R17
     - At a swap all contexts of an antenna can emit two samples in the same hop, 64 samples in
       about 406 cycles, which overflows a 16-entry FIFO at an equalizer taking one sample every
       10 cycles.
     - medium
     - The output FIFO holds 64 entries; the interface states the burst size and the minimum
       equalizer rate.
     - bench run test=backpressure (TREADY one cycle in ten through three swaps with windows
       of 64 samples; about 26 samples held at once)
   * - R18
     - The die was 193.861 x 151.388 um, 1.281:1, although the core was 1.3:1, and a mirrored copy
       put the reserved M7 tracks off the top's tracks.
     - medium
     - The die is 1.3:1 (193.952 x 149.040 um). Its width puts the reserved tracks symmetric about
       its centre and its height is a whole number of rows on the M2 track pitch. The floorplan check
       holds the die aspect.
     - the floorplan check and its failing case (die grown 6 um north); runs 012 and 014
   * - R19
     - In scan shift the ctrl and lane trees hang on scan_clk through the test inputs of their clock
       muxes. The tree builder, under the functional case analysis, put the ctrl mux's test input on a
       core_clk leaf behind fifteen delay buffers (551 ps at the mux), so hold missed by 391 ps and
       removal by 449 ps in shift (run 011).
     - high
     - Each mux's test input gets its own repeater feed from the core_clk root, delay buffers bring
       each mux domain to core_clk's mean arrival in shift, hold is repaired in shift as well, and
       the resets are held by case analysis in shift as the scan protocol holds them.
     - scan_clk in the clock report at both corners; sign-off's slack in scan_shift (hold +4.5 ps at
       FF), run 014
   * - R20
     - The static drop reached 3.6% against 3% at the FFT banks, whose 10.9 mW each (5.9 mW from
       Liberty, 5 mW assumed) reached their M4 pins through one or two M5 straps and single-track M7
       straps 3.84 um apart.
     - high
     - M5 straps at 1.08 um over the register files, M7 straps every 0.768 um and M8 straps every
       9.6 um.
     - sign-off's ir (1.29% on VDD, 1.05% on VSS), run 014
   * - R21
     - Three V7 enclosure markers stood at the core's north edge, 3.84 um apart like the M7 straps.
       An M8 strap cut by the edge placed V7 cuts at the very end of the M7 straps.
     - low
     - The M8 straps start 1 um from the core's south edge and stop at least 1.9 um short of its
       north edge.
     - sign-off's drc, run 014: no marker at the north edge, but 13 V7 enclosures at the south
       ends of the M7 straps (R28)
   * - R22
     - scan_in's buffers were added in the clock-tree stage, although the scan stage gives the ports
       their loads.
     - low
     - The scan stage buffers each scan_in port beside its pin.
     - the scan stage's chain trace (through the buffers) and the scan-shift simulation, run 014
   * - R23
     - The flow had no scripted way to repair timing on the routed database.
     - medium
     - An ECO stage repairs each mode in turn and routes the touched nets again.
     - make eco, run 014 (both modes met on the routed database; see R25)
   * - R24
     - Detailed routing left 1,888 violations after two iterations (run 014) in the windows where the
       cells take 80 to 92% of their rows, over the output-stream and hop-correction register banks.
       The tree builder gave each gated net of 4 to 16 registers a root and two branch buffers of
       the root type, BUFx24: 1,632 of them in those two banks.
     - high
     - BUFx12 as the tree builder's root and branch buffer (run 016): at global route the densest
       window falls from 92.1% to 81.3% and the windows at 80% or more from 8 to 2, with timing met.
     - make row-density at global route, run 016; not yet routed
   * - R25
     - The ECO stage extracted parasitics in the session that wrote its database, and the extraction
       rewrites the wires in memory: with nothing repaired, the database it wrote held 19 routed M7
       shapes, 2 on reserved tracks, where the routed one held 129 and none (run 014).
     - high
     - The routed database's parasitics come from a session of their own; an unchanged database is
       copied, and a repaired one is written before it is extracted.
     - the floorplan check on the ECO database (run in the ECO stage), run 014
   * - R26
     - The clock-tree stage named each scan_clk feed net like its repeater, so the final netlist used
       one name for a wire and a cell: Yosys stopped six sign-off checks, and 15 nets lost their
       parasitics when the SPEF was read (run 014).
     - high
     - The feed nets take the suffix _net where they are made, and the finish stage renames any net
       named like an instance.
     - sign-off's rtl, structure, crossings, equiv, power, ir and parasitics, run 014
   * - R27
     - The shift-mode hold repair puts delay cells on the Gray pointer buses. With scan_en at 1 a scan
       flop loads SI, yet the kit's SDFHx1 keeps one D hold arc not conditioned on SE, so the first
       synchronizer stages' D pins carry a scan_clk hold check in shift. One HB4 cell on most
       write-pointer bits spread lanes 2 and 3 over 132.0 and 137.9 ps against 120 ps (run 014).
     - medium
     - The scan-shift constraints waive hold to the D pins of the link's first synchronizer stages,
       which shift does not sample; their scan inputs stay timed. The shift repair then adds no cell
       (run 016 added 32 on 28 endpoints).
     - make gray-bus, run 017 (8 buses pass, spread at most 40.3 ps at SS); the scan-shift check's
       trace of each first stage's SE to scan_en, run 017 (56 of 56; fails on a stage fed from
       test_mode)
   * - R28
     - Starting the M8 straps 1 um from the core's south edge cleared the north edge (R21) but put V7
       cuts at the south ends of the M7 straps: 13 V7 enclosure markers at y 4.54 um (run 014). pdngen
       ends an M7 strap at the edge of the lowest M8 strap it joins, 4 nm from the cut.
     - low
     - The power-grid stage carries every M7 strap 60 nm past both of its ends on its own track.
     - sign-off's drc, run 017 (no V7 or M7 marker in the 60 windows checked)
   * - R29
     - A core_clk leaf buffer drives 13 flops and bank 0's two clock pins (25 fF each, as much as 50
       flops) over 17 um of wire, and two of its flops see a clock slew of 64.7 ps against 60 ps at TT
       (run 014). The clock-tree stage hung each macro clock pin on the leaf net whose buffer was
       nearest.
     - medium
     - Each macro clock pin gets a BUFx12 of its own beside it, driven from the net that drives that
       leaf buffer. A bound on the sink clusters' size and diameter, tried first, made fewer and larger
       leaves (321 against 534) and was dropped.
     - sign-off's clocks, run 017 (slew 22.5 ps at TT, no pin over 60 ps)
   * - R30
     - Detailed routing did not converge within a session: two iterations took 57 and 88 minutes at
       fourteen threads and left 1,827 violations (run 017). The tree builder gave its 1,403 clock nets
       a double-spacing rule on M2 to M5, and those nets, run through the densest banks, took part in
       11% of the violations left.
     - high
     - The clock-tree stage builds its trees with ``-apply_ndr none``; global route's timing and
       wire stay within 0.5 ps and 0.1 mm of run 017's.
     - detailed routing in run 018 (iteration 0 in 8 minutes with 14,034 violations, 0 violations
       after 21 minutes 50 seconds) and in run 020, from an empty build (the same figures); sign-off's
       routing, drc and lvs in run 020 (0 violations, 0 markers, 0 shorts and opens)
   * - R31
     - The func view of release 1.0 puts m_axis_tvalid's earliest change 124.1 ps later than the
       block's own timing at SS and 72.0 ps at FF (s_axil_rvalid 32.6 and 17.9 ps), because
       write_timing_model takes each output's one arc from its latest path (the core reset tree). Hold
       at the top's registers behind these outputs reads up to 100 ps too well. Its input checks leave
       the block's 5% OCV out, 11 to 21 ps in the top's favour.
     - high
     - Each mode and corner is written in a session of its own, as an early and a late view: the
       generator re-times every arc of the tool's timing model from the block's earliest paths (early)
       and latest paths (late) with the block's 5% OCV in the arcs. The top reads them with
       read_liberty -min and -max and an instance derate of 1.0 on the block (integration notes,
       "Timing views").
     - ``make liberty-compare`` on run 024's layout: every port group of both modes at SS and FF,
       the largest difference +0.00 ps and none beyond 2 ps (run 024, commit 5a4bd87); ``make liberty-compare-fault`` fails on the 1.0 form (early arc from the latest
       path), a missing view and a shift view read as func.
   * - R32
     - Hold at FF in release 1.0 is met by 5.1 ps (u_frontend.start_context[0] to
       g_engine[0].u_engine.stage_a[180], one inverter of 44.6 ps behind a launch clock at 164.7 ps
       and a capture clock, behind an engine clock gate, at 195.7 ps). Flat timing at a top reads
       hold inside a block 4 to 6 ps worse, so the block alone must keep 10 ps. Routing took 4.9 ps
       from the global routes' 10.0 ps.
     - medium
     - Hold repair aims at 16 ps at the tree and global-route stages and 10 ps in shift repair; the
       ECO stage repairs any mode whose FF hold is under 10 ps after routing.
     - Run 023 (sign-off: func +12.0 ps, scan_shift +5.4 ps at FF) showed the ECO stage reading the
       constraints before the extracted parasitics, so that the port budgets' reference registers
       were not sign-off's; the stage now reads them after (commit faf0b86). Run 024 by sign-off:
       hold +12.0 ps at FF in func and in scan_shift, setup +19.6 ps at SS; the 20 worst hold paths of each mode before and after are in its run record.
   * - R33
     - Release 1.0 has no spare cells, so no change after tape-out can be made in metal alone (a
       status field or a counter would need new cells and new base layers).
     - medium
     - Placement adds islands of two scan flops, two NAND2, two NOR2, two inverters, AOI22, OAI22,
       AO22, XNOR2 and a buffer with a tie-low cell, on a grid over the rows and at the register
       bank, the output stream and the engines, until every row point is within 15 um of one. Gates
       are dont_touch with inputs tied; flops sit on their domain's clock tree and on the scan chains.
     - ``make spare-cells`` and ``make spare-cells-fault`` on run 024's final database (90 islands, 1,260 cells, 1.57% of the cell area, every row point within 12.9 um);
       sign-off's structure, equivalence and crossing checks pass with the spares present and need no
       entry for them, and ``make scan-shift`` shifts through chains that hold the spare flops
       (run 024).
   * - R34
     - The FIFO is full and a sample moves into the output register at the edge at which an engine
       offers a sample. "A sample dropped at a full FIFO leaves the fill at 64" and "a sample moved
       out lowers it by one" disagree, and whether the offered sample is dropped is not stated.
     - high
     - The offered sample is dropped whenever the fill before the edge is 64, even with a pop at that
       edge, and a dropped sample does not change the fill (63 after that edge). A row for this
       meeting is added to "Requests that meet".
     - The reference model's worked case "drop with a pop" (``make stream-model``), and the
       high_water run's full FIFO with a pop: a pop on the predicted push of an offered sample at a
       full FIFO, which the samples that come out prove to meet it, with STREAM_STATUS against the
       model's rule and a restarting write that reads the fill of 63. The fault
       drop_missed_with_pop fails it.
   * - R35
     - With m_axis_tready always high, the text allows a sample to go straight into the output
       register (HIGH_WATER 0) or to pass through the FIFO (HIGH_WATER 1), and does not tie the move
       into the output register to the handshake.
     - medium
     - Every sample enters the FIFO first. The move into the output register happens at an edge at
       which the FIFO is not empty and the register is empty or its handshake completes, so an always
       ready sink reads 1.
     - The workload run reads exactly 0x00020000 (HIGH_WATER 1) during and after traffic; the
       high_water run reads 31 after a stall over a window of 32 samples.
   * - R36
     - With three engines two samples could arrive at one edge, and the drop rule and HIGH_WATER do not
       say what happens to the second.
     - medium
     - The engines offer at most one sample at each edge (stated).
     - The high_water run checks that OVERFLOW never reads 1 without HIGH_WATER 64 after its stall.
   * - R37
     - The core_clk edges at which the restarting write acts and a read samples are not tied to the
       bus, so the same-edge rows can only be checked with internal probes.
     - medium
     - The access taken at ctrl_clk edge t reaches the frontend at core_clk edge t + 1 and is
       answered at t + 3; a read returns DROPPED and OVERFLOW after edge t + 2 and HIGH_WATER after
       t + 3; a restarting write acts at t + 4.
     - The high_water run's restart sweep: 16 trials, each a restarting write with one pop from 2
       edges before to 13 after the taking edge, compared exactly with the rule. A mark that takes the
       fill after the edge, and a restart that clears to 0 first, both fail it.
   * - R38
     - "fill n of the edge before" leaves n unbound, and n is also the bus timing's delay.
     - low
     - "At the edge n + 1 at which it acts, HIGH_WATER takes fill n."
     - Wording; the restart sweep of R37 checks the rule.
   * - R39
     - "Every later read returns the restarted HIGH_WATER or a larger one" is false after a core
       reset or a second restart at a lower fill.
     - low
     - The sentence is limited to the time until the next core reset or restarting write.
     - The high_water run reads 0 in the first cycle after a core reset in mid-traffic.
   * - R40
     - "A ctrl reset leaves HIGH_WATER as it is" reads as frozen, and a restarting write launched
       before the ctrl reset still acts.
     - low
     - A ctrl reset does not restart HIGH_WATER, and a restarting write dropped after its launch
       still acts.
     - The high_water run reads the unchanged word in the first cycle after a ctrl reset in
       mid-traffic, and its ctrl reset sweep asserts the reset before each core_clk edge from the
       one that takes a restarting write to the one at which the master completes it: every
       launched write acts, and the read in the first cycle after the reset returns the restarted
       word. The fault restart_lost_with_ctrl_reset fails it.
   * - R41
     - A write of 1 to OVERFLOW while OVERFLOW is 0 clears nothing, and the text tied the restart to
       the clearing.
     - low
     - The restart happens at the edge at which the write acts, whether or not OVERFLOW is set.
     - The high_water run's restarting writes in the gaps between windows (OVERFLOW 0) read 0 and 27.
   * - R42
     - HIGH_WATER placed in the read multiplexer ahead of the frontend's read data register is
       sampled at edge t + 2 with DROPPED and OVERFLOW. A read answered at t + 3 then misses a fill
       reached at t + 3, against the bus timing of the interface specification, and the register's
       paths from the correction table get one more input.
     - medium
     - HIGH_WATER joins the answer behind the read data register. A select register
       (``read_high_water``), loaded with the read data, gates the mark into bits 23:17, so the added
       logic is one AND-OR between registers and the read timing is unchanged from release 1.2.
     - The high_water run's restart sweep, which compares each read exactly with the rule, and the
       frontend unit bench for one to three engines; the paths through the new logic in run 031.
   * - R43
     - Release 1.2's change took the only OAI22 of each of 14 islands and the only AO22 of 6, so its
       seven read-path bits were spread over seven islands, while no island's AOI22 or XNOR2 was used.
       A change of the same size in one place would run out of these two types.
     - low
     - Each island has two OAI22 and two AO22 and no AOI22. AO22 serves as a 2-input multiplexer and
       OAI22 as its inverse, so AOI22 is not needed. XNOR2 stays, because it is the only XOR function
       of the mix and an increment or a compare of equality needs it.
     - ``make spare-cells`` on run 031's final database (the mix, ties, flops on their trees and
       chains, and reach).
   * - R44
     - The correction table's read select was decoded in the read cycle from the dispatch counters
       (dispatching, frame_cycle, frame) and passed the swap-read multiplexer ahead of the 64-way
       AND-OR tree. In run 031 that took 509 ps of the 925 ps path from dispatching into the read
       data register, and setup at SS missed by 59.0 ps on 48 endpoints.
     - high
     - dispatch_slot and the swap read's one-hot select are registers, loaded one edge ahead from the
       counters' next state, so the select starts at registers. The bus timing of table reads and
       every cycle of the dispatch are unchanged.
     - Two assertions in frontend (the registers equal the slot and the decoded context that the
       counters give), checked on every cycle by the frontend unit bench for one to three engines
       and by sign-off's bench on the RTL; each failed in the unit bench on a planted error.
       Sign-off's bench on the RTL and both netlists.
   * - R45
     - The ECO stage repaired slew with repair_design, which has no parasitics of its own on a
       routed database (EST-0027) and worked from wire-load models: in run 031 it found 5 of the 128
       pins that the extracted parasitics put over their slew limit, and sign-off failed on 89 SE pins
       of the correction table's split clock gates, up to 406 ps against 320 ps.
     - high
     - The ECO stage reads the slew and capacitance violators from the extracted parasitics, gives
       each such net a BUFx4 for every compact group of its loads (at most 8 loads within 20 um),
       takes a weak driver to its next drive strength, and reroutes the touched nets. The parsed list
       must match the violation counts, or the stage stops.
     - A trial of the stage on run 031's routed layout in scan_shift: 128 pins over before, 16 after
       (the group buffers of two gate-enable nets, behind AO32x1 and AO21x1 gates, which led to the
       driver resizing). Run 032's ECO stage: 27 pins over in func before, none after.

   * - R46
     - The elastic buffers' read enable carries the release decision, the AND of the four head markers
       (the buffers' own read data) and the four ready flags, a one-cycle path along the west edge. A
       clock gate that took the read enable as its enable would put the gate's setup, one tree level
       ahead of the memory pin, on that path, and the four gates would open on a late signal.
     - high
     - The gates take a read window, the OR of three registers of the release unit (read_prefetch,
       at_release, tick), which holds every read: the decision can assert a read only in the at_release
       cycle. The read enable pin keeps the decision, so no gate enable lies on the path. All four gates
       take the one window net.
     - An assertion in eb (every read inside the window), checked in the link unit bench and sign-off's
       bench on the RTL; it failed in the link unit bench at 4,272 ns with at_release taken out of the
       window. Paths into the gates' enables in the release run's record.
   * - R47
     - The memory pins were taken off the clock net before the tree was built and hung on a buffer beside
       the nearest leaf afterwards. Behind a gate the pin's net starts at the gate, which the tree builder
       would treat as a tree of its own, built ahead of the registers, and the flow's leaf search would
       find no register on it.
     - medium
     - The flow takes the gate's clock input off instead and hangs the gate itself where the pin's
       buffer would go, on the parent of the nearest leaf, at the memory's pin. A gate with one macro
       pin behind it is not copied, and the count of such gates must equal the count of gated macro
       pins, or the stage stops.
     - Run 035's tree stage (7 gates at a memory pin, 7 hung); the macro pins' latencies in the clock
       tables of each stage.
   * - R48
     - Run 035's first tree put the level-5 buffer of the south-west corner's 13 leaves 63 um east of all
       of them, on its H-tree point. Its registers and the lane-3 buffer's gate arrived up to 60 ps after
       the register mean, and core_clk's skew at SS was 85.6 ps at the tree stage and 80.6 ps at global
       route, over the 80 ps limit.
     - high
     - After the tree is built, a tree buffer more than 35 um from the centre of its loads is moved to
       that centre. Tried on run 035's first tree, this moved five buffers and brought the skew at SS to
       57.7 ps with the mean insertion unchanged (284.5 ps). Run 035's tree stage rebuilt with it (and
       with R49's gates) gives 61.2 ps at the tree stage and 62.2 ps at global route, largest insertion
       325.2 ps.
     - The clock tables of the tree stage and global route (``make clock-report``) and sign-off's clock
       figures.
   * - R49
     - The flow sized each memory gate as an ICGx4. Into a 25 fF memory clock pin an ICGx4 takes 96.8 ps
       with a 75.8 ps slew at SS on the lane-3 buffer's path (a BUFx12 there took 45.3 and 33.4 ps), so
       the seven gated pins clocked 4 to 44 ps later than in release 1.3, the four read pins spread over
       30 ps instead of 10.6 ps, and the release path lost 26 ps. At TT the slew left about 13 ps to the
       60 ps clock-pin limit before any wire.
     - medium
     - The memory gates are ICGx8DC (the same function), which drove the pin in 30.2 ps with a 37.3 ps
       slew at SS in a small timing netlist. The specification states the gates' effect on the release
       path as a shift of the pin's insertion delay, not as none.
     - Small timing netlists of ICGx4, ICGx8DC and BUFx12 into 26 fF at SS, TT and FF. The macro pins'
       latencies in the clock tables, sign-off's clock-pin slew, and the release path's slack in the
       release run's record.
   * - R50
     - The context RAM's gate enable is the memory's own enable, which passes the 64-way select of the
       contexts' state bits. Its check now sits at the gate's clock input, ahead of the gated pin, so
       its slack at SS fell from +161.5 ps at the memory pin (run 034, sign-off) to +75.4 ps at the
       gate (run 035, tree stage with the ICGx4).
     - low
     - None in this release. If routing takes the margin, the enable can be registered one cycle
       ahead, as the dispatch slot is.
     - The gate's enable check in sign-off's setup items and the paths into the gates' enables in the
       release run's record.
   * - R51
     - The gated memory pins clock later than the registers that drive their address, data and enable
       pins, so hold at those inputs tightens. At run 035's tree stage the hold cells in front of
       history 1 went from 77 to 127 pins, and all hold cells from 4,437 to 4,520.
     - low
     - None beyond R49, which brings the pins back to about release 1.3's insertion delay. Hold repair
       covers the rest.
     - Hold at FF in sign-off (at least +10 ps), and the hold-cell count in the release run's record.
   * - R52
     - In scan_shift, scan_en holds the gates' test enable at 1, and the timing analysis passes no clock
       edge through a gate whose test enable is constant, so the seven gated pins are no longer timed in
       sign-off's scan_shift view (release 1.3 timed them through their buffers).
     - low
     - No function hazard: the gates are open in shift, the memories are clocked in every shift cycle,
       and their read data reach only flop D pins that scan_en deselects and gate enables that the test
       enable overrides. The flow's shift hold repair leaves scan_en free and still repairs hold at these
       pins. The specification states it. R65 shows that the failing case was wrong for sign-off.
     - A small timing netlist with SE held at 1 (no path through the gate). The flow's shift hold log.
       Scan-shift simulation through every chain was not run for this.
   * - R53
     - A read outside the read window would be lost, and the four read ports must advance on one edge.
     - none
     - The window is the OR of the three registers from which every read is formed, and a lane reset
       or a failed release clears all three on one edge, so the window cannot close with a read
       pending. The four gates take one enable net and stayed four instances in the netlist.
     - The eb assertion (R46) and the link unit bench.
   * - R54
     - A core, ctrl or lane reset, alone or in mid-traffic, could leave a gate open or closed wrongly,
       and before the first reset the enables are unknown.
     - none
     - Every register behind the seven enables is cleared by the core reset (at_release, read_prefetch,
       tick, hist_wr_en, the MAC's active, dispatch_slot through its next state, the engines' step
       registers), so the gates close from the first edge in reset. A lane reset restarts the link: a
       tick already registered still reads with the window open, and the three registers clear at the
       next edge. The ctrl reset drives none of the enables. Before the first reset an unknown enable
       gives an unknown gated clock, on which the memory models do nothing, as with release 1.3's
       unknown memory enable.
     - The four-state check (11 passed). The top-level bench's reset cases at RTL and on both netlists
       in sign-off.
   * - R55
     - After a long closed period the first access comes on the first gated edge, and a consumer might
       have relied on the memory being clocked while its enable was low.
     - none
     - Each memory holds its read data while its enable is low, and the same with its clock stopped. The
       history and context gates open exactly on the memory's enable. The consumers sample the read data
       only after an access (the context fan-out register, the MAC pipeline) or hold the buffers' head
       word, which is unchanged. The memories' views give a minimum period and no minimum activity.
     - The three unit benches, and sign-off's bench at RTL and on both netlists.
   * - R56
     - The specification counted eleven core_clk memory pins; each FFT bank has both ports on core_clk,
       so there are twelve.
     - low
     - The count is corrected; the power figures already used two pins a bank.
     - Run 035's clock tables (12 macro pins on core_clk).
   * - R57
     - The planned saving rests on the kit's memory views charging each clock edge, and on sign-off
       taking the clock pins' activity from the workload.
     - none
     - 1.345 pJ an edge at 1062.5 MHz is 2.86 mW a pin. Sign-off's power run takes every pin's activity,
       clock pins included, from the gate-level workload, and the assumed memory power (48.0 mW) does
       not change, so the saving comes from the 35.9 mW of the memories' own power. The window differs
       from the buffers' read enable only in the at_release cycle.
     - The power estimate at global route with the workload's activity (run 035) and sign-off's power in
       the release run.
   * - R58
     - The ECO stage timed setup with both corners loaded in one session. There the AXI4-Lite input
       budgets counted from their reference register's arrival at the fast corner (165 ps against
       282 ps at SS), so the func round read +106.5 ps into ``s_axil_rdata[17]`` where sign-off, one
       corner a session, read -10.8 ps, and run 036's sign-off failed setup on 22 endpoints (-127 ps
       in all) with every other check passing.
     - high
     - A last ECO round times func setup with the slow corner alone, as sign-off does, repairs it,
       legalizes and reroutes what it changed. It comes after the hold rounds and leaves hold as it
       is. R60 shows that the cause was another one.
     - The round tried on run 036's ECO database: -10.8 ps before, one cell swapped to a faster
       threshold, and single-corner timing at SS and FF afterwards (run record 036). Sign-off's slack
       check in the release run.
   * - R59
     - The plan's first form set every budget with a reference register as a plain delay in the
       stages' two-corner sessions, -min from the fast corner's arrival. Hold at SS then read 60 to
       99 ps too low on every input (AXI4-Lite inputs -80.6 ps against +18.5 ps in a one-corner
       session, on the new flow's tree database), and repair_timing, which takes no corner, repaired
       it. In the first tree stage of the new flow the AXI4-Lite inputs ended at +47.4 ps of hold at
       FF, s_axil_arvalid's setup at SS fell from +117.1 to +24.1 ps under a 117.5 ps HB4, and the
       shift hold stage added 128 hold cells on lane inputs.
     - high
     - The plain delays were dropped before any layout was routed. The stages keep the reference
       registers, which OpenSTA times at each corner from that corner's arrival.
     - The reviewer's two- and one-corner sessions on run 038's tree, global-route and routed
       databases. Run 039's tree stage (no such hold cells) and its stage reports per port group.
   * - R60
     - The cause given for run 036's miss (R58) did not hold. A two-corner session with the reference
       registers reads s_axil_arvalid's setup at SS as +106.5 ps against +106.3 ps with one corner,
       from the same register at 282.2 ps. The miss came from the ECO's shift round: it found
       s_axil_arready's D pin at 8.4 ps of hold at FF in shift and put hold8532, an HB4 of 112.7 ps,
       on s_axil_arvalid, which also feeds the func paths into s_axil_rdata. The shift session does
       not time func, so it could not see the setup that it spent.
     - high
     - The func session before each shift repair (the tree stage and the ECO's func round) lists the
       nets whose driver has less than 120 ps of func setup slack at SS, and the shift session holds
       them dont_touch while it repairs hold. The ECO's last round times func setup once more with
       both corners.
     - Run 038's shift round log and a one-corner SS session on its result (-10.84 ps, hold8532 at
       112.73 ps, the same as run 036). Run 039's shift rounds and last setup round (run record 039).
   * - R61
     - In scan_shift the kit's scan flop keeps a hold check on D that does not depend on SE, so shift
       hold repair delays functional input paths. Both of the repairs above end on D pins.
     - medium
     - None. With every register on scan_clk through the test clock muxes, this is the only mode in
       which hold is timed as in the capture cycle, when scan_en is low, so the check stays; R60's
       guard keeps its repairs off func-critical nets. The specification no longer says that the
       shift paths are the scan paths alone.
     - Sign-off's hold in scan_shift, and the shift rounds' repair logs in run 039.
   * - R62
     - The top form of the shift constraints holds scan_en at the block's port. A top that times the
       block flat with it would again leave 6,344 register and 7 memory clock pins without scan_clk
       in OpenSTA with the kit's views.
     - medium
     - The integration notes state that a top timing the block flat in shift must hold scan_en at the
       block's loads but the gates' test enables, with the block's query. A top that uses the timing
       views is unaffected.
     - The constraints lint on release 1.4's shift constraints (the same holding at the port).
   * - R63
     - The constraints lint passed functional constraints with test_mode held at 1, which put core_clk
       on every register and left ctrl_clk and the lane clocks on none.
     - low
     - The lint also fails when a clock of the mode reaches no register or memory clock pin.
     - ``make constraints-lint-fault``, which now fails on those constraints as well.
   * - R64
     - The model form of the shift constraints kept the comment on scan_en as a tester input, whose
       delays the model drops, and view_sdc stopped with a file error on constraints outside
       ``constraints/``.
     - low
     - The query's comment goes with the source line in both forms, and view_sdc reads the query from
       ``constraints/``. On release 1.4's shift constraints it now stops with its own message.
     - view_sdc run on both files.
   * - R65
     - Design review R52 and run record 024 disagreed on whether sign-off times the registers behind
       clock gates in scan_shift. Sign-off's shift timing of run 038, with release 1.4's constraints,
       clocks all 11,694 register clock pins on scan_clk at SS and FF, and times every memory's data
       pins in shift as in func (52 hold checks at each elastic buffer, 138 at each history, 203 at
       the context RAM). It reads its own copy of the kit's sequential library, in which the clock
       gates' clock arc has no condition. The flow's sessions and the constraints lint, with the kit's
       library, found 6,344 register and 7 memory clock pins without scan_clk under the same
       constraints. R52's failing case was therefore wrong for sign-off, and run record 024 was right.
     - low
     - The shift constraints hold scan_en at its loads but the gates' test enables, so sign-off, the
       flow and the timing views read the same clocks. R52 and the specification are corrected.
     - The constraints lint (placement and final database, both modes) and sign-off's scan_shift timing
       of run 039.
   * - R66
     - The plan's figures for two-corner against one-corner sessions (within 1.6 ps on every check)
       and for the order of constraints and extracted parasitics (18 ps) did not reproduce. Setup at
       FF differed by 5.6 ps (m_axis_tready), and with extracted parasitics the order changed nothing.
     - low
     - The specification gives the figures that were measured, and the 18 ps, which came from placement
       estimates read before the constraints, is left out.
     - The reviewer's comparison sessions.
   * - R67
     - Whether scan_shift with the new constraints leaves anything untimed or fails: the gates' clock
       gating checks on scan_en and the registers behind the gates.
     - none
     - None needed. Nothing becomes untimed. On release 1.4's tree database hold at FF in shift is
       +14.9 ps with no violation. The 808 gating checks on SE have a worst hold of +143.6 ps at FF and
       a worst setup of +5,154 ps at SS with scan_en's 0 to 3,000 ps tester budget.
     - The reviewer's shift sessions; sign-off's scan_shift timing of run 039.
   * - R68
     - A session with both corners picks one reference register for a port budget, nearest the mean at
       both corners, and sign-off picks one at each corner. In run 039 the ECO's shift round read
       s_axil_arready's hold in shift as +10.2 ps, met its 10 ps target and changed nothing, and
       sign-off read +9.1 ps from another register (162.2 ps at FF).
     - medium
     - The ECO rounds repair hold below 12 ps, to 14 ps, so the 10 ps kept for a top holds with 2 ps for
       the difference. The cause, one register for both corners, is not removed.
     - Run 042: the shift round read +13.5 ps and sign-off +13.3 ps; every port group lay within 1.4 ps
       of sign-off's (the sessions of ``make port-groups``, run by hand; run record 042).
   * - R69
     - With scan_en free at the clock gates in scan_shift, scan_en switches, and sign-off wants a buffer
       or pad behind every switching port. Placement's buffer_ports skips inputs held by case analysis,
       so in run 039 scan_en's loads hung on the port's net and the electrical check failed.
     - high
     - Placement inserts a BUFx4 behind scan_en after the spare cells, which takes every load of the
       port's net.
     - Sign-off's port_buffers item in run 042.
   * - R70
     - The SYNC~ point was found in the local multiframe count, as index N and cycle OFFSET. The cycle
       never exceeds 664, so every OFFSET from 665 to 1023 gave the first cycle of multiframe N + 1
       (N 1 with OFFSET 861 rose at count 1329 for 1526), at N 15 SYNC~ never rose and the link never
       started, and a point of zero rose at count 2 for 1.
     - high
     - The point is latched at the capture as 664 N + OFFSET and compared with the count, and a point
       of zero rises with the capture.
     - 13 points of the link bench, which fail on release 1.5's RTL; run 045.
   * - R71
     - A restart while an ILAS is on its way to the lanes: the 512-cycle guard ended before the words
       sent before the transmitter saw SYNC~ low had arrived, and a lane in SYNCHRONIZED took the old
       /R/, entered RUN and left it at once. CGS dropped after WAIT_SYSREF, so a one-pulse SYSREF was
       lost and the link never started, and a periodic one cost a second restart and set CGS_LOST.
     - high
     - The guard is 1536 cycles, above the 1170 cycles after which the last old word has reached a lane
       by the link section's bounds. A lane in SYNCHRONIZED starts an ILAS only with SYNC~ high, and
       while SYNC~ is low it counts only code and disparity errors. A weakness left, found by reasoning
       and not run: a transmitter that never sees SYNC~ low (a broken line) now leaves its lanes in
       CGS while the link is armed, so the link captures and then loses CGS by the rule for SYNC~
       high, where it used to wait unarmed.
     - 24 restart cases of the link bench (LINK_CONTROL with one pulse and with periodic SYSREF, core
       reset) and the guard case, which fail on release 1.5's RTL; ``make link-bench-fault``; run 045.
   * - R72
     - The clock check judged insertion and skew on the register clock pins alone and printed the 16
       memory clock pins apart with no limit, although the target counts them.
     - medium
     - The check takes the largest latency and the skew over registers and memory clock pins together.
     - Its failing case with six buffers ahead of a history memory's clock pin (run 043's tree
       database); run 045.
   * - R73
     - The views' manifest named releases 1.4 and 1.5 release 1.3, from a fixed default in the views'
       make rules.
     - low
     - The label comes from the one-line file RELEASE of the checkout, and make stops without it.
     - The manifest of run 045.
   * - R74
     - The only per-bus Gray-bus table was release 1.2's (run 027); later releases gave a pass alone.
     - low
     - The integration notes give the table of the release's own extracted layout.
     - ``make gray-bus`` in run 045.
   * - R75
     - The tree builder put the two ctrl reset synchronizer stages on a ctrl_clk leaf 93 um from its
       buffer, and their clock pins had 64.8 ps of slew at TT (limit 60 ps). The flow loads SS and FF
       only and did not see it.
     - high
     - Registers more than 40 um from their leaf buffer get a sibling buffer of their own at their
       centre after the tree is built.
     - Sign-off's clock slew items of run 045.
   * - R76
     - Without the clearing of the frontend engine's step pipeline at a core reset or a link stop, the
       steps cut short finish after the next release and send stale samples, yet every run of the
       bench passed: each of its stops falls in a gap between windows, where the engine is idle.
     - medium
     - A second bench (tests/stop/stop_tb.sv) stops the block six times inside a window's burst, by
       LINK_CONTROL and by core reset, and checks that no sample leaves from the stop to the next
       release's first slot strobe and that every context then delivers the model's samples.
     - The stop bench passes on the RTL and fails with the fault engine_steps_kept_at_stop, which
       sign-off's fault check plants.
