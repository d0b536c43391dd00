Run 025: the high-water mark made from spare cells
===================================================

Release 1.1's layout was built again from an empty build (``make finish NUM_CORES=12`` at commit
f86107c, whose flow is release 1.1's), and ``eco/high_water.tcl`` was run on its final database
twice. The change adds HIGH_WATER to STREAM_STATUS[23:17] from spare cells joined in metal.

Logic
-----

The mark's seven registers are spare scan flops, one in each of seven islands around the output
FIFO's fill register, and each stores the mark itself (its QN gives the inverted mark). Each island
also holds its bit's compare stage and the next-mark select:

* propagate ``mark | ~fill`` (NAND2 of the inverted mark and the fill bit) and generate
  ``mark & ~fill`` (NOR2), with an AO22 as the carry, so that the last carry of ``mark + ~fill + 1``
  is ``mark >= fill``;
* one OAI22 a bit as the select, from the inverted fill and inverted mark, with two select lines
  that the synchronized core reset drives high together, which gives 0;
* a buffer that drives the inverted mark towards the register bank.

Three NAND2 and an inverter make the load (the clear or ``fill > mark``) and the two selects. The
inverted clear is buffered next to its register, because the wire to the FIFO's islands, driven by
the register alone, reached 328 ps of slew against 320 ps in the first layout.

Read path
---------

The first layout put the read cut (an inverter of the old next value and an OAI22 a bit) in front of
the frontend's own read data register, resp_rdata[17..23]. Its D paths come from the correction
table's read mux and keep only 20 to 40 ps of setup slack in release 1.1, and the cut missed setup by
57.0 ps at SS::

    u_frontend.resp_rdata[20]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1167.71 1224.68  -56.97 (VIOLATED)

The second layout cuts in front of the register bridge's response register instead
(u_regs.u_reg_bridge.response_rdata[17..23], +540 ps of setup slack in release 1.1), with the select
``resp_valid & creq_addr == 0x0108 & !creq_write`` of the frontend's answer. The patched RTL says the
same: the frontend ORs HIGH_WATER into its answer, after its read data register, so a read returns
HIGH_WATER as it is after the third core_clk edge after the taking edge, one edge after DROPPED and
OVERFLOW (interface specification, "Output stream").

Results
-------

The second layout routed to zero violations in 3 iterations of detailed routing, and sign-off of the
ECO configuration gave SIGNOFF PASS (29 passed, faults not yet listed in the configuration):

====================================  ================  ===================
Figure                                First layout      Second layout
====================================  ================  ===================
spare cells used                      61                63
nets touched and rerouted             100               103
DRC violations after routing          0                 0
setup WNS at SS, flow's own (ps)      -57.0             +15.1
setup at SS, sign-off (ps)            \-                +13.0
hold at FF, sign-off, func (ps)       \-                +12.0
hold at FF, sign-off, scan_shift (ps) \-                +12.0
cells added, removed, moved, resized  \-                0, 0, 0, 0
====================================  ================  ===================

Own checks on the second layout: floorplan (reserved tracks), scan shift through all eight chains,
Gray buses, clock report, SLVT share, spare cells with the used list (and its failing case) and the
hold-path report passed; the four-state check first failed to start because the whole patch was
given to it, and passed once given the RTL part alone.

The worst setup path stays release 1.1's, m_axis_tready to u_stream_out.fill[4], at +13.0 ps
against 1.1's +19.6 ps (run 024); its cells are unchanged, and run 026's record traces the
6.6 ps. Paths through the new logic, from the flow's extraction of the second layout:

===================================================  ============  ===========
Endpoint                                             Setup SS ps   Hold FF ps
===================================================  ============  ===========
mark registers (spare_59 ... spare_83 sdfh_0 D)      +202.6        +31.1
response_rdata[17..23] D                             +70.7         +50.1
===================================================  ============  ===========
