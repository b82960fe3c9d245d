Closure ahead of routing, and a whole ``make signoff`` in one call
=================================================================

Run r18, the release run, left three things open: flat timing of the final
revision (setup -5.2 ps at SS on ``cfg_data[9]``, hold -1.1 ps at FF on
``u_part0/cfg_wdata[7]``), the tops' post-route ECO rounds, which repaired
hold and a stretched clock leaf on the router's lock (46 to 54 minutes each),
and a ``make signoff`` that had never run from start to end in one call. This
run traces the flat-timing misses, moves the ECO's work ahead of the detailed
route, and runs ``make signoff`` from a clean clone.

Flat hold at FF: the views carry no OCV
---------------------------------------

Flat timing of run r18 (``build/flat_timing/final/func_fast/hold_paths.rpt``)
and the top's sign-off on the partition's views (``timing/func/FF/sta.tsv``)
read the same path, ``u_part_bus/g_part[0].wdata_q[7]`` into
``u_part0/cfg_wdata[7]`` and on to ``u_part0/u_regs/wdata_q[7]``:

.. list-table::
   :header-rows: 1

   * - Reading
     - Hold slack at FF
   * - Top sign-off, partition as its view
     - +13.0 ps
   * - Flat timing, both netlists and SPEF
     - -1.1 ps
   * - Flow's estimate after global route (run r18's ``5_1_grt.odb``,
       routed again in a probe session)
     - +19.2 ps

In flat timing the launch register is clocked at 345.3 ps and the capture
register inside the partition at 458.8 ps; the data crosses the partition's
input through two of its hold cells and its input buffer (73 ps from the
pin to ``D``). ``write_timing_model`` leaves the derates out (run r15), so
the view's hold arc has neither the 5% late derate on the partition's own
clock tree nor the 5% early derate on that input path, which flat timing
applies: 5% of about 280 ps is the 14.1 ps between the two readings. The
partition's own input margin (``set_input_delay -min -10`` in its flow
constraints) does not cover this path, since the top's bus register
launches 113 ps before the partition's register and the top relies on the
partition's hold cells, which only the view's arc accounts for.

The fix is a hold guard band in the views themselves (``abstract.tcl``): each
view adds 5% of its corner's longest tree path (299, 227 and 190 ps at slow,
typical and fast, from the views' ``max_clock_tree_path``) and of up to 150,
120 and 100 ps of input path, rounded up, to every hold check: 23, 18 and
15 ps. The setup checks are left as written. Both the top's flow and its
sign-off read these views, so the top repairs and signs off hold on the
partition's inputs with the OCV counted. Written from run r18's final
partition, the three views differ from run r18's in exactly the 1,112 hold
values of each (556 inputs, rise and fall), and the slow session's LEF
check still passes.

A first attempt put the margin into the top's repair as hold uncertainty at
the partitions' clock pins (``set_clock_uncertainty -hold`` on
``u_part*/clk``). The repair found 352 endpoints with and without it, so the
timer does not apply a pin's uncertainty to a block's check arcs, and the
attempt was dropped.

Flat setup at SS: the port reference
------------------------------------

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). At the top the partitions are abstracts and only its
4,829 registers count (626.1 ps at SS in run r18); flat timing also counts
the partitions' 13,764 registers, clocked later on average (645.1 ps), and
its reference arrived 15.0 ps after the top's. An input path that the top
met by 9.74 ps missed flat timing by 5.2 ps. The top's flow constraints now
time each input's latest arrival 20 ps after its budget (``flat_gap`` in
``foe_top_flow.sdc``); the earliest arrivals keep the budget's minimum, since
the later reference only helps hold on inputs, and the sign-off constraints
keep the specification's budgets.

The ECO's work before the detailed route
----------------------------------------

``flow/scripts/grt_repair_top.tcl`` is the top's ``POST_GLOBAL_ROUTE_TCL``:

- hold on 0.7 of each layer's capacitance to a 0 ps margin, run r20's trial,
  now a flow step with its scale and margin as settings
  (``GRT_HOLD_CAP_SCALE``, ``GRT_HOLD_MARGIN``);
- then the post-route ECO's clock repair (``eco_clock.tcl``, the same limits)
  on the flow's estimate: registers whose clock pin slew is over 60 ps move
  to the nearest leaf of their clock and phase, and branch nets with over
  35 ps of wire are split.

Probed in a session on run r18's final ``5_1_grt.odb`` (``make
grt-repair-probe-top``, ``flow/scripts/grt_repair_probe.tcl``), three
behaviours of the tools shaped the script:

- Any ``repair_timing`` after the clock change stopped with ``EST-0104``
  (inconsistent parasitics state), with the change made inside an incremental
  global route and also with the nets routed again from scratch; so the clock
  repair comes last. A moved register keeps a leaf whose driver switches
  within the ECO's 30 ps window of its own.
- A ``repair_timing`` opened inside ``global_route -start_incremental``
  stops with the same error; the repair keeps its own incremental route, and
  the placement of its new cells gets one of its own.
- Setting the capacitance at each corner alone (``est::set_layer_rc_cmd``)
  read hold -19.09 ps at SS where ``set_layer_rc`` gave -50.11 ps, so the
  script scales through ``set_layer_rc``.

Then the flow's global route step (``do-5_1_grt``, 8 threads) ran on run
r18's final ``4_cts.odb`` with the new views and the hook, in a build folder
of its own:

.. list-table::
   :header-rows: 1

   * - Final top, global route step
     - Run r18
     - With the views' guard band and the hook
   * - Flow's repair: hold endpoints, hold buffers
     - 595, 615
     - 633, 1,101
   * - Flow's estimate after its repair: setup SS, hold SS, hold FF
     - +10.21, +12.01, +11.74 ps
     - +9.63, +12.01, +11.80 ps
   * - Lower estimate (0.7): setup SS, hold SS, hold FF
     -
     - +21.78, -49.47, -37.60 ps; 352 endpoints
   * - Hook's hold repair
     -
     - 530 hold buffers; lower estimate after it: hold +13.47 ps at SS,
       +0.01 ps at FF
   * - Clock pins over 60 ps on the flow's estimate
     -
     - ``u_bisection/psum_q[139]`` 86.4 ps and ``psum_q[138]`` 86.2 ps,
       moved from ``clknet_leaf_30`` to ``clknet_leaf_27`` of
       ``u_bisection/gated_clk``, 9.5 and 11.2 um from its driver
   * - Flow's estimate at the end: setup SS, hold SS, hold FF
     - +10.21, +12.01, +11.74 ps
     - +9.63, +30.69, +11.80 ps
   * - Step time
     - 623 s
     - 867 s beside the clean run below (the hook 215 s)

The 486 hold buffers more in the flow's own repair are the guard band's:
with the flow's 12 ps hold margin on top of it, every partition input within
27 ps of its view's hold check at FF on the estimate is repaired. On run
r18's routed final top, the sign-off read 286 partition inputs within 25 ps
of their hold check at FF, and of the 144 within 20 ps, 122 were sample-bus
inputs of ``u_part0``. That trial top was not routed, since the clean run
below held the machine's memory.

Checks beside the sign-offs
---------------------------

Each revision's checks now start once both tops are built (no top router
runs after that), at a lower priority beside the tops' sign-offs, instead of
after their own top's sign-off. In run r18 they ran for 50 minutes after the
sign-offs.

The clean run
-------------

``make signoff SIGNOFF_RECORD=1`` ran in a clean clone of commit ``ad45937``
with an empty ``build/``, started at 02:24:05 UTC, and was stopped at
07:09 (4 h 45 min), in the final top's first ECO round, at the end of the
machine time it had; no top was finished or signed off in it. Times from
``build/signoff/times.txt`` and each level's ``step_times.txt`` (seconds):

.. list-table::
   :header-rows: 1

   * - Part of the pipeline
     - Base
     - Final
   * - Partition synthesis to placement, early views
     - to 02:34:58
     - to 02:35:45
   * - Partition tree, global and detailed route
     - 121, 572, 2,839
     - 145, 567, 3,963
   * - Partition finish; routed views
     - 2,198 (round 1 repaired setup -70.74 ps at SS and split a clock
       branch, as in runs r16 and r18); 107
     - 347 (both rounds passed through); 84
   * - Partition built
     - 04:12:22 (1 h 48 min)
     - 04:00:58 (1 h 37 min)
   * - Partition sign-off (``-j 4``)
     - 04:12:22 to 04:43:46, **SIGNOFF PASS**, 28 passed, 6 not applicable
     - 04:00:59 to 04:33:45, **SIGNOFF PASS**, 28 passed, 6 not applicable
   * - Top floorplan and placement, beside the partition's route
     - 02:34:58 to 02:51:27
     - 02:35:45 to 02:53:10
   * - Top tree; global route with the hook
     - 327; 1,359 (1,597 hold buffers in the flow's repair, 418 in the
       hook's, no clock pin over 60 ps)
     - 341; 1,019 (1,165 and 578 hold buffers; two clock pins at
       ``u_weight_table/rotate_issue_q[2]`` and ``[3]``, 61.1 and 61.5 ps,
       moved)
   * - Top detailed route at 14 threads, on the lock
     - step 5,158 s with the wait; router 46 min 53 s alone, clean after
       7 iterations, peak 24.2 GB
     - 3,337 s, router 55 min 16 s, clean after 7 iterations, peak 24.0 GB
   * - Top finish
     - not started (waiting for the lock)
     - ECO round 1 from 06:06, when the base top's router let go of the lock:
       hold -3.26 ps at FF (below), 383 cells added; its route was in its
       second iteration when the run was stopped

The run's ``runs/signoff.csv`` came out unchanged by the two partitions'
``--record`` sign-offs, so their figures are within the record's tolerance
of run r18's. The partition's build did not change in this run (its views
did), and its databases were built by the same steps as in run r18.

Both tops routed clean by themselves in 55 and 47 minutes, the final top
with 1,165 + 578 hold buffers after global route against 615 in run r18 and
the base top with 1,597 + 418, so the guard band's and the hook's cells did
not make routing harder (run r18: 53.5 and 40.9 minutes).

The base top's routed database was extracted as the ECO does
(``flow/scripts/hold_trial_extract.tcl``) and read by ``make
hold-probe-top HOLD_PROBE_MODE=routed`` and ``hold_trial_slew.tcl``, beside
the final top's ECO route: setup -6.49 ps at SS on the flow's constraints,
hold -9.01 ps at FF on two endpoints at the weight table
(``u_weight_table/u_ram_even/u_macro/addr_in`` and ``rotate_pair_q``),
+7.65 ps at SS, and one register clock pin at 64.3 ps
(``u_weight_table/pair_q[479]``), so its ECO round would also have routed.

What this run leaves open
-------------------------

- Neither top was finished or signed off, so flat timing was not run on
  either revision, and the guard band's and the flow constraints' effect on
  the flat-timing misses of run r18 is not measured.
- The tops' ECO rounds still route: the final top because the hook's clock
  repair comes after its hold repair, the base top on setup at SS with the
  inputs' 20 ps, hold at the weight table and a clock pin that routing
  stretched. Partitions built by 1 h 48 min and tops routed by 3 h 42 min
  put a whole ``make signoff`` with one ECO route per top at about
  6 h 30 min; with both tops' ECO passing through, at about 5 h.

The final top's ECO round
-------------------------

The final top routed clean by itself, and the ECO's extraction of it read
setup +3.74 ps at SS (on the flow's constraints, inputs 20 ps late), hold
+22.26 ps at SS and -3.26 ps at FF, and no slew or capacitance violator. The
one miss, ``u_weight_table/rotate_issue_q[2]`` into ``rotate_read_q[2]``
(``make hold-probe-top HOLD_PROBE_MODE=routed`` on the round's extraction),
starts at a register that the hook's clock repair had moved from
``clknet_leaf_24_clk_regs`` to ``clknet_leaf_23_clk_regs``, after the
hold repair: the repair that comes last in the hook has no hold repair after
it. The round then repaired to its own margins (12 ps of hold: 371 hold
buffers on 358 endpoints, 12 slew buffers, 10 cells resized for setup) and
routed the top again on the router's lock. The next step is a hold repair
after the clock repair in a session of its own, where ``EST-0104`` does not
arise, or the clock repair in the tree step.
