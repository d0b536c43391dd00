Engine count at the first synthesis
===================================

The first synthesis of the full RTL sets FE_ENGINES, the one parameter that moves area by a large
step. Both counts come from the flow's synthesis stage (`make synth`, ORFS with read_slang, slow
corner mapping, LVT, RVT and SLVT allowed) on the RTL of this commit's parent, before placement.

=========== ============ =============== ========================= ==========
FE_ENGINES  Instances    Chip area um2   Of which the ten macros   SLVT cells
=========== ============ =============== ========================= ==========
1           58,230       13,674          5,515                     7,148 (12.3%)
2           73,640       15,764          5,515                     not counted
=========== ============ =============== ========================= ==========

A third engine adds about another 15,400 instances (the step from one to two), which would give
about 89,000. One engine comes nearest the estimate of 51,000 instances, so FE_ENGINES is 1. It
stays within the specification's bound on throughput, because one engine completes the 32 steps of
an antenna's window at one step every 12 cycles.

The instance count is still 14% above the estimate. Before this run the frontend had already been
cut from about 62,000 to 37,000 mapped cells (two engines) with clock gates on the output FIFO, the
swap tables and the per-step registers, and a CORDIC ring of five stages run three laps.

Run 003 changed the mapping to ABC's area script, which holds every path to the clock; the same RTL
then maps to 63,631 instances with one engine. The step per engine grows by about the same share,
so the choice of one engine stands.
