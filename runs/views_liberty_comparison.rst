Timing views against the block's own timing
===========================================

The timing views of julgoldite_ddc were written by ``make views`` from the final layout of run 017,
one OpenROAD session for each mode and corner with only that corner's libraries loaded, from the
functional and scan-shift constraints without the board's driving cell and load. This record compares
a few of their port arcs at SS and FF with the block's own timing on its final netlist and SPEF, as
``make liberty-compare`` writes it (scripts/liberty_compare.tcl and .py, one session for each corner
and side). Run 017's detailed routing stopped after two iterations, so the parasitics are those of an
unfinished route, and the figures will move with the next layout. Run 011's views gave the same
pattern, with the early clock-to-output of m_axis_tvalid 100.7 ps late at SS.

Both sides were timed under the same constraints: core_clk and ctrl_clk with the specification's
periods and uncertainty, propagated, the functional case analysis, a zero input or output delay on
four ports against the clock at the block's pin, 5 fF on the two outputs, and no driving cell. The
block was timed in OpenROAD on the final database with the corner's libraries and the extracted SPEF,
once with the sign-off's derates (5%, and 10% on the memories) and once without. The view was timed
in OpenSTA on a wrapper that holds the block as its Liberty cell. For an input the table gives the
slack at zero input delay, and for an output the arrival, which is the clock-to-output time. The last
column is the view less the block with OCV.

======  =====================  ==============  =================  ========  ================
Corner  Arc                    Block with OCV  Block without OCV  View      View less block
======  =====================  ==============  =================  ========  ================
SS      sysref setup           944.31          964.35             964.35    +20.0
SS      sysref hold            -133.28         -114.66            -114.66   +18.6
SS      s_axil_wdata[0] setup  1,841.43        1,861.81           1,861.81  +20.4
SS      s_axil_wdata[0] hold   -119.98         -101.16            -101.16   +18.8
SS      m_axis_tvalid late     509.54          485.28             484.02    -25.5
SS      m_axis_tvalid early    349.81          368.23             468.44    +118.6
SS      s_axil_rvalid late     399.06          380.06             379.26    -19.8
SS      s_axil_rvalid early    336.73          354.45             369.20    +32.5
FF      sysref setup           976.75          988.74             988.74    +12.0
FF      sysref hold            -118.20         -106.03            -106.03   +12.2
FF      s_axil_wdata[0] setup  1,873.10        1,884.82           1,884.82  +11.7
FF      s_axil_wdata[0] hold   -100.71         -89.43             -89.43    +11.3
FF      m_axis_tvalid late     303.74          289.28             288.06    -15.7
FF      m_axis_tvalid early    213.50          224.74             281.72    +68.2
FF      s_axil_rvalid late     233.77          222.64             221.79    -12.0
FF      s_axil_rvalid early    202.67          213.34             220.43    +17.8
======  =====================  ==============  =================  ========  ================

All figures are in ps. The input checks of the view equal the block's timing without OCV to 0.01 ps
at both corners, because write_timing_model leaves the SDC's set_timing_derate out. The top derates
the view's delay arcs but not its setup and hold constraints, so an input check into the block is
read 11 to 20 ps better at the top than flat. The late clock-to-output of the view lies within 1.3 ps
of the block's without OCV, and the top's own late derate brings it to within 1.3 ps of the block's
with OCV (484.02 ps times 1.05 is 508.22 ps, against 509.54 ps).

The early clock-to-output differs most. The view has one arc for each output and edge, taken from
the output's latest path, and the early analysis reads the smaller of its rise and fall. The latest
path to m_axis_tvalid starts at the second stage of the core reset synchronizer and the earliest at
the stream's valid register, so the view puts the earliest change 118.6 ps too late at SS and 68.2
ps too late at FF. After the top's early derate the view is still 95.2 ps (SS) and 54.1 ps (FF)
later than the block's own timing, and hold at the top's registers behind m_axis_tvalid is read that
much too well. On s_axil_rvalid the same gap is 14.0 ps and 6.7 ps.

Hold at the block's outputs and the input checks into it must therefore be judged by flat timing of
the top, with the block's netlist and SPEF, and not by the views alone. The views remain right for
setup at the outputs, for the clock insertion that the top's tree must match (min_clock_tree_path
and max_clock_tree_path on each clock pin), and for pin capacitance.

A first set of views, written from an SDC that still had the board's set_load of 5 fF, carried that
load twice: every pin capacitance was 5 fF larger, and the clock-to-output tables, indexed by the
external load, were 5 to 35 ps later (m_axis_tvalid +5.8 ps, s_axil_arready +34.4 ps at 0.72 fF).
The view SDC therefore leaves out the board's load as well as its driving cell. The input and output
delays of the SDC do not enter the views, which came out identical with other budgets.

The lane inputs, the reset inputs and the scan-shift views were not compared, and no top-level
placement or routing has read the abstract yet.
