# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of release 1.3 from run 034 (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/spares.png` shows release 1.1's placement by subsystem with the
spare-cell islands in magenta (run 024), `runs/eco_spares.png` the spares that release 1.2 joined in
black (run 026), and `runs/placed.png` the placement of run 003.

## Status

The head builds **release 1.3**, release 1.2's function taken into the RTL on a fresh layout:
STREAM_STATUS carries HIGH_WATER in bits 23:17, the largest fill of the output FIFO since the core
reset or the last write of 1 to OVERFLOW (interface specification, "Output stream"), with release
1.1's outline, pins, grid, floorplan and flow. **Release 1.3 is signed off** at commit 39a81f3
(RTL freeze at 5787ab3) in run 034: `make signoff NUM_CORES=12` on a clean checkout from an empty
build, then `make signoff-release NUM_CORES=12` on the same build:

    SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
    SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)

Every own check passed and failed on its bad inputs. Figures below are run 034's unless they name
another run; commits after 39a81f3 change documents and run records only.

Releases, each built from a clean checkout of its own commit:

| Release | Commit | Build | Sign-off configuration | Run |
|---|---|---|---|---|
| 1.0 | 957efb9 | `make signoff NUM_CORES=14`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 021, SIGNOFF PASS |
| 1.1 | d5e8d87 | `make signoff NUM_CORES=12`, then `signoff run signoff/julgoldite_ddc.toml --release --out build/signoff/release` | `signoff/julgoldite_ddc.toml` | 024, SIGNOFF PASS |
| 1.2 | 3f04de4 | `make signoff NUM_CORES=12` (release 1.1's layout, then the metal-only ECO `eco/high_water.tcl` with the patch `eco/high_water.patch`), then `make -j 2 signoff-release NUM_CORES=6` | `signoff/julgoldite_ddc_eco1.toml` (release 1.1's on the same build: `signoff/julgoldite_ddc.toml`) | 027, SIGNOFF PASS on both |
| 1.3 | 39a81f3 | `make signoff NUM_CORES=12`, then `make signoff-release NUM_CORES=12` | `signoff/julgoldite_ddc.toml` | 034, SIGNOFF PASS |

Release 1.2's ECO script, patch, configuration and make rules are in commit 3f04de4 and the commits
before it back to 10f6e0c; `runs/` keeps the records of runs 025 to 027. `runs/signoff.csv` is the
file that run 034's `signoff run --record` wrote: its rows named julgoldite_ddc are release 1.3's,
and those named julgoldite_ddc_eco1 are release 1.2's from run 027.

What release 1.3 changed against release 1.2:

- RTL freeze moves to commit 5787ab3. HIGH_WATER, its model (`model/stream.py`) and its bench cases
  are ordinary sources. The mark joins the read answer behind the frontend's read data register,
  gated by a select register of its own, so that a read returns it as it is after the answering
  edge, as the specification's bus timing states, and the correction table's read paths into that
  register gain no input (design review R42). The paths into and out of the new logic keep at least
  +290.7 ps of setup at SS and +16.0 ps of hold at FF (`make register-paths`, run 034, commit
  39a81f3).
- The correction table's read select starts at registers: dispatch_slot and the swap read's one-hot
  select load one edge ahead from the dispatch counters' next state, with two assertions that hold
  them equal to what the counters give (R44). In run 031 (commit c7a9f1c), without it, the select's
  decode took 509 ps of the path into the read data register and setup missed by 59.0 ps. The output
  FIFO forms both next fills ahead of m_axis_tready (run 028). Both keep the function.
- The ECO stage repairs slew from the extracted parasitics: each net over a slew or capacitance
  limit gets a buffer for each compact group of its loads (R45), since repair_design on a routed
  database has none and found 5 of the 128 pins over in run 031 (commit c7a9f1c). The tree and
  global-route stages repair setup once more after legalizing their repairs (run 029). The floorplan
  keeps release 1.1's outline, which the netlist would otherwise narrow by one reserved-track step
  (run 030), and the floorplan check holds die and core to it.
- Spare islands: two OAI22 and two AO22 and no AOI22, because release 1.2's change used the only
  OAI22 of 14 islands and the only AO22 of 6 while no AOI22 was used (design review R43). 90 islands
  of 1,350 cells, 1.65% of the cell area, every row point within 13.1 um (`make spare-cells`, run
  034, commit 39a81f3).
- The four planted faults of the high-water logic are patches of the sign-off configuration and each
  fails the bench (run 034, commit 39a81f3).
- Views (run 034, commit 39a81f3): the LEF check and the Liberty compare pass. The LEF abstract
  equals release 1.2's line for line; the timing views differ on every port group, by up to 175.2 ps
  on one table (`make view-diff` against run 027's views of release 1.2), since the cells under the
  ports were placed anew. The integration notes give release 1.3's figures where they differ from
  release 1.2's.

Release 1.3 in run 034 (commit 39a81f3) against release 1.2 in run 027 (commit 3f04de4): placed
cells 73,736 against 72,586, cell area 10,873.6 against 10,682.7 um2, routed wire 354,224 against
346,559 um, 7 against 6 of 81 windows at 80% of their rows at global route, setup at SS +17.7
against +13.0 ps, hold at FF +12.2 and +11.7 against +12.0 and +12.0 ps (func, scan_shift), power
106.92 against 106.41 mW, IR drop 1.25% on VDD in both (run record 034 gives the full table and the
worst paths of each mode).

Open items, each with its figure in `signoff/pending`:

- Sign-off's mutant draw does not land in the high-water logic: 0 of its 50 mutants (runs 033 and
  034, commits 5787ab3 and 39a81f3, which drew the same 50); the four planted faults stand in.
- In the ctrl reset sweep, a ctrl reset asserted in the half core cycle before a ctrl_clk edge finds
  AWREADY and WREADY still high, and the master completes its write handshake at that edge, the
  reset's first. The specification holds the READY outputs low from that edge, and the requirement
  that no port accepts a transfer while the logic behind it is in reset does not say whether the
  edge counts. It happens in 2 of the sweep's 9 trials (k = 7 and 8; runs 033 and 034, the same
  log). The bench checks READY from the first ctrl_clk edge of a reset on.
- The two high_water cases predict the engines' pushes for one engine only (FE_ENGINES = 1, commit
  5787ab3's bench, unchanged at 39a81f3).
- What the sign-off notes for every release (run 034 at commit 39a81f3, as run 027): paths through
  the five kit memories, their power and the IR drop over them are estimates (typical-only timing
  views derated by 10%, assumed power); the kit has no layout for them and no LVS deck, so LVS
  traces metal and vias to the cells' pins; DRC ran its deck on 60 of the die's 300 windows; the
  shift-mode hold waiver on the link's 56 first synchronizer stages rests on the scan-shift check;
  equivalence holds with scan_en at 0.

Release 1.3's targets against its measured results:

| Target (specification) | Measured in run 034 (commit 39a81f3), release 1.3 |
|---|---|
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met: setup +17.7 ps at SS in func (TT +160.6 ps, FF +241.2 ps); hold +12.2 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +25.0 ps at SS and +11.7 ps at FF, setup +4,491 ps at SS |
| scan shift through every chain | 8 chains shift random, all-0 and all-1 patterns at 100 MHz (`make scan-shift`) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | PASS on all 8 buses at SS, extracted (`make gray-bus`) |
| insertion delay 350 ps, skew 80 ps per domain | core_clk 292.7 ps and 39.4 ps at SS, ctrl_clk 306.6 ps and 35.6 ps (`make clock-report`); sign-off's clock check passes |
| port registers within 30 ps of their mean | 12.6 ps at most at SS (`make clock-report`) |
| SLVT at most 28% of cells | 15.0% of 73,736 cells (`make slvt-share`) |
| static IR drop 3% per rail | 1.25% on VDD (8.76 mV) and 1.05% on VSS at 106.9 mW (`signoff run`) |
| slew limit 320 ps | met: 0 pins over at every corner in both modes, worst 313 ps at SS (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | 0 violations, 0 shorts and opens (`signoff run`); no wire on a reserved track (`make check-routed`) |
| DRC and LVS | 0 DRC markers in the 60 of 300 windows that the deck ran on, LVS passes (`signoff run`) |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 64,138 cells in sign-off's count of the synthesized netlist with FE_ENGINES = 1 |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | 52.9% at the start on release 1.1's frozen outline, die 193.952 x 149.040 um, 1.3013:1, 28,907 um2 |

The eight link restarts of the bench's restart run in run 034's sign-off release at count 2545 and
land their first sample at count 5202 after the captured SYSREF edge, every one, so the spread is 0
cycles; `scripts/restart_table.py` gives the table in `doc/parts/restart_table.rst` from that run's
log, the same row for row as the committed one.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, the four-state reset check in Icarus and its failing case, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, and the floorplan
check with its three bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the flow to placement beside the function checks (`make -j 2 ci`); the
four-state check, the early sign-off (on the function checks' threads) and the floorplan check follow.
On a clean copy of commit 39a81f3 with an empty HOME, `.ci/run` passed in 15.8 minutes (945 s) at
three threads (`CI_THREADS=3`), beside run 034's layout and sign-off on twelve threads; the function
checks run once, on the one configuration (`runs/ci_time.rst`).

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
