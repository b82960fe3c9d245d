Run r27: a whole make signoff of 342a785, and the tops' hold estimate
======================================================================

Run r27 is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of commit
``342a785`` (the period controller and queue change of ``5365c22`` with the
floorplan check in ``make signoff``), started at 02:35:10 UTC with an empty
``build/``. It ended at 09:21:24 UTC, after 6 h 46 min, with exit status 0:
**SIGNOFF PASS** on all four sign-offs (both levels, both revisions), and
every check of the project's own passed on the routed databases (floorplan
check with its bad copies, scan shift, sample-bus stages, clock reports,
flat timing of both revisions, and the revision comparison at both levels).
It is the first ``make signoff`` that ran from a clean clone to its end in
one call.

How it ran
----------

One call of make in the clone, with nothing else of the flow beside it.
Probes on copies of its databases ran beside it at 4 threads or fewer. The
part times are from ``build/signoff/times.txt`` and the step times from
each level's ``step_times.txt``.

.. list-table::
   :header-rows: 1

   * - Part
     - Base
     - Final
   * - Partition global route, detailed route (8 threads)
     - 670 s, 2,942 s, 0 markers
     - 618 s, 4,526 s, 0 markers
   * - Partition finish (ECO, routing repair, GDS)
     - 2,998 s: as in runs r25 and r26, 14 cells added and 93 resized,
       setup -69.90 ps repaired
     - 358 s: both ECO rounds pass the database through
   * - Partition built
     - 04:38:13 (2 h 03 min)
     - 04:20:52 (1 h 46 min)
   * - Partition sign-off (``--record``)
     - **SIGNOFF PASS**, 28 checks, 04:38 to 05:12
     - **SIGNOFF PASS**, 28 checks, 04:21 to 04:52
   * - Top placement (early views)
     - 02:44 to 03:10
     - 02:45 to 03:16
   * - Top clock tree, global route with its repair session
     - 377 s, 2,429 s
     - 337 s, 1,087 s
   * - Top detailed route (14 threads, on the router lock)
     - 3,452 s, 0 markers, to 06:26
     - 3,260 s, 0 markers, to 05:44
   * - Top ECO round 1
     - 06:22 to 07:34: 42 cells added, 15 resized (setup -3.22 ps at SS,
       3 slew violators, 1 hold miss and 6 endpoints within 2 ps), 69 nets
       unrouted; route 3,052 s, 0 markers
     - attempt 1 06:22 to 06:39, stopped on ``DRT-1231`` (below); attempt 2
       waited for the lock to 07:34 and routed to 08:16 (2,413 s), 0 markers
   * - Top ECO round 2
     - passes the database through (127 s of work, to 08:18 after waiting
       for the lock)
     - passes the database through (119 s, to 08:20)
   * - Top built (routing repair, report, GDS)
     - 08:27:53 (5 h 53 min)
     - 08:28:14 (5 h 53 min)
   * - Top sign-off (``--record``)
     - **SIGNOFF PASS**, 29 checks, 08:28 to 09:16
     - **SIGNOFF PASS**, 29 checks, 08:28 to 09:16
   * - Checks of the revision (beside the sign-offs)
     - 08:28 to 09:20, all passed
     - 08:28 to 09:21, all passed
   * - Revision comparison
     - 09:20:52 to 09:21:24, both levels equal
     -

The partition detailed routes took 49 and 75 minutes, against 35 and 55 in
run r25, since both tops' placements (8 threads each) ran beside them. Both
partitions are the databases of runs r25 and r26, and their sign-off
figures equal those runs' (base setup +6.8 ps, hold +5.9 ps; final +44.9 ps
and +3.5 ps), so ``runs/signoff.csv`` is unchanged. The final top's global
route and its repair session repeat run r26 to the hundredth (95 hold cells,
setup +9.67 ps and hold +10.18 ps at FF on the flow's estimate).

Hold at the tops
----------------

Both tops' routed databases were extracted as the post-route ECO extracts
them (a copy of ``route_eco.tcl`` up to its figures, outside the run), and
the final top's worst hold endpoints were compared with their slack on the
global route (``flow/scripts/hold_probe.tcl`` in ``grt`` mode, with the
flow's layer setup and with 0.7 of its capacitance, as the repair session
uses, and in ``routed`` mode on that extraction)::

   final: route eco: before: setup slow +5.10 ps, setup fast +141.90 ps, hold slow +18.32 ps, hold fast -13.41 ps, 0 max slew and 0 max capacitance violators
   base:  route eco: before: setup slow -3.22 ps, setup fast +149.54 ps, hold slow +18.63 ps, hold fast +0.77 ps, 3 max slew and 0 max capacitance violators

.. list-table::
   :header-rows: 1

   * - Final top, FF
     - Flow's estimate
     - 0.7 of its capacitance
     - Extraction
   * - ``u_ram_odd`` ``addr_in[0]``
     - +13.32 ps
     - +6.78 ps
     - -13.41 ps
   * - ``u_ram_odd`` ``addr_in[4]``
     - +13.12 ps
     - +6.68 ps
     - -4.07 ps
   * - ``u_ram_even`` ``addr_in[1]``
     - over +12.6 ps
     - over +12.6 ps
     - -7.61 ps
   * - ``u_cfg_decoder/stage_data[6]`` SI
     - over +12.3 ps
     - +9.18 ps
     - -1.26 ps
   * - ``u_bisection/floor_q[5]`` SI
     - over +12.3 ps
     - over +12.6 ps
     - -0.69 ps

Of the endpoints among the 400 worst at FF on both the lower estimate and
the extraction, the extraction reads a median of 1.1 ps above the lower
estimate. Five fall more than 2.3 ps below it: ``u_ram_odd`` ``addr_in[0]``
and ``addr_in[4]`` (20.2 and 10.8 ps), ``u_cfg_decoder/stage_data[6]`` SI
(10.4 ps), ``u_weight_table/rotate_pair_q[4]`` D (8.1 ps) and ``u_ram_even``
``we_in`` (6.6 ps). Two endpoints that miss on the extraction are not among
the lower estimate's 400 worst, so they fell further: ``u_ram_even``
``addr_in[1]`` (over 20.2 ps) and ``u_bisection/floor_q[5]`` SI (over
13.3 ps). On ``addr_in[0]`` the data path from the register's clock pin is
22.6 ps faster in the extraction than on the flow's estimate: the estimate
puts 19.2 fF on the register's QN net, the extraction 11.5 fF, so its
clock-to-output reads 69.5 ps against 54.0 ps. The launch clock arrives
29.1 ps earlier in the extraction and the capture clock at the macro
25.0 ps earlier, which makes the gap 26.7 ps.

Commit ``6765777`` therefore holds those 14 pins (``addr_in`` and ``we_in``
of both weight macros) 25 ps further from a miss in both hold repairs of
the top's global route session. A trial of the changed session on this
run's final global route added 14 hold cells and left setup at +10.02 ps at
SS; on the flow's estimate ``addr_in[0]`` then reads 38.2 ps, which the
26.7 ps gap would leave at about +11 ps. The two SI endpoints still miss by
about 1 ps on the extraction, so the final top's ECO round would still
route. Nothing of this change has been routed.

The base top's repair session did something else. Its own global route
read hold at FF at -45.56 ps on the flow's estimate, on the 713 sample-bus
inputs of ``u_part0`` (``smp_in``), where the step's hook had ended at
-4.59 ps and the lower estimate read -7.50 ps. Its hold repair on the
flow's estimate inserted 2,165 buffers to reach -0.53 ps (the session
counts 2,016 hold cells added in all), and setup at SS on that estimate
fell from +10.49 to -12.57 ps. The extraction of the routed top reads hold
+0.77 ps at FF and setup -3.22 ps at SS (``cfg_valid`` to
``u_cfg_queue/count_q[1]``). In run r25 the same session added 98 cells.

The miss is real, not an artefact of the session's route. Read on the
routed, extracted base top at FF (a copy of ``flow/scripts/clock_report.tcl``
that prints each partition's clock pin and the worst hold path into
``u_part0/smp_in``, not committed), ``u_part0/clk`` arrives at 314.2 ps
and the other three partitions' clock pins at 271.9 to 280.7 ps; in the
final top all four lie within 244.3 to 255.9 ps. On its way to ``u_part0``
the partitions' clock passes ``clkbuf_leaf_0_clk`` at x = 197 um, whose
net runs 148 um west along the strip to the balance cells next to the
partition's clock pin (x = 49 um): the stage from that buffer's output to
the first balance cell takes 109.9 ps at FF. The routed net carries
138 um of M2 and 112 um of M4, and the guide that the session wrote for
the detailed route holds M2 boxes of up to 70.7 um on it.

A probe on a copy of the session's ``5_1_grt.odb`` (``load_design``,
the step's pre-route settings, ``pin_access`` and a new ``global_route``,
4 threads, outside the flow, not committed) routed the top again twice:
as the flow does, and with ``set_routing_layers -clock M4-M7`` given in the
session. Both wrote the same guide for this net, with M2 only in
one-gcell boxes at its pins and in runs of at most 5.7 um, so the clock
nets' layer range (M4 to M7, which the database holds from the floorplan)
is in effect in a new route. The session had routed a database without
its 2,016 hold cells and then routed incrementally around its repairs;
which of those routes put 70.7 um of this net on M2 is not read. On the
probe's route, estimated, ``u_part0/clk`` still arrives 28.4 ps after
``u_part1/clk`` at FF (289.8 against 261.4 ps; ``u_part2`` and ``u_part3`` at
259.6 and 251.8 ps), so most of the gap is the 148 um branch itself: the
clock tree's balance step had balanced the leaves, the partitions' clock
pins among them, on its own estimate (384.7 to 402.5 ps at SS), which
reads that branch faster than the global route's estimate and the
extraction do. So the routed hold at ``u_part0``'s inputs needs about
35 ps that the other partitions' do not, and the 2,016 hold cells provide
it; the routed top was not extracted without them. Why the step's
estimate (-4.59 ps) did not show the miss while the session's new global
route did is not read either. A remedy would act at the clock tree: a
leaf of its own near each partition's clock pin, or the balance step
measuring the partitions' branches on the global route's estimate; none
was tried.

Router stops on DRT-1231
------------------------

The final top's first ECO attempt stopped as in run r26, in iteration 0 of
its route, 80% through, with 243 markers::

   [ERROR DRT-1231] Pin u_tap_input/beat_data_q\[337\]$_DFF_P_/SE does not have access point

The router raises it where a net's wiring inside a work unit ends on a pin
and none of that pin's access points lies in the unit. Read on the
database that the attempt routed (``5_eco_1-preroute.odb``), the pin is the
``SDFHx1`` SE pin, two M1 islands joined by the cell's own M2 strap from
x = 194.503 to 195.521 um. Its net (``net6248``, 37 SE pins) comes down on
M3 east of the cell and meets the strap on M2 from x = 195.489 um on, while
the pin's preferred access point lies on the west island at x = 194.517 um.
The gcell line at x = 195.510 um, 343 gcells (49 work units of 7) from the
origin, cuts the strap between the two. So the wiring ends on the pin in a
unit that holds none of its access points. The worker size and origin are
taken from the router's defaults, not traced in the router.

Such connections are common. ``flow/scripts/strap_nets.py`` lists the
routed nets whose M2 wiring meets a cell pin's own M2 shape outside the
gcell of the pin's preferred access point: on the final top's
``5_route.odb`` 1,166 pins (SE 520, SI 523, D 118 of ``SDFHx1``, 5 on
``XNOR2x1``) on 784 of 30,993 routed nets, ``net6248`` among them. Of
4,794 pins that their net meets on an M2 shape, the rest meet it in the
access point's gcell. Commit ``a0353b6`` takes the wiring off the listed
nets in each ECO round before its route, so that the router routes them
again from their access points. It has not been routed.

Two probes ruled out a change of the pin access itself. A new pin access
on the preroute database gave every pin the same preferred points and
patterns with and without the signal wiring (91,468 pins, with a copy of
``flow/scripts/pa_probe.tcl`` that writes every pin's points, not
committed), and on the base partition's
``5_route.odb`` and its ECO's preroute database no pin changed its
preferred points. ``scripts/pin_landing.py`` shows that the router lands
most pins away from their preferred point (68,262 of 97,587 in the base
partition), so the preferred point alone does not tell where a pin may be
reached.

Changes made after the run started
----------------------------------

None of these reached the run, which ran ``342a785`` throughout.

* ``f768db6`` and ``dfbe480``: the tops' ECO and routing-repair sessions
  take the router lock around their router calls only. In run r25 the base
  top's second round, which routed nothing, waited an hour for the lock.
* ``6765777``: the weight-macro hold margin above.
* ``a0353b6``: the ECO takes the wiring off the nets on pin straps.

The tops' ECO, sign-off and checks
----------------------------------

The ECO rounds ran on ``342a785``'s flow, in which each ECO session held
the router lock from its start to its end. The final top's first attempt
took the lock after the base top's route (06:22), stopped on ``DRT-1231``
at 06:39, and its second attempt then waited until the base top's first
round had routed (07:34). The base top's second round, which routed
nothing, waited for that attempt (to 08:16). The figures of each round,
from its session (extraction, flow constraints)::

   base  round 1 before: setup slow -3.22 ps, setup fast +149.54 ps, hold slow +18.63 ps, hold fast +0.77 ps, 3 max slew and 0 max capacitance violators
   base  round 1 after:  setup slow +14.60 ps, setup fast +165.08 ps, hold slow +23.44 ps, hold fast +1.93 ps, 0 max slew and 0 max capacitance violators
   final round 1 before: setup slow +5.10 ps, setup fast +141.90 ps, hold slow +18.32 ps, hold fast -13.41 ps, 0 max slew and 0 max capacitance violators
   final round 1 after:  setup slow +11.80 ps, setup fast +141.83 ps, hold slow +25.64 ps, hold fast +3.17 ps, 0 max slew and 0 max capacitance violators

The base top's round repaired the 3 slew violators (31 buffers on 44
nets) and hold at ``u_tap_input/beat_data_q[305]`` D (-6.91 ps) and the
endpoints within 2 ps (11 hold buffers), 42 cells in all; the final top's
repaired the five misses of the table above and ``u_ram_even``
``addr_in[2]`` (+1.93 ps) with 9 hold buffers, 16 cells in all.
Both second rounds found nothing to repair, and the routing repair found 0
markers on both tops.

Sign-off, from each run's ``report.json`` (``build/signoff/``; the
partitions' figures equal runs r25 and r26):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base
     - Partition final
     - Top base
     - Top final
   * - Setup WNS, SS, func
     - +6.8 ps
     - +44.9 ps
     - +48.9 ps
     - +45.9 ps
   * - Hold WNS, FF, func
     - +5.9 ps
     - +3.5 ps
     - +1.9 ps
     - +3.2 ps
   * - Clock pin slew (TT), port register skew
     - 24.2 ps, 27.9 ps
     - 24.2 ps, 23.1 ps
     - 36.6 ps, 21.0 ps
     - 45.0 ps, 40.2 ps
   * - Static IR drop (worst rail), power
     - 0.380%, 62.5 mW
     - 0.381%, 63.1 mW
     - 1.907%, 301.6 mW
     - 1.924%, 302.9 mW
   * - Placed cells, cell area
     - 29,806, 3,906.9 um2
     - 31,457, 4,264.4 um2
     - 29,971, 4,134.2 um2
     - 27,558, 3,952.0 um2
   * - Wire length, router markers, DRC
     - 157,905 um, 0, 0
     - 167,170 um, 0, 0
     - 441,243 um, 0, 0
     - 440,222 um, 0, 0

The checks of each revision, from the run's log:

* Floorplan check on the four final databases: all passed. Partition
  utilization 50.11% (base, target 51%) and 54.66% (final, target 55%);
  SLVT share 24.6% and 24.2% in the partitions, 7.9% (base) and 8.7% (final) in the tops;
  no pin off its side, every macro facing its way, no row in a keep-out, no
  signal wire above M6 (partition) or M7 (top), every flop on one of the
  8 chains of each level. ``check-part-bad`` caught each of its bad copies
  on both revisions.
* Scan shift simulation of both routed partitions and both routed tops (all
  40 chains of a top): pass; the chain tied low and the one-cycle
  ``scan_en`` pulse fail as they must on both partitions.
* Sample bus: 256 bits of each partition and 1,024 bits of each top through
  exactly two stages; the cut copies fail as they must.
* Flat timing, both levels' netlists and SPEF in one session:

  .. list-table::
     :header-rows: 1

     * - Revision
       - Setup, SS func
       - Hold, FF func
       - Unannotated nets
     * - base
       - +17.0 ps
       - +1.9 ps
       - 0
     * - final
       - +44.5 ps
       - +3.2 ps
       - 0

* Revision comparison: outline, rows, pins, macros, power grid and tracks
  equal at both levels; the moved pin, macro and strap copies and a
  missing database fail as they must.

The rows that ``--record`` wrote to the clone's ``runs/signoff.csv`` were
lost with the clone. The tops' sign-offs were therefore run again with
``--record`` on the run's databases, from a checkout of ``342a785``
(``signoff run signoff/foe_top.toml -D variant=... -j 4 --record``):
**SIGNOFF PASS**, 29 checks each, with every figure equal to what the run
printed. They rewrote the tops' rows of ``runs/signoff.csv`` (cell area,
hold and setup slack, power, synthesized cells, timed endpoints and wire
length moved from run r18's figures); the partitions' rows are unchanged.

Time
----

6 h 46 min from a clean clone, against the 5 h aimed at (``signoff/pending``
``run-time``). The critical path was the final top: partition built at
1 h 46 min, top route to 3 h 09 min, then 1 h 54 min in its first ECO round
for 16 cells, of which 1 h 12 min were waits for the router lock and
17 min the attempt that stopped on ``DRT-1231``. Commits ``f768db6`` (the
lock around the router call only) and ``a0353b6`` (the wiring off the nets
on pin straps) address both; they came after the run started and did not
reach it.
