Timing views against the block's own timing
===========================================

The timing views of julgoldite_ddc were written by ``make views`` from the final layout of run 020,
one OpenROAD session for each mode and corner with only that corner's libraries loaded, from the
functional and scan-shift constraints without the board's driving cell and load. This record compares
a few of their port arcs at SS and FF with the block's own timing on its final netlist and SPEF, as
``make liberty-compare`` writes it (scripts/liberty_compare.tcl and .py, one session for each corner
and side). Run 020's detailed routing converged to zero violations. The views of run 011 and of run
017 (whose routing was unfinished) gave the same pattern, with the early clock-to-output of
m_axis_tvalid 100.7 and 118.6 ps late at SS.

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
SS      sysref setup           956.70          977.40             977.40    +20.7
SS      sysref hold            -147.00         -127.72            -127.72   +19.3
SS      s_axil_wdata[0] setup  1,840.34        1,860.62           1,860.62  +20.3
SS      s_axil_wdata[0] hold   -118.35         -99.62             -99.62    +18.7
SS      m_axis_tvalid late     524.86          499.86             498.50    -26.4
SS      m_axis_tvalid early    358.67          377.55             482.73    +124.1
SS      s_axil_rvalid late     398.32          379.35             378.54    -19.8
SS      s_axil_rvalid early    335.70          353.37             368.26    +32.6
FF      sysref setup           986.18          998.66             998.66    +12.5
FF      sysref hold            -128.72         -116.05            -116.05   +12.7
FF      s_axil_wdata[0] setup  1,872.22        1,883.83           1,883.83  +11.6
FF      s_axil_wdata[0] hold   -99.24          -88.05             -88.05    +11.2
FF      m_axis_tvalid late     315.70          300.67             299.38    -16.3
FF      m_axis_tvalid early    220.97          232.60             292.99    +72.0
FF      s_axil_rvalid late     232.84          221.75             220.89    -12.0
FF      s_axil_rvalid early    201.60          212.21             219.50    +17.9
======  =====================  ==============  =================  ========  ================

All figures are in ps. The input checks of the view equal the block's timing without OCV to 0.01 ps
at both corners, because write_timing_model leaves the SDC's set_timing_derate out. The top derates
the view's delay arcs but not its setup and hold constraints, so an input check into the block is
read 11 to 21 ps better at the top than flat. The late clock-to-output of the view lies within 1.4 ps
of the block's without OCV, and the top's own late derate brings it to within 1.5 ps of the block's
with OCV (498.50 ps times 1.05 is 523.43 ps, against 524.86 ps).

The early clock-to-output differs most. The view has one arc for each output and edge, taken from
the output's latest path, and the early analysis reads the smaller of its rise and fall. The latest
path to m_axis_tvalid starts at the second stage of the core reset synchronizer and the earliest at
the stream's valid register, so the view puts the earliest change 124.1 ps too late at SS and 72.0
ps too late at FF. After the top's early derate the view is still 99.9 ps (SS) and 57.4 ps (FF)
later than the block's own timing, and hold at the top's registers behind m_axis_tvalid is read that
much too well. On s_axil_rvalid the same gap is 14.1 ps and 6.9 ps.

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
