Runs
====

Each row is one run that was read for a decision. Timing is setup WNS at the
slow corner in the functional mode, with 5% OCV and 25 ps of uncertainty, and
hold WNS at the fast corner, both before the clock tree unless the stage says
otherwise. TNS is the functional-mode setup TNS. Overflow and DRC are blank
where the stage has no global or detailed route.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, revision
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - r01
     - top (own logic)
     - placement trial, no pins, no tree
     - -250 ps, then -16 ps
     -
     -
     -
     -
     - 2,384 um2 (mapped)
     - ``r01_top_trial_placement.rst``
   * - r02
     - partition, base
     - trial synthesis, ideal wires
     - -272 ps, then 0
     -
     -
     -
     -
     -
     - ``r02_partition_rtl_trial.rst``
   * - r03
     - partition, base
     - detailed placement, IR 0.475%
     -
     -
     -
     -
     -
     -
     - ``r03_partition_ir.rst``
   * - r04a
     - partition, base
     - detailed placement, 90.83 x 96.93 um
     - +155.7 ps
     - 0
     - -13.9 ps
     -
     -
     - 3,615.9 um2
     - ``r04_partition_placement.rst``
   * - r04b
     - partition, final
     - detailed placement, 90.83 x 96.93 um
     - +152.5 ps
     - 0
     - -10.1 ps
     -
     -
     - 3,916.2 um2
     - ``r04_partition_placement.rst``
   * - r04c
     - partition, base
     - detailed placement, 88.78 x 94.77 um
     - +145.1 ps
     - 0
     - -12.3 ps
     -
     -
     - 3,620.0 um2
     - ``r04_partition_placement.rst``
   * - r04d
     - partition, final
     - detailed placement, 88.78 x 94.77 um
     - +163.5 ps
     - 0
     - -10.0 ps
     -
     -
     - 3,910.7 um2
     - ``r04_partition_placement.rst``
   * - r05a
     - top, base
     - global placement, 377.78 x 161.85 um
     - +123.8 ps
     - 0
     - -9.2 ps
     -
     -
     - 3,363.8 um2
     - ``r05_top_placement.rst``
   * - r05b
     - top, base
     - detailed placement, 377.78 x 161.85 um
     - +124.9 ps
     - 0
     - -9.2 ps
     -
     -
     - 3,366.0 um2
     - ``r05_top_placement.rst``
   * - r06
     - top, base
     - detailed placement, IR 1.95%, global-route trial
     -
     -
     -
     - 700
     -
     -
     - ``r06_top_ir_and_route_trial.rst``
   * - r07
     - top, base
     - detailed placement, 73 um strip, global-route trial
     - +135.8 ps
     - 0
     - -9.2 ps
     - 0
     -
     -
     - ``r07_top_floorplan_route.rst``
   * - r08
     - partition, base
     - clock tree, global route; detailed route not ended
     - +9.4 ps (route estimate)
     - 0
     - +11.1 ps
     - 0
     - 1 (iteration 39)
     - 4,007.1 um2
     - ``r08_partition_route.rst``
   * - r09
     - top, base
     - clock tree; global route stopped in pin access
     - no violation (flow)
     - 0
     - +12.0 ps
     -
     -
     -
     - ``r09_top_clock_tree.rst``
   * - r10
     - partition, base
     - detailed route, repair tried, GDS, views, whole sign-off
     - +8.1 ps (sign-off, extracted)
     - 0
     - +7.2 ps (sign-off)
     - 0
     - 1 (M3 short)
     - 4,007.1 um2
     - ``r10_partition_finish.rst``
   * - r11
     - top, base
     - clock tree balanced after the build, 2,509 hold buffers
     - +13.5 ps (after the tree)
     - 0
     - +11.8 ps (after the tree)
     -
     -
     -
     - ``r11_top_clock_tree.rst``
   * - r12
     - top, base
     - pin access fixed, clock tree, routing, GDS, whole sign-off
     - met (sign-off, partition views); -66.4 ps (flat timing)
     - 0 (sign-off); -66.4 ps (flat timing)
     - -4.0 ps (sign-off); -16.0 ps (flat timing)
     - 0
     - 0
     -
     - ``r12_top_pin_access_route.rst``
   * - r13
     - partition, base and final; top, base
     - frozen outline, global route (partition); the tree, global route (top)
     - partition -3.4 ps (base), +24.0 ps (final), after global route
     - -3.4 ps (base), 0 (final)
     - +11.7 ps (base), +11.9 ps (final), after global route
     - 0
     -
     - 4,060 um2 (base), 4,437 um2 (final)
     - ``r13_frozen_outline.rst``
   * - r14
     - top, base; partition, base and final
     - detailed route
     - top +30.9 ps (flow, routed)
     - 0 (top)
     - +9.3 ps (top)
     - 0
     - top 0 in 5 iterations; partition base 42 at iteration 21
     - 4,053 um2 (top's own cells)
     - ``r14_frozen_outline_route.rst``
   * - r15
     - partition, base and final; top, base and final
     - sign-off of all four; final partition SIGNOFF PASS
     - partition final +44.9 ps, base -69.0 ps; top final +4.5 ps (sign-off)
     -
     - partition final +3.5 ps, base +5.9 ps; top final -28.5 ps at SS
     - 0
     - 0 on all four (partition base at iteration 7, final 6; tops 6 and 4)
     - 3,939 and 4,298 um2 (partition cells)
     - ``r15_partition_hold_route.rst``
   * - r16
     - partition, base and final; top, final (base rebuilt, not signed off)
     - post-route ECO with clock repair on both partitions and the final top; sign-off of both partitions and the final top
     - partition base +10.4 ps, final +44.9 ps; top final +5.8 ps (sign-off)
     -
     - partition base +10.2 ps, final +3.5 ps; top final -0.7 ps at FF
     - 0
     - 0 after each ECO route (partition base at iteration 8, top final at 4)
     - 3,909 um2 (partition base cells)
     - ``r16_route_eco_clock.rst``
   * - r17
     - top, base and final
     - post-route ECO in two rounds (final top's second round; base top from its tree); sign-off of both tops, flat timing, release bars
     - top base +9.5 ps, final +10.2 ps (sign-off); flat timing base +0.1 ps, final +6.1 ps
     -
     - top base +4.4 ps, final +3.6 ps at FF (sign-off)
     - 0
     - 0 after each ECO route (base top at iteration 5, final top's second round at 5)
     - 4,007 um2 (base top's own cells)
     - ``r17_eco_rounds.rst``
   * - r18
     - both levels, base and final
     - router probes on the routed final top; ``make signoff`` as a pipeline; ``make signoff`` from a clean clone of commit ``bc44981``, in two parts around a machine stop, every sign-off and the checks (the release run)
     - partition base +10.4 ps, final +44.9 ps; top base +16.6 ps, final +9.7 ps (sign-off); flat timing base +8.3 ps, final -5.2 ps
     -
     - partition base +10.2 ps, final +3.5 ps; top base +4.1 ps, final +3.1 ps (sign-off); flat timing base +4.1 ps, final -1.1 ps
     - 0
     - 0 after each route and ECO route
     - 3,909 um2 (partition base cells)
     - ``r18_signoff_time.rst``
   * - r19
     - top, final
     - hold probe on run r18's databases: the estimate after global route against the extraction
     - +10.10 ps (estimate after global route, SS)
     -
     - +2.46 ps at FF on the estimate, -11.78 ps on the extraction
     -
     -
     -
     - ``r19_hold_estimate.rst``
   * - r20
     - top, final
     - trial: hold repair after global route on a lower estimate (0.7 of the layer capacitance), routed and extracted, not finished
     - +12.85 ps (extracted, SS)
     -
     - +5.51 ps at FF, +26.27 ps at SS (extracted; run r18: -11.78 and -20.74 ps)
     -
     - 0 after iteration 4
     - 615 + 530 hold buffers
     - ``r20_hold_trial.rst``
   * - r21
     - both levels, base and final
     - hold guard band in the partition's views, the top's inputs 20 ps late in the flow, hold and clock-pin repair after the top's global route (``grt_repair_top.tcl``); ``make signoff`` from a clean clone of ``ad45937``, stopped at 4 h 45 min in the final top's ECO round
     - partitions: sign-off figures as in run r18; base top -6.49 ps (extraction of the routed top, flow constraints)
     -
     - partitions as in run r18; final top -3.26 ps, base top -9.01 ps at FF (extraction of the routed tops)
     - 0
     - 0 after each top's route
     - final top 1,165 + 578 hold buffers after global route
     - ``r21_closure_run.rst``
   * - r22
     - both levels, base and final
     - a repair session after the top's global route (``grt_hold_top.tcl``); ``make signoff`` from a clean clone of ``e862a8a``, ended at 5 h 22 min by the final top's ECO route (218 markers after a second router call in one session); the final top then finished on ``d7f15cd``, and both tops signed off and both revisions' checks run outside ``make signoff``
     - partitions as in run r18; tops +30.2 ps (base) and +37.3 ps (final) in sign-off; flat timing base -0.3 ps, final +24.9 ps
     -
     - tops +4.7 ps (base) and -3.87 ps (final, one input) in sign-off; flat timing +4.7 and +3.5 ps
     - 0
     - 0 after each top's route and ECO
     - tops: 168 and 317 hold cells after global route; ECO 1,045 (base, ``e862a8a``) and 15 (final, ``d7f15cd``) cells
     - ``r22_grt_session_run.rst``
   * - r23
     - top, base
     - inputs timed 35 ps late in the flow (``885445b``): the base top built again from synthesis to GDS on run r22's base partition, outside ``make signoff``; flat timing run, sign-off not run
     - flat timing +24.7 ps at SS (run r22: -0.3 ps); ECO end +12.06 ps (extraction, flow constraints)
     -
     - flat timing +1.8 ps at FF; ECO end +0.59 ps
     - 0
     - 0 after the route and after each ECO round
     - 295 hold cells after global route; ECO 32 and 2 cells in two rounds
     - ``r23_base_top_inputs.rst``
   * - r24
     - both levels, base and final
     - ``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``64bcf8f``: both partitions signed off; both tops routed; stopped in the tops' first ECO round (final top stopped once on ``DRT-1231``, base top's round routing); tops not signed off, checks not run
     - partition base +2.4 ps, final +44.9 ps (sign-off); tops' extraction before the ECO -2.59 ps (base), +5.18 ps (final), flow constraints
     -
     - partition base +5.9 ps, final +3.5 ps (sign-off); tops' extraction -3.38 ps (base), -6.71 ps (final) at FF
     - 0
     - 0 after each level's route and the partitions' ECO
     - tops: 906 (base) and 171 (final) hold cells in the global route's repair session; ECO round 1: 316 (base) and 4 (final) cells
     - ``r24_signoff_run.rst``
   * - r25
     - both levels, base and final
     - ``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``e7a7bec``: both partitions signed off; both tops routed; base top's first ECO round clean; final top's round stopped on ``DRT-1231`` twice, clean in attempt 3; tops built at 5 h 21 min; stopped at 5 h 56 min in the tops' sign-offs; scan shift and sample-bus stages pass, flat timing and comparison not run
     - partition base +6.8 ps, final +44.9 ps (sign-off); tops' extraction before the ECO -2.94 ps (base), +5.18 ps (final), after the base top's round +15.31 ps, flow constraints
     -
     - partition base +5.9 ps, final +3.5 ps (sign-off); tops' extraction -5.71 ps (base), -6.71 ps (final) at FF, after the base top's round +2.94 ps
     - 0
     - 0 after each level's route, the partitions' ECO and the base top's ECO; the final top's ECO route carried 150 to 170 markers
     - tops: 98 (base) and 171 (final) hold cells in the global route's repair session; ECO round 1: 48 (base) and 5 (final) cells
     - ``r25_signoff_run.rst``
   * - r26
     - both levels, base and final
     - ``make signoff SIGNOFF_RECORD=1`` in three parts, with the period controller and queue change (``5365c22``): both partitions signed off; both tops routed; the final top's first ECO round stopped once on ``DRT-1231``; stopped at 00:38 UTC in the tops' ECO, tops not signed off, checks not run
     - partition base +6.8 ps, final +44.9 ps (sign-off, as in run r25); final top +9.67 ps after global route, flow's estimate
     -
     - partition base +5.9 ps, final +3.5 ps (sign-off); final top -13.41 ps at FF on the extraction before its ECO
     - 0
     - 0 after each level's route
     - final top: 95 hold cells in the global route's repair session
     - ``r26_signoff_run.rst``
   * - r27
     - both levels, base and final
     - ``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``342a785``, one call, 6 h 46 min, exit status 0: **SIGNOFF PASS** on both partitions and both tops; floorplan check, scan shift, sample-bus stages, clock reports, flat timing of both revisions and the revision comparison pass; the final top's first ECO attempt stopped on ``DRT-1231``, attempt 2 clean; both tops' second ECO round passes through
     - sign-off: partition base +6.8 ps, final +44.9 ps (as in run r25); top base +48.9 ps, final +45.9 ps; flat timing base +17.0 ps, final +44.5 ps
     -
     - sign-off: partition base +5.9 ps, final +3.5 ps; top base +1.9 ps, final +3.2 ps at FF; flat timing base +1.9 ps, final +3.2 ps; tops' extraction before the ECO +0.77 ps (base), -13.41 ps (final, ``u_ram_odd`` ``addr_in[0]``)
     - 0
     - 0 after each level's route and ECO; DRC 0 on all four
     - tops: 2,016 (base) and 95 (final) hold cells in the global route's repair session; ECO round 1: 42 (base) and 16 (final) cells
     - ``r27_signoff_run.rst``
   * - r28
     - both levels, base and final
     - ``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``a0353b6``, started 14:20 UTC: base partition routed (0 markers), final partition in its detailed route; both tops placed; killed at 16:28 (2 h 07 min) when the kernel ended the base partition's ECO session (11.8 GB) for lack of memory, with run r27's record and release sign-offs running beside it; nothing signed off, none of the run's new flow changes reached
     -
     -
     -
     -
     -
     -
     - (this row only)
