Run 026: release 1.2, make signoff from an empty build
======================================================

``make signoff NUM_CORES=12`` ran on a clean checkout of commit dd30827 with an empty build folder, in
one command of 136 minutes. It built release 1.1's layout to the GDS (equal to run 025's, DEF and
netlist byte for byte), ran ``eco/high_water.tcl`` on its final database, synthesized the patched
sources, and ran ``signoff run`` and every own check for both configurations:

::

    SIGNOFF PASS julgoldite_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS julgoldite_ddc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check of both releases passed and failed on its bad inputs; for release 1.2: four-state on
the patched RTL (11 passed, 0 failed), reserved tracks, scan shift (8 chains passed), Gray buses (8
buses), clock report, SLVT share (15.5%), spare cells with the used list and its failing case, the
hold-path report (func +12.0 ps, scan_shift +12.1 ps at FF in its own session) and the model's FIFO
rule with its failing case. The ECO configuration's two planted faults each failed the bench.

``signoff run --release`` on the ECO configuration then ended

::

    SIGNOFF PASS julgoldite_ddc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Spare cells used
----------------

63 of the 1,260 spares, in 15 of the 90 islands. Coordinates are each island's lower-left cell, in um.

=========  ======  ======  ========================  ==================================================
Island     x       y       Function                  Cells used
=========  ======  ======  ========================  ==================================================
spare_59   142.7   65.9    mark bit 0                sdfh_0, nand2_0, oai22_0, buf_0, inv_0 (fill[0])
spare_60   142.0   83.4    mark bit 1                sdfh_0, nand2_0, nor2_0, ao22_0, oai22_0, buf_0
spare_61   142.5   101.2   mark bit 2                sdfh_0, nand2_0, nor2_0, ao22_0, oai22_0, buf_0
spare_84   155.7   94.5    mark bit 3                sdfh_0, nand2_0, nor2_0, ao22_0, oai22_0, buf_0
spare_82   155.4   82.3    mark bit 4, load          as bit 1, and nand2_1, inv_0 (load and keep)
spare_68   160.9   84.2    mark bit 5                as bit 1, and nand2_1 (mark select)
spare_83   167.6   82.6    mark bit 6                as bit 1, and nand2_1 (fill select)
spare_22   50.2    121.0   clear                     buf_0
spare_23   50.1    136.9   read bit 0, read select   inv_0, oai22_0, nand2_0, nor2_0, inv_1
spare_80   47.8    143.9   read bit 1                inv_0, oai22_0
spare_81   60.3    143.9   read bit 2                inv_0, oai22_0
spare_78   48.0    132.0   read bit 3                inv_0, oai22_0
spare_79   59.8    132.3   read bit 4                inv_0, oai22_0
spare_15   38.0    137.4   read bit 5                inv_0, oai22_0
spare_31   68.2    138.0   read bit 6                inv_0, oai22_0
=========  ======  ======  ========================  ==================================================

By type: 7 SDFHx1, 11 NAND2x1, 7 NOR2x1, 10 INVx1, 6 AO22x1, 14 OAI22x1 and 8 BUFx2, all LVT. The
spares were enough: every island near the FIFO had the OAI22 and AO22 that its bit needed, and no
AOI22 or XNOR2 was used. ``runs/eco_spares.png`` shows them in black.

The mark's registers are spare flops already on core_clk leaves and scan chains; their D moved from
the tie net to the new logic, and their SI, SE and clock are as placed. The chains keep 1,449 and
1,450 flops, ``make eco1-scan-shift`` passes through all eight, and no scan coverage is given up.

Layout change
-------------

103 nets were touched and rerouted: the new nets of the logic above, the fill register's outputs and
inverters, the reset and clear nets, the read decode nets, the seven response-register D nets and
the used islands' tie nets. Global routing ran incrementally (``-start_incremental`` before the edits,
``-end_incremental`` after), then detailed routing, which converged to zero violations in its third
iteration.

Sign-off's frozen check against release 1.1's final database:

==========================================  ==========
Item                                        Result
==========================================  ==========
base layers, ports, pins, pin order, outline  equal
cells added, removed, moved, resized        0, 0, 0, 0
nets rerouted                               103 (goal: at most 200)
==========================================  ==========

Timing before and after
-----------------------

Both configurations on run 026's build, by sign-off (5% OCV, the specification's uncertainty):

=======================================  ==============  ==============
Figure                                   Release 1.1     Release 1.2
=======================================  ==============  ==============
setup, func, SS (ps)                     +19.6           +13.0
setup, func, TT (ps)                     +163.6          +160.6
setup, func, FF (ps)                     +242.3          +240.4
hold, func, FF (ps)                      +12.0           +12.0
hold, func, SS (ps)                      +25.6           +23.7
hold, scan_shift, FF (ps)                +12.0           +12.0
hold, scan_shift, SS (ps)                +23.1           +25.1
setup, scan_shift, SS (ps)               +4,479.0        +4,478.8
clock skew (ps)                          66.6            66.5
port registers from their mean (ps)      20.9            20.8
IR drop on VDD                           1.25% (8.8 mV)  1.25% (8.8 mV)
power (mW)                               106.41          106.41
wire length (um)                         344,452         346,559
timed endpoints                          49,451          49,465
cell area (um2)                          10,682.7        10,682.7
=======================================  ==============  ==============

The worst setup path is the same in both, m_axis_tready to u_frontend.u_stream_out.fill[4]. Of its
6.6 ps, 2.0 ps come from the input budget's reference register (0.2937 ns before the ECO, 0.2957 ns
after), which sign-off takes at the port registers' mean arrival, and 5.0 ps from the data path,
where the NOR2 _093818_ leaves with 51.8 ps of slew against 35.9 ps at the same load. Its other input
is fill[0]'s register output, a net that the ECO loads with two spare inputs and reroutes::

    release 1.1:  3    1.9309    0.0359    0.0166    0.8712 v _093818_/Y (NOR2x1_ASAP7_75t_SL)
    release 1.2:  3    1.9334    0.0518    0.0167    0.8732 v _093818_/Y (NOR2x1_ASAP7_75t_SL)

Paths through the new logic (the flow's extraction of the ECO layout, ``eco/high_water.tcl``'s
session and an STA session on it):

===================================================  ============  ===========
Endpoint                                             Setup SS ps   Hold FF ps
===================================================  ============  ===========
mark registers (spare_59 ... spare_83 sdfh_0 D)      +202.6        +31.1
u_regs.u_reg_bridge.response_rdata[17..23] D         +70.7         +50.1
===================================================  ============  ===========

The mark registers' worst setup path runs from the fill register through the seven-stage carry and
the selects; the read path's from the mark register through its buffer and about 150 um of wire to
the register bridge.

What was not checked
--------------------

* Hand-off views of release 1.2 were not built: ``make views`` builds them from release 1.1's
  database, and ``make liberty-compare`` was not run on the ECO layout.
* Sign-off's mutant draw on the patched sources did not land in the new logic; the two planted
  faults of the ECO configuration, and nine faults planted by hand while the bench was written, stand
  in for it (verification plan, "Release 1.2 bench").
* No bench run offers a sample at the edge of a pop at a full FIFO, and a restarting write dropped by
  a ctrl reset after its launch is not run.
* The ECO script finds two of its nets through cells that synthesis named (_093849_, whose C input
  is the synchronized core reset, and _094249_, the STREAM_STATUS address decode); it stops if either
  is missing, and it was run only on databases built from commit f86107c's and dd30827's flow, which
  are equal.
* Why the NOR2's output slew rises with a change on its other input's net was not traced further.
