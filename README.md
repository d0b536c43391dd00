# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of release 1.6 from run 045, commit bf10b2a (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/spares.png` shows release 1.1's placement by subsystem with the
spare-cell islands in magenta (run 024), `runs/eco_spares.png` the spares that release 1.2 joined in
black (run 026), and `runs/placed.png` the placement of run 003.

## Status

The head builds **release 1.6** (`RELEASE`): release 1.5's design with the link's SYNC~ point and its
start after a restart repaired in the RTL, on a new layout of the same outline, pins, grid and
floorplan. **Release 1.6 is signed off** at commit bf10b2a in run 045: `make signoff NUM_CORES=12` on
a clean checkout from an empty build, then `make signoff-release NUM_CORES=6` on the same build,
started once `make signoff`'s sign-off run had ended:

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
    SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)

The power of sign-off's workload run is 89.27 mW (release 1.5: 89.49 mW), within the goal of 95.0 mW
that `signoff/julgoldite_ddc.toml` sets on `power_mw`. Every own check passed and failed on its bad
inputs. Figures below are run 045's (commit bf10b2a) unless they name another run.

Commits after bf10b2a change no RTL, constraint or flow file. They add the stop bench (`tests/stop`,
`make stop-bench`, in CI and the own checks, and an extra bench of sign-off's coverage and mutant
checks), which stops the block while the frontend engine has steps in flight, and sign-off's planted
fault `engine_steps_kept_at_stop` (the engine's step pipeline not cleared at a core reset or a link
stop), which must fail it; every run of the main bench passes with that fault, because each of its
stops falls where the engine is idle (design review R76). `make link-bench` keeps the bench's make
output in a log and prints its end when the bench fails to build or run. The rest are documents, run
records and the text of a `signoff/pending` row. Run 046 rebuilt the head's sign-off configuration at
commit 78b8402 from an empty build with the same two commands:

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff, run 046)
    SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release, run 046)

Both runs' fault checks caught all five planted faults, every own check passed and failed on its
bad inputs, and sign-off's figures equal run 045's to the last digit (run record 046). The one later
change to a checked file, commit f0d494a, writes the stop bench's four lane phases once instead of
twice; only `make stop-bench` ran on it, with the same output as in run 046, and it still fails with
the fault planted. Neither sign-off nor CI ran on that commit.

Releases, each built from a clean checkout of its own commit:

| Release | Commit | Build | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 957efb9 | `make signoff NUM_CORES=14`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 021, SIGNOFF PASS |
| 1.1 | d5e8d87 | `make signoff NUM_CORES=12`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 024, SIGNOFF PASS |
| 1.2 | 3f04de4 | `make signoff NUM_CORES=12` (release 1.1's layout, then the metal-only ECO `eco/high_water.tcl` with the patch `eco/high_water.patch`), then `make -j 2 signoff-release NUM_CORES=6` | `signoff/julgoldite_ddc_eco1.toml` (release 1.1's on the same build: `signoff/julgoldite_ddc.toml`) | 027, SIGNOFF PASS on both |
| 1.3 | 39a81f3 | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` | 034, SIGNOFF PASS |
| 1.4 | b7bacfd | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` (with the goal `power_mw` at most 95.0) | 037, SIGNOFF PASS |
| 1.5 | 4ff614a | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` (with the goal `power_mw` at most 95.0) | 042, SIGNOFF PASS |
| 1.6 | bf10b2a | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=6` | `signoff/julgoldite_ddc.toml` (with the goal `power_mw` at most 95.0) | 045, SIGNOFF PASS |

Release 1.2's ECO script, patch, configuration and make rules are in commit 3f04de4 and the commits
before it back to 10f6e0c; `runs/` keeps the records of runs 025 to 027. `runs/signoff.csv` is the
file that run 045's `signoff run --record` wrote: its rows named julgoldite_ddc are release 1.6's,
and those named julgoldite_ddc_eco1 are release 1.2's from run 027. Release 1.4 rebuilds from b7bacfd
to the last digit of its sign-off figures (run 038, on another machine and at eight threads).

What release 1.6 changed against release 1.5, and why:

- SYNC~ point (link release unit). Release 1.5 found the point in its local multiframe count, as
  multiframe N and cycle OFFSET. The cycle never passes 664, so every OFFSET from 665 to 1023 raised
  SYNC~ at the first cycle of multiframe N + 1 (N 1 with OFFSET 861: count 1329 for 1526), with N 15
  SYNC~ never rose and the link never started, and a point of zero rose at count 2 for 1. The point is
  now latched at the capture as 664 N + OFFSET, which equals floor(N x 10625/16) + OFFSET for every N
  up to 15, and compared with the count; a point of zero rises with the capture (design review R70).
- A restart while an ILAS is on its way to the lanes. Release 1.5's 512-cycle guard ended before the
  words that the transmitter had sent before it saw SYNC~ low reached the lanes, and a lane in
  SYNCHRONIZED took such an old /R/, entered RUN and fell back to SEARCH at once. CGS dropped after
  WAIT_SYSREF, so a one-pulse SYSREF was lost and the link never started (LINK_STATUS 0x0000121F), and
  a periodic one cost a second restart and set CGS_LOST. The guard is now 1536 cycles (the last old
  word reaches a lane within 1170 cycles by the link section's bounds), and a lane in SYNCHRONIZED
  starts an ILAS only with SYNC~ high; while SYNC~ is low it counts only code and disparity errors
  (R71). The specification's lane table and guard paragraph say so.
- The clock check (`make clock-report`) holds the 16 memory clock pins to the same insertion and skew
  limits as the registers, and fails on a new case with six buffers ahead of a history memory's clock
  pin (R72).
- The views' manifest names the release from the one-line file `RELEASE` (1.6), where releases 1.4
  and 1.5 were named 1.3 (R73).
- The link's unit bench (`make link-bench`, in CI and the own checks) measures the SYNC~ point at 13
  points and restarts the link 24 times while an ILAS is on its way, and `make link-bench-fault` fails
  it on release 1.5's guard and on release 1.5's lane receiver.
- Six points that the documents left open are settled as the RTL behaves, with no RTL change.

Run 044 (commit 0b5a21f), the first release 1.6 candidate, failed sign-off's clock slew at TT: the
tree put the two ctrl reset synchronizer stages on a ctrl_clk leaf 93 um from its buffer (64.8 ps
against 60 ps). The tree stage now gives registers more than 40 um from their leaf buffer a sibling
buffer at their centre (commit bf10b2a, design review R75, run record 044). Release 1.5's changes, why
they were made and its figures are in run record 042 and the integration notes, "Release 1.5".

Release 1.6 in run 045 (commit bf10b2a) against release 1.5 in run 042 (commit 4ff614a): power 89.27
against 89.49 mW, placed cells 72,696 against 72,964, cell area 10,684.2 against 10,738.5 um2, routed
wire 343,565 against 345,892 um, setup at SS +32.1 against +27.0 ps, hold at FF +14.2 and +14.2 against
+14.0 and +13.3 ps (func, scan_shift), core_clk at SS 299.5 ps of insertion and 49.6 ps of skew with
the memory clock pins counted, IR drop 0.80% against 0.80% on VDD. The worst clock slew at TT is
26.3 ps (limit 60 ps) and the worst data slew 311.3 ps (limit 320 ps, release 1.5: 317.2 ps).

Open items, each with its figure in `signoff/pending`:

- Sign-off's mutant draw does not land in the high-water logic: 0 of its 50 mutants (run 035,
  commit ef8e67d, which drew run 034's 50 but one, and again 0 in run 045); the four planted faults
  stand in. Run 045's three surviving mutants are the three that the verification plan shows to
  change no port.
- In the ctrl reset sweep, a ctrl reset asserted in the half core cycle before a ctrl_clk edge finds
  AWREADY and WREADY still high, and the master completes its write handshake at that edge, the
  reset's first. The specification holds the READY outputs low from that edge, and the requirement
  that no port accepts a transfer while the logic behind it is in reset does not say whether the
  edge counts. It happens in 2 of the sweep's 9 trials (k = 7 and 8; run 035 at commit ef8e67d, the
  same log as run 034). The bench checks READY from the first ctrl_clk edge of a reset on.
- The two high_water cases predict the engines' pushes for one engine only (FE_ENGINES = 1, the
  bench of commit ef8e67d, unchanged at bf10b2a).

Open but in no `signoff/pending` row, since no check fails under them (a pending row with nothing
failing under it fails sign-off):

- The lane receiver takes /R/ only once its synchronized SYNC~ is high, and its data pipeline and its
  SYNC~ synchronizer both take two lane clocks. A transmitter that starts its ILAS at the very edge
  of the documented window, with almost no delay between SYNC~ and its decision, therefore relies on
  the synchronizer resolving in its first stage. This was found by reasoning; the bench's shortest d
  is 15 cycles, and shorter delays with SYNC_POINT values other than the default were not run.
- With SYNC~ low a lane in SYNCHRONIZED reports CGS for any error-free stream. A transmitter that never
  sees SYNC~ low (a broken line) therefore lets the link arm and capture, and the link then loses CGS
  by the rule for SYNC~ high, where release 1.5 waited unarmed (R71). Found by reasoning, not run.
- The guard's bound of 1170 cycles assumes that the transmitter acts on SYNC~ low within the same d
  cycles as on its rise (integration notes, "SYSREF and SYNC~").
- The guard that keeps the shift sessions' hold repair off func-critical nets has not yet steered a
  repair: in run 045 the tree stage's shift session held 5,223 nets and found hold at +10.0 ps, and the
  ECO's shift round read +14.2 ps and changed nothing, so the last func setup round did not run.
- A session with both corners picks one reference register for each port budget, where sign-off picks
  one at each corner. The ECO's hold target carries 2 ps for it rather than removing the cause (R66,
  R68).
- Hold into scan flops' D pins is timed in scan_shift, where scan_en deselects them, because that mode
  is the only one that times hold with the test clocking of the capture cycle (R61); the shift hold
  repair can therefore add delay on functional inputs.
- A top that times the block flat in scan_shift must hold scan_en at the block's loads but the clock
  gates' test enables, with the block's query; the top form of the shift constraints holds it at the
  port, which suits a top that uses the timing views (R62, integration notes).
- The Gray-bus figures use the flow's extraction of the final layout, not sign-off's.
- The stop bench stops the block inside a window's burst by LINK_CONTROL (0, 17, 46 and 95 cycles
  after the burst's first sample leaves) and by core reset (40 and 75 cycles). A lane reset, a
  stopped lane clock or a CGS loss inside a burst, which stop the engine through the same
  link_running, were not run. The main bench's stops all fall where the engine is idle (each of its
  twelve runs probed on an instrumented copy of the RTL).
- At a release, sign-off's coverage and mutant bars count the main bench alone, and its bench check
  runs the main bench alone, so the stop bench counts there only through the fault's command
  (`make stop-bench`).
- Not run for release 1.6: `make view-diff` against release 1.5's views, `make port-groups`,
  `make hold-cells`, `make gate-paths` and `make register-paths`.
- Weaknesses found by reading, not mended: the port groups are listed twice (`flow/timing.tcl` and
  `scripts/signoff_port_groups.py`), and the constraints lint prints every one of the 7,730
  unconstrained endpoints of its bad input. The tree stage's buffer for far registers repeats the
  centring and the buffer creation of the memory clock buffers instead of sharing them. The flow loads
  SS and FF only, so the clock slew limit of 60 ps at TT is met by the tree's construction, not checked
  before sign-off (run 044 found the miss at sign-off). In the lane receiver the ILAS start condition
  with SYNC~ high is written twice.
- What the sign-off notes for every release (run 045, commit bf10b2a): paths through the five kit
  memories, their power and the IR drop over them are estimates (typical-only timing views derated
  by 10%, assumed power); the kit has no layout for them and no LVS deck, so LVS traces metal and
  vias to the cells' pins; DRC ran its deck on 60 of the die's 300 windows; the shift-mode hold
  waiver on the link's 56 first synchronizer stages rests on the scan-shift check; equivalence holds
  with scan_en at 0; the workload's activity comes from a run without cell delays, so glitch power is
  left out.

Release 1.6's targets against its measured results:

| Target (specification and project goal) | Measured in run 045 (commit bf10b2a), release 1.6 |
|---|---|
| power of sign-off's workload run at most 95.0 mW (goal on `power_mw`) | 89.27 mW at TT in func (`signoff run`, goal passes) |
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met: setup +32.1 ps at SS in func (m_axis_tready into the output FIFO's fill); hold +14.2 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +14.2 ps at FF, setup +4,483 ps at SS |
| every register and memory clock pin on its clock, both modes | 11,692 register and 16 memory clock pins, none without a clock at its active edge, in both modes on the final layout (`make constraints-lint-final`); sign-off's clock trees list 11,702 clock pins in each mode |
| SYNC~ at count floor(N x 10625/16) + OFFSET + 1 for every N and OFFSET | exact at the 13 points of the link bench, count 1 to 10,984 (`make link-bench`) |
| one SYSREF pulse starts the link after a restart at any point of a start, CGS_LOST clear | 24 restarts while an ILAS is on its way to the lanes, by LINK_CONTROL, core reset and with periodic SYSREF, each starting once with no CGS drop and no sticky bit (`make link-bench`, 61 link starts) |
| scan shift through every chain | 8 chains shift random, all-0 and all-1 patterns at 100 MHz (`make scan-shift`) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | PASS on all 8 buses at SS, worst 118.3 ps and spread 42.3 ps at most, extracted (`make gray-bus`; per bus in the integration notes) |
| insertion delay 350 ps, skew 80 ps per domain, memory pins counted | core_clk 299.5 ps and 49.6 ps at SS with its 12 memory clock pins, ctrl_clk 320.2 and 35.0 ps, each lane clock at most 179.7 and 22.9 ps with its memory pin, scan_clk 320.7 and 70.7 ps with all 16 (`make clock-report`); sign-off's clock check passes |
| port registers within 30 ps of their mean | 18.2 ps at most at SS (scan_clk; 14.3 ps on core_clk in func; `make clock-report`) |
| clock slew 60 ps at TT | 26.3 ps at most (`signoff run`) |
| SLVT at most 28% of cells | 16.3% of 72,696 cells (`make slvt-share`) |
| static IR drop 3% per rail | 0.80% on VDD (5.56 mV) and 0.86% on VSS (6.05 mV) at 89.3 mW (`signoff run`) |
| slew limit 320 ps | met: 0 pins over at every corner in both modes, worst 311.3 ps at FF on a correction-table register's D pin (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | 0 violations, 0 shorts and opens (`signoff run`); no wire on a reserved track (`make check-routed`) |
| DRC and LVS | 0 DRC markers in the windows that the deck ran on, LVS passes (`signoff run`) |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| spare-cell islands | 90 islands of 1,350 cells, 1.68% of the cell area, every row point within 13.0 um (`make spare-cells`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,992 cells in sign-off's count of the synthesized netlist with FE_ENGINES = 1 |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | release 1.1's frozen outline, die 193.952 x 149.040 um, 1.3013:1, 28,907 um2 |

The eight link restarts of the bench's restart run in run 045's sign-off release at count 2545 and
land their first sample at count 5202 after the captured SYSREF edge, every one, so the spread is 0
cycles; `scripts/restart_table.py`, run by hand on run 045's restart log, gives the table in
`doc/parts/restart_table.rst` row for row.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL (the coverage and mutant checks with the stop bench beside the main bench),
the four-state reset check in Icarus and its failing case, the link's unit bench and its two failing
cases, the stop bench, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, the floorplan
check with its three bad inputs, and the constraints lint of both modes with its two bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the flow to placement beside the function checks (`make -j 2 ci`); the
four-state check, the early sign-off and the constraints lint (on the function checks' threads) and
the floorplan check follow.
On a clean copy of commit 44d35ae (the stop bench in CI) with an empty HOME, `.ci/run` passed in 24.0
minutes (1,440 s) at three threads (`CI_THREADS=3`) beside run 046 on twelve threads; its function
checks ended 1,179 s after they started, with the stop bench run beside the main bench for every mutant
(`runs/ci_time.rst`).

`make signoff` builds every stage to the GDS, runs `signoff run` in full on the final layout, and
then each own check with its failing case; it keeps going after a failure and exits non-zero if
anything failed. `make signoff-release` then runs `signoff run --release` on the same build.

| Target | What it does |
|---|---|
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make synth floorplan pdn place` | the flow, one database a stage under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan check-floorplan-fault` | the floorplan and scan targets on the placed database, and its three bad inputs |
| `make ci-flow` | the flow, `early`, the floorplan check and the constraints lint, with their failing cases |
| `make constraints-lint constraints-lint-fault constraints-lint-final` | both modes' constraints on the placed database (and on the final one, with the built tree): no constraint that matches nothing, no unconstrained endpoint, a clock at every register's active edge and every memory clock pin, and every clock on some register; it must fail on release 1.4's shift constraints (`tests/faults/scan_shift_port_held.sdc`) and on the functional constraints with test_mode held at 1 |
| `make scan cts groute route eco finish` | scan chains, clock trees with the shift session, global routing with repair, detailed routing (`DROUTE_END_ITER` bounds it), the ECO round in each mode (and a last func setup round after a shift round that changed the layout), final database and GDS |
| `make row-density` | cell area against row area in 20 x 15 um windows of a layout database (`DENSITY_DB`, the global-route database by default), for judging a layout before detailed routing |
| `make signoff` | all of the above, `signoff run` in full, and every own check below |
| `make signoff-release` | `signoff run --release` on the build of `make signoff` |
| `make four-state four-state-fault` | no control output unknown after reset (Icarus), and the check's failing case |
| `make check-routed check-routed-fault` | the floorplan check on the routed database, reserved M7 tracks included |
| `make scan-shift scan-shift-fault` | patterns shifted through all eight chains at 100 MHz (Verilator), and the trace that every first synchronizer stage of the link takes SE from scan_en, on which the shift-mode hold waiver rests |
| `make gray-bus gray-bus-fault` | per Gray bus, launch to first synchronizer stage and spread across bits |
| `make clock-report clock-report-fault` | insertion delay and skew over the registers and memory clock pins, and port-register spread, per clock at both corners, in func and for scan_clk in scan_shift; it must fail with six buffers on a leaf, with six ahead of a memory clock pin and on a missing database |
| `make views check-lef check-lef-fault` | hand-off views under `build/views/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC by mode, manifest) and the LEF check with its three bad LEFs |
| `make liberty-compare liberty-compare-fault` | port arcs of the early and late timing views of both modes against the block's own timing with OCV at SS and FF (`build/views/liberty_comparison.txt`), and its four failing cases |
| `make view-diff view-diff-fault` | every arc and pin capacitance of the views against another release's views (`VIEWS_BEFORE`), and the LEF abstracts (`build/views/view_diff.txt`); it must fail on a functional view paired with a scan-shift view |
| `make spare-cells spare-cells-fault` | the spare-cell islands of the latest layout database, and the check's failing case |
| `make hold-paths` | the 20 worst hold paths at FF of the final layout in each mode, with clock arrivals and data delay |
| `make gate-paths` | the same report for the memory clock gates: paths into each gate's enable, and into and out of the gated memories |
| `make power-estimate power-estimate-fault` | power of a placed or globally routed database (`ESTIMATE_DB`) with the workload's activity from sign-off's power item, at TT on placement parasitics, and its failing case without the activity |
| `make port-groups` | worst setup at SS and hold at FF of each port group on the final layout in func: as the stages read it, in one-corner sessions on sign-off's parasitics, and from sign-off's own slack lines |
| `make hold-cells` | the hold cells of a database (`HOLD_CELLS_DB`, the final one by default) by the unit and kind of the endpoints in their fan-out |
| `make register-paths` | worst setup at SS and hold at FF in func of the paths into and out of the high-water mark and its read select, and into the read data bits 23:17 of the register bridge |
| `make restart-table restart-table-fault` | the table of the bench's eight link restarts, and the script's failing case |
| `make slvt-share slvt-share-fault` | SLVT share of the cells on the latest layout database |
| `make power-report power-report-fault` | sign-off's power split by kind (internal, switching, leakage, clock, sequential, combinational, macro), by module and by clock gate with its enable duty (`build/power_report/power_report.txt`), and its failing case without the memories' rows |
| `make layout-facts` | outline, pin spans by group and supply straps of a layout database (`LAYOUT_FACTS_DB`), as the integration notes give them |
| `make stream-model stream-model-fault` | the reference model's output FIFO rule against its worked cases, and its failing case with the high-water mark taken after the edge |
| `make frontend-bench` | the frontend unit bench (`tests/frontend`) for one, two and three engines |
| `make link-bench link-bench-fault` | the link unit bench (`tests/link`, 61 link starts), and the bench failing on copies of the RTL with release 1.5's 512-cycle guard and with release 1.5's lane receiver |
| `make stop-bench` | the stop bench (`tests/stop`): six stops of the block, four by LINK_CONTROL and two by core reset, each inside a window's burst with the frontend engine's steps in flight; no sample may leave from the stop to the next release's first slot strobe, and every context must then deliver the model's samples. Sign-off's fault `engine_steps_kept_at_stop` must fail it |

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS counts as
signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus, KLayout (with its Python module for `scripts/layout_picture.py`),
tclsh and Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `julgoldite_ddc` |
| `macros/` | simulation models of the five kit memories, written from their LEF pins |
| `model/` | bit-exact reference model from lane words to the output stream, and the output FIFO's rule |
| `tb/`, `tests/` | the top-level testbench, generated cases and their generator, unit benches, the failing cases of the own checks and the planted faults |
| `constraints/` | SDC for the modes func and scan_shift, and the scan_en query that scan_shift and the timing views share |
| `flow/`, `scripts/` | synthesis settings, the stages from floorplan to final layout, own checks |
| `signoff/` | the sign-off configuration and the locked limits; `pending`, the project's own open items with their figures |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and a record of each run that decided something |
