# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Routed block, M2 to M7; the kit memories, which have no layout, are the empty rectangles](runs/layout.png)

The picture is the GDS of run 017 (M2 to M7 drawn, west edge left), drawn by
`scripts/layout_picture.py`; `runs/placed.png` shows the placement by subsystem (run 003).

## Status

The design is not signed off. The last full layout is run 017 (`runs/017_clock_grid_crossings.rst`),
made by make with the flow of commit aad8992 from run 016's synthesis and floorplan, with detailed
routing bounded at two iterations (`DROUTE_END_ITER=1`). Its `signoff run` (figures in
`runs/signoff.csv`) ended

    SIGNOFF FAIL julgoldite_ddc (not signed off): 24 passed; failed: clocks; open: routing, drc, lvs;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check failed only on its stale pending row (every clock item passed: slew 22.5 ps at TT
against 60 ps), and that row is gone. Timing in both modes at every corner, IR drop, power,
equivalence, gate simulation, crossings, bench, coverage, mutants, the lock and the goals pass.
Every own check passes and fails on its bad inputs, the Gray buses included. The scan-shift
constraints waive hold to the D pins of the link's 56 first synchronizer stages, which load their
scan input in shift. Sign-off's exceptions check notes this as a false path inside one clock that it
does not prove, and the scan-shift check proves on the final netlist that each of those flops takes
its scan enable from scan_en.

Open, each in `signoff/pending` with its figure and cause:

- **routing, drc, lvs.** Two iterations of detailed routing took 57 and 88 minutes at fourteen
  threads and left 1,827 violations by the router's count (1,257 by sign-off's checker, 116 shorts,
  no open net), hence 58 DRC markers on M2, M4, V3 and V4 and 66 LVS shorts. 698 of the router's
  1,827 lie in 8 of the 81 windows of 20 x 15 um, over the output stream's and the swap registers' banks, where
  the cells take 67 to 81% of their rows. Each further iteration takes about 90 minutes, so routing
  to convergence does not fit a session yet.
- **make signoff.** Run 017 ran by stages on one build with `DROUTE_END_ITER=1`, not as one command
  from an empty build.

Every figure below is run 017's (layout flow of commit aad8992, documents at this commit). The flow at
this commit differs from aad8992's only in comments of `constraints/scan_shift.sdc` and `flow/cts.tcl`.

RTL freeze: the RTL is frozen at commit e414849 (the last change to `rtl/`); later RTL changes need a
reason from a report, a review or a failing test. At 53% starting utilization the frozen RTL gives a
core of 185.220 x 142.560 um in a die of 193.952 x 149.040 um (28,907 um2, 1.3013:1).

| Target (specification) | Measured in run 017 |
|---|---|
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty, all corners | met in func at every corner by `signoff run`: setup +6.3 ps at SS, hold +6.0 ps at FF |
| scan shift at 100 MHz, timing | met at every corner: hold +26.1 ps at SS and +6.0 ps at FF, setup +4,491 ps at SS |
| scan shift through every chain | 8 chains of 1,427 and 1,428 flops shift random, all-0 and all-1 patterns at 100 MHz (`make scan-shift`) |
| ctrl_clk 531.25 MHz, lane clocks 25.6 MHz | met (`signoff run`, func) |
| Gray buses: 470 ps launch to first synchronizer flop, 120 ps spread | worst 113.5 ps, spread at most 40.3 ps, at SS, extracted (`make gray-bus`) |
| insertion delay 350 ps, skew 80 ps per domain | mean arrival at most 261.6 ps (scan_clk at SS), skew at most 65.5 ps, clock slew 22.5 ps at TT against 60 ps (`signoff run`) |
| port registers within 30 ps of their mean | 21.6 ps at most (`signoff run`) |
| SLVT at most 28% of cells | 16.2% of 69,225 cells (`make slvt-share`) |
| static IR drop 3% per rail | 1.25% on VDD (8.8 mV), 1.05% on VSS at 105.8 mW (`signoff run`) |
| routing on M1 to M7, every reserved M7 track empty | no wire on a reserved track (`make check-routed`); 1,257 violations left after two iterations of detailed routing: not met |
| DRC and LVS | 58 DRC markers in 6 rules in 60 of 300 windows, all from routing, 66 LVS shorts: not met |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,621 cells in sign-off's count of the synthesized netlist with FE_ENGINES = 1 |
| 53% starting utilization, 1.3:1, die at most 29,350 um2 | 53.0% at the start, die 1.3013:1, 28,907 um2 (goal met) |

### Gray pointer buses and link restarts

Launch to first synchronizer stage of each Gray pointer bus, on run 017's extracted layout with 5%
OCV (`make gray-bus`); worst is the latest bit, spread the latest late arrival less the earliest early
arrival, in ps, against 470 and 120 ps, judged at SS:

| Bus | Clocks | SS: worst, spread (ps) | FF: worst, spread (ps) | Result at SS |
|---|---|---|---|---|
| lane 0 read pointer | core_clk to lane_clk_0 | 102.4, 29.3 | 51.8, 14.1 | PASS |
| lane 0 write pointer | lane_clk_0 to core_clk | 109.8, 39.0 | 56.7, 19.9 | PASS |
| lane 1 read pointer | core_clk to lane_clk_1 | 105.5, 32.2 | 53.3, 15.5 | PASS |
| lane 1 write pointer | lane_clk_1 to core_clk | 110.8, 40.3 | 57.3, 20.7 | PASS |
| lane 2 read pointer | core_clk to lane_clk_2 | 99.9, 25.8 | 50.9, 12.7 | PASS |
| lane 2 write pointer | lane_clk_2 to core_clk | 109.7, 37.6 | 56.7, 19.4 | PASS |
| lane 3 read pointer | core_clk to lane_clk_3 | 113.5, 26.3 | 57.0, 12.6 | PASS |
| lane 3 write pointer | lane_clk_3 to core_clk | 109.0, 36.8 | 56.2, 18.8 | PASS |

The eight link restarts of the bench's restart run on the RTL frozen at commit e414849 (`make
restart-table`, table in `doc/parts/restart_table.rst`) release at count 2545 and land their first sample at count 5202 after
the captured SYSREF edge, every one, so the spread is 0 cycles; lane skews reach 59 of the 64 code
groups of a multiframe. On run 017's final netlist, sign-off's gate simulation ran the same bench from
three random starts and from all ones, and each of its four restart runs gives the same table.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL, the four-state reset check in Icarus and its failing case, then synthesis,
floorplan, power grid and placement, the early sign-off on the placed database, and the floorplan
check with its three bad inputs. Stages rebuild only when their inputs' content changes. `.ci/run`
installs the Debian and Python packages that the checks use, checks the tools that only the machine
image provides, and runs the function checks beside the flow (`make -j 2 ci`). On a clean copy with an
empty HOME it passed in 21.6 minutes at four threads (`CI_THREADS=4`, the `.ci/run` of commit
55591e9); placement, about 14 minutes on one thread, sets that time.

`make signoff` builds every stage to the GDS, runs `signoff run` in full on the final layout, and
then each own check with its failing case; it keeps going after a failure and exits non-zero if
anything failed.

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
| `make four-state four-state-fault` | no control output unknown after reset (Icarus), and the check's failing case |
| `make check-routed check-routed-fault` | the floorplan check on the routed database, reserved M7 tracks included |
| `make scan-shift scan-shift-fault` | patterns shifted through all eight chains at 100 MHz (Verilator), and the trace that every first synchronizer stage of the link takes SE from scan_en, on which the shift-mode hold waiver rests |
| `make gray-bus gray-bus-fault` | per Gray bus, launch to first synchronizer stage and spread across bits |
| `make clock-report clock-report-fault` | insertion delay, skew and port-register spread per clock at both corners, in func and for scan_clk in scan_shift |
| `make views check-lef check-lef-fault` | hand-off views under `build/views/` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC by mode, manifest) and the LEF check with its three bad LEFs |
| `make liberty-compare liberty-compare-fault` | port arcs of the func timing views against the block's own timing at SS and FF (`build/views/liberty_comparison.txt`) |
| `make restart-table restart-table-fault` | the table of the bench's eight link restarts, and the script's failing case |
| `make slvt-share slvt-share-fault` | SLVT share of the cells on the latest layout database |

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS counts as
signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus, KLayout (with its Python module for `scripts/layout_picture.py`),
tclsh and Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `julgoldite_ddc` |
| `macros/` | simulation models of the five kit memories, written from their LEF pins |
| `model/` | bit-exact reference model from lane words to the output stream |
| `tb/`, `tests/` | the top-level testbench, generated cases and their generator, unit benches |
| `constraints/` | SDC for the modes func and scan_shift |
| `flow/`, `scripts/` | synthesis settings, the stages from floorplan to final layout, own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and a record of each run that decided something |
