The base top again, with the inputs timed 35 ps late in the flow
================================================================

Run r22's base revision missed flat timing by 0.3 ps at SS on
``cfg_data[46]``, whose port reference came 29.9 ps after the top's own,
where the top's flow timed the inputs 20 ps late. Commit ``885445b`` times
them 35 ps late. This run builds the base top again on that commit, on run
r22's routed base partition, and runs flat timing on the result.

How it ran
----------

A clean clone of ``885445b`` (``/work/r23``) with its own ``build/`` (a
link to ``/var/cache/datong-foe/r23_build``), into which run r22's base
partition results were linked. ``make REV=base <top>/base/6_final.gds``
built the base top from synthesis to GDS with every partition file taken
as it is (``-o``); then ``make REV=base flat-timing clock-report-top``,
and sign-off of the top. Log ``/var/cache/datong-foe/r23.log``. The ECO
stage of ``885445b`` is that of ``d7f15cd``: it reads the constraints
before the extraction (the reference register fix, ``6d4bb77``, came
later).

Build
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures (the step's log)
   * - Placement (global, detailed)
     - 329 s, 196 s
     -
   * - Clock tree
     - 272 s
     -
   * - Global route, hook
     - 1,162 s with the session below
     - 438 hold cells on 0.7 of the capacitance; 1 clock branch and 14 clock pins over 52 ps mended; then setup -14.62 ps, hold -14.53 ps at FF on the flow's estimate
   * - Global route, repair session
     - 329 s
     - routed again: setup -15.55 ps at SS; at its end setup +9.99 ps, hold +12.01 ps at FF, 295 hold cells, 2 slew violators on the estimate
   * - Detailed route
     - 2,753 s (45 min 36 s, 24.3 GB)
     - 0 markers

ECO
---

The routed top's extraction, the first round's ``before``::

   route eco: before: setup slow +1.44 ps, setup fast +158.04 ps, hold slow +16.78 ps, hold fast -4.98 ps, 10 max slew and 0 max capacitance violators

against run r22's base top (inputs 20 ps late): setup -0.68 ps, hold
-7.54 ps, 2 slew violators. The hold misses are in the weight table
(``u_funnel/coarse_q[120]`` -4.98 ps, ``pair_q[253]`` SI -1.60 ps,
``coarse_q[114]`` -0.08 ps). Round 1 moved two clock pins of
``u_part_bus/g_part[3].wdata_q`` to another leaf, added 32 cells and
resized 17, took the wiring off 73 nets, and routed in 2,483 s (1,263, 185,
167, 4, 1, 0 markers; no router stop)::

   route eco: after: setup slow +12.11 ps, setup fast +158.69 ps, hold slow +15.52 ps, hold fast -0.10 ps, 0 max slew and 0 max capacitance violators

Round 2 found ``u_weight_table/u_funnel/coarse_q[116]`` at -0.10 ps, an
endpoint that round 1 had not seen missing, added 2 hold cells and routed
the whole die again.
Round 2 routed in about 37 minutes (99, 93, 93, 3, 3, 0 markers) and
ended at setup +12.06 ps at SS and hold +0.59 ps at FF (flow constraints,
its own extraction); the route repair found 0 markers, and the step wrote
the GDS at 19:48:49 UTC, 2 h 59 min after the build started.

Flat timing
-----------

``make REV=base flat-timing`` on the built top and run r22's base
partition (summary ``build/flat_timing/base/summary.txt`` of the run's
tree)::

   corner   mode   setup_wns_ps  hold_wns_ps  result
   slow     func   24.7          20.6         pass
   fast     func   178.6         1.8          pass
   typical  func   125.8         11.1         pass
   (shift mode: the same hold figures, setup above 2,500 ps, pass)
   flat_timing: PASS

Run r22's base revision read -0.3 ps of setup at SS; at 35 ps the flow
repairs the input paths far enough. The top's registers' mean clock
arrival at SS is 621.9 ps and the partitions' 644.0 ps (run r22: 612.5 and
653.1 ps): weighted by their 4,829 and 11,588 registers, flat timing's
reference comes about 15.6 ps after the top's own, inside the 35 ps. The
gap moves from one build of the tree to the next by more than the 20 ps
that the flow had allowed.

What was not run
----------------

The top's sign-off was stopped as it started, so that the work could be
recorded: this base top is not signed off, and its hold at FF in
sign-off is not known (its ECO read the constraints before the
extraction). The final top was not built again on ``885445b``. No
``make signoff`` from a clean checkout has used ``885445b`` or
``6d4bb77``.
