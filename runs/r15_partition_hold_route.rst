Partition hold buffers, clock and flat-timing margin
====================================================

Run r14 left the base partition with 16 router markers in one patch, setup
missing by 49.3 ps on ``tap_data``, port skew over its limit on sample stage
2, and flat timing missing hold by up to 14.1 ps on partition inputs. The first
three come mostly from the hold buffers crowding the tap inputs in the south
strip, the last from views that carry no OCV. This run changes the flow at
each cause and builds both revisions of both levels again.

The routing patch
-----------------

Counting the cells in the patch of run r14's routed database (x 17.9 to
26.8 um, y 6.4 to 9.7 um) gives 125 hold buffers, 29 input buffers and about
30 ``tap_data_q`` registers, on 29 um2 of rows. The hold repair strings up to
nine ``BUFx2`` on each ``tap_data`` input there, because the platform's
``*xp*`` pattern bars the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
which the top already frees for its own repair after the tree. The sign-off
setup path of run r14 shows what the crowding did to those chains::

   hold6912/Y (BUFx2_ASAP7_75t_L)    6.0 fF
   hold5054/Y (BUFx2_ASAP7_75t_L)    6.8 fF
   hold3265/Y (BUFx2_ASAP7_75t_L)   12.5 fF
   ...
   -0.0492   slack (VIOLATED)

The buffers were legalized far apart, so the chain's wire adds tens of ps at
SS that the estimate at global route (-3.4 ps) did not have.

The post-tree repair now frees the delay cells at both levels
(``HOLD_DELAY_CELLS`` in the shared settings, applied in ``post_cts.tcl``).

The late clock on sample stage 2
--------------------------------

Grouping run r14's sign-off clock arrivals at SS by the tree's third level
shows one branch far behind the rest:

.. list-table::
   :header-rows: 1

   * - Branch buffer
     - Sinks
     - Mean arrival
     - Main loads
   * - ``clkbuf_3_0__f_clk_regs`` (34.1, 12.7 um)
     - 329
     - 273 ps
     - 149 ``tap_data_q``, 140 sample stage 2
   * - the other seven
     - 106 to 262
     - 239 to 248 ps
     - averaging banks, sample stage 1, ``psum_data``

The same database timed with global-route parasitics gives 222 ps on that
branch and 194 to 224 ps elsewhere, so extraction adds 44 to 50 ps in the
south-west against 16 to 24 ps in the rest. The branch's wires run through
the crowded patch. Two other clusterings of the tree (10 sinks within 20 um,
and 12 within 10 um) were timed after the tree and after a trial global
route on run r14's placement. Neither changed the spread at the estimate, so
the stock clustering stays, and the fix is the emptier patch above.

The flat-timing hold gap
------------------------

Run r13 planned to write the partition's views with its own derates.
Written so (``abstract.tcl`` without its ``set_timing_derate ... 1.0``
lines, run r14's routed database, fast corner), the view came out identical
to the one without: every ``hold_rising``, ``setup_rising`` and
``rising_edge`` value and both clock-tree paths (105.0 and 193.4 ps) match.
``write_timing_model`` leaves the derates out, so the top cannot get the
partition's OCV from the views.

On the three worst endpoints of run r14's flat timing at FF, flat timing and
the top's sign-off on the routed views differ by about 10 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Top sign-off (views)
     - Flat timing
     - Gap
   * - ``u_part1/tap_last``
     - -3.3 ps
     - -14.1 ps
     - 10.8 ps
   * - ``u_part1/tap_valid``
     - +0.2 ps
     - -9.5 ps
     - 9.7 ps
   * - ``u_part1/pass_addr[1]``
     - +1.1 ps
     - -7.9 ps
     - 9.0 ps

That is about 5% of the fast view's 193 ps insertion plus the input path,
the late derate on the partition's tree and the early derate on its input
buffers that the view leaves out. The partition's flow constraints now repair
every input from outside with a minimum delay of -10 ps (the clock and
``scan_en`` aside), in place of the -20 ps on ``tap_data`` alone. The
sign-off constraints keep the budget's minimum of 0.

Flow fixes found on the way
---------------------------

* The repair margins (``SLEW_MARGIN``, ``CAP_MARGIN``) were not in the
  settings that the steps' content sums read, so a change of margin did not
  rerun placement or global route. They are now.
* A change of the SDC stopped at the macro placement step, since the tap
  cell and grid steps read only the database, and ORFS carries the
  floorplan's SDC on to placement. Both steps now read it.
* The partition gets slew and capacitance margins of 10% (11 pins at
  323.8 ps against 320 ps in run r14's sign-off).

Partition results
-----------------

Both revisions were built again from the tap cells (``make grt-part``, then
``make route-part``, the router on 8 threads). From ``make report-part
STAGE=5_1_grt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run r13
     - Base
     - Final, run r13
     - Final
   * - Hold buffers after the tree, after global route
     - 3,898 and 694
     - 1,591 and 526
     - 4,689 and 349
     - 2,093 and 189
   * - Cells (buffers)
     - 32,091 (6,416)
     - 29,792 (4,117)
     - 34,211 (6,987)
     - 31,457 (4,233)
   * - Utilization (target)
     - 51.63% (51%)
     - 50.09% (51%)
     - 56.43% (55%)
     - 54.66% (55%)
   * - Setup WNS at SS, func
     - -3.4 ps
     - +9.8 ps
     - +24.0 ps
     - +60.7 ps
   * - Hold WNS at FF, func
     - +11.7 ps
     - +11.8 ps
     - +11.9 ps
     - +11.9 ps

Both revisions now lie within a point of their utilization targets on their
routed databases (``make check-part STAGE=6_final``: 50.09% and 54.66%).

The detailed router ended clean on both, by itself and well inside its
30-iteration cap:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Time
   * - base, run r14
     - 11,532
     - 3,081
     -
     - 1,439
     -
     - 721
     -
     -
     - 3 h 23 min, 16 left at 30
   * - base
     - 9,275
     - 1,502
     - 1,072
     - 131
     - 51
     - 39
     - 39
     - 0
     - 56 min
   * - final
     - 9,830
     - 1,059
     - 622
     - 11
     - 5
     - 5
     - 0
     -
     - 1 h 16 min

The finish step took 4 minutes on each. The scan shift simulation through
all 8 chains, the sample-bus check (with both broken copies failing as they
must), the floorplan check and ``make compare-revisions LEVEL=part
STAGE=6_final`` (outline, rows, pins, macros, grid and tracks, no
difference) pass on the routed databases.

Base partition sign-off
-----------------------

``signoff run signoff/foe_part.toml -D variant=base -j 4 --record`` (28
minutes) ends in ``SIGNOFF FAIL`` with 23 checks passed. Routing, LVS and
slew now pass; they fail only because their pending rows are still listed,
and the rows are removed. Two items stay open::

   fail setup/func/SS: -0.068989 ns (at least 0), tap_data[137] to tap_data_q[137]$_DFF_P_/D; 11 of 6116 endpoints miss
   fail port_skew/func/SS/clk: 0.046905 ns (at most 0.0444), u_smp_stage2/data_out[141]$_DFF_P_/CLK at 0.2843, mean 0.2374; 92 of 852 port registers over

The setup path is again a hold chain on a ``tap_data`` input. Its cells stand
between the pin at y = 0 and the register rows at y = 5 to 13 um, and the
routed nets between them carry 6.3 and 10.1 fF::

   tap_data[137] (in)                                    0.8106
   hold4981/Y (BUFx2_ASAP7_75t_L)        6.2541 fF       0.8546
   hold3413/Y (HB4xp67_ASAP7_75t_L)     10.1436 fF       1.0079
   hold4982/Y (BUFx2_ASAP7_75t_L)        0.6950 fF       1.0631
   input1182/Y (BUFx2_ASAP7_75t_L)       3.2639 fF       1.0931
   hold3414/Y (HB4xp67_ASAP7_75t_L)      0.6104 fF       1.1726

The report after global route shows 0.7 to 2.0 fF on each net of the same kind of
chain (``tap_data[108]``) and 85 ps for its delay cell, against 153 ps here, so
the estimate misses the routed wire of the south strip by about 60 ps on a
path that has 330 ps.

A post-route ECO on a copy of the base partition's routed database
(``route_eco.tcl``, 3 threads) found the same miss from its own extraction
(-70.7 ps) and repaired it at its estimate with 13 flavour swaps, 2 upsizes
and 48 hold buffers (+1.2 ps). Its router pass was stopped to free memory for
the two top routes, so the repair was not judged from an extraction after
routing. The ECO stays off for the partition.

Sample stage 2 is still clocked late against the port registers' mean, by
46.9 ps against 44.4 ps (50.1 ps in run r14), on 92 port registers.

Final partition sign-off
------------------------

The first whole run of the final partition failed only on items that did not
belong to it: the ``[[allow]]`` for an unread ``cfg_wdata``, which only the
base revision has, and the base partition's pending rows for setup and port
skew. The allowance moved to ``signoff/foe_part.base.toml`` (included by
``$variant``) and the rows were narrowed to ``foe_part-base``. The second
run (``-j 4 --record``, 30 minutes) ends in::

   SIGNOFF PASS foe_part-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +44.9 ps, hold +3.5 ps, port skew 23.1 ps and IR drop 0.381%.

Tops
----

Both tops were built again from their trees on the routed partitions' views
(``make grt-top``, then ``make final-top``). The tree balance read the fast
view's insertion of 103.6 to 191.0 ps. From ``make report-top
STAGE=5_1_grt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run r14
     - Base
     - Final
   * - Hold buffers after the tree, after global route
     - 3,424 and 400
     - 2,783 and 376
     - 2,877 and 386
   * - Setup WNS at SS, func (flow)
     - +30.9 ps (routed)
     - +13.7 ps
     - +5.8 ps
   * - Hold WNS at FF, func (flow)
     - +9.3 ps (routed)
     - +11.6 ps
     - +9.6 ps
   * - Global-route overflow
     - 0
     - 0
     - 0

Both routed clean, in 1 h 19 min and 1 h 18 min with both on the machine::

   base    9275  1118  754  10  2  2  0
   final   9660  1146  665  19  0

The post-route ECO ran on the base top (``route_eco.tcl``, 8 threads). By its
own extraction before and after::

   route eco: before: setup slow +16.65 ps, setup fast +188.02 ps, hold slow -2.54 ps, hold fast -5.34 ps, 2 max slew and 0 max capacitance violators
   route eco: 130 cells added, 8 resized, 0 removed
   route eco: after: setup slow +16.66 ps, setup fast +187.99 ps, hold slow +11.01 ps, hold fast +2.89 ps, 0 max slew and 0 max capacitance violators
   route eco: done in 4673 s

Its router pass took 74 minutes, of which 12 were spent held while the final
top's route finished, since two top routers (about 20 GB each) and the ECO's
would not fit in memory together. For the same reason the final top was
finished without the ECO (``ROUTE_ECO_top=0``).

The final top's sign-off (``-j 6 --record``) ends in ``SIGNOFF FAIL`` with 25
checks passed (setup +4.5 ps, IR drop 1.217%). Its misses::

   fail hold/func/SS: -0.028536 ns (at least 0), u_weight_table/pair_q[117]$_DFF_P_/QN to u_loop_filter/integral_q[17]$_SDFFE_PP0P_/SI; 6 of 12417 endpoints miss
   fail slew/func/TT: 74.922 ps (at most 60), u_weight_table/pair_q[271]$_DFF_P_/CLK; 3 of 4829 pins over

The hold path has no cell between the two flops. The capture flop's clock
comes through the loop filter's gated branch at 633.8 ps against 503.8 ps at
the launch at SS, and FF meets hold, so the skew grows from the fast corner,
by which the tree's balance step lines branches up, to the slow one. The
slew is on ``clknet_leaf_152_clk_regs``, whose buffer stands at x = 70 um and
whose 11 registers at x = 186 um, a 177.5 um leaf net along the south edge.
The ECO does not touch clock nets, so this needs a change to the tree. The
levels item failed because the partition's own run was being repeated while
the top's ran; with the partition's pass it no longer stands open.

Project checks on the routed tops
---------------------------------

``make scan-top`` shifts through all 40 chains of both routed tops (the
partitions' 32 and the top's 8), and ``make sample-stages-top`` finds
exactly two register stages on all 1,024 bits of both.

Flat timing (``make flat-timing``, both netlists and their SPEF in one timer
session for each corner and mode) passes on the base revision at every
corner and mode, and fails on the final revision, which ran without the ECO:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - base, run r14
     - -4.2 ps
     - +3.6 ps
     - -3.7 ps
     - -14.1 ps
   * - base
     - +0.3 ps
     - +18.0 ps
     - +8.3 ps
     - +2.9 ps
   * - final (no ECO)
     - -0.6 ps
     - -28.5 ps
     - -18.5 ps
     - -15.1 ps

The final revision's worst hold path is the one that its sign-off reports.
The shift mode gives the same hold figures as the functional mode on both.

Base top sign-off
-----------------

``signoff run signoff/foe_top.toml -D variant=base -j 10 --record`` (37
minutes, on the database after the ECO) ends in ``SIGNOFF FAIL`` with 27
checks passed: setup +10.8 ps, hold +2.9 ps, slew, clock slew and port skew
(24.5 ps) at every corner and mode, LVS, routing, DRC, IR drop 1.903%,
equivalence, gate-level simulation and mutants. The one failed check is the
pending row for slew, under which nothing failed, and which is removed. The
levels check stays open, since the base partition's own run fails.
