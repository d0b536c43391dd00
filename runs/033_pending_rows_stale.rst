Release 1.3, sixth run: every check met, and sign-off fails on two pending rows with nothing under them
=======================================================================================================

Run 033 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 5787ab3 from an empty build.
Every stage ran to the GDS and every own check passed and failed on its bad inputs. Sign-off ended

.. code-block:: text

   SIGNOFF FAIL julgoldite_ddc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record
   fail  pending/setup/func/SS: nothing fails under the pending row julgoldite_ddc:slack:setup/func/SS: remove the row
   fail  pending/slew/*: nothing fails under the pending row julgoldite_ddc:electrical:slew/*: remove the row

Every timing and electrical item passed (setup +17.7 ps at SS in func, hold +12.2 ps at FF in func
and +11.7 ps in scan_shift, 0 pins over their slew or capacitance limit); the two failures are the
rows that ``signoff/pending`` kept for run 031's misses. Commit 39a81f3 removes them, and run 034
builds that commit from an empty build again. The stages of run 033 gave the same timing, cell and
wire figures as run 032's at every stage to the ECO round, at twelve threads against eight.
