Top clock tree and first global route
=====================================

The base top was placed on the 377.78 x 171.85 um die of run r07 (8
threads), with the views of the placed partition. Its LEF is identical to the
routed partition's, since both obstruct M1 to M6 whole with the pins cut
out. The clock tree and later steps then ran on timing views written from the
partition's global-route database (``make abstract-part
ABSTRACT_STAGE=5_1_grt``), because its detailed route had not ended. A clean
``make signoff`` places the top on the routed partition's views instead.

Partition views
---------------

The views written from placement carried the unbuffered clock net: a
``max_clock_tree_path`` of 967 ps and a 925 fF clock pin. A trial tree on
them strung about 70 delay buffers ahead of the top's registers to match that
latency, and setup repair then started at -3,932 ps, so that trial was
stopped. From the global-route database the views give:

.. list-table::
   :header-rows: 1

   * - View
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - slow
     - 184.2 / 201.2 ps
     - 235.3 / 261.5 ps
   * - fast
     - 119.7 / 123.3 ps
     - 155.0 / 160.5 ps

Clock tree
----------

The weight macros' clock pins were taken off the clock net before the tree
was built and hung afterwards on the leaf of the nearest register, 2.2 and
2.3 um away. The builder balanced the top's registers to the partitions'
insertion delay with a chain of eight delay buffers ahead of the register
tree. After the tree, setup repair found no violation. Hold repair at the fast
corner found 2,804 endpoints, starting at -123.7 ps (TNS -64,000 ps). The
worst path ran from ``scan_in[32]`` to the first flop of its chain::

   309.3   clock arrival of the port's reference (mean register arrival)
   395.2   clock arrival at u_cfg_queue/entry_q[109]/CLK, 74.2 ps in its leaf buffer
   -98.9   slack (VIOLATED)

The other endpoints were mostly scan inputs fed from a flop on another
leaf. At the stock cap of 20% of the instances the repair stopped::

   final | 0 | 5186 | 0 | +0.9% | -69.615 | -14064.475 | u_cfg_queue/entry_q[109]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

With the cap raised to 45% (``HOLD_BUFFER_PERCENT``) it closed hold at the
12 ps margin with 8,157 buffers (7,320 in the second build described below)::

   final | 0 | 8157 | 0 | +1.5% | 12.000 | 0.000 | u_period_ctrl/estimate_cycles[11]$_SDFFE_PN0P_/SI

The percentage counts the partitions' area too. The buffers are about a
sixth of the top's own cell area, so the skew inside the top's register tree
must come down before the next pass: the 74 ps leaf and the spread between
branches are the first things to cut.

Global route
------------

Global route stopped in pin access::

   [ERROR DRT-0073] No access point for u_part0/cfg_rdata[31] (foe_part).

The pin is an M5 pin of 0.024 x 0.192 um on the partition's south edge, the
easternmost of a row of pins two tracks apart, on the top's M5 track grid.
M4 and M6 are obstructed whole over the partition, so its only access is on
M5 from the south, through a hole cut around the pin. The obstruction above
that hole started 0.048 um past the pin's end, which is exactly the forward
extension of M5's end-of-line keep-out (``EOLKEEPOUT 0.025 EXTENSION 0.048
0.02425 0.048``), and the script wrote the cut rectangles with four
significant digits. Both were fixed (holes four pitches long along the
layer, edges in exact units), the views written again and the top built
again from its floorplan. The clock tree then took 7,320 hold buffers, and
global route stopped at the same pin.

Trials in a session on the top's tree database then ran the router's pin
access alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Partitions moved 18 nm south, onto the top's M4 and M6 track grid
     - DRT-0073 on the same pin
   * - Every M5 obstruction of the partition removed
     - DRT-0073 on the same pin
   * - The M4 and M6 obstructions removed
     - DRT-0073 on the same pin
   * - Every obstruction removed, and the top's power shapes within 2 um
     - DRT-0073 on the same pin
   * - The floorplan databases before and after the power grid
     - DRT-0073 on the same pin
   * - Every signal pin 0.192 um longer into the partition, no obstruction
     - DRT-0073 on the same pin

A fourth trial left ``cfg_rdata[31]`` of every partition unconnected, and
the router then stopped at ``u_part0/smp_in[0]`` on the north edge.

The three rows that remove obstructions tested nothing. They called
``odb::dbBox_destroy`` on the master's obstruction boxes, which leaves a
master's obstructions in place (945 boxes before and after), and the router
logged the same M5 shape count as without the change. The cause was found
in run r12: the holes were too narrow for the wide-metal spacing rule. Within 0.6 um of the pin the top has only an M7 VDD strap and an
M8 VSS strap with its via stack, and no cell.

What was not run
----------------

Detailed route, fill, GDS and sign-off of the top, the top's clock report,
flat timing and the scan shift simulation of a routed top.
