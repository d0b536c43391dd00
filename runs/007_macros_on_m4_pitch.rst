Macros on the M4 track pitch
============================

Run 006 stopped detailed routing at macro pins that hold no M4 track. The floorplan stage now raises
the core's height to a whole number of rows that is also a whole number of 48 nm M4 pitches (2.16
um, eight rows) and moves each macro's y origin down onto that pitch. `make ci-flow` on this change
(with the RTL and synthesis of run 003):

=======================  ====================  ====================
Figure                   Run 003               This run
=======================  ====================  ====================
core                     185.22 x 142.29 um    185.22 x 142.56 um
utilization at start     53.1%                 53.0%
setup WNS, slow          +63.1 ps              +54.7 ps
setup TNS, slow          0                     0
hold WNS, fast (ideal)   -12.0 ps              -12.1 ps
ctrl_clk WNS             +175 ps               +193 ps
design area              14,864 um2            14,866 um2
=======================  ====================  ====================

The macros moved by at most 32 nm (the elastic buffers of lanes 1 and 2 to y = 68.304 and 36.288
um, the FFT banks to 65.664 and 113.280 um, the coefficient RAM to 104.880 um, still flush with the
raised north edge). Every macro's pins now hold an M4 track; for example

======================================  ==================  ============
Macro pin                               Pin y, um           M4 track, um
======================================  ==================  ============
lane 2 elastic buffer, rdata_out[37]    39.936 to 39.960    39.948
lane 1 elastic buffer, rdata_out[37]    71.952 to 71.976    71.964
coefficient RAM, rd_out[2]              105.984 to 106.008  105.996
FFT bank 0, rdata_out[0]                113.328 to 113.352  113.340
======================================  ==================  ============

The early sign-off passed lock, placement, exceptions, constrained and sdc, and the floorplan check
passed and failed on both of its bad inputs. The clock tree and routing stages have not been run on
this floorplan yet, so whether detailed routing now completes is not known.
