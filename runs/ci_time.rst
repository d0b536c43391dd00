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
early sign-off. ``.ci/run`` of commit dd30827 on a clean clone with an empty HOME passed in 26.3
minutes at ``CI_THREADS=3``, beside the layout stages of run 026 on twelve threads, so the machine had
no free thread during it. The function runs took 683 s (release 1.1's sources) and 886 s (release
1.2's) with two threads each. The time at ``CI_THREADS=4`` on an idle machine was not measured. The
10.7 minutes above plus a second function run of about the first one's length give an estimate of
about 20 minutes, at the time that CI aims at.
