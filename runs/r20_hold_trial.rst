Trial: hold repair after global route on a lower estimate, final top
====================================================================

Run r19 found that the estimate after global route makes the top's lone
wires slower than the extraction, so that the repair there leaves hold
misses that each top's post-route ECO round (46 to 54 minutes on the
router's lock) has to mend. This run tries the remedy that it names on the
final top of run r18, in a build folder of its own. No flow file was
changed: the trial's hook (``flow/scripts/hold_trial_grt.tcl``), its
extraction and slew check (``hold_trial_extract.tcl``,
``hold_trial_slew.tcl``) and ``scripts/hold_trial.sh``, which runs them in
order on a copied build folder, are used by no flow step.

The trial
---------

From the final top's ``4_cts.odb`` of run r18, ORFS's global route step
(``do-5_1_grt``, 8 threads) ran with one hook added after its own repairs
(``POST_GLOBAL_ROUTE_TCL``, which the flow does not set):

- set the layer capacitance of M2 to M7 to 0.7 of the top's setup
  (``timing_setup_top.tcl`` over the platform's values), the lower estimate
  of run r19, and estimate the parasitics from the global route again;
- ``repair_timing -hold -hold_margin 0 -setup_margin 0``;
- detailed placement of the new cells, with an incremental global route
  around it;
- the flow's layer setup again, and its estimate.

The step's own repair came out as in run r18 (595 endpoints, 615 hold
buffers, worst hold +11.74 ps and setup +10.21 ps on its estimate). On the
lower estimate the design then read hold -49.47 ps on 352 endpoints; the
hook added 530 hold buffers, and the flow's estimate read setup +10.21 ps
and hold +11.74 ps after it, as before. Then the detailed route at 14
threads (``do-5_2_route`` and the fill), beside a CI run: clean after 5
iterations in 42 min 41 s, peak 23.6 GB, against 53 min 32 s and 23.8 GB
in run r18. The routed top was extracted as the post-route ECO does (a
session of its own with the layer setup's via resistances and the kit's
extraction rules), and ``make hold-probe-top`` (``HOLD_PROBE_MODE=routed``)
read it.

Result
------

.. list-table::
   :header-rows: 1

   * - Routed final top, extracted
     - Run r18 (flow as committed)
     - Trial
   * - Worst hold, SS
     - -20.74 ps
     - +26.27 ps
   * - Worst hold, FF
     - -11.78 ps
     - +5.51 ps (a scan input of ``u_pass_fanout``)
   * - Worst setup, SS
     - +15.21 ps
     - +12.85 ps
   * - Cells added after the tree
     - 615 hold buffers at global route
     - 615 + 530
   * - Slew and clock pins on the extraction
     - 12 slew violators, two clock pins at 71.7 ps
     - no violator printed by ``report_check_types -max_slew
       -max_capacitance -violators``; worst register clock pin 68.3 ps at
       SS, ``u_bisection/psum_q[139]/CLK``, the pin of run r18's

Every hold miss that the ECO round of run r18 repaired is gone on the
extraction, at the cost of 530 hold buffers (2% of the top's 27,227 cells)
and 2.4 ps of setup. The round would still route, though: the clock
leaf that routing stretches past the ECO's 60 ps clock-pin limit at
``u_bisection`` is there again (68.3 ps against 71.7 ps in run r18), and
the ECO moves such pins to the next leaf, which needs the router. Letting
the tops' ECO pass through needs that leaf fixed before routing too. The
slew count above comes from the command that the ECO counts its slew and
capacitance violators with (12 and 0 on run r18's top), in the same session
setup.

What was not done: the trial's top has not been finished, signed off or
timed flat, and the base top was not tried. Making it the flow's needs the
hook in ``flow/scripts`` with its scale and margin as settings, and a whole
``make signoff`` from a clean checkout to judge it.
