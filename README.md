# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of release 1.4 from run 037 (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/spares.png` shows release 1.1's placement by subsystem with the
spare-cell islands in magenta (run 024), `runs/eco_spares.png` the spares that release 1.2 joined in
black (run 026), and `runs/placed.png` the placement of run 003.

## Status

The head builds **release 1.4**, the power recovery of release 1.3: seven of the twelve memory clock
pins on core_clk run behind clock gates that open only in the cycles in which the memory may be
accessed (specification, "Memory clock gates"), with release 1.3's function, testbench, outline,
pins, grid and floorplan. **Release 1.4 is signed off** at commit b7bacfd (RTL freeze at ef8e67d) in
run 037: `make signoff NUM_CORES=12` on a clean checkout from an empty build, then `make
signoff-release NUM_CORES=12` on the same build:

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
    SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)

The power of sign-off's workload run is 89.50 mW against release 1.3's 106.92 mW, within the goal
of 95.0 mW that `signoff/julgoldite_ddc.toml` sets on `power_mw`. Every own check passed and failed
on its bad inputs. Figures below are run 037's unless they name another run; commits after b7bacfd
change documents and run records only.

Releases, each built from a clean checkout of its own commit:

| Release | Commit | Build | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 957efb9 | `make signoff NUM_CORES=14`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 021, SIGNOFF PASS |
| 1.1 | d5e8d87 | `make signoff NUM_CORES=12`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 024, SIGNOFF PASS |
| 1.2 | 3f04de4 | `make signoff NUM_CORES=12` (release 1.1's layout, then the metal-only ECO `eco/high_water.tcl` with the patch `eco/high_water.patch`), then `make -j 2 signoff-release NUM_CORES=6` | `signoff/julgoldite_ddc_eco1.toml` (release 1.1's on the same build: `signoff/julgoldite_ddc.toml`) | 027, SIGNOFF PASS on both |
| 1.3 | 39a81f3 | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` | 034, SIGNOFF PASS |
| 1.4 | b7bacfd | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` (with the goal `power_mw` at most 95.0) | 037, SIGNOFF PASS |

Release 1.2's ECO script, patch, configuration and make rules are in commit 3f04de4 and the commits
before it back to 10f6e0c; `runs/` keeps the records of runs 025 to 027. `runs/signoff.csv` is the
file that run 037's `signoff run --record` wrote: its rows named julgoldite_ddc are release 1.4's,
and those named julgoldite_ddc_eco1 are release 1.2's from run 027.

What release 1.4 changed against release 1.3, and why:

- The kit's memory views charge 1.345 pJ on each edge of each clock pin whatever the enables, so
  each memory pin on core_clk cost 2.86 mW, and the ten memories' own power was 35.9 mW of release
  1.3's 106.92 mW (run 034). RTL freeze moves to commit ef8e67d, with that power report as its
  reason. The four elastic buffers' read ports take a gate on a read window, the OR of three
  registers of the release unit that holds every read, so no gate waits for the release decision
  and all four open on one net (design review R46). The two histories and the context RAM take a
  gate on their own enables. The gated pins' enables were high in 3.8%, 37.0%, 36.7% and 4.1% of the
  workload's cycles (run 034), and the ten memories' Liberty power fell from 35.9 to 18.6
  mW (run 037). The coefficient RAM and the two FFT banks stay on the ungated tree, and no register gate
  changed.
- An assertion holds every elastic-buffer read inside the read window; it failed in the link unit
  bench with at_release taken out of the window. The testbench is release 1.3's, and every log of
  sign-off's bench on the RTL equals release 1.3's apart from the simulator's timing lines (run
  035).
- Flow. Each memory gate is an ICGx8DC at its memory's clock pin, hung on the register tree where
  release 1.3 put the pin's BUFx12 (R47, R49). A tree buffer more than 35 um from the centre of its
  loads moves to that centre, which took core_clk's skew at SS from 80.6 to 62.2 ps at global route
  (R48, run 035). The ECO stage ends with a setup round at the slow corner alone, since its
  two-corner session read the AXI4-Lite input budgets from their reference register's fast arrival
  and passed a path that sign-off failed by 10.8 ps in run 036 (R58).
- The dispatch counters of the frontend load their next-state terms, which the registered dispatch
  slot and swap select also use, so the next state is formed once; the tree and ECO stages share one
  `compact_groups` procedure (`flow/groups.tcl`). Both were weaknesses listed in run record 034.
- A reviewer who had no part in the plan tried to break the gates (release decision, scan shift,
  each reset, the memories' timing, the first access after a gate opens, hold). Its findings are
  design review rows R49 to R57: the ICGx4 that the flow first used was too weak for the memory
  pins (now ICGx8DC), and in scan_shift the gated memory pins are no longer timed in sign-off's view
  (the gates are open in shift and the memories' data are don't-care there).
- `make power-estimate` gives a placed or globally routed layout's power with the workload's activity
  (58.92 mW of cells and memories on run 034's global-route database, as run 034's sign-off), and
  `make gate-paths` the paths into the gates' enables and into and out of the gated memories.

Release 1.4 in run 037 (commit b7bacfd) against release 1.3 in run 034 (commit 39a81f3): power 89.50
against 106.92 mW (the memories' own power 18.6 against 35.9 mW, the clock tree's buffers 8.50
against 8.68 mW), placed cells 73,373 against 73,736, cell area 10,841.6 against 10,873.6 um2,
routed wire 347,660 against 354,224 um, setup at SS +16.9 against +17.7 ps, hold at FF +12.1 and
+12.1 against +12.2 and +11.7 ps (func, scan_shift), IR drop 0.80% against 1.25% on VDD (run record
037 gives the full table, the memories' rows and the worst paths of each mode). Views (run 037): the
LEF check and the Liberty compare pass, the LEF abstract equals release 1.3's line for line, and the
timing views differ on every port group, by up to 175.1 ps on one table (`make view-diff` against run
034's views), since the cells under the ports were placed anew.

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
  bench of commit ef8e67d, unchanged at b7bacfd).

Open but in no `signoff/pending` row, since no check fails under them (a pending row with nothing
failing under it fails sign-off):

- Not run on release 1.4's layout: `make gate-paths` and `make register-paths`, so the paths into the
  memory gates' enables have no figure from run 037. The context RAM's gate enable passes the 64-way
  context select and had the least margin, +75.4 ps at SS at run 035's tree stage with the first,
  weaker gates (design review R50).
- In scan_shift the seven gated memory pins are not timed in sign-off's view, because the gates' test
  enable is held at 1 there (R52); the gates are open in shift and the memories' data are don't-care.
- The ECO stage's two-corner session reads the AXI4-Lite input budgets from their reference
  register's fast arrival, and only the last, slow-corner setup round corrects it (R58), so the tree
  and global-route stages' setup figures for those inputs are optimistic (run 036, commit 5c1cefa:
  +106.5 ps in the flow against -10.8 ps in sign-off). The setup round copies the bodies of three
  timing procedures for its one corner (run record 037).
- What the sign-off notes for every release (run 037, commit b7bacfd): paths through the five kit
  memories, their power and the IR drop over them are estimates (typical-only timing views derated
  by 10%, assumed power); the kit has no layout for them and no LVS deck, so LVS traces metal and
  vias to the cells' pins; DRC ran its deck on 60 of the die's 300 windows; the shift-mode hold
  waiver on the link's 56 first synchronizer stages rests on the scan-shift check; equivalence holds
  with scan_en at 0; the workload's activity comes from a run without cell delays, so glitch power is
  left out.

Release 1.4's targets against its measured results:

| Target (specification and project goal) | Measured in run 037 (commit b7bacfd), release 1.4 |
|---|---|
| power of sign-off's workload run at most 95.0 mW (goal on `power_mw`) | 89.50 mW at TT in func (`signoff run`, goal passes) |
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met: setup +16.9 ps at SS in func; hold +12.1 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +12.1 ps at FF, setup +4,483 ps at SS |
| scan shift through every chain | 8 chains shift random, all-0 and all-1 patterns at 100 MHz (`make scan-shift`) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | PASS on all 8 buses at SS, extracted (`make gray-bus`) |
| insertion delay 350 ps, skew 80 ps per domain, memory pins counted | core_clk 301.0 ps and 54.9 ps at SS, ctrl_clk 295.3 and 35.7 ps, scan_clk 317.4 and 71.3 ps (`make clock-report`); sign-off's clock check passes |
| port registers within 30 ps of their mean | 9.2 ps at most at SS in func (`make clock-report`) |
| SLVT at most 28% of cells | 16.0% of 73,373 cells (`make slvt-share`) |
| static IR drop 3% per rail | 0.80% on VDD (5.57 mV) and 1.01% on VSS (7.04 mV) at 89.5 mW (`signoff run`) |
| slew limit 320 ps | met: 0 pins over at every corner in both modes, worst 308 ps (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | 0 violations, 0 shorts and opens (`signoff run`); no wire on a reserved track (`make check-routed`) |
| DRC and LVS | 0 DRC markers in the windows that the deck ran on, LVS passes (`signoff run`) |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| spare-cell islands | 90 islands of 1,350 cells, 1.65% of the cell area, every row point within 13.1 um (`make spare-cells`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,983 cells in sign-off's count of the synthesized netlist with FE_ENGINES = 1 |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | release 1.1's frozen outline, die 193.952 x 149.040 um, 1.3013:1, 28,907 um2 |

The eight link restarts of the bench's restart run in run 037's sign-off release at count 2545 and
land their first sample at count 5202 after the captured SYSREF edge, every one, so the spread is 0
cycles; `scripts/restart_table.py` gives the table in `doc/parts/restart_table.rst` from that run's
log (`scripts/restart_table.py` run by hand on run 037's restart log, since `make restart-table` reads
the log of `make function`), the same row for row as the committed one.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, the four-state reset check in Icarus and its failing case, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, and the floorplan
check with its three bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the flow to placement beside the function checks (`make -j 2 ci`); the
four-state check, the early sign-off (on the function checks' threads) and the floorplan check follow.
On a clean copy of commit fa708ed (release 1.4's code) with an empty HOME, `.ci/run` passed in 15.0
minutes (902 s) at four threads (`CI_THREADS=4`), after run 037 had ended; the function checks run
once, on the one configuration (`runs/ci_time.rst`).

`make signoff` builds every stage to the GDS, runs `signoff run` in full on the final layout, and
then each own check with its failing case; it keeps going after a failure and exits non-zero if
anything failed. `make signoff-release` then runs `signoff run --release` on the same build.

| Target | What it does |
|---|---|
| `make function` | `signoff run` with lock, design, bench, coverage and mutants |
| `make synth floorplan pdn place` | the flow, one database a stage under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan check-floorplan-fault` | the floorplan and scan targets on the placed database, and its three bad inputs |
| `make ci-flow` | the flow, `early` and the floorplan check with its failing cases |
| `make scan cts groute route eco finish` | scan chains, clock trees with the shift session, global routing with repair, detailed routing (`DROUTE_END_ITER` bounds it), the ECO round in each mode, final database and GDS |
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
| `constraints/` | SDC for the modes func and scan_shift |
| `flow/`, `scripts/` | synthesis settings, the stages from floorplan to final layout, own checks |
| `signoff/` | the sign-off configuration and the locked limits; `pending`, the project's own open items with their figures |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and a record of each run that decided something |
