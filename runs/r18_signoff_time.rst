Time of make signoff: the top's router, the pipeline, a clean run
=================================================================

Run r17 left ``make signoff`` unrun from a clean checkout, projected at
6 h 35 min to 7 h 35 min a revision against the 5 h aimed at for both. This
run measures the top's detailed router on the routed final top of run r17,
makes ``make signoff`` a pipeline per revision, gives the top's router the
machine while it holds its lock, and runs ``make signoff`` from a clean
clone of the repository.

The top's router
----------------

Every call of the detailed router on a routed or partly routed top is
incremental: its first three iterations route only the nets without wiring,
but build every work unit of the die (7 by 7 gcells of 0.57 um, 4,351 units
on the top), so that an ECO round of 10 new cells took 26.6 and 18.6
minutes in its first two iterations (run r17). The probe
``flow/scripts/drt_probe.tcl`` runs one such iteration on the routed final
top of run r17 (``6_final.odb``, nothing to route) and logs each unit's time;
``scripts/drt_worker_map.py`` sums the units by region. Each probe was
stopped after the first fifth of its iteration or less.

.. list-table::
   :header-rows: 1

   * - Probe
     - Threads
     - Pin access
     - 10% of the iteration
     - 20%
     - Memory at 10% / 20%
   * - d, alone
     - 14
     - 1 min 42 s
     - 1 min 02 s
     - 2 min 20 s
     - 12.7 / 19.4 GB
   * - e, alone
     - 8
     - 2 min 41 s
     - 1 min 32 s
     - 4 min 21 s
     - 11.5 / 18.1 GB
   * - c, alone
     - 4
     - 5 min 12 s
     - 442 units in 4 min 17 s
     -
     - 11.1 GB after 442 units
   * - a, beside probe b
     - 8
     - 3 min 07 s
     - 2 min 23 s
     - 4 min 49 s
     - 11.5 / 18.1 GB
   * - b, ``MALLOC_ARENA_MAX=2``, beside a
     - 8
     - not done after 6 min 51 s
     -
     -
     -

The router's memory follows the units that it has gone through and not its
thread count: 11.1 GB after 442 units at 4 threads against 11.5 GB after 435
at 8. So a top's router peaks at 21 to 25.5 GB whatever its thread count,
and the two revisions' top routers still take turns on a lock. Its speed
follows the threads: at 14 threads it went through the first fifth of the
iteration 1.86 times as fast as at 8. Limiting glibc's arenas made pin
access more than twice as slow and was dropped.

Summed by region (probe e, 1,024 units)::

   channel            39 units  mean   0.21 s  median   0.00 s  max   4.23 s
   partition         536 units  mean   0.45 s  median   0.00 s  max   5.54 s
   strip and band    449 units  mean   4.51 s  median   2.65 s  max  87.46 s

The units over the partitions, whose abstracts block M1 to M6, cost little;
the time goes to the strip and band of the top's own rows, where each unit
takes its wiring, pins and the grid's vias into its search grid even with no
net to route. The router has no option that confines an incremental pass to
a region (``detailed_route`` in this OpenROAD), so the calls stay whole-die,
and the time is cut instead by the threads and the pipeline below.

The pipeline
------------

``make signoff`` (``mk/signoff.mk``) now runs each revision as a pipeline,
the two side by side:

- the partition is placed and its early views written (``make
  early-abstract-part``: the LEF and slow and fast timing views from
  ``3_place.odb``);
- the partition's route and finish run beside the top's floorplan and
  placement, which read the early views (``PART_LIB_TAG = _early`` in those
  ORFS calls);
- the routed partition's views (``make abstract-part``) feed the top's tree
  and every later step; their slow session writes the LEF again aside and
  stops if it differs from the early one;
- the partition's sign-off runs beside its top's build, and the top's
  sign-off follows the top;
- the project's own checks run last, and the run fails at its end if any
  sign-off did not pass.

The abstract's obstructions cover the whole die with the pins cut out, so
its LEF does not depend on the stage: written from the base partition's
``3_place.odb`` of run r16 it is byte for byte the file written from its
``6_final.odb``. The top's router (``ROUTE_CORES_top``) now takes 14
threads, since only one top routes at a time. Start and end of each part of
the pipeline go to ``build/signoff/times.txt``.

A fault of a clean run, and a hazard
------------------------------------

The first clean run (commit ``4a88673``) stopped within a minute: the
partition's floorplan step lists ``1_synth.sdc`` among its inputs, which had
no rule, and a parallel make from a clean checkout looked for it before the
synthesis step had written it. It now has a rule, as every later stage's
constraints have (commit ``bc44981``). A dry run (``make -n``) of every
build and check target of ``make signoff`` in an empty clone then found no
other input without a rule.

The pipeline leaves make's job slots free, and ORFS does not order the
targets of one call among themselves, so an ORFS call could have started
its steps side by side; every ORFS call now runs with ``-j1``. This was
changed before any run and was not seen to fail.

The clean run
-------------

``make signoff`` ran from a clean clone of commit ``bc44981`` with an empty
``build/``, started at 15:01:47 (times UTC; ``build/signoff/times.txt`` and
each level's ``step_times.txt``; seconds):

.. list-table::
   :header-rows: 1

   * - Part of the pipeline
     - Base
     - Final
   * - Partition synthesis to placement, early views
     - 15:01:48 to 15:13:03 (``3_3_place_gp`` 235, ``3_place`` 181, views 40)
     - 15:01:48 to 15:13:48 (257, 206, 37)
   * - Top synthesis; floorplan and placement beside the partition's route
     - 53; 15:13:03 to 15:30:15 (global placement 611, placement 308)
     - 55; 15:13:48 to 15:28:08 (481, 272)
   * - Partition tree, global and detailed route
     - 141, 634, 3,397
     - 153, 615, 4,715
   * - Partition finish (ECO rounds, routing repair, GDS); routed views
     - 2,448 (round 1 repaired setup -70.74 ps at SS and a clock branch,
       as in run r16; round 2 passed through); 103
     - 384 (both rounds passed through); 111
   * - Partition built
     - 17:05:13
     - 16:53:32
   * - Partition sign-off (``-j 4``, beside the tops' builds)
     - 17:05:13 to 17:39:34, **SIGNOFF PASS**, 29 passed
     - 16:53:32 to 17:30:52, **SIGNOFF PASS**, 29 passed
   * - Top tree and global route
     - 403, 833
     - 348, 623
   * - Top detailed route at 14 threads, on the lock
     - step 5,113 s, to 18:51: waited for the final top's router, then
       routed alone (router 40 min 53 s, peak 23.3 GB)
     - step 3,467 s (router 53 min 32 s, clean at iteration 4, peak
       23.8 GB), 17:10 to 18:07

Both partitions came out with every sign-off figure equal to run r16's
(setup +10.39 and +44.88 ps, hold +10.24 and +3.48 ps, cell area 3,909.13
and 4,264.39 um2, wire 158,150 and 167,170 um, power 62.48 and 63.11 mW), so
the partition's flow repeats exactly at its pinned thread counts, from a
clean checkout and beside other work.

At 18:51 the final top's first ECO round took the lock. On the routed top
it found hold -20.74 ps at SS and -11.78 ps at FF (158 endpoints under the
12 ps margin, the worst on ``tap_data`` inputs into ``u_tap_input``; run
r19 traces them), 12 slew
violators and two clock pins of ``u_bisection`` at 71.7 and 71.6 ps over
the 60 ps limit, on a leaf that routing had stretched; it moved those two
to the next leaf and added 174 cells, among them the 55 hold buffers and
17 slew buffers that the repairs report.
The base top's first round waited for the lock behind it.

The final top's round 1 took 2,860 s (its router 43 min 16 s, from 1,632
markers after iteration 0 to none at iteration 6, peak 25.1 GB) and left
it clean on its own extraction::

   route eco: before: setup slow +15.21 ps, setup fast +183.29 ps, hold slow -20.74 ps, hold fast -11.78 ps, 12 max slew
   route eco: after:  setup slow +15.41 ps, setup fast +183.48 ps, hold slow +14.30 ps, hold fast +3.09 ps, 0 max slew

At 19:40 the base top's first round took the lock. It found hold
-15.01 ps at FF and one slew violator (setup +26.32 ps at SS) and added 223
cells with 9 resizes before its router started::

   route eco: before: setup slow +26.32 ps, setup fast +194.73 ps, hold slow +3.03 ps, hold fast -15.01 ps, 1 max slew

Meanwhile the final top's second round, which has nothing to repair,
waited for the lock behind it, since the lock covers a whole ECO session.

The stop, and the run's second part
-----------------------------------

At 19:43, 4 h 42 min into the run, a stop of the machine ended every job,
the base top's first ECO round among them (its router in iteration 0).
The same ``make signoff`` was started again in the same clone and build
folder at 20:14:16, as ``make signoff SIGNOFF_RECORD=1``, with the clone
fast-forwarded to commit ``027b245``. The commits between change
``mk/signoff.mk`` (the checks' order, ``SIGNOFF_RECORD``), a router probe,
documents and records, and no input of a build step: make found every
finished step's content sum unchanged and redid none (each revision's
partition and top placement parts ended within 13 s of the start). It ran
the tops' finish steps from their start, every sign-off, and the checks:

.. list-table::
   :header-rows: 1

   * - Part (second part of the run)
     - Base
     - Final
   * - Partition sign-off (``-j 4``, beside the tops' ECO rounds)
     - 20:14:29 to 20:56:23, **SIGNOFF PASS**, 28 passed and the record
       check not applicable under ``--record``; figures equal to run r16's
     - 20:14:29 to 20:57:23, the same
   * - Top ECO round 1 (14 threads, on the lock)
     - 20:14 to 21:08, 3,216 s (router 3,012 s, beside both partitions'
       sign-offs, peak 24.8 GB): hold at FF -15.01 to +4.14 ps, 223 cells
     - 21:08 to 21:54, 2,777 s (router 2,616 s, peak 25.4 GB): every
       figure as in the first part, to the hundredth
   * - Top ECO round 2
     - 90 s, passed through
     - 108 s, passed through
   * - Top routing repair (nothing to repair), report, GDS; top built
     - 22:04:36 (step 6,604 s)
     - 22:05:10 (step 6,637 s)
   * - Top sign-off (``-j 8``, side by side)
     - 22:04:37 to 22:58:18, **SIGNOFF PASS**, 29 passed
     - 22:05:10 to 22:59:52, **SIGNOFF PASS**, 29 passed
   * - The project's checks (``nice``)
     - 22:58:18, failed at the scan checks
     - 22:59:52, failed at the scan checks

The tops' sign-off figures, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, base
     - Top, final
   * - Setup WNS, SS (func)
     - +16.56 ps
     - +9.74 ps
   * - Hold WNS, FF
     - +4.14 ps
     - +3.09 ps
   * - Port-register skew (limit 44.4 ps)
     - 27.5 ps
     - 23.4 ps
   * - Clock pin slew (limit 60 ps)
     - 50.0 ps
     - 39.3 ps
   * - Static IR drop (limit 2.25%)
     - 1.905%
     - 1.923%
   * - Power
     - 300.1 mW
     - 302.5 mW
   * - Cells; cell area
     - 27,056; 3,912.60 um2
     - 27,227; 3,928.60 um2
   * - Wire
     - 441,700 um
     - 440,036 um

Against run r17 the base top's setup rose from +9.5 to +16.6 ps and the
final top's port-register skew fell from 44.0 to 23.4 ps, the early views
and the 14-thread router having moved the placement and routes a little.

The checks failed on two faults of their own orchestration, met here for
the first time: the two revisions' checks ran side by side with one scan
work folder between them, and the ``scan_en`` pulse check, which runs the
partition's shift simulation that ``scan-part`` builds, was started in the
same make call beside that build (base: "run make scan-part first"; final:
the simulation was being rebuilt under it). Each revision's checks now
have their own work folder and the pulse check a make call after the build
(commit ``fc072e7``, which changes ``mk/signoff.mk`` only). Since a failed
recipe line stops its revision's checks, the clock reports and flat timing
had not run, nor the revision comparison. ``make -j2 signoff-checks`` then
ran every check of both revisions on the run's routed databases (23:19 to
23:50, beside the release runs below), and ``make signoff-compare`` the
comparison:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - ``make report-part``, ``report-top``: utilization, SLVT share
     - partition 50.14%, SLVT 24.6%; top SLVT 8.9%
     - partition 54.66%, SLVT 24.2%; top SLVT 8.9%
   * - ``make scan-part``, ``scan-top``, ``scan-broken``, ``scan-en-pulse``
     - pass: 8 chains of the partition and 40 of the top shifted through;
       the tied chain and the one-cycle ``scan_en`` pulse fail as they must
     - pass, the same
   * - ``make sample-stages``, ``sample-stages-top``
     - pass: all 256 bits of the partition and 1,024 of the top through
       exactly two stages; the two cut copies fail as they must
     - pass, the same
   * - ``make clock-report-part``, ``clock-report-top``
     - written (top registers 548.5 to 620.8 ps at SS, partition clock
       pins 346.4 to 368.3 ps)
     - written (595.3 to 663.3 ps, 366.1 to 395.1 ps)
   * - ``make flat-timing``, six corners and modes
     - **pass**: setup +8.3 ps at SS, hold +4.1 ps at FF
     - **fail**: setup -5.2 ps at SS on 1 endpoint, hold -1.1 ps at FF on
       1 (func and shift); every other corner and mode passes
   * - ``make compare-revisions``, both levels, and its four bad copies
     - pass: outline, rows, pins, macros, grid and tracks equal at both
       levels; the moved pin, macro and strap and the missing database
       are caught
     -

Flat timing of the final revision misses on two paths, listed in
``signoff/pending``:

- Setup, ``cfg_data[9]`` into ``u_cfg_queue/entry_q[73]`` through three
  hold buffers: the top's sign-off meets the same path by 9.74 ps (its worst
  setup endpoint). Flat timing counts the port budgets from a reference
  near the mean clock arrival over the partitions' registers too, which
  arrives 15.0 ps after the top's own reference (642.2 against 627.2 ps at
  SS); the top's ECO aims its setup 10 ps above zero for this gap, which run
  r17 had measured at 7.1 ps.
- Hold, ``u_part_bus/g_part[0].wdata_q[7]`` (clock at 345.3 ps, early,
  at FF) into ``u_part0/u_regs/wdata_q[7]`` (458.8 ps, late), through two
  hold buffers inside the partition: the partition's views leave less hold
  margin on that input than flat timing needs. Not traced further.

Run r17's final revision passed flat timing (+6.1 and +3.5 ps); both misses
came with this run's changed top flow (early views, 14-thread router), which
moved the final top's placement and routes.

The release bars (``signoff run --release``, one ``--out`` each, partitions
at ``-j 3`` from 21:55, tops at ``-j 6`` from 23:00) on the run's databases:
**SIGNOFF PASS** on all four, 29 checks for each partition and 30 for each
top.

``make handoff`` then built both revisions' hand-off sets from the run's
routed databases (32 files and a manifest each, 126 s and 134 s; the
manifests name commit ``fc072e7`` and the one file that the tree had
changed, ``runs/signoff.csv``, which the sign-offs' ``--record`` rewrote).

Where the time goes
-------------------

No part of the run ran twice except the base top's first ECO round, which
the stop cut short, the final top's first round, which the second part
began again from its start, and the partitions' sign-offs. Counting each
part once, an unbroken run would have taken about 7 h 10 min: 4 h 38 min to
the start of the base top's first round (19:40), 54 minutes for that round,
about 12 minutes for the second rounds, the routing repair and the GDS,
54 minutes for the top sign-offs and about 33 minutes for the checks and
the comparison. That is over the 5 h aimed at by about 2 h. From 2 h 08 min
on, the four top router calls hold the lock one after the other: the routes
(57 and 43 minutes) and the ECO rounds (46 to 54 minutes each).

- The tops' ECO rounds come from hold misses that the repair after global
  route cannot see: run r19 finds the gap in the estimate of lone wires'
  capacitance on the ``tap_data`` input paths (the route's lengths agree
  with the global route's within 3%, their capacitance per um does not),
  and a lower estimate for the hold repair that would have seen every miss
  of this run. With the tops' ECO passing through, as the partitions' does,
  a whole run would take about 5 h 30 min.
- A round with nothing to repair holds the lock for its whole session; here
  the second rounds took only 90 and 108 s, so taking the lock only for
  the rounds that route would save little.

The partitions' routes (57 and 79 minutes, side by side) and the tops'
routes at 14 threads are already at this machine's pace.
