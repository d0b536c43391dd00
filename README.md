# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of release 1.5 from run 042, commit 4ff614a (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/spares.png` shows release 1.1's placement by subsystem with the
spare-cell islands in magenta (run 024), `runs/eco_spares.png` the spares that release 1.2 joined in
black (run 026), and `runs/placed.png` the placement of run 003.

## Status

The head builds **release 1.5**: release 1.4's design (RTL freeze at ef8e67d, testbench, outline,
pins, grid and floorplan) with the flow's stage timing and the scan-shift constraints brought to what
sign-off times. **Release 1.5 is signed off** at commit 4ff614a in run 042: `make signoff
NUM_CORES=12` on a clean checkout from an empty build, then `make signoff-release NUM_CORES=12` on the
same build:

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
    SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)

The power of sign-off's workload run is 89.49 mW (release 1.4: 89.50 mW), within the goal of 95.0 mW
that `signoff/julgoldite_ddc.toml` sets on `power_mw`. Every own check passed and failed on its bad inputs. Figures below are run 042's unless
they name another run; commits after 4ff614a change documents and run records only.

Releases, each built from a clean checkout of its own commit:

| Release | Commit | Build | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 957efb9 | `make signoff NUM_CORES=14`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 021, SIGNOFF PASS |
| 1.1 | d5e8d87 | `make signoff NUM_CORES=12`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 024, SIGNOFF PASS |
| 1.2 | 3f04de4 | `make signoff NUM_CORES=12` (release 1.1's layout, then the metal-only ECO `eco/high_water.tcl` with the patch `eco/high_water.patch`), then `make -j 2 signoff-release NUM_CORES=6` | `signoff/julgoldite_ddc_eco1.toml` (release 1.1's on the same build: `signoff/julgoldite_ddc.toml`) | 027, SIGNOFF PASS on both |
| 1.3 | 39a81f3 | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` | 034, SIGNOFF PASS |
| 1.4 | b7bacfd | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` (with the goal `power_mw` at most 95.0) | 037, SIGNOFF PASS |
| 1.5 | 4ff614a | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` (with the goal `power_mw` at most 95.0) | 042, SIGNOFF PASS |

Release 1.2's ECO script, patch, configuration and make rules are in commit 3f04de4 and the commits
before it back to 10f6e0c; `runs/` keeps the records of runs 025 to 027. `runs/signoff.csv` is the
file that run 042's `signoff run --record` wrote: its rows named julgoldite_ddc are release 1.5's,
and those named julgoldite_ddc_eco1 are release 1.2's from run 027. Release 1.4 rebuilds from b7bacfd
to the last digit of its sign-off figures (run 038, on another machine and at eight threads).

What release 1.5 changed against release 1.4, and why (no RTL change; the RTL freeze stays at ef8e67d):

- Stage timing. Release 1.4's records held that a session with both corners counts a port budget
  from its reference register's fast arrival at the slow corner too, and release 1.4 answered that
  with a last ECO round at the slow corner alone (design review R58). Run 038 rebuilt release 1.4 (commit b7bacfd) and
  showed otherwise: with their reference registers, two-corner sessions read every port group's setup
  at SS and hold at FF within 1.1 ps of one-corner sessions, and s_axil_arvalid's setup at SS as
  +106.5 ps against +106.3 ps. Run 036's 10.8 ps miss (commit 5c1cefa) came from the ECO's shift round, whose hold cell
  for s_axil_arready's D pin in shift (112.7 ps at SS) sat on s_axil_arvalid and cost the func paths
  into s_axil_rdata their setup; the shift session cannot see func setup (R60). The fix is at that
  cause: the func session before each shift repair lists the nets with less than 120 ps of func setup
  at SS, and the shift session holds them dont_touch while it repairs hold. A last func setup round
  now runs only where the shift round changed the layout, with both corners.
- Each stage reads its constraints again once its parasitics are in, so that the budgets' reference
  registers are picked on them as sign-off picks its own, and each stage's slack.txt gives the worst
  setup at SS and hold at FF of each port group and the reference registers with their arrivals at
  both corners. A first attempt that set the budgets as plain delays for each corner made hold at SS
  60 to 99 ps pessimistic on the new flow's first tree stage and on run 038's databases (commit b7bacfd),
  and was dropped before routing (R59).
- One set of timing procedures: `read_kit_timing` takes the list of corners, and the extraction and
  the stage report follow the corners loaded; the ECO's setup round no longer copies them.
- The ECO's hold target is 12 ps, 2 ps above the 10 ps kept for the top, since a two-corner session
  can pick another reference register than sign-off's at FF (run 039, commit 6ba3a73: 10.2 ps in the flow, 9.1 ps in
  sign-off on s_axil_arready in shift).
- Shift constraints. `constraints/scan_shift.sdc` holds scan_en at 1 at its loads but the clock
  gates' test enables, by `constraints/scan_enable_case.tcl`, which the timing views' constraints take
  in too (one file). OpenSTA with the kit's library passes no clock edge through a gate whose test
  enable is held at 1, and release 1.4's constraints, which held the port, left 6,344 register and 7
  memory clock pins without scan_clk in the flow's sessions (run 038 placement, commit b7bacfd), which
  therefore freed scan_en. Sign-off
  reads its own copy of the sequential library without that arc condition and clocked every pin in
  run 038 (commit b7bacfd), so design review R52 was wrong and run record 024 right (R65). scan_en is now a tester
  input in shift, the 808 gates' clock gating checks time it, and placement buffers it at its port, as
  sign-off wants of every switching port.
- `make constraints-lint` (in CI through placement) reads both modes' constraints and fails on a
  constraint that matches nothing, an unconstrained endpoint, a register or memory clock pin without a
  clock at its active edge, or a clock that reaches nothing. It fails on release 1.4's shift constraints
  and on the functional constraints with test_mode held at 1.
- Reports: `make hold-cells` (hold cells by endpoint group), `make port-groups` (port groups as the
  stages read them, in one-corner sessions, and from sign-off's slack lines), and `make gate-paths` and
  `make register-paths` on release 1.4's and release 1.5's layouts (runs 038 and 042).

Release 1.5 in run 042 (commit 4ff614a) against release 1.4 in run 037 (commit b7bacfd): power 89.49
against 89.50 mW, placed cells 72,964 against 73,373, cell area 10,738.5 against 10,841.6 um2, routed
wire 345,892 against 347,660 um, setup at SS +27.0 against +16.9 ps, hold at FF +14.0 and +13.3
against +12.1 and +12.1 ps (func, scan_shift), core_clk at SS 309.4 ps of insertion and 67.1 ps of
skew against 301.0 and 54.9 ps, IR drop 0.80% against 0.80% on VDD; run record 042 gives the full
table, the stages against sign-off for each port group, the hold cells by endpoint group and the
paths of the memory gates. The layout was placed anew, since scan_en's port buffer changed the scan_en
tree that placement builds.

Open items, each with its figure in `signoff/pending`:

- Sign-off's mutant draw does not land in the high-water logic: 0 of its 50 mutants (run 035,
  commit ef8e67d, which drew run 034's 50 but one); the four planted faults stand in.
- In the ctrl reset sweep, a ctrl reset asserted in the half core cycle before a ctrl_clk edge finds
  AWREADY and WREADY still high, and the master completes its write handshake at that edge, the
  reset's first. The specification holds the READY outputs low from that edge, and the requirement
  that no port accepts a transfer while the logic behind it is in reset does not say whether the
  edge counts. It happens in 2 of the sweep's 9 trials (k = 7 and 8; run 035 at commit ef8e67d, the
  same log as run 034). The bench checks READY from the first ctrl_clk edge of a reset on.
- The two high_water cases predict the engines' pushes for one engine only (FE_ENGINES = 1, the
  bench of commit ef8e67d, unchanged at 4ff614a).

Open but in no `signoff/pending` row, since no check fails under them (a pending row with nothing
failing under it fails sign-off):

- The guard that keeps the shift sessions' hold repair off func-critical nets has not yet steered a
  repair: in run 042 (commit 4ff614a) neither the tree stage's shift session (7,054 nets held) nor the ECO's shift
  round (+13.5 ps) had a hold miss to repair, so the last func setup round did not run either.
- A session with both corners picks one reference register for each port budget, where sign-off picks
  one at each corner. The stages' port-group figures lay within 1.4 ps of sign-off's in run 042 (commit 4ff614a), and
  the design review found up to 5.6 ps on setup at FF (R66). The ECO's hold target carries 2 ps for it
  rather than removing the cause.
- Hold into scan flops' D pins is timed in scan_shift, where scan_en deselects them, because that mode
  is the only one that times hold with the test clocking of the capture cycle (R61); the shift hold
  repair can therefore add delay on functional inputs.
- A top that times the block flat in scan_shift must hold scan_en at the block's loads but the clock
  gates' test enables, with the block's query; the top form of the shift constraints holds it at the
  port, which suits a top that uses the timing views (R62, integration notes).
- The worst slew is 317.2 ps against the 320 ps limit, at the enable of a copy of the correction
  table's register gate at SS (run 042, commit 4ff614a).
- Weaknesses found by reading the change, not mended: the port groups are listed twice
  (`flow/timing.tcl` and `scripts/signoff_port_groups.py`), and the constraints lint prints every one
  of the 7,730 unconstrained endpoints of its bad input.
- What the sign-off notes for every release (run 042, commit 4ff614a): paths through the five kit
  memories, their power and the IR drop over them are estimates (typical-only timing views derated
  by 10%, assumed power); the kit has no layout for them and no LVS deck, so LVS traces metal and
  vias to the cells' pins; DRC ran its deck on 60 of the die's 300 windows; the shift-mode hold
  waiver on the link's 56 first synchronizer stages rests on the scan-shift check; equivalence holds
  with scan_en at 0; the workload's activity comes from a run without cell delays, so glitch power is
  left out.

Release 1.5's targets against its measured results:

| Target (specification and project goal) | Measured in run 042 (commit 4ff614a), release 1.5 |
|---|---|
| power of sign-off's workload run at most 95.0 mW (goal on `power_mw`) | 89.49 mW at TT in func (`signoff run`, goal passes) |
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met: setup +27.0 ps at SS in func; hold +14.0 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +13.3 ps at FF, setup +4,487 ps at SS |
| every register and memory clock pin on its clock, both modes | sign-off clocks all 11,694 register clock pins on scan_clk in scan_shift and on their own clocks in func, and times every memory's pins alike in both; the flow reads the same: 11,694 register and 16 memory clock pins, none without a clock at its active edge, in both modes on the final layout (`make constraints-lint-final`), where release 1.4's shift constraints leave 6,344 and 7 without one |
| the flow's port-group figures within 2 ps of sign-off's | within 1.4 ps on every group, setup at SS and hold at FF (the sessions of `make port-groups`, run by hand on run 042's build, commit 4ff614a; run record 042) |
| scan shift through every chain | 8 chains shift random, all-0 and all-1 patterns at 100 MHz (`make scan-shift`) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | PASS on all 8 buses at SS, extracted (`make gray-bus`) |
| insertion delay 350 ps, skew 80 ps per domain, memory pins counted | core_clk 309.4 ps and 67.1 ps at SS, ctrl_clk 297.0 and 35.1 ps, scan_clk 316.1 and 73.7 ps (`make clock-report`); sign-off's clock check passes |
| port registers within 30 ps of their mean | 17.4 ps at most at SS in func (`make clock-report`) |
| SLVT at most 28% of cells | 16.1% of 72,964 cells (`make slvt-share`) |
| static IR drop 3% per rail | 0.80% on VDD (5.57 mV) and 1.00% on VSS (7.03 mV) at 89.5 mW (`signoff run`) |
| slew limit 320 ps | met: 0 pins over at every corner in both modes, worst 317.2 ps at SS on a clock gate's enable (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | 0 violations, 0 shorts and opens (`signoff run`); no wire on a reserved track (`make check-routed`) |
| DRC and LVS | 0 DRC markers in the windows that the deck ran on, LVS passes (`signoff run`) |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| spare-cell islands | 90 islands of 1,350 cells, 1.67% of the cell area, every row point within 13.1 um (`make spare-cells`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,983 cells in sign-off's count of the synthesized netlist with FE_ENGINES = 1 |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | release 1.1's frozen outline, die 193.952 x 149.040 um, 1.3013:1, 28,907 um2 |

The eight link restarts of the bench's restart run in run 042's sign-off release at count 2545 and
land their first sample at count 5202 after the captured SYSREF edge, every one, so the spread is 0
cycles; `scripts/restart_table.py` gives the table in `doc/parts/restart_table.rst` from that run's
log (`scripts/restart_table.py` run by hand on run 042's restart log, since `make restart-table` reads
the log of `make function`), the same row for row as the committed one.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, the four-state reset check in Icarus and its failing case, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, the floorplan
check with its three bad inputs, and the constraints lint of both modes with its two bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the flow to placement beside the function checks (`make -j 2 ci`); the
four-state check, the early sign-off and the constraints lint (on the function checks' threads) and
the floorplan check follow.
On a clean copy of commit 2f90df0 (release 1.5's code) with an empty HOME, `.ci/run` passed in 14.9
minutes (894 s) at four threads (`CI_THREADS=4`) on an otherwise idle machine, after run 042 had ended;
the function checks run once, on the one configuration (`runs/ci_time.rst`).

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
| `make clock-report clock-report-fault` | insertion delay, skew and port-register spread per clock at both corners, in func and for scan_clk in scan_shift |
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
