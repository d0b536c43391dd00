Implementation
==============

The block is implemented flat in ASAP7. OpenROAD-flow-scripts synthesizes it, and the project's own
OpenROAD scripts take the netlist through the floorplan, the power grid and placement. Each stage
reads the database of the stage before it and writes its own under ``build/``.

============  ======================  ==========================================  ===============================
Stage         Script                  Reads                                       Writes
============  ======================  ==========================================  ===============================
synthesis     flow/config.mk          the RTL files of design.json, in order      build/synth/julgoldite_ddc.v
floorplan     flow/floorplan.tcl      the netlist                                 build/floorplan/julgoldite_ddc.odb
power grid    flow/pdn.tcl            the floorplan                               build/pdn/julgoldite_ddc.odb
placement     flow/place.tcl          the power grid, constraints/func.sdc        build/place/julgoldite_ddc.odb
============  ======================  ==========================================  ===============================

flow/kit.tcl names the kit's views and flow/settings.tcl holds every number that the stages share.
A stage runs again only when the content of its inputs changes. Each stage keeps a hash of its input
files, its settings and the tool versions in ``inputs`` beside its database, and the file is rewritten
only when the hash differs. A fresh checkout with an old ``build/`` therefore rebuilds nothing, while
an edited source, script or setting rebuilds that stage and every stage after it.

==========================  =================================================================
Make target                 Action
==========================  =================================================================
synth, floorplan, pdn,      build the stage and the stages before it
place
early                       ``signoff run --early`` on the placed database
check-floorplan             holds the placed design and the settings to the floorplan targets
check-floorplan-fault       shows that check-floorplan fails on a bad setting and a bad placement
ci-flow                     place, then early, check-floorplan, check-floorplan-fault,
                            constraints-lint and constraints-lint-fault
==========================  =================================================================

BUILD_DIR moves the build, FE_ENGINES sets the engine count and NUM_CORES the threads of each tool.

Synthesis
---------

Synthesis maps for the slow corner (CORNER = WC) with the delay script of ABC at 941 ps, no adder map
and no ABC inside Yosys' own synth (SYNTH_ARGS = -noabc). The threshold voltages are LVT, RVT and
SLVT, in that order, so flip-flops and clock buffers are LVT and SLVT is used only where ABC needs
it. DFFHQx4 is not used, because it has no scan twin. FE_ENGINES reaches the top as a parameter.

Floorplan
---------

Outline
~~~~~~~

The core holds the synthesized cells and the ten macros at 53% utilization, with an aspect of
1.3:1, wider east to west. initialize_floorplan computes it from the netlist, so the core follows the
synthesized cell area A:

.. math::

   W = \sqrt{1.3\,(A + 5710.5)/0.53}, \qquad H = W / 1.3

With one engine the synthesized cells take A = 8,276 um2, so the core is 185.2 x 142.3 um. The
height is then raised to a whole number of rows that is also a whole number of M4 pitches (2.16 um,
eight rows), 142.56 um here, because the kit's M4 macro pins are 24 nm tall and hold an M4 track
only when the macro's origin lies on the 48 nm pitch. The core starts 4.32 um (16 rows) from the
die's west and south edges, and the die is 1.3:1 as well. Its width is the nearest to W + 8.64 um
of the form 0.032 + 0.192 n um, which puts the reserved M7 tracks symmetric about the die's centre,
so that a copy mirrored about the y axis keeps them on the top's tracks (193.952 um, n = 1010). Its
height is the nearest whole number of rows on the M2 track pitch (0.54 um) to the width over 1.3,
149.040 um, so the die is 28,907 um2 at an aspect of 1.3013, and the north and east margins are
2.16 um and 4.41 um. The floorplan records A in the
database, so that the check can recompute the starting utilization after scan flops and repair
buffers have grown the cells.

Macros
~~~~~~

Every macro of the kit has its signal pins on one vertical edge (west in R0), so R0 and R180 face the
pins west and MY and MX face them east. The macros stay on the 1 nm grid with their y origin moved
down onto the 48 nm M4 pitch, flush with a core edge or at least 14 um from it, and at least 14 um
from each other. Coordinates are lower-left corners in the
core.

==========================  =====  ===========================================================
Macro                       Turn   Place
==========================  =====  ===========================================================
elastic buffer, lane N      MY     flush west, y = 32 (3 - N), lane 3 flush south
coefficient RAM             MY     flush north, x = 6.08 + 14
history, antenna 0          MY     flush south, x = 6.08 + 14 + 8.93 + 14
history, antenna 1          R0     flush south, 20 um east of the antenna 0 history
context RAM                 R0     flush with the south-east corner
FFT bank, antenna 0         R0     flush north, midway in the free span of the FFT column
FFT bank, antenna 1         R0     14 um below the antenna 0 bank
==========================  =====  ===========================================================

The buffers sit in PHY order at a 32 um pitch, which leaves 15.2 um between them. Lane 3 is flush
south, so the group needs a core at least 3 x 32 + 16.8 + 14 = 126.8 um high to keep lane 0 14 um
from the north edge. The release unit sits between lanes 1 and 2, where SYSREF and SYNC~ enter.

The histories face each other across a 20 um channel that holds the history write path and the MAC.
The coefficient RAM cannot sit over that channel, so it stands between the buffers and the histories,
flush north, with its pins toward the MAC. The FFT banks stand east of the histories with their pins
toward the butterfly, and the context RAM takes the south-east corner with its pins toward the
engines. The bank column must keep 14 um from the antenna 1 history and leave the context RAM a
15 um pin channel, so the macros need a core at least

.. math::

   6.08 + 14 + 8.93 + 14 + 16.72 + 20 + 16.72 + 14 + 8.36 + 15 + 33.25 = 167.06\ \mathrm{um}

wide, and the floorplan stops when the core is narrower. What is left over is split evenly between
the butterfly's channel and the context RAM's: at 185.2 um each gains 9.1 um, which gives the
butterfly 23.1 um and the context RAM's 521 pins and their hold buffers 24.1 um.

Each macro carries a 2 um halo. Rows stop at the halo (tapcell cuts them and puts an end cap, which
is also a tap, at each cut), and a placement blockage over the halo keeps global placement out.

Pins
~~~~

Pins are placed by script, one every four routing tracks (0.192 um), on M4 at the west and east
edges and on M5 at the north and south edges.

=========  ==================================================================================
Edge       Pins
=========  ==================================================================================
west       each lane's clock, reset and 40 data bits centred on its elastic buffer, lane 0
           north; sysref and sync_n midway between lanes 1 and 2
east       m_axis_tdata, m_axis_tuser, m_axis_tvalid, m_axis_tready and slot_strobe, centred
           on the east edge above the context RAM
north      the AXI4-Lite bus, centred on the history channel
south      core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, test_mode, scan_en, scan_in and scan_out,
           at the mouth of the history channel
=========  ==================================================================================

Tracks of the top
~~~~~~~~~~~~~~~~~

Every third M7 track, x = 0.016 + 0.192 k um from the die's west edge, belongs to the top. The
floorplan puts a routing blockage on each of them over the full die height. The blockage is 16 nm
wide, half a wire. That still stops any wire on the track, and pdngen, which keeps a wide-metal
spacing from blockages, would otherwise drop the supply straps on the neighbouring tracks. Signal
routing uses M2 to M7 and the clock M4 to M7.

Power grid
----------

One grid serves the core. The M9 straps are the block's supply pins.

=====  ==========  ========  ===========  ===========================================
Layer  Direction   Width     Pitch        Role
=====  ==========  ========  ===========  ===========================================
M1/M2  horizontal  0.018     0.54         rails on the cell rows
M5     vertical    0.12      5.4          straps; over the macros they take the M4 pins
M6     horizontal  0.288     5.4          straps
M7     vertical    0.032     0.768        one track wide, VDD and VSS on the two free tracks
M8     horizontal  1.6       9.6          mesh, 1 um from the core's south edge
M9     vertical    1.6       19.2         mesh and supply pins
=====  ==========  ========  ===========  ===========================================

M7 allows only widths of 0.032, 0.16 um and wider, and the free span between two reserved tracks
takes 0.096 um of metal at most, so each M7 strap is one track wide. VDD sits on the first free
track after a reserved one and VSS on the second, every fourth period (0.768 um), which leaves 75%
of the free M7 tracks to signals. At every twentieth period (runs 007 to 011) the thin M7 straps
carried the current of each macro to the M6 straps over up to 9.6 um, and the static drop reached
3.6% at the FFT banks (run 011). The M8 straps stop at least 1.9 um short of the core's north and
south edges, because a strap cut by the edge put V7 cuts at the very end of the M7 straps, where M7
lacks the deck's enclosure (V7.M7.EN.1, run 011). The vias between M6 and M7 and between M7 and M8
have a cut pitch of 0.078 um, and those between M8 and M9 0.114 um, so that the cuts keep the deck's
spacing.

The FFT banks and the elastic buffers are 8.36 um wide, so the core's M5 straps cross each of them
once or twice. A macro grid of their own gives them M5 straps at a pitch of 1.08 um (eight of each
net over a bank, against one) and joins them to M4 below and M6 above. The other macros' M4 supply
pins join the core's M5 straps that cross them, and check_power_grid finds each net in one piece.

Clocks and constraints
----------------------

The constraints are in ps and fF, arranged by clock and then by interface, one file a mode.

==========  ============  =============  ==============  ================================
Clock       Source        Period (ps)    Setup margin    Modes
==========  ============  =============  ==============  ================================
core_clk    core_clk      941.176        28.24           func
ctrl_clk    ctrl_clk      1882.352       56.48           func
lane_clk_N  lane_clk_N    39062.5        1171.875        func
scan_clk    core_clk      10000          300             scan_shift
==========  ============  =============  ==============  ================================

The setup uncertainty is 3% of each period and the hold uncertainty 8 ps. ctrl_clk is core_clk
divided by two with rising edges aligned at the pins, so both clocks start at zero and every path
between them is timed. The lane clocks are asynchronous to everything else. Cells and nets are
derated by 5% early and late, and the kit macros, which have a typical view only, by 10%.

Every port has a BUFx4 driver and a 5 fF load. The port delays count from the mean clock arrival at
the registers (at_mean_arrival), which is the clock edge itself until the tree is built.

===================================================  ==========  ======================
Ports                                                Clock       Delay (ps), min / max
===================================================  ==========  ======================
lane_data_N                                          lane_clk_N  0 / 13671.875 (35%)
sysref, sync_n, m_axis_*, slot_strobe                core_clk    0 / 425
scan_in, scan_out (idle in func)                     core_clk    0 / 425
s_axil_*                                             ctrl_clk    0 / 940
every data port in scan_shift                        scan_clk    0 / 3000
===================================================  ==========  ======================

Exceptions
~~~~~~~~~~

In func, test_mode and scan_en are held at 0, so the clock muxes pass the functional clocks. In
scan_shift test_mode is held at 1, scan_clk reaches every register through the muxes, and the reset
synchronizers pass the reset ports straight through, so the tester drives them like any other input.

In scan_shift, scan_en is held at 1 at every load except the clock gates' test enables
(constraints/scan_enable_case.tcl, sourced by scan_shift.sdc and taken into the timing views'
constraints). OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 by a
constant. Release 1.4 held scan_en at the port, which left every register and memory behind a gate
without scan_clk in this mode. With the test enables free, scan_clk passes each gate, scan_en is a
tester input on scan_clk like the other data inputs, and each gate has its clock gating checks on it.
Every scan flop's SE is still held at 1. The kit's scan flop keeps a hold check on D that does not
depend on SE, so D paths are timed for hold in this mode too. That hold is no requirement of the shift
cycles, but it is the only place where hold is timed with every register on scan_clk through the test
clock muxes, as in the capture cycle, so it is kept. Only the first synchronizer stages are waived.

Every crossing between a lane clock and core_clk ends on the first stage (sync_stage1) of a
synchronizer in the link: the Gray write pointers and CGS flags toward core_clk, and the Gray read
pointers and SYNC~ toward the lanes. Each such path is bounded to 470 ps from the launching register's
clock pin, without clock latency, and has no hold check. There are no clock groups and no full false
paths, so a crossing that does not end on a synchronizer shows up as a failing path between
unrelated clocks. The reset ports are asserted asynchronously and released through the reset
synchronizers; their paths are bounded to 470 ps in the same way, with an input delay of zero on
core_clk as the reference for the bound.

Corners and port budgets in the stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads each mode one corner a session, and at_mean_arrival gives each port budget the
register whose clock arrival lies nearest the clock's mean at that corner. The stages load the slow
and fast corners in one session, so that setup repair sees hold and hold repair sees setup. There
at_mean_arrival picks one register for both corners, the one nearest the mean at both, and OpenSTA
counts each corner's budget from that register's arrival at that corner. On run 038's tree and
routed databases, setup at SS and hold at FF in such a session lay within 1.1 ps of one-corner
sessions on every port, also after a hold cell was inserted in the session, and setup at FF within
5.6 ps (m_axis_tready, where the two sessions pick different registers).

The register is picked when the constraints are read, on the parasitics present then. So each stage
reads its constraints before its parasitics and again after them, and again whenever its clock nets'
parasitics change. The tree stage does so after the ctrl_clk delay buffers and before its report, the
shift hold stage after its feed buffers, global routing after each estimate from the global routes,
each ECO round after extraction and again after its reroute, and the final stage after extraction.
Release 1.4's global routing read them once, before any parasitics, and on run 038's tree database
that order put the stream's setup 4.7 ps below the reading after the estimated parasitics. Each
stage's ``slack.txt`` lists the worst setup at SS and hold at FF of each port group and the reference
registers with their arrivals at both corners.

Hold repair in scan_shift cannot see func setup. In run 036 the ECO's shift round put a 112.7 ps hold
cell on s_axil_arvalid to bring the shift hold of s_axil_arready to 10 ps. The cell also lay on the
func paths into s_axil_rdata, whose setup at SS fell from +106.5 to -10.8 ps. The func session before
each shift repair (the tree stage, and the ECO's func round) therefore lists every net whose driver
has less than 120 ps of setup slack at SS, about the delay of that HB4 at SS with margin for
rerouting, and the shift session marks them dont_touch while it repairs hold. Where the ECO's shift
round changes the layout, a last round times func setup once more with both corners and repairs it.
In run 039 the shift round met its hold target unchanged and that round found func setup met and
changed nothing, so it now runs only after a shift round that changed something.

Placement
---------

The placement script first puts scan flops in place of the plain ones: every DFFHQN and DFFLQN
becomes the SDFH or SDFL of the same drive and threshold voltage under its own name, with SE on
scan_en and, until the chains are stitched after placement, SI on its own QN. The asynchronous-reset
flops of the reset synchronizers stay as they are. The design's clock gates come from the RTL.

Global placement is timing driven at a target density of 0.60, with the slow and fast corners
loaded. The electrical repair follows it: a tie cell beside every constant pin, a buffer behind every
input port and repair_design for slew, capacitance and fanout. repair_design skips nets held by case
analysis, so the case analysis on scan_en (one load on every scan flop) and test_mode is lifted while
their buffer trees are built and restored from the constraints afterwards. The flow stops when a constraint matches nothing, an endpoint is unconstrained, a macro is
unfixed, turned, off the grid, outside the core or overlapping another, or an instance has an
unconnected supply pin. The placed database is kept only when these checks pass.

Floorplan check
---------------

scripts/check_floorplan.tcl holds the flow's settings and the placed database to the targets:
utilization at the start, aspect, macro orientation, grid, edges and spacing, the history channel,
the coefficient RAM outside the histories' span, the context RAM's channel, keep-outs free of rows
and cells, the side and layer of every pin, the lane order, the reserved M7 tracks (each blocked,
with no supply shape or pin on it), the routing layers, and scan flops on scan_en in place of every
plain flop. ``make check-floorplan-fault`` runs it on the settings in tests/faults/bad_settings.tcl
and on a placement damaged by tests/faults/misplace_macro.tcl, and passes only when both fail.

On a routed database the check also reads the routing from a DEF of the database and fails if any
M7 segment, patch or via landing of a signal or clock net covers a reserved track, or if a routing
token of the DEF is not understood. A wire counts at the layer's default width, so a wider
non-default wire is judged narrower than it is. The routing stage runs the check before it keeps its
database, ``make check-routed`` runs it again, and ``make check-routed-fault`` passes only when it
fails on a copy of the routed database with one wire added on a reserved track
(tests/faults/reserved_wire.tcl).

Scan chains
-----------

flow/scan.tcl stitches eight chains, scan_in[k] to scan_out[k], by location after placement. Every
scan flop joins a chain, the synchronizers' first stages included, and the reset synchronizers'
flops stay out. ASAP7's SDFH has only QN, so each SI takes the QN of the flop before it and every
chain inverts between neighbours. The scan ports are timed on core_clk, so every chain starts and
ends on core_clk. No segment of a chain ends on a synchronizer's first stage, neither at scan_out nor
ahead of a lockup latch, so that each first stage feeds only its second stage and the next flop's
scan input.

The clock domain of a flop is the port that clocks it in functional mode, found by tracing its clock
pin back through the clock gates and the clock muxes' functional inputs. The 11,419 flops split into
eight chains of 1,427 or 1,428:

=====  =================================  ===================================================
Chain  Domains in shift order             Region
=====  =================================  ===================================================
0-3    core_clk, lane_clk_N, core_clk     lane N, and a band of the western core flops, lane 0
                                          to the north
4      core_clk, ctrl_clk, core_clk       the register bus, and the northern band of the rest
5-7    core_clk                           the remaining core flops in three bands, north to south
=====  =================================  ===================================================

The core flops are sorted by x, the western share is cut into four bands north to south for the
lanes, and the rest into bands for chains 4 to 7. Within a band the chain walks strips four rows
high, east along one strip and west along the next. The smaller domain of a chain is walked in the
middle, next to the core flop nearest its centre.

Where a chain changes domain a lockup latch (DLLx1) is placed beside the last flop of the launching
domain and clocked from that flop's clock net. The latch is open while that clock is low, so the
next flop samples a value launched half a period earlier, whatever the skew between the two trees
in shift. The latches are named after the domains they join, such as
scan_lockup_lane_clk_0_to_core_clk, and each drives a net of that name with _q appended, since a
net and a cell of one name cannot stand in a Verilog netlist. The port buffers that the tie cell fed in the netlist take the
chains' ends, so scan_out keeps its buffer. The stage writes build/scan/chains.txt with each chain's
length, domains, estimated wire length and latches.

In functional mode the timer still checks the SI pins, because the case analysis on scan_en does
not switch off a timing check. Paths through the lane chains' latches cross between a lane clock
and core_clk, and ctrl_clk's latch opens on the falling edge that coincides with a rising edge of
core_clk. Nothing samples these paths while scan_en is low, so the functional constraints bound every
path through a latch named scan_lockup_* like the link's crossings, with a maximum delay of 470 ps
and no hold check, wherever such latches exist.

Clock trees
-----------

The scan stage gives each scan_in port a buffer at the point of the core nearest its pin once the
chains have given the port its loads. The clock gates from synthesis drive registers spread
over up to 100 um, and their subtrees set the insertion delay of the whole tree (run 008). Each
gate's registers are therefore split into compact groups of at most 24 within 25 um, the gate drives
the first group from its centre, and a copy of the gate (same enable and clock) drives each further
group; every gate and copy is an ICGx2 in SLVT.

The tree builder would put the macros on a tree of their own, clocked well ahead of the registers.
Their clock pins are therefore taken off before clock_tree_synthesis and each is joined afterwards
to the leaf net of its own tree whose buffer is nearest. Clock wires are estimated on M5
(set_wire_rc -clock -layer M5), the root buffer is a BUFx24 and the tree buffers BUFx12, all SLVT,
with sink clustering, and the clock gates are grouped twelve at a time within 30 um. Each clock port then drives one BUFx24 beside its pin, so that the port's driver does not
charge the wire to the root buffers.
Registers that the sink clustering leaves more than 40 um from their leaf buffer get a BUFx12 of
their own at their centre, driven from the leaf buffer's input. Without it the two ctrl reset
synchronizer stages hung 93 um from their buffer and their clock slew at TT was 64.8 ps, over the
60 ps limit.

ctrl_clk is core_clk divided by two and every path between them is timed, so its tree must arrive
with core_clk's. Its 94 sinks give it a far shorter tree, so BUFx4 delay buffers are added on the
mux's functional input until its mean arrival at the slow corner is within 15 ps of core_clk's. The
tree before repair is kept as build/cts/julgoldite_ddc.tree.odb.

In scan shift scan_clk enters on the core_clk pin and reaches the ctrl and lane trees through the
test inputs of their clock muxes. The tree builder, run with the functional constraints, treats
those inputs as plain loads of core_clk and hung the ctrl mux's on a leaf behind fifteen delay
buffers, so in run 011 the ctrl registers were clocked about 450 ps after the core registers in
shift. The muxes' test inputs are therefore taken off the core_clk net before the tree is built, and
each gets a feed of its own from the core_clk root buffer, BUFx12 repeaters every 40 um along x and
then y. flow/shift_hold.tcl then times the tree in shift with scan_shift.sdc as it stands. It adds
BUFx4 delay buffers at each mux's test input until the mean arrival of that mux's registers is within
15 ps of core_clk's registers at the slow corner, and repairs hold in shift with a margin of 10 ps,
holding the nets that func setup needs untouched (see "Corners and port budgets in the stages"). The
functional mode is repaired again at global route, whose buffers only add delay to the shift paths.

With the tree built, flow/scan_order.tcl walks each chain segment between lockup latches again,
keeping its first and last flop: flops on one leaf clock net follow each other, and leaf groups are
visited nearest first. A scan path then stays inside one leaf, where the OCV derate has almost no
separate clock path to act on, and hold repair needs about half the buffers (run 009).

With the tree built, ``::clock_tree_built`` is set and the constraints are read again, so the port
delays count from the mean arrival at the registers. Setup is repaired at the slow corner for up to
300 iterations and hold at the fast corner with a margin of 10 ps, and the cells are legalized.

scripts/clock_report.tcl measures each clock at the slow and fast corners as sign-off does, midway
between the early and late arrival at each register's active edge: the mean and largest insertion,
the skew, and the offset of the port registers from the clock's mean, grouped by the edge of their
ports. Insertion and skew count the macro clock pins with the registers, and the macros' offsets
from the mean are listed too. It fails when a clock exceeds 350 ps of insertion, 80 ps of skew or
30 ps of port-register offset. ``make clock-report`` runs it on the final database,
and the clock tree stage writes the same table to build/cts/clocks.txt.

Routing
-------

flow/groute.tcl routes globally, signals on M2 to M7 and clocks on M4 to M7. The floorplan's
obstructions keep the global and detailed router off every third M7 track. M2 and M3 carry the cells'
pin access, so global routing holds back 60% of M2 and 50% of M3 and 15% of the layers above, which
lifts the longer wires to M4 and M5 (run 011 against run 010). Slew, capacitance, setup and hold are
then repaired on the global routes' parasitics, the moved cells are legalized and their nets routed
again, and the database is kept with its routes.

flow/route.tcl routes in detail from that database. DROUTE_END_ITER, when set, stops the router
after that iteration whatever violations remain; a first pass that must reach the GDS uses it, and
the sign-off then lists the violations. ASAP7's technology LEF has no antenna rules, so
check_antennas runs only to show that nothing is found. The routed database is kept only when the
floorplan check passes on it, reserved M7 tracks included.

ECO
---

flow/eco.tcl repairs the routed database in one round for each mode, func first and then
scan_shift, and a last round of func setup where the shift round changed the layout. Each round loads
both corners, extracts parasitics and, where the mode misses (setup or hold in func, hold in shift,
setup in the last round), opens incremental global routing, runs repair_timing, and legalizes the
new and resized cells with every other cell locked in place. Hold is repaired below 12 ps, to 14 ps:
10 ps stay for flat timing at a top, and 2 ps cover the reference register that a two-corner session
picks, which at FF can differ from sign-off's (run 039: 10.2 ps in the flow, 9.1 ps in sign-off). The
shift round holds the nets that the func round listed as setup critical untouched. The wires of every
net that touches a new or changed
cell are removed, global routing closes the increment, and the detailed router routes them again.
A mode that meets its timing leaves the database as it is. The result is kept only when the
floorplan check passes on it.

Final layout
------------

flow/finish.tcl fills every free site with FILLER cells, offering all three threshold voltages since
the placer matches each gap's neighbours, connects
the supplies, and writes the final database, its DEF and its netlist to build/final. Decap cells are
left out, because their metal can break spacing to wires that are already routed. The stage then
extracts parasitics with the kit's one set of rules, writes them as one SPEF, reads it for each
corner and reports timing on them.

The GDS is streamed by KLayout with the platform's layer map and def2stream.py from
OpenROAD-flow-scripts, which keeps every cell as an instance of the kit's GDS. The layer map's LEF
paths count from the DEF's folder, so the map is generated there. The kit ships no layout for its
fake memories, so their cells are allowed to stay empty (GDS_ALLOW_EMPTY = fake.*).

==============  ======================  ======================================  ==================================
Stage           Script                  Reads                                   Writes
==============  ======================  ======================================  ==================================
scan            flow/scan.tcl           the placement                           build/scan/julgoldite_ddc.odb
clock tree      flow/cts.tcl,           the scan chains, both modes' SDC        build/cts/julgoldite_ddc.odb
                flow/shift_hold.tcl
global routing  flow/groute.tcl         the clock trees                         build/groute/julgoldite_ddc.odb
routing         flow/route.tcl          the global routes                       build/route/julgoldite_ddc.odb
ECO             flow/eco.tcl            the routed design, both modes' SDC      build/eco/julgoldite_ddc.odb
final layout    flow/finish.tcl         the ECO's database                      build/final/julgoldite_ddc.odb,
                                                                                .def, .v and .spef
GDS             Makefile (KLayout)      the final DEF                           build/final/julgoldite_ddc.gds
==============  ======================  ======================================  ==================================

``make scan``, ``make cts``, ``make groute``, ``make route``, ``make eco`` and ``make finish`` build a stage and the stages before it,
``make clock-report`` measures the final clock trees, and ``make clean-layout`` removes these
stages' builds. Two reports serve the run records: ``make hold-cells HOLD_CELLS_DB=...`` counts the hold
cells of any stage's database by the unit and kind of the endpoints in their fan-out (memory pin, scan
input, flop data, first synchronizer stage), and ``make port-groups`` gives each port group's setup at
SS and hold at FF on the final layout as the stages read it, in one-corner sessions on sign-off's
parasitics, and from sign-off's own slack lines.

Own checks on the layout
------------------------

The sign-off command judges the layout, its timing and its decks. The project's own scripts cover
what it does not measure, and each has a target that must see it fail on a bad input.

=============================  ==============================================================  ==============================================
Target                         Check                                                           Bad input that must fail
=============================  ==============================================================  ==============================================
constraints-lint               both modes' constraints on the placement: nothing unmatched,    release 1.4's shift constraints; the functional
                               no unconstrained endpoint, a clock at every register's active   constraints with test_mode held at 1
                               edge and memory clock pin, every clock on some register
                               (constraints-lint-final: the same on the final layout)
check-routed                   floorplan targets and no wire on a reserved M7 track            a wire added on a reserved track
scan-shift                     random, all-0 and all-1 patterns through all eight chains at    scan inputs of flops in two chains swapped
                               100 MHz in test mode, in Verilator with the cells' Liberty
                               functions (scripts/scan_shift.sh)
gray-bus                       per Gray pointer bus, launch clock pin to first synchronizer    a first stage moved far from its bus; a 1 ps
                               stage at most 470 ps and the spread across its bits at most     spread limit
                               120 ps at SS, on the extracted layout (scripts/gray_bus.tcl)
slvt-share                     SLVT cells at most 28% of the cells                             a limit of 5%
four-state                     no control output unknown after reset, in Icarus                a control register without its reset
=============================  ==============================================================  ==============================================

``make signoff`` builds every stage from the RTL to the GDS, runs ``signoff run`` on the final layout
in full, and then every own check with its failing case. It keeps going after a failure, so one run
reports everything, and exits non-zero if anything failed.
