Release 1.3, first run: the stream's fill register misses setup at placement
============================================================================

Run 028 is ``make signoff NUM_CORES=12`` on a clean checkout of commit 9816f2a, the first with
HIGH_WATER in the RTL, from an empty build. It was stopped after placement.

Synthesis gave 63,324 cells (Yosys's count; release 1.1 63,631). Placement, before any timing repair,
ended with

.. code-block:: text

   worst slack max -30.19
   tns max -50.90
   worst slack min -11.90
   Design area 15254 um^2 58% utilization.

against +30.59 ps in release 1.1's placement (run 027). The worst path is the one that bounds
release 1.1 too, m_axis_tready (425 ps of input budget) to ``u_frontend.u_stream_out.fill[4]``. It
now passes 12 gates after the input buffer instead of 11, and arrives at 914.7 ps against 850.5 ps.
The high-water compare reads the fill register, and ABC mapped the fill's update, fill + accept -
take with take decided by m_axis_tready, into a longer chain.

Fix (commit a5cc7fb): stream_out forms both next fills ahead, one for a cycle that takes a sample into
the output register and one for a cycle that does not, and take only selects between them. The
function is unchanged, which the frontend unit bench (one to three engines) and sign-off's bench
checked before the next run. Run 029's placement then read +0.17 ps on the same path, to fill[6].
