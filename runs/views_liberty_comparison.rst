Timing views against the block's own timing
===========================================

The timing views of julgoldite_ddc were written by ``make views`` from the final layout of run 011,
one OpenROAD session for each mode and corner with only that corner's libraries loaded, from the
functional and scan-shift constraints without the board's driving cell and load. This record compares
a few of their port arcs at SS and FF with the block's own timing on its final netlist and SPEF. Run
011's detailed routing stopped after one iteration, so the parasitics are those of an unfinished
route, and the figures will move with the next layout.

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
SS      sysref setup           990.81          1,008.12           1,008.12  +17.3
SS      sysref hold            -154.55         -136.92            -136.92   +17.6
SS      s_axil_wdata[0] setup  1,913.86        1,929.49           1,929.49  +15.6
SS      s_axil_wdata[0] hold   -162.81         -146.76            -146.76   +16.1
SS      m_axis_tvalid late     476.38          453.70             452.72    -23.7
SS      m_axis_tvalid early    340.57          358.50             441.31    +100.7
SS      s_axil_rvalid late     380.72          362.59             361.66    -19.1
SS      s_axil_rvalid early    319.91          336.74             352.02    +32.1
FF      sysref setup           997.44          1,008.21           1,008.21  +10.8
FF      sysref hold            -137.08         -125.97            -125.97   +11.1
FF      s_axil_wdata[0] setup  1,903.55        1,913.09           1,913.09  +9.5
FF      s_axil_wdata[0] hold   -127.34         -117.53            -117.53   +9.8
FF      m_axis_tvalid late     293.45          279.47             278.53    -14.9
FF      m_axis_tvalid early    216.57          227.96             273.39    +56.8
FF      s_axil_rvalid late     223.33          212.69             211.72    -11.6
FF      s_axil_rvalid early    192.12          202.23             210.47    +18.4
======  =====================  ==============  =================  ========  ================

All figures are in ps. The input checks of the view equal the block's timing without OCV to 0.01 ps
at both corners, because write_timing_model leaves the SDC's set_timing_derate out. The top derates
the view's delay arcs but not its setup and hold constraints, so an input check into the block is
read 10 to 18 ps better at the top than flat. The late clock-to-output of the view lies within 1 ps
of the block's without OCV, and the top's own late derate brings it back to 1 ps of the
block's with OCV (452.72 ps times 1.05 is 475.36 ps, against 476.38 ps).

The early clock-to-output differs most. The view has one arc for each output and edge, taken from
the output's latest path, and the early analysis reads the smaller of its rise and fall. The latest
path to m_axis_tvalid starts at the second stage of the core reset synchronizer and the earliest at
the stream's valid register, so the view puts the earliest change 101 ps too late at SS and 57 ps
too late at FF. After the top's early derate the view is still 79 ps (SS) and 43 ps (FF) later than
the block's own timing, and hold at the top's registers behind m_axis_tvalid is read that much too
well. On s_axil_rvalid the same gap is 15 ps and 8 ps.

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
