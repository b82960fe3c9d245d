Run r26: the period controller and queue change through make signoff
======================================================================

Run r26 carried the estimate start limit, the ``EST_CYCLES`` load and the
``cfg_ready`` reset gate (commit ``5365c22``, top-level files only) into a
``make signoff SIGNOFF_RECORD=1``. It signed off both partitions, routed
both tops, and was stopped at 00:38 UTC in the tops' post-route ECO, before
their sign-offs, flat timing and the revision comparison.

How it ran
----------

Three parts in one clone with an empty ``build/`` at the start:

* 18:41 UTC: ``make -j 8 signoff-part-base signoff-part-final
  SIGNOFF_RECORD=1`` of ``13af4fd``; from 20:02 the tops' synthesis and
  placement (``make synth-top place-top``) ran beside it with the three RTL
  files of ``5365c22`` in place.
* 20:47: that make was stopped in the partitions' ECO and finish, the clone
  was fast-forwarded to ``1ccb866`` and ``make signoff SIGNOFF_RECORD=1``
  started. Make found the tops' synthesis and placement unchanged and redid
  the interrupted partition steps.
* 21:41 and 22:02: fast-forwards to ``1e2d606`` and ``9294ce9``, which
  change no build step's input (checks, testbench and documents only).

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Base
     - Final
   * - Partition ECO
     - as in run r25: 1 clock branch split, setup -69.90 ps repaired to
       +8.61 ps, hold +5.88 ps at FF; round 2 passes through
     - passes through (setup +45.12 ps, hold +3.48 ps at FF)
   * - Partition sign-off
     - **SIGNOFF PASS**, 21:48 to 22:34
     - **SIGNOFF PASS** (28 checks), 20:57 to 21:35
   * - Top after global route and its hold session
     -
     - 95 hold cells; setup +9.67 ps, hold +10.18 ps at FF on the flow's
       estimate
   * - Top detailed route (14 threads, on the lock)
     - 4,206 s, 0 markers
     - 4,559 s, 0 markers, peak 23.8 GB
   * - Top ECO round 1
     - not reached its route when stopped
     - hold -13.41 ps at FF before; ``DRT-1231`` in attempt 1
       (``u_tap_input/beat_data_q[337]`` SE, a net the round did not
       change); attempt 2 was routing when the run was stopped

The routes took longer than in run r25 (44 and 47 min) because the
testbench, mutant draws and floorplan checks of the same change ran beside
them. Not run: the tops' sign-offs, the floorplan check on the final
databases in ``make signoff``, flat timing, clock reports, scan and
sample-bus checks of the tops, and the revision comparison.
