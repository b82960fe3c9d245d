Partition clock tree and routing
================================

The base partition was taken from its placed database of run r04 through the
clock tree, global route with repair and detailed route
(``make final-part REV=base``, 4 threads). The final revision was taken
through the clock tree only.

Clock tree and repair
---------------------

The tree was built by the stock builder with clock wires estimated on M5.
Timing repair then ran in the hook after the tree, on the flow constraints
read again with the tree built, so that the pin delays count from the
registers' propagated clock. Setup repair left one flow-mode endpoint::

   final |  2 |  37 |  6 |  4 | 0 | +0.0% | -10.497 | ... | 2 | u_power_gate/u_icg/SE

This is the scan enable reaching a clock gate's test pin at the functional
period, which only the flow constraints time, because they leave
``scan_en`` free. Hold repair at a 12 ps margin at the fast corner inserted
1,875 buffers (+5.1% of area), nearly all on the scan paths from one flop's
output to the next flop's scan input, and ended at +12.0 ps.

The clock report of the project (``make clock-report-part
CLOCK_STAGE=4_cts``, estimated wires) gave these arrivals at the register
clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Skew
     - Averaging macros
   * - slow
     - 238.9 to 278.7 ps
     - 39.8 ps
     - 245.5 to 280.5 ps
   * - typical
     - 179.5 to 212.6 ps
     - 33.1 ps
     - 190.8 to 213.2 ps
   * - fast
     - 146.1 to 175.4 ps
     - 29.3 ps
     - 160.4 to 176.2 ps

Global route
------------

The first global route failed with one tile over capacity::

   M5   147200   72513   49.26%   0 /  1 /  3
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 23%
   [ERROR GRT-0116] Global routing finished with congestion.

The tile lies at (12.0, 16.5) um, among the power lanes, and M6 carried 3.9%
of its capacity. A second run with ``ROUTING_LAYER_ADJUSTMENT`` at 20% gave
the same figures, because the platform's own route setup fixes the
adjustment at 25% in the floorplan step and the variable is never read. The
adjustment is now set in a hook ahead of the global route
(``flow/scripts/pre_grt.tcl``), at 20% for the partition. The third run was
clean: 0 overflow at 34.5% use, in 72 s after 7 minutes of pin access.

Repair on global-route parasitics added 242 hold buffers. The flow-mode setup
WNS stayed at -26.2 ps on the same clock gate's test pin. In the functional
mode, with ``scan_en`` held at 0 and global-route parasitics, setup was
+9.4 ps and hold +11.3 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Func setup
     - Hold
   * - placement (r04)
     - 27,169
     - 51.04%
     - 26.5%
     - +145.1 ps
     - not judged
   * - global route
     - 31,286
     - 56.50%
     - 23.3%
     - +82.2 ps (placement estimate), +9.4 ps (route estimate)
     - +11.1 ps

Detailed route
--------------

The router ran on 4 threads with the flow's limit of 64 iterations. The
violations fell as follows, the first three iterations taking about 21
minutes each:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 9
     - 11
     - 14
     - 19
     - 22 to 39
   * - Violations
     - 14,815
     - 3,848
     - 3,372
     - 731
     - 326
     - 189
     - 137
     - 74
     - 22
     - 12
     - 6
     - 1

M3 carried most of them (1,703 spacing and 1,490 shorts after iteration 0),
where the global route had used 61% of the capacity. From iteration 22 on
one short on M3 remained, and the late iterations took from under a minute
to 14 minutes each. The run had not ended when this pass stopped, 3 hours 35
minutes after it began, so there is no routed database, fill, GDS or
extraction of the partition, no view from a routed database and no whole
sign-off run.

The partition's flow now stops the router after 30 iterations
(``DETAILED_ROUTE_END_ITERATION``), and the violations left are to be
repaired on the routed database by a scripted step.

Final revision
--------------

The final revision's tree step stopped in legalization after hold repair had
inserted 2,127 buffers (+5.7% of area)::

   [INFO DPL-0035]  u_avg/read_data_q\[204\]$_DFF_P_
   [INFO DPL-0035]  u_avg/read_data_q\[205\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The base revision grew by 10.7% of cell area from placement to global
route, which would take the final revision from 55.14% to about 61% in this
outline. Its utilization on a final database is therefore not measured. The
outline proposed for RTL freeze in the README gives both revisions room.

What was not checked
--------------------

The flow-mode violation on the clock gates' test pins was left in place: the
partition's flow constraints, unlike the top's, still time ``scan_en`` at the
functional period, and the repair spent about five minutes on it in each of
the two repair steps.
