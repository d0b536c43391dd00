Release 1.6 with the stop bench
===============================

Run 046 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 78b8402 from an empty build,
then ``make signoff-release NUM_CORES=6`` on the same build, started once the sign-off run of
``make signoff`` had ended and run beside the own checks. Commit 78b8402 is release 1.6 (commit
bf10b2a) with the stop bench, ``make stop-bench`` in CI and the own checks, and the planted fault
engine_steps_kept_at_stop in the sign-off configuration; no RTL, constraint or flow file changed.

.. code-block:: text

   SIGNOFF PASS julgoldite_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record   (make signoff)
   SIGNOFF PASS julgoldite_ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (signoff run --release)
   PASS  faults       5 of 5 items passed, 127 s                                                    (make signoff)
   PASS  faults       5 of 5 items passed, 283 s                                                    (signoff run --release)

Sign-off's figures equal run 045's to the last digit (power 89.265 mW, setup
+32.1 ps at SS, hold +14.2 ps at FF, 63,992 synthesized cells, 10,684 um2 of cells, wire length
3.4356e+05 um), and ``signoff run --record`` left ``signoff.csv`` unchanged.

Sign-off's mutant check, with the stop bench counted beside the main bench, kept run 045's three
survivors (the link registers' read data loaded on writes, the farrow's sequence step without the
core reset, and the sample path's held multiframe start), which the verification plan shows to change
no port; by the main bench alone it caught 29 of 30 and 18 of 20. Coverage by the main bench alone is
99.2% of lines and 98.5% of branches. The fault check planted engine_steps_kept_at_stop, and ``make
stop-bench`` failed on the copy and passed on the clean one.

Every own check of ``make signoff`` passed and each failed on its bad inputs (the same 23 failing
cases as run 045); ``make stop-bench``, new among them, passed with the last sample 11, 4, 9, 11, 5
and 4 cycles before SYNC~ fell at its six stops, 4,509 samples and no mismatch.

``.ci/run`` of commit 44d35ae (commit 78b8402 with documents) passed on a clean clone with an empty
HOME at ``CI_THREADS=3`` in 1,440 s (24.0 minutes), beside this run's layout stages on twelve
threads. Its function checks ended 1,179 s after they started, with the stop bench run beside the
main bench for every mutant; the time on an idle machine was not measured.
