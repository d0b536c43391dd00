CI time: the early sign-off takes the function checks' threads
==============================================================

``.ci/run`` of commit 44f80b6 ran on a clean clone with an empty HOME at ``CI_THREADS=4`` and passed
in 644 seconds (10.7 minutes), with the layout run 023 beside it on eleven threads (synthesis to
global routing, most of it on one thread). Per step, in seconds from the start of ``.ci/run`` (package
install and tool checks took 4):

==============================================  =========  ==========================================
Step                                            Ends at s  Threads
==============================================  =========  ==========================================
synthesis                                       75         1
floorplan                                       88         1
power grid                                      125        1
placement                                       513        1 (388 s)
``make function``: lock, design (5 s), bench    180        3
(176 s), coverage (177 s), mutants (519 s)      524
four-state and its failing case                 531        1
early sign-off on the placed database           644        3 (112 s)
floorplan check and its three failing cases     558        1, beside the early sign-off
==============================================  =========  ==========================================

Cause of the earlier figure. Commit 869d7e8's ``make -j 2 ci`` gave the flow one thread for every
step after the function checks, so the early sign-off (placement, constraint and exception checks)
ran on one thread once the function checks were done, and the four-state check ran in the flow's
queue. Now ``make ci`` runs the flow to placement beside the function checks, then a second make
runs the four-state checks, the early sign-off at ``EARLY_JOBS`` (three threads at ``CI_THREADS=4``)
and the floorplan check. Every check of commit 869d7e8's CI is still run.

Not measured: commit 869d7e8's ``.ci/run`` on this machine. Its 28.6 minutes were measured on the
machine that this one replaced, where placement alone took about 13 minutes on one thread against
6.5 here, so part of the difference is the machine and is not separated from the change above.

Release 1.2's function checks
-----------------------------

From commit dd30827 on, ``make ci`` also runs the function checks on release 1.2's patched sources
(``make function-eco1``: lock, design, bench, coverage and mutants of the ECO configuration) after the
early sign-off. ``.ci/run`` of commit dd30827 passed in 26.3 minutes at ``CI_THREADS=3`` beside the
layout stages of run 026 on twelve threads.

``.ci/run`` of commit cd93707 ran on a clean clone with an empty HOME at ``CI_THREADS=4`` on an
otherwise idle machine (no layout run, no other job), and passed in 1,406 seconds (23.4 minutes). Per
step, in seconds from the start of ``.ci/run`` (package install and tool checks took 4):

==============================================  =========  =========  ==========================
Step                                            Starts at  Ends at s  Threads
==============================================  =========  =========  ==========================
synthesis                                       4          88         1
floorplan                                       88         105        1
power grid                                      105        150        1
placement                                       150        645        1
``make function`` (release 1.1): bench 299 s,   4          643        3
coverage 303 s, mutants 638 s
four-state and its failing case                 644        647        1
early sign-off on the placed database           647        787        3
floorplan check and its three failing cases     787        826        1
``make function-eco1`` (release 1.2): bench     647        1,405      3
362 s, coverage 363 s, mutants 758 s
==============================================  =========  =========  ==========================

The two function runs lie in series on the critical path (643 s and 758 s), and each is set by its
bench's two longest runs (lane_slow and test_mode, about 200 s after a 90 s Verilator build) and by
the mutant draw, about 50 mutants with a proof and a bench run each. The flow to placement ends with
the first function run, so no thread waits in the first 645 s. After it, the early sign-off and the
second function run overlap for 140 s on six threads, two more than ``CI_THREADS``, and the second
function run then has three of the four threads for 580 s.

Not brought to 20 minutes. The work itself is about 5,300 thread-seconds (2,580 in the first 645 s,
2,270 for the second function run, 460 for the early sign-off and the floorplan checks), which is 22
minutes on four threads packed without a gap. The measured 23.4 minutes lie 1.3 minutes above that,
so another order of the same steps could gain at most that much, and ``make ci`` was not changed. The
time falls only with less work, and every check is kept: both releases' sources are checked in full
as long as both configurations stand. Commit 3f04de4 adds the two bench cases to release 1.2's
high_water run (0.3 s more simulation in each of its runs), and its ``.ci/run`` was not timed. With one sign-off configuration again, CI runs the function
checks once, which removes the 758 s run.

Release 1.3
-----------

With the ECO configuration gone, CI runs the function checks once. ``.ci/run`` on a clean copy of
commit c7a9f1c with an empty HOME and ``CI_THREADS=4`` ended with status 0 after 648 s (10.8
minutes). A ``signoff run --early`` of three threads ran beside it for about two minutes, so the
machine was not idle throughout, and the per-step table above was not measured again.

``.ci/run`` on a clean copy of commit 39a81f3 (release 1.3's RTL freeze at 5787ab3) with an empty
HOME and ``CI_THREADS=3`` ended with status 0 after 945 s (15.8 minutes), beside the layout and
sign-off of run 034 on twelve threads for all of that time. The per-step table was not measured
again, and no run of this commit on an idle machine was made.

Release 1.4
-----------

``.ci/run`` of commit fa708ed (release 1.4's flow and RTL of commit b7bacfd, with one more run record)
ran on a clean clone with an empty HOME at ``CI_THREADS=4`` after run 037 had ended, and passed in
902 seconds (15.0 minutes). The machine was otherwise idle but for ``make view-diff`` (two threads)
and the layout picture (one thread) of run 037 in the first minutes. The early sign-off ended SIGNOFF
PARTIAL with its five checks passed, as it must, and the floorplan check failed on its bad inputs.

Release 1.5
-----------

``.ci/run`` of commit 2f90df0 (release 1.5's flow of commit 4ff614a, with its records) ran on a clean
clone with an empty HOME at ``CI_THREADS=4`` on an otherwise idle machine, after run 042 had ended,
and passed in 894 seconds (14.9 minutes). It now also runs the constraints lint of both modes on the
placed database and its two failing cases (release 1.4's shift constraints, and the functional
constraints with test_mode held at 1), four OpenROAD sessions on three threads each, which ran beside
the early sign-off once the function checks were done. The early sign-off ended SIGNOFF PARTIAL with its five checks passed, as it
must, and the floorplan check and the constraints lint failed on their bad inputs. The per-step table
was not measured again.

Release 1.6
-----------

``.ci/run`` of commit 0b5a21f (release 1.6's flow and RTL) ran on a clean clone with an empty HOME at
``CI_THREADS=3`` beside the layout stages of run 044 on twelve threads, and passed in 883 seconds
(14.7 minutes). It now also builds and runs the link's unit bench (61 link starts) and the bench's two
failing cases, three Verilator builds of four threads each, after the four-state check. The early
sign-off ended SIGNOFF PARTIAL with its five checks passed, as it must. The per-step table was not
measured again, and the time on an idle machine at four threads was not measured.

``.ci/run`` of commit 44d35ae (release 1.6 with the stop bench) ran on a clean clone with an empty
HOME at ``CI_THREADS=3`` beside the layout stages of run 046 on twelve threads, and passed in 1,440
seconds (24.0 minutes). The function checks, on two threads, ended with their mutant check 1,179 s
after they started, since sign-off runs the stop bench beside the main bench for every mutant and for
coverage; ``make stop-bench`` follows the link bench (one Verilator build of the whole design and a
3 s run). The
per-step table was not measured again, and the time on an idle machine was not measured.
