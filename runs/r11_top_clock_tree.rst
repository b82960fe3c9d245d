Top clock tree balance
======================

The base top of run r09 took 7,320 hold buffers after its clock tree, at a
cap raised to 45% of the instances. This run finds where its clock skew
comes from, balances the tree after it is built, frees the kit's delay cells
for the hold repair and returns the cap to the default. Floorplan, scan
stitching, constraints and units are those of r09. The partition views are
the ones the top was built with (``min_clock_tree_path`` 119.7 ps and
``max_clock_tree_path`` 155.0 ps at the fast corner, 184.2 and 235.3 ps at
the slow one). The run built the top to its tree step with 4 threads.

Cause
-----

Three effects add up in the tree that the builder leaves:

- The builder balances its register tree and its macro tree (the four
  partitions and the eleven clock gates) only coarsely against each other.
  The 787 registers behind ``u_bisection``'s gate were clocked 13 to 35 ps
  ahead of the ungated registers' median, and every path from them into the
  rest of the strip needed hold delay.
- The H-tree's last branch points lie off some of their leaves. The branch
  buffer for the funnel between the weight macros stands at (199.7, 28.9),
  at the funnel's north end, and one unbuffered net runs up to 27 um south
  and 24 um west from it to 15 leaf buffers. At the west end, the branch
  buffer at (37.5, 32.1) drives leaves at x = 2 to 14 um. These leaves
  arrive 57 to 66 ps after their branch buffer, against about 25 ps
  elsewhere, and they are the late tenth of the ungated registers
  (``u_weight_table`` and ``u_tap_input``).
- ``u_part3``'s clock pin hangs on a 116 um wire from the macro tree's leaf
  buffer at x = 221 um. A wire keeps its delay from the fast corner to the
  slow one while the branches made of cells grow by half. Once the other
  partitions were balanced to it at the fast corner, it was 47 ps early at
  the slow one.

The clock wires were already estimated on M5 (19 ohm/um): the timing setup
that every step loads sets ``set_wire_rc -clock -layer M5`` before the
pre-tree hook, so the builder and the repair both saw it. Read with the
platform's 51 ohm/um instead, the same tree gives ungated registers from
371.6 to 472.8 ps at the fast corner. The tables below use M5.

Most hold endpoints are not skew, though. In a balanced trial 2,382
endpoints were within the 12 ps margin at the fast corner before the repair.
Of those with more than 15 ps missing, 320 were ``tap_data`` into
``u_tap_input`` and 123 were ``cfg_data`` into ``u_cfg_queue``, whose
minimum input delay of 0 counts from the mean register arrival, and most of
the rest were the weight macros' data inputs. About 860 scan inputs had a
slack between 0 and 12 ps, inside the margin, and each of them takes one
buffer.

Fix
---

``cts_balance.tcl``, sourced from the top's post-tree hook once the weight
macros hang on their leaves, works in four steps:

1. Each buffer that drives only leaf buffers is moved to the centre of its
   leaves (30 buffers, 350 um in all). The builder's dummy loads may stay
   behind.
2. Each partition clock pin gets a balance cell beside it, so that no branch
   ends in a long wire.
3. Every clock sink's arrival is taken at the fast corner, midway between its
   early and late arrival, and a partition pin adds the middle of its loaded
   view's internal insertion (137.4 ps). The latest leaf sets the target.
4. Working down from the root, each tree input gets the whole number of
   balance cells (BUFx4, 15.7 ps each, measured in place on the first one)
   that the least lead of the leaves below it allows, less what the inputs
   above it already take. Four passes with new parasitics follow.

The hook then frees HB1xp67 to HB4xp67 for ``post_cts.tcl``'s repair and
bars them again afterwards. The balance log of the run::

   cts balance: foe_part insertion 119.7 to 155.0 ps, counted at 137.4
   cts balance: 30 branch buffers moved to their leaves, 350 um in all
   cts balance: before, leaves 279.2 to 331.6 ps
   cts balance: target 331.6 ps, one ... BUFx4_ASAP7_75t_L adds 15.7 ps
   cts balance: pass 4, 13 steps delayed, leaves 320.1 to 338.5 ps
   cts balance: 154 balance cells
   [INFO RSZ-0046] Found 2369 endpoints with hold violations.
       final | 0 | 2509 | 0 | +0.6% | 12.007 | 0.000 | u_weight_table/pair_q[59]$_DFF_P_/SI

Every one of the 2,509 hold buffers is an HB4xp67. The database holds 153
balance cells, one fewer than the script counted, which was not traced.

Trials
------

Each trial built the tree again from the same placement in a scratch
session and ran the hook's repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Balance cells
     - Hold buffers
     - Note
   * - stock (r09), cap 45%
     - 0
     - 7,320
     -
   * - stock tree, delay cells free, default cap
     - 0
     - 2,932
     - setup +10.8 ps after repair
   * - clusters of 10 within 20 um, ``-balance_levels``
     - (tree only)
     -
     - ungated skew 45.6 ps, unchanged
   * - balance with BUFx2 by early sink arrival, delay cells free
     - 275
     - 2,685
     - slow corner: sinks over 124 ps
   * - as above, branch buffers centred
     - 146
     - 2,501
     -
   * - leaves by their mean early arrival
     - 153
     - 2,488
     -
   * - leaves by their mean fast-corner arrival, BUFx2
     - 162
     - 2,448
     - slow corner: sinks over 107 ps
   * - leaves by their mean, BUFx4
     - 113
     - 2,455
     - slow corner: sinks over 103 ps
   * - as above, cells at the partition pins (this run)
     - 153
     - 2,509
     - slow corner: sinks over 50 ps

The delay cells alone bring the hold buffers from 7,320 to 2,932, since an
HB4xp67 mends in one cell what took two or three BUFx2. The balance then
costs 153 cells and saves 423 hold buffers, and it is what brings the skew
down.

Moving the late leaf buffers one level up, onto the net ahead of their
branch buffer, made the latest sink 11 ps later, and that trial was dropped.
The builder's obstruction handling is on by default (CTS-0201), so
``-obstruction_aware`` changes nothing.

Results
-------

Late clock arrival at placement parasitics with M5 clock wires, in ps, one
corner a session, functional constraints. Partitions count with the middle
of their view's insertion.

.. list-table::
   :header-rows: 1

   * - Group
     - Fast, r09
     - Fast, r11
     - Slow, r09
     - Slow, r11
   * - Ungated registers (3,369)
     - 321.8 to 367.6
     - 340.2 to 361.3
     - 502.4 to 550.7
     - 526.5 to 568.6
   * - ``u_bisection`` (787)
     - 300.5 to 321.8
     - 340.4 to 360.7
     - 467.6 to 490.9
     - 540.5 to 573.8
   * - ``u_loop_filter`` (198)
     - 331.3 to 337.1
     - 346.3 to 350.8
     - 524.8 to 530.1
     - 552.1 to 556.3
   * - ``u_cfg_regs`` (24)
     - 332.5 to 333.3
     - 346.7 to 347.6
     - 526.9 to 527.8
     - 553.6 to 554.5
   * - Weight stages 0 to 3 (128)
     - 325.8 to 327.5
     - 356.6 to 357.9
     - 518.9 to 520.5
     - 575.2 to 576.8
   * - Weight stages 4 to 7 (128)
     - 337.1 to 338.7
     - 351.3 to 352.5
     - 532.5 to 534.5
     - 559.8 to 561.7
   * - Partitions (4)
     - 316.5 to 340.2
     - 339.8 to 349.6
     - 453.6 to 479.6
     - 527.5 to 542.3
   * - Every sink, spread
     - 67.1
     - 21.5
     - 97.1
     - 50.3

With the platform's 51 ohm/um clock wires the spread of every sink at the
fast corner falls from 114.5 to 47.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - Hold buffers
     - 7,320 (cap 45%)
     - 2,509 (default cap)
   * - Clock balance cells
     - 0
     - 153
   * - Top's own cells after the tree, taps aside
     - 30,235
     - 25,578
   * - Tap cells
     - 2,983
     - 2,983
   * - Setup WNS, slow, functional
     - +14.8 ps
     - +13.5 ps
   * - Setup TNS, slow, functional
     - 0
     - 0
   * - Hold WNS, fast, functional
     - +7.8 ps
     - +11.8 ps
   * - Hold after repair, flow constraints
     - +12.0 ps
     - +12.0 ps

What remains
------------

The hold buffers stay above 2,000. Their floor is set by the ports' minimum
delays, the weight macros' input hold and the scan paths inside the 12 ps
margin, none of which the tree can move. At the slow corner the ungated
registers still spread over 42 ps, because the balance is measured at the
fast corner. The balance takes its targets from the loaded views, so it
follows new partition views by itself, but a rebuilt partition is needed to
see that.

What was not run: global and detailed route of the balanced top, extracted
timing, flat timing, the shift-mode clock report (``make clock-report-top``)
and sign-off. The skew figures are estimates from placement.
