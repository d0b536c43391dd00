# Julgoldite-DDC

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. Coefficients, hop tables and per-burst corrections come over AXI4-Lite. The block is
one hardened level, `julgoldite_ddc`, taken from SystemVerilog to layout in ASAP7 at 1062.5 MHz, with
four asynchronous lane clocks closed into the core clock.

![Placed block: link red, filter bank blue, frontend green, register slave purple, unnamed logic grey, macros black](runs/placed.png)

The picture is the placed block of run 003 (run 007 moved macros by at most 32 nm) (west edge left, data flowing west to east), drawn by
`scripts/placement_picture.py`.

## Status

The design is not signed off. The RTL, the testbench, the constraints and the flow through placement
are complete at full size, and placement meets the core clock at the slow corner before any repair.
Scan chains are stitched and the clock trees built, and after global routing with zero overflow and
repair on its wires setup is -0.3 ps at the slow corner and hold +10.0 ps at the fast one, but
core_clk's tree misses the insertion and skew limits. Detailed routing stopped on ten nets at macro
pins that held no M4 track, because the floorplan placed some macro origins off the M4 track pitch
(run 006). The floorplan now puts every macro on that pitch and placement still meets the clock
(run 007), but the later stages have not been rerun on it, so there is no GDS and no full sign-off
run yet. Open items stand in `signoff/pending` with their figures.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| core_clk 1062.5 MHz at SS with 5% OCV and 3% uncertainty | placed WNS +63.1 ps, TNS 0, before repair (placement parasitics, ideal clocks); -0.3 ps after global routing and repair (global-route parasitics, built trees) | 003, b692093; 005, bb60f10 |
| ctrl_clk 531.25 MHz | placed WNS +175 ps | 003, b692093 |
| lane clocks 25.6 MHz | placed WNS about +24 ns | 002, e9dbc52 |
| hold, FF corner | +10.0 ps after global routing and repair | 005, bb60f10 |
| Gray buses 470 ps launch to first synchronizer flop | worst path 110 ps, +324 ps slack, at placement | 003, b692093 |
| Gray bus spread 120 ps | not measured (needs the routed design) | |
| insertion delay 350 ps, skew 80 ps per domain | core_clk 428 ps and 102 ps at SS: not met; lane clocks 202 ps and 25 ps | 004, bb60f10 |
| port registers within 30 ps of their mean | largest offset 22.5 ps at SS on core_clk, 5.7 ps on ctrl_clk | 004, bb60f10 |
| SLVT at most 28% of cells | 15.1% after synthesis; 10.1% of 76,533 cells after global routing (`make slvt-share`) | 003, b692093; 005, bb60f10 |
| static IR drop 3% per rail | not measured | |
| 32 carriers per antenna | 32 (`FIGURE carriers_per_antenna`) | bench in CI, 9502396 |
| release spread 0 cycles over eight restarts | 0 (`FIGURE release_spread_cycles`) | bench in CI, 9502396 |
| about 51,000 instances, FE_ENGINES 1 to 3 | 63,631 with FE_ENGINES = 1 (58,230 before the mapping change) | 003, b692093; 001, e9dbc52 |
| 53% starting utilization, 1.3:1 | 53.0%, 185.22 x 142.56 um core | 007, 69a1bfc |

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design, bench and mutant checks
on the RTL, the four-state reset check in Icarus and its failing case, then synthesis, floorplan,
power grid and placement, the early sign-off on the placed database, and the floorplan check with
its two bad inputs. Stages rebuild only when their inputs' content changes. On a clean clone with an
empty HOME it took about 30 minutes at four threads (commit 9502396).

| Target | What it does |
|---|---|
| `make function` | `signoff run` with lock, design, bench and mutants |
| `make synth floorplan pdn place` | the flow, one database a stage under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make ci-flow` | the flow, `early` and the floorplan check with its failing cases |
| `make four-state four-state-fault` | no control output unknown after reset (Icarus), and the check's failing case |
| `make scan cts route finish` | scan chains, clock trees, routing, final database and GDS |
| `make clock-report` | insertion delay, skew and port-register spread per clock at both corners |
| `make slvt-share slvt-share-fault` | SLVT share of the cells on the latest layout database, and the check's failing case |

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF PASS counts as
signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, Verilator 5, KLayout and Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `julgoldite_ddc` |
| `macros/` | simulation models of the five kit memories, written from their LEF pins |
| `model/` | bit-exact reference model from lane words to the output stream |
| `tb/`, `tests/` | the top-level testbench, generated cases and their generator, unit benches |
| `constraints/` | SDC for the modes func and scan_shift |
| `flow/`, `scripts/` | synthesis settings, floorplan, power grid and placement stages, own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and a record of each run that decided something |
