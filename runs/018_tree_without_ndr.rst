Clock tree without the double-spacing rule: detailed routing converges in 22 minutes
===================================================================================

Run 018 is run 017's flow (commit aad8992) with one change, at commit d0235dd: the clock-tree stage
builds every tree with ``-apply_ndr none``, so the tree builder gives its clock nets no non-default
rule. It ran by make in one build folder from run 017's synthesis, floorplan, power grid, placement
and scan databases (same inputs), the tree and global route at seven threads and detailed routing at
fourteen, unbounded.

Cause
-----

In run 017 the tree builder's rule (double spacing on M2 to M5) covered 1,403 clock nets, 2% of the
nets. They took part in 11% of the router's violations left after two iterations, and the two
iterations took 57 and 88 minutes and up to 28.7 GB. A net with double spacing blocks the tracks
beside it on every layer it uses, and the gated nets of the output stream's and the swap registers'
banks run through the densest windows of the block (67 to 81% of their rows), so each of their wires
takes three tracks where the banks have none to spare. The router then rips up and reroutes the same
neighbourhood in every iteration.

Before and after
----------------

==============================  ==============================  ==============================
Figure                          Run 017 (rule on)               Run 018 (-apply_ndr none)
==============================  ==============================  ==============================
global route, after repair      setup +1.0 ps, hold +10.0 ps    setup +0.5 ps, hold +10.0 ps
wire at global route            459,848 um                      459,748 um
densest 20 x 15 um window       81.3% of its rows               81.3% of its rows
detailed routing, iteration 0   57 min, 15,930 violations       8 min 4 s, 14,034 violations
detailed routing, memory        25.4 to 28.7 GB                 11.75 GB at the peak
detailed routing, end           1,827 violations after two      0 violations, 21 min 50 s in all
                                iterations (bounded)            (unbounded)
antenna violations              not reached                     0
reserved M7 tracks              empty (check-routed)            empty (check-routed)
==============================  ==============================  ==============================

Iteration 0 used about 1.5 CPU hours against about 13 in run 017. The router's per-iteration log
lines and the later stages of this build were lost when the machine was replaced after detailed
routing ended and before the ECO, finish and sign-off stages ran, so this record has the figures
above only; run 020 builds the same flow again from an empty build folder and carries the sign-off.

The tree stage's skew and insertion figures of this run were not recorded before the machine was
replaced. The rule sets only the spacing that the router keeps round a clock wire, not the tree's
buffers, so sign-off's clocks check on run 020's extracted layout judges the change.

What to try next
----------------

1. ``make signoff`` from an empty build folder in one command, now that detailed routing fits in
   well under an hour (run 020).
2. The row density over the output stream's and the swap registers' banks (81.3%) is unchanged and
   still the densest place; it no longer stops the router, so a density bound there is kept as an
   idea, to be judged only if a later run's routing slows again.
3. Trees on the root clock nets alone (core_clk, ctrl_clk and the four lane clock muxes' outputs),
   leaving the gated nets to the tree builder's sinks, would cut the 2,702 tree buffers and the area
   they take over those banks; it was started on a copy of this build and lost with the machine
   before its tree was judged.
