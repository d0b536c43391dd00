Scan chains ordered by clock leaf
=================================

Hold repair after the tree of run 004's settings inserted 10,671 buffers for 7,194 endpoints. Walking
back from every input pin through the inserted buffers put 6,993 of them on scan inputs, 1,019 on
macro inputs and 241 on flop data pins. The chains were stitched by location before the tree, so
neighbours in a chain often hang on different leaf buffers, and the OCV derate on their separate
clock paths (about 23 ps at FF) exceeds the clock-to-output of the launching flop.

flow/scan_order.tcl now walks each chain segment between lockup latches again right after the tree:
flops on one leaf net follow each other, leaf groups are visited nearest first, and each segment keeps
its first and last flop, so the latches, the ports and the rule on synchronizer first stages hold.
Run on the scan database and tree of run 004's settings at four threads (commit ebc67ba's
scan_order.tcl in that tree stage):

=================================================  ==========  ==========
Figure                                             Before      After
=================================================  ==========  ==========
scan paths between different leaf nets             7,818       1,641
endpoints under 0 ps hold slack before repair      2,371       1,320
of them scan inputs                                1,242       222
endpoints with hold violations seen by repair      7,194       2,639
hold buffers inserted                              10,671      5,448
cell area after repair                             16,443 um2  16,062 um2
setup WNS (SS) after repair                        +0.2 ps     +1.8 ps
hold WNS (FF) after repair                         +8.4 ps     +8.4 ps
=================================================  ==========  ==========
