Top floorplan for global routing
================================

The base top was taken through floorplan, placement and the strip's
global-route trial (``make grt-trial-top``) on 4 threads, with the partition
views of the placed base partition. Each run was judged by the trial's
overflow and by the placement timing report (``make report-top``). The clock
tree and detailed routing were not run.

Cause of the overflow
---------------------

The trial now sorts the congested tiles by region. At the old outline, with
the ``scan_en`` fix below already in, it read::

   GRT congested tiles funnel gap, horizontal: 22, overflow 30
   GRT congested tiles over the weight macros, horizontal: 265, overflow 275
   GRT congested tiles rest of the strip, horizontal: 206, overflow 272

Every congested tile is horizontal, and hardly any lie in the funnel gap
itself. Between x = 140.6 and 237.1 um the weight macros block M1 to M4 up
to 47 um above the south edge, apart from the 30 um gap between them. Every
east-west wire past them (the tap and configuration buses to the partitions,
the partitions' outputs to the bisection, and the bisection's own wiring)
therefore runs either on M6 over
the macros or in the 16 um of rows between the macros and the partitions.
Over a macro a 0.57 um tile has 6 M6 tracks after the platform's 25%
adjustment, and 224 of the 265 congested tiles there carried 7 wires. Nine
in ten of the other congested tiles lay in the rows above the macros,
between x = 140 and 230 um. A wider funnel gap therefore does not help, and
``FUNNEL_GAP`` stays at 30 um.

Fix
---

The strip was made taller, which adds horizontal tracks on M2, M4 and M6
exactly where the buses cross. The partitions, the macros and the funnel
gap keep their sizes and places relative to the south edge, and the
partition channels stay at 6 um.

.. list-table::
   :header-rows: 1

   * - Strip height
     - Die
     - Core
     - Ratio
     - Overflow (M2, M4, M6)
   * - 63 um
     - 377.78 x 161.85 um
     - 376.70 x 160.77 um
     - 2.33
     - 577 (111, 212, 254)
   * - 68 um
     - 377.78 x 166.85 um
     - 376.70 x 165.77 um
     - 2.26
     - 40 (11, 26, 3)
   * - 73 um
     - 377.78 x 171.85 um
     - 376.70 x 170.77 um
     - 2.20
     - 0

At 73 um the router cleared its first overflow in three of its five extra
iterations::

   M2              770954        155411           20.16%             0 /  0 /  0
   M4              755691        173502           22.96%             0 /  0 /  0
   M6              511029        108257           21.18%             0 /  0 /  0
   Total          4229228        736315           17.41%             0 /  0 /  0

The 73 um strip is kept, since 68 um still overflows and 73 um brings the
die to the specification's ratio of 2.2. The trial's bus lengths, which
before printed the whole design's wire length for each bus, are now summed
from the router's per-net file::

   GRT tap_fanout: 640 nets, 640 routed, 17081 um
   GRT pass_weight: 256 nets, 256 routed, 6884 um
   GRT weight_window: 256 nets, 256 routed, 3906 um

Flow timing of ``scan_en``
--------------------------

The flow's constraints timed ``scan_en`` into the partitions at 888 ps,
against a 300 ps setup time at each partition's ``scan_en`` pin, and the
repair after placement could not close it (run r05). The interface
specification (Top ports) requires ``scan_en`` to be stable for at least two
cycles around each change, and both sign-off modes hold it constant. The top's flow
constraints now give paths from ``scan_en`` a setup multicycle of 2 and a hold
multicycle of 1, so hold is still checked at the launch edge and the shift
paths still get hold repair. The partition's flow constraints were left
alone, since the partition met its flow timing (+3.3 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - ``scan_en``
     - Overflow
     - Flow setup WNS
     - Functional setup WNS
     - Hold WNS (fast)
   * - r05, r06
     - 63 um
     - one cycle
     - 700 (M2 171, M3 4, M4 267, M5 1, M6 257)
     - -44.1 ps
     - +124.9 ps
     - -9.2 ps
   * - this run
     - 63 um
     - two cycles
     - 577 (M2 111, M4 212, M6 254)
     - +127.5 ps
     - +127.5 ps
     - -9.8 ps
   * - this run
     - 68 um
     - two cycles
     - 40 (M2 11, M4 26, M6 3)
     - +121.8 ps
     - +121.8 ps
     - -9.4 ps
   * - this run
     - 73 um
     - two cycles
     - 0
     - +135.8 ps
     - +135.8 ps
     - -9.2 ps

Timing is read after detailed placement with ideal clocks, setup at the slow
corner and hold at the fast one. The hold misses (22 endpoints at 73 um) are
left to the repair after the clock tree. Setup repair after placement took
9 s, against 250 s in the last top placement before the change, and the
resizing step 2.5 minutes against 6. The floorplan checks all passed on the
73 um placement.

The flow's static IR drop on the 73 um placement, with the bump array and
activity of run r06, read::

   IR PASS VDD: worst drop 12.20 mV, 1.937% of 0.63 V, limit 2.25%
   IR PASS VSS: worst drop 8.22 mV, 1.305% of 0.63 V, limit 2.25%

Not checked
-----------

The clock tree, the global route with repair and detailed routing were not
run, so the overflow after the tree is not known. Sign-off's own IR drop was
not run on the new die. The partition views came
from the placed partition, not from a routed one.
