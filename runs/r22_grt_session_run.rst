A repair session after the top's global route, and a whole ``make signoff``
=========================================================================

Run r21 routed both tops clean, but the post-route ECO of each would have
routed it again: the final top read hold -3.26 ps at FF on the extraction of
its detailed route, the base top setup -6.49 ps at SS (flow constraints),
hold -9.01 ps at FF and a clock pin at 64.3 ps. This run traces those four
figures to the repair after global route, changes that repair, and runs
``make signoff SIGNOFF_RECORD=1`` from a clean clone of the changed flow.

Probes on run r21's databases
-----------------------------

Each probe below ran on copies of run r21's databases
(``/var/cache/datong-foe/r21_build``, not part of the repository), with the
project's probe targets (``make hold-probe-top``, ``make
grt-repair-probe-top``) at 4 threads.

Final top, hold at FF. The ECO round of run r21 (``5_eco_1.log``) read::

   route eco: before: setup slow +3.74 ps, setup fast +160.69 ps, hold slow +22.26 ps, hold fast -3.26 ps, 0 max slew and 0 max capacitance violators

on ``rotate_issue_q[2]`` into ``rotate_read_q[2]``, whose register the
global route step's hook had moved to another clock leaf after its hold
repair (``grt repair: 0 clock branch nets over 35 ps of wire, 2 clock pins
over 60 ps``). The hook cannot repair hold after that move: any
``repair_timing`` in the same session then stops with ``EST-0104`` (run
r21). The step's log ends at hold +3.98 ps at FF on the session's own
estimate. The same database, routed globally again in a session of its own,
reads -2.08 ps at FF on the flow's estimate. The in-session estimate after
the hook's incremental routes was not the one that a fresh route gives.

Base top, hold at FF. The two endpoints of the extraction, with their
estimate from a fresh global route of run r21's ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Extraction (ps)
     - Estimate, fresh global route (ps)
   * - ``u_weight_table/u_ram_even/u_macro/addr_in[5]``
     - -9.01
     - +24.20
   * - ``u_weight_table/rotate_pair_q[4]/D``
     - -6.93
     - not read; worst hold of that estimate -9.26 ps elsewhere

On ``addr_in[5]`` the estimate clocks the launch register
(``even_addr_q[5]``, leaf ``clkbuf_leaf_23_clk_regs``) at 367.3 ps and the
macro (leaf ``clkbuf_leaf_68_clk_regs``) at 432.0 ps; the extraction at
316.4 and 399.0 ps. The launch branch is 51 ps early in the extraction, the
capture branch 33 ps: the clock skew that the estimate sees is 18 ps off,
and the data path, whose last net the estimate puts at 14.9 fF against 9.1
fF, is 14 ps faster in the extraction.

The cause is the capacitance of the tree's trunk nets. Their global route
and their detailed route have about the same length on the same layers
(``clknet_3_1_1_clk_regs``: 142.5 um, 124.3 um of it on M4, against
140.5 um, 123.3 um on M4), but the extraction gives them about half of the
flow's layer capacitance: 13.2 fF against 28.7 fF for that net, 0.094 fF/um
on M4 against the 0.200 fF/um of the top's layer setup, which was fitted to
the top's long buses in run r12, where neighbours couple. Over the 57 clock
nets routed mostly on M4 and above, the estimate reads 1.41 times the
extraction's capacitance at the median (quartiles 1.20 and 1.67, range 0.88
to 2.47); over the 12,492 signal nets it reads 1.12 times (quartiles 0.98
and 1.34). The launch branch of ``addr_in[5]`` runs on nets at 2.1 to 2.5
times, the capture branch on nets at 1.0 to 1.2 times. A layer setting
cannot correct this, since it is the same for both branches; neither can a
margin of a few ps on every endpoint.

Base top, clock pin. The estimate of a fresh global route reads 57.0 ps at
``u_weight_table/pair_q[479]/CLK`` (under the hook's 60 ps), the extraction
64.3 ps: 1.128 times.

Base top, setup at SS. The step's estimate reads +0.66 ps, the extraction
-6.49 ps (flow constraints, whose inputs arrive 20 ps late for flat timing).

Changes
-------

``flow/scripts/grt_hold_top.tcl`` (commits ``84245e9``, ``e862a8a``), a
session of its own that the top's global route step runs after ORFS's
``do-5_1_grt`` on ``5_1_grt.odb``, which it writes again with its SDC and
route guides:

1. routes the placed netlist globally again, as the step does;
2. repairs setup to ``GRT_SETUP_MARGIN`` (10 ps) on the flow's estimate;
3. repairs hold to ``GRT_HOLD_MARGIN`` (0 ps) on 0.7 of each layer's
   capacitance, as the hook does;
4. repairs hold to the flow's ``HOLD_SLACK_MARGIN`` (12 ps) on the flow's
   estimate, keeping setup to ``GRT_SETUP_MARGIN``: the lower capacitance also
   makes the clock wires faster, so a capture clock on a long leaf can read
   better on it.

The hook's clock-pin limit drops from the ECO's 60 ps to ``GRT_CLOCK_SLEW``,
52 ps, below 60 ps over 1.128. The step's content sum takes the new script
and settings.

On run r21's final ``5_1_grt.odb`` (4 threads, 605 s; log
``/var/cache/datong-foe/exp/t22/grt_hold_test.log``)::

   grt hold: routed again: setup slow +8.53 ps, setup fast +171.45 ps, hold slow +16.48 ps, hold fast -2.08 ps, 0 max slew and 0 max capacitance violators
   grt hold: after the setup repair to 10 ps: setup slow +10.56 ps, setup fast +171.45 ps, hold slow +16.48 ps, hold fast -2.08 ps, 0 max slew and 0 max capacitance violators
   grt hold: lower estimate after its repair: setup slow +2.59 ps, setup fast +179.02 ps, hold slow +9.51 ps, hold fast +0.03 ps, 0 max slew and 0 max capacitance violators
   grt hold: flow's estimate at the end, 375 hold cells added: setup slow +4.13 ps, setup fast +160.35 ps, hold slow +18.62 ps, hold fast +11.60 ps, 0 max slew and 0 max capacitance violators

That trial ran the last hold repair with ``-setup_margin 0``, which took
setup at SS from +10.56 to +4.13 ps; commit ``e862a8a`` keeps setup to
``GRT_SETUP_MARGIN`` there. The version with that change was not run on
run r21's databases; run r22 is its first run.

What the change does not reach: the base top's two weight-table hold
endpoints, whose estimate reads +24 ps. Their miss comes from the trunk
capacitance above and only the extraction shows it, so the base top's ECO
is expected to route.

The post-route ECO's repair size
--------------------------------

Once a round starts, it repaired hold to the flow's 12 ps margin at every
endpoint and slew and capacitance to their 20% margins on every net. Run
r21's final top round, started by one endpoint at -3.26 ps, added 383 cells
(371 hold buffers for 358 endpoints under 12 ps, 12 buffers on 16 nets
within the slew margin), took the wiring off 403 nets, and its detailed
route swept the whole die twice (11 min 15 s an iteration at 14 threads,
711 and 194 markers after the first two) before it was stopped.

``route_eco.tcl`` (commit ``fe8b6e7``) now repairs hold only at the
endpoints that miss it on the extraction, to the margin there: each one's
register gets 12 ps of extra hold uncertainty at its clock pin for the
repair (the session measures the clock's own 8 ps from the slack at zero
and checks the pin's slack moved by the margin), the repair runs to zero,
and the uncertainty is taken off. ``repair_design`` runs only when the
extraction shows a slew or capacitance violator. A pin-uncertainty probe
on run r21's routed final top read ``-3.26`` ps at
``rotate_read_q[2]/D``, ``-15.26`` ps with 20 ps at its clock pin, and
``-3.26`` ps again once it was unset.

On a copy of run r21's routed final top (6 threads; log
``/var/cache/datong-foe/exp/t22/eco_test.log``)::

   route eco: no slew or capacitance violator, no repair_design
   route eco: 2 endpoints miss hold, repaired to 12 ps at 2 registers
   route eco:   u_weight_table/rotate_read_q[2]$_DFF_P_/D -3.26 ps, 20.00 ps of hold uncertainty at u_weight_table/rotate_read_q[2]$_DFF_P_/CLK
   route eco:   u_weight_table/rotate_issue_q[1]$_DFF_P_/D -0.21 ps, 20.00 ps of hold uncertainty at u_weight_table/rotate_issue_q[1]$_DFF_P_/CLK
   route eco: 5 cells added, 10 resized, 0 removed

Its detailed route was stopped at the start of its first iteration, since
with run r22's two partition routers (11.6 and 10.9 GB) the machine would
have run out of memory; how long the smaller round routes is not measured.
The round reports ``wiring taken off 0 nets``: a second probe session
listed every net of the 15 new and resized cells without wiring before
that step, so the incremental global router had already taken it off, and
the detailed route routes them. Run r22 runs the flow of ``e862a8a``,
without this change.

Run r22: ``make signoff SIGNOFF_RECORD=1`` of ``e862a8a``
--------------------------------------------------------

A clean clone of commit ``e862a8a`` with an empty ``build/`` (a link to
``/var/cache/datong-foe/r22_build``), started at 08:11:44 UTC; log
``/var/cache/datong-foe/r22.log``. It ended at 5 h 22 min with make's error
in the final top's finish step; every other build step ended.

Partitions, both revisions: the same steps as run r21 (base route 46 min
13 s, final 66 min 45 s, at 11.0 and 14.3 GB), the base partition's ECO
round from setup -70.74 ps at SS to +8.90 ps (45 cells added, 94 resized,
detailed route 1,726 s), the final's passing through. Both sign-offs::

   SIGNOFF PASS foe_part-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS foe_part-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` for both
partitions are the file's committed ones, byte for byte (run r18's).

Tops. The global route step (ORFS's step with the hook, then the new
session), from the step's log:

.. list-table::
   :header-rows: 1

   * - Top
     - Hook: clock pins moved
     - Hook's end, hold FF
     - Session: routed again
     - Session's end
     - Hold cells
   * - final
     - 8 over 52 ps
     - -14.56 ps
     - setup SS +8.55, hold FF -15.71 ps
     - setup SS +10.57, hold FF +11.59 ps
     - 317 (376 s)
   * - base
     - 3 over 52 ps
     - +11.08 ps
     - setup SS -4.35, hold FF +8.23 ps
     - setup SS +10.13, hold FF +12.01 ps
     - 168 (449 s)

Both tops routed clean (final 44 min 43 s at 23.1 GB, base 49 min 11 s at
23.5 GB, 14 threads, one after the other on the router's lock). The ECO's
extraction of the routed tops (first round, ``before``)::

   final: setup slow -0.86 ps, setup fast +157.70 ps, hold slow +27.08 ps, hold fast +4.39 ps, 1 max slew and 0 max capacitance violators
   base:  setup slow -0.68 ps, setup fast +162.04 ps, hold slow +7.45 ps, hold fast -7.54 ps, 2 max slew and 0 max capacitance violators

against run r21's final hold -3.26 ps at FF and base setup -6.49 ps, hold
-9.01 ps and a 64.3 ps clock pin: the final top's hold now holds on the
extraction, and what is left on both is within 1 ps of setup, a few slew
violators and the base top's weight-table hold that the estimate cannot
see (above).

Base top ECO (this commit's ECO, margin everywhere): 1,045 cells added, 20
resized, wiring taken off 1,079 nets, detailed route 2,064 s, then::

   route eco: after: setup slow +9.71 ps, setup fast +161.74 ps, hold slow +30.88 ps, hold fast +4.70 ps, 0 max slew and 0 max capacitance violators

and the second round passed it through; the base top's finish wrote its
GDS at 13:33:40 UTC (5 h 22 min).

Final top ECO: 99 cells added (15 buffers of ``repair_design`` for 21
pins within the slew margin, 84 hold buffers to the 12 ps margin although
no endpoint missed hold, 25 threshold swaps for setup), wiring taken off
152 nets. Its detailed route went 665, 226 markers after two iterations
(11 min 41 s and 9 min 51 s), then stopped in the third::

   [ERROR DRT-1231] Pin u_tap_input/beat_data_q\[433\]$_DFF_P_/SE does not have access point
   route eco: no access point on net6259, rerouting it

The stage took the wiring off that net and called ``detailed_route`` again
in the same session. That call began from the first call's state: its first
iteration read 218 markers at 10% of the die, which is the count at which
the first call had stopped, and it ended at 218 after 31 iterations (218
from the fifth on), 3,448 s in all::

   [ERROR FLW-0982] route eco: 218 router markers left, see /work/r22/build/flow/reports/asap7/foe_top/final/5_eco_1_drc.rpt

Of the 218 markers, 114 name ``VDD`` or ``VSS``, 110 of them against a
clock net (``clknet_0_u_loop_filter/gated_clk``, ``clkbal_net63xx`` and
others), spread over the die. The router keeps its design between two calls in one session (the
second printed no ``Reading design``), so a second call does not start
from the database; the stage's retry had never been exercised before.

Changes after run r22
---------------------

Commit ``d7f15cd``:

1. A round that the router stops on ``DRT-1231`` names the pin's net in
   ``<round>_noaccess.txt``, leaves ``<round>_restart`` and ends; the
   Makefile then starts the round's next attempt (up to ``ECO_ATTEMPTS``,
   3) in a new session, which reads ``<round>-preroute.odb``, the database
   that the first attempt wrote just before its router started, takes the
   wiring off every named net, and routes and finishes as the first would
   (``route_eco_finish.tcl``, split out of ``route_eco.tcl`` for that).
2. A round repairs no hold where no endpoint misses it: on the same routed
   final top the first attempt then adds 15 cells and resizes 28, and
   takes the wiring off 68 nets (a trial of the stage outside the flow,
   8 threads, stopped at the router's start; log
   ``/var/cache/datong-foe/exp/t23/test.log``).
3. The two hold checks added in ``fe8b6e7`` had error numbers of two other
   checks of the stage (FLW-0983, FLW-0984); they are FLW-0988 and FLW-0989.

The final top finished on ``d7f15cd`` (run r22, continued)
---------------------------------------------------------

The run's clone was moved to commit ``d7f15cd``, whose build steps differ
from ``e862a8a``'s only in the ECO stage, and ``make`` rebuilt the final
top's finish step alone (``make REV=final <top>/final/6_final.gds`` with
the partitions' finished files taken as they are, ``-o``); log
``/var/cache/datong-foe/r22b_final.log``, 14 threads. The step took
4,431 s:

- Round 1, attempt 1: 15 cells added, 28 resized, 68 nets unrouted; the
  router went 581, 192 markers and stopped in its third iteration on the
  same pin as in the run (``DRT-1231``, ``beat_data_q[433]/SE``), 31
  minutes in. Attempt 2, from ``5_eco_1-preroute.odb`` with ``net6259``
  unrouted: 591, 195, 187, 10, 0 markers, 2,058 s; then::

     route eco: after: setup slow +9.21 ps, setup fast +157.55 ps, hold slow +24.27 ps, hold fast +2.33 ps, 0 max slew and 0 max capacitance violators

- Round 2 passed the database through; the route repair found 0 markers.

Sign-off of that top (``signoff run signoff/foe_top.toml -D variant=final
-j 8``, without ``--record``; log
``/var/cache/datong-foe/r22b_signoff_top_final.log``)::

   fail hold/func/FF: -0.003874 ns (at least 0), cfg_data[17] to u_cfg_queue/entry_q[17]$_DFFE_PP_/D; 1 of 12417 endpoints miss, by 0.003874 ns in all
   fail setup_slack_ns: 0.03733, recorded as 0.009739 (within 0.0178)
   SIGNOFF FAIL foe_top-final (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Setup is +37.3 ps at SS; the record check fails because setup moved past
the recorded figure's tolerance, which a run with ``--record`` writes
anew. DRC, LVS, IR, routing, levels and the rest pass.

The hold miss: the port delays count from the register whose clock
arrival is nearest the mean (``at_mean_arrival``), chosen when the
constraints are read. The ECO session read them before the extraction and
counted from ``u_part_bus/g_part[1].wdata_q[0]``; sign-off reads its
extraction first and counted from ``u_part_bus/rdata_q[55]``. A probe on
the routed top (log ``/var/cache/datong-foe/exp/t24/probe.log``) read the
path at +7.11 ps on the flow's estimate, +2.33 ps with the extraction and
the ECO's reference, and -4.34 ps once the constraints were read again
after the extraction (reference ``u_weight_table/u_funnel/window[41]``).
Commit ``6d4bb77`` reads the constraints again after each extraction in
the ECO, so that a round sees such a miss and repairs it.

Sign-off of the base top and both revisions' checks
---------------------------------------------------

The base top that the run had finished (ECO of ``e862a8a``), signed off
the same way (log ``/var/cache/datong-foe/r22_signoff_top_base.log``)::

   fail cell_area_um2: 4114.2, recorded as 3912.6 (within 78.3)
   SIGNOFF FAIL foe_top-base (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check but the record passes: setup +30.2 ps at SS, hold +4.7 ps at
FF. The cell area is 5.1% over run r18's recorded figure: 29,764 cells
with 10,974 buffers against 27,056 with 8,275, most of the difference the
hold buffers of the global route step and of the ECO round (168 and
1,045 cells).

The project's checks of ``signoff-checks-base`` and
``signoff-checks-final``, run target by target in the clone with the
finished files taken as they are (logs
``/var/cache/datong-foe/checks_r22_{base,final}.log``), and ``make
compare-revisions`` at both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Scan shift, partition and top, and the broken chain caught
     - pass
     - pass
   * - Sample bus, two stages, partition and top, and both cut bits caught
     - pass
     - pass
   * - ``scan_en`` pulse caught
     - pass
     - pass
   * - Utilization and SLVT (partition)
     - 50.14%, 24.6%
     - 54.66%, 24.2%
   * - Flat timing, setup at SS / hold at FF
     - **-0.3 ps** (1 endpoint) / +4.7 ps
     - +24.9 ps / +3.5 ps: pass at every corner and mode
   * - Revision comparison
     - pass at both levels (and every bad input caught at the partition)
     -

Flat timing of the final revision passes for the first time since run
r17: the partition views' hold guard band and the top's later input
timing (run r21) close what run r18 missed. The base revision misses
setup by 0.3 ps on ``cfg_data[46]`` into ``u_cfg_queue/entry_q[46]``.
Its port reference is 642.4 ps at SS, the mean over the top's 4,829
registers (612.5 ps) and the partitions' 11,588 (653.1 ps): 29.9 ps after
the top's own, where the flow allows 20 (final revision: 600.0 against
586.2 ps, 13.8 ps). On the flow's constraints the path reads +9.6 ps, under
the ECO's 10 ps aim. Commit ``885445b`` times the top's inputs 35 ps late
in the flow.

The base top's ECO round on ``d7f15cd``
---------------------------------------

A trial outside the flow (the ORFS ``run`` target on a folder of links to
run r22's routed base top, the flow's settings, 6 threads; log
``/var/cache/datong-foe/exp/t23/test_base.log``) ran round 1 of the
changed stage on the same ``5_route.odb``::

   route eco: 169 endpoints miss hold, repaired to 12 ps at 6 registers
   route eco:   u_weight_table/rotate_pair_q[4]$_DFF_P_/D -7.54 ps, 20.00 ps of hold uncertainty at u_weight_table/rotate_pair_q[4]$_DFF_P_/CLK
   route eco:   u_part3/smp_in[2] -5.72 ps, 20.00 ps of hold uncertainty at u_part3/clk
   ...
   route eco: 483 cells added, 20 resized, 0 removed
   route eco: wiring taken off 520 nets
   route eco: detailed route took 3357 s
   route eco: after: setup slow +9.71 ps, setup fast +161.74 ps, hold slow +19.63 ps, hold fast +1.24 ps, 0 max slew and 0 max capacitance violators

483 cells where the run's round (``e862a8a``) added 1,045, four router
iterations to zero markers, no stop. The 169 endpoints come down to 6 clock
pins, four of them registers with at most two data endpoints each, so at
least 161 are inputs of ``u_part3`` or of the weight-table macro, each of
which has one clock pin for all its inputs (the endpoints were not listed
one by one). The extra uncertainty sits on that clock pin, so every such
input under 12 ps is repaired to it, not only those under zero. This trial read the constraints before the
extraction (it ran before ``6d4bb77``). The router's time at 6 threads
is not comparable with the run's 14.
