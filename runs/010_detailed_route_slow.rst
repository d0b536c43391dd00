Detailed routing of the first full pass, stopped
================================================

Run D took the floorplan of run 007 (commit 436ccfe's flow, with run 004's tree settings) through
scan, the tree and global routing. Global routing had no overflow and left the upper layers almost
empty:

=====  ===========  ===========  ==========
Layer  Resource     Demand       Usage
=====  ===========  ===========  ==========
M2     600,971      208,216      34.7%
M3     817,801      242,409      29.6%
M4     630,512      90,773       14.4%
M5     665,544      26,052       3.9%
M6     479,591      25,865       5.4%
M7     336,189      0            0.0%
=====  ===========  ===========  ==========

After repair on the global routes, setup was -0.4 ps at SS and hold +9.8 ps at FF, with 16,472 um2
of cells. Detailed routing at eight threads took 50 minutes for its first iteration (pin access and
track assignment before that another 8) and left 18,318 violations, 12,486 of them on M2:

=============  =====  =====  =====  =====  =====  =====  =====
Kind           M1     M2     M3     M4     M5     M6     cuts
=============  =====  =====  =====  =====  =====  =====  =====
eolKeepOut     0      5,745  464    289    24     3      0
Recheck        17     3,648  2,208  380    40     10     0
Short          0      1,796  366    159    18     11     79
Metal spacing  59     406    979    208    52     5      0
EOL            0      891    130    57     7      1      0
Cut spacing    \-     \-     \-     \-     \-     \-     265
=============  =====  =====  =====  =====  =====  =====  =====

One more (a recheck) was on M7.

The second iteration stood at 9,756 violations at 60% after 36 minutes, with 25 GB in use. The run
was stopped there: the tree of this run misses the insertion and skew limits (run 008 mends that),
and a second router of the same size beside it would not have fit in the machine's 47 GB. The
crowding of M2 and M3 while M5 to M7 stayed empty led to the layer adjustments of commit 77a0947
(60% of M2 and 50% of M3 held back in global routing, 15% above), which run 011 uses.
