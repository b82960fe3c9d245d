Post-route ECO in rounds, the flat-timing port reference, the base top
======================================================================

Run r16 left the final top 0.74 ps short of hold at FF after its post-route
ECO, flat timing of the final revision 1.3 ps short of setup at SS on two
``cfg_data`` inputs that the top's own sign-off meets, and the base top's ECO
unfinished. This run reads the cause of the first two on run r16's databases,
runs the ECO in rounds and gives the top's ECO a setup margin, finishes the
final top with a second round, and builds the base top again from its tree
on the base partition's views of run r16.

Why one ECO round fell short
----------------------------

Timed at FF, before the ECO on its own extraction and after it in sign-off,
the path into the scan input of ``u_loop_filter/integral_q[17]`` read (run
r16)::

   before: launch clock 327.8 ps, capture clock 393.8 ps, data at SI 385.4 ps, slack -15.13 ps
   after:  launch clock 328.0 ps, capture clock 394.2 ps, data at SI 402.3 ps, slack  -0.74 ps

The clock arrivals at both registers moved by under 0.5 ps. The data path
gained one hold buffer, ``hold9766`` (BUFx2), between ``pair_q[117]/QN`` and
the scan input. The hold repair's estimate of that buffer and its two new
nets (their Steiner trees with the layer RC) had taken every endpoint to at
least +12.0 ps, the repair's margin, so it credited the buffer with at least
27.1 ps where the extraction gives 14.4 ps. Compared net by net, 288 of the
30,324 nets of ``5_route.odb`` have other wiring in ``5_eco.odb`` (54 of
them clock nets), the nets that repair and legalization changed among them,
but none of those changes moved the clocks of this path.

A second repair on the extraction of the first round's result sees the
buffer's real delay, and only the nets that the second round touches are
estimated again. The post-route ECO now runs in rounds
(``ECO_ROUNDS`` = 2 in the Makefile), each in an OpenROAD session of its own
on the database of the one before: round 1 reads ``5_route.odb`` and writes
``5_eco_1.odb``, round 2 reads that and writes ``5_eco.odb``; a round that
finds nothing to repair passes its database through. On the final top's
round-1 database, 9 endpoints at FF and 2 at SS have hold slack under the
12 ps margin, and one is under zero.

A debug session of the same steps on that database showed that the resizer
takes the wiring off every net whose connections it changes (10 nets after
the 10 hold buffers, 6 more after 3 Vt swaps), so the ECO's own pass over
the nets finds only those whose cells legalization moved; in this round it
found none.

The flat-timing setup gap
-------------------------

The port budgets count from the mean clock arrival at the registers. In the
top's sign-off the partitions are abstracts and the mean is taken over the
top's own registers: at SS the reference pin is
``u_tap_input/beat_data_q[629]/CLK`` at 623.0 ps. Flat timing counts the
partitions' 13,764 register clock pins as well (mean 633.2 ps against
624.0 ps for the top's own 4,829), and its reference arrives at 630.1 ps.
On ``cfg_data[61]`` into ``u_cfg_queue/entry_q[125]`` the data arrives 7.1 ps
later in flat timing and everything else is equal::

   top sign-off:  data arrival 1362.6 ps, required 1368.7 ps, slack +6.1 ps
   flat timing:   data arrival 1369.7 ps, required 1368.7 ps, slack -1.0 ps

So the whole gap is the reference. The top's post-route ECO now aims its
setup repair 10 ps above zero (``ECO_SETUP_MARGIN`` in the top's
configuration), which covers the 7.1 ps.

The partition views' content sum
--------------------------------

The abstract step's content sum was written without its stage line and the
line appended after the comparison, so the sum differed from itself on every
run of make and the partition's three views were written again each time.
The stage line is now part of the sum (a third argument of ``write_sum``);
a run of the stamp target on an unchanged final partition leaves the sum as
it was.

Final top, second round
-----------------------

The final top's round 1 is run r16's ECO (flow of commit ``00466b9``,
whose path at the top is the committed script's first round: the later
change sets the setup margin, which the top did not have then). Its
database, constraints and router report were taken as ``5_eco_1.*``, and
round 2 and the finish step ran with the Makefile's own commands for them.
A first start of round 2 was stopped after 12 minutes, when the top's setup
margin above was added, and started again with it.

Round 2 found hold -0.74 ps at FF and, at the 12 ps margin, added 10 hold
buffers; at the 10 ps setup margin it made 3 Vt swaps (3 endpoints). Its
router went from 121 markers at iteration 0 to none at iteration 5. Each
of the first two iterations went over the whole die (26.6 and 18.6 minutes)
for 10 new cells, so that the round took 4,204 s, 3,992 s of it in the
router, which peaked at 25.5 GB::

   route eco: before: setup slow +5.07 ps, setup fast +176.36 ps, hold slow +2.12 ps, hold fast -0.74 ps
   route eco: after:  setup slow +7.53 ps, setup fast +174.18 ps, hold slow +9.13 ps, hold fast +6.23 ps

Time of a clean ``make signoff``
--------------------------------

``make signoff`` has not yet been run from a clean checkout. From the steps'
recorded times (``step_times.txt`` of each level and revision, runs r13 to
r17; seconds):

.. list-table::
   :header-rows: 1

   * - Chain
     - Steps
     - Time
   * - Partition, one revision
     - synthesis 266, floorplan 97, placement 437, tree 159, global route 709,
       detailed route 3,384, finish with the ECO 2,728, views 180
     - about 2 h 15 min
   * - Top, one revision, after its partition
     - floorplan 166, placement 894 to 1,749, tree 341, global route 510,
       detailed route 4,720, ECO round 1 about 4,700, round 2 4,204 (about
       200 when round 1 leaves nothing), finish 480
     - about 3 h 40 min to 4 h 40 min
   * - Sign-off of one top
     - ``signoff run`` at ``-j 10``
     - about 40 min

One revision thus takes about 6 h 35 min to 7 h 35 min end to end, over the
5 h aimed at for both. The top's router dominates: every call of it,
whatever it has to route, goes over the whole die in its first two
iterations (26.6 and 18.6 minutes in round 2 above, for 10 new cells), and a
top makes three such calls (the route and two ECO rounds). Its memory, up to
25.5 GB, keeps the two revisions' top routers from running side by side, so
in ``make signoff`` they now take turns on a lock (the Makefile's
``ROUTER_LOCK_top``), which adds the second top's router time, about 3 h 45
min, to the critical path. The time target therefore stays open with this
projection; meeting it needs the top's router confined to the region of an
ECO's changes, or fewer calls of it.

Base top
--------

The base top was built again from its tree on the base partition's views of
run r16 (the partition's run r16 database, views and GDS, signed off there,
were kept as they were). The tree took 346 s and added 2,770 hold buffers,
global route 530 s and 449 more. The detailed router was held at its start
for 78 minutes while the final top's second ECO round routed, to stay inside
memory, so its step time reads 9,838 s; the router itself took 82 minutes
and was clean at iteration 4 (9,423 markers after iteration 0, 20.9 GB at
its peak).

The make that built it had read the Makefile before the ECO rounds, so it
was stopped at the start of its finish step and the finish step was run
again by ``make final-top REV=base`` with the committed Makefile, the
partition's files held as they were (``-o``). Round 1 found hold -4.08 ps
at FF and 38 slew violators (setup +15.02 ps at SS), added 168 cells (98 of
them hold buffers) and made 14 resizes; its router went from 689 markers to
none at iteration 5 (3,611 s) and the round took 3,851 s. Round 2 found
nothing to repair and passed the database through in 95 s::

   route eco: before: setup slow +15.02 ps, setup fast +186.36 ps, hold slow +0.98 ps, hold fast -4.08 ps, 38 max slew
   route eco: after:  setup slow +15.06 ps, setup fast +186.37 ps, hold slow +13.90 ps, hold fast +4.42 ps

Sign-off of both tops
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final top, run r16
     - Final top, run r17
     - Base top, run r17
   * - Setup at SS
     - +5.8 ps
     - +10.2 ps
     - +9.5 ps
   * - Hold at FF
     - -0.74 ps on 1 endpoint
     - +3.6 ps
     - +4.4 ps
   * - Clock pin slew at TT
     - 48.7 ps
     - 48.7 ps
     - 47.3 ps
   * - Port-register skew at SS
     - 41.6 ps
     - 44.0 ps (limit 44.4 ps)
     - 24.4 ps
   * - IR drop, worst rail
     - 1.923%
     - 1.923% (302.5 mW)
     - 1.905% (300.2 mW)
   * - Cells
     - 27,056
     - 27,066
     - 27,128
   * - Verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Both ran with ``--record`` (``-j 8`` and ``-j 12``; 51 and 35 minutes), and
their figures are in ``signoff.csv``. The final top's port skew grew by
2.4 ps in the second round: its mean port arrival moved from 585.5 to
586.7 ps and its earliest port register, ``u_tap_input/beat_data_q[284]``,
now arrives at 542.6 ps.

The project's checks on the two new top databases (``make flat-timing
report-top scan-top sample-stages-top clock-report-top`` for each
revision, and ``make compare-revisions LEVEL=top STAGE=6_final``):

* Flat timing passes at every corner and mode in both revisions: final
  setup +6.1 ps at SS and hold +3.5 ps at FF (from -1.3 and -0.7 ps in run
  r16); base setup +0.1 ps at SS on a ``cfg_data`` input and hold +4.4 ps
  at FF. In the base revision flat timing's port reference arrives 9.4 ps
  after the top's own (592.7 against 583.3 ps at SS), and the top's
  sign-off meets the path by 9.5 ps.
* Scan shift through all 40 chains of both routed tops, and all 1,024
  sample-bus bits through exactly two stages: pass.
* Revision comparison of the routed tops: same die and core, rows, 2,932
  pins, 6 macros, 42 power shapes and 10 track patterns: pass.
* ``make handoff`` built both revisions' sets (32 files each, 176 s and
  229 s).

Release bars: ``signoff run --release`` gives SIGNOFF PASS on the final top
(30 checks), the base top (30 checks) and the base partition (29 checks);
the final partition passed them in run r16 (29 checks).
