Partition detailed route and finish
===================================

The base partition's detailed route of run r08 was stopped after 40
iterations at one M3 short. This run took the same global-route database
through detailed route with the router stopped after 30 iterations, tried
the scripted routing repair, and finished the block: final report with
extraction, GDS, and the views for the top (``make final-part
abstract-part REV=base``). The router ran on 8 threads, the other steps on
4.

Detailed route
--------------

The violation count fell exactly as in run r08, which ran the router on 4
threads, so the router's result does not follow the thread count here::

   iteration   0     1     2    3    4    5    6    7    8   9  10  11  12 ... 22 to 29
   violations  14815 3848  3372 731  326  189  139  137  115 74  38  22  20 ... 1

The route took 2 h 04 min (against about 4 h for 40 iterations on 4
threads) and found no antenna violation. The one marker left is a short on
M3 between ``u_smp_stage2/_048_`` and a VDD via stack::

   violation type: Short
       srcs: net:VDD net:u_smp_stage2/_048_
       bbox = (64.4040, 17.5330) - (64.4070, 17.5670) on Layer M3

The net runs 25 um north from ``u_smp_stage2/data_out[206]`` to a hold
buffer. Where it crosses the row boundary at y = 17.55 um it jogs west onto
the M3 track at x = 64.413 um, because the next track east is taken. The M3
pad of the via stack from the VDD strap at x = 64.2 to 64.416 um down to the
M2 rail reaches x = 64.407 um, 3 nm into the wire.

Routing repair
--------------

The finish step now begins with a routing repair (``route_repair.tcl``). It
reads the router's last report, takes the wiring off the nets at each marker
and routes again. If a marker survives, it moves the nearest cells of its
nets a few sites and routes again, up to ``ROUTE_REPAIR_ROUNDS`` rounds.

The first round took the wiring off the one net. The router's first passes
then went over the whole block again, with the other nets' wiring as their
start, and the count rose before it fell::

   iteration   0    1    2    ... 5   6   7
   violations  73   36   36   ... 1   1   (stopped)

It had not ended after 25 minutes, so the run was stopped there and the
partition sets ``ROUTE_REPAIR_ROUNDS = 0`` until the repair can be confined
to the marker's region. The block is finished with its one short, which
sign-off's DRC and LVS report.

Finish and views
----------------

The final report extracted the block and wrote ``6_final.odb``, its netlist,
SPEF and GDS. The views were then written from the routed database, one
corner a session (``make abstract-part``). Their clock insertion moved little
from the views of the global-route database that the top was built on:

.. list-table::
   :header-rows: 1

   * - Fast view
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - from global route (run r08)
     - 119.7 ps
     - 155.0 ps
   * - from the routed database
     - 117.8 ps
     - 161.2 ps

Sign-off
--------

The whole ``signoff run`` of ``foe_part`` (base, both modes, slow, typical
and fast) gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, SS / TT / FF
     - +8.1 / +102.1 / +150.4 ps
   * - Hold slack, functional, SS / TT / FF
     - +34.5 / +18.6 / +7.2 ps
   * - Setup slack, shift, SS
     - +1,650.8 ps
   * - Clock skew, latency, slew
     - 43.1 ps, 237.3 ps at SS, 28.9 ps
   * - Static IR drop
     - 0.384% (2.69 mV)
   * - DRC
     - 0 violations (43,291 markers in rules that stock blocks break too, not judged)
   * - Routing and LVS
     - the one M3 short of the router
   * - Power on the testbench workload
     - 63.1 mW

The misses, each listed in ``signoff/pending``:

- the M3 short, in the routing check and in LVS;
- seven ``scan_out`` ports that meet the last flop of their chain with no
  buffer, since the chains are stitched after the flow buffers the ports;
- 32 unread inputs (``cfg_wdata``), which only the final revision's mask
  reads. This one is now listed under ``[[allow]]`` with its reason.

The flow's own final report, on the flow constraints, shows -36.3 ps at the
power gate's test pin from ``scan_en``, a path that no sign-off mode has.
The project's checks passed on the routed netlist: the scan shift
simulation through all 8 chains (362 or 363 flops), the sample bus's two
stages on all 256 bits (and both broken copies failed as they must), and
the clock report at every corner and mode.

What was not run
----------------

The routing repair did not finish, the final revision was not routed, and
the block was not signed off in its proposed outline.
