Post-route ECO on the partition, clock net repair
=================================================

Run r15 left three misses that a new tree or route would not fix by itself:
the base partition's setup on ``tap_data`` (-69.0 ps at SS) and its port
skew on sample stage 2 (46.9 ps against 44.4 ps), and on the final top a
clock pin slew of 74.9 ps at TT (limit 60 ps) with hold misses up to
-28.5 ps. This run reads the cause of each on run r15's routed databases,
adds a clock repair to the post-route ECO, turns the ECO on at the partition,
and finishes both partitions and the final top again from their routed
databases. The base top is built again from its tree on the new partition
views.

The late branch of the partition's tree
---------------------------------------

Timing run r15's routed base partition at SS with sign-off's extraction, the
late sample-stage-2 registers all hang below one third-level branch net,
``clknet_3_0__leaf_clk_regs``. Its driver switches at 209.4 ps and its 16
leaf buffers see the edge between 214.0 and 252.8 ps, with a slew of up to
133.9 ps. The seven other third-level nets spread by 4 to 16 ps::

   clknet_3_0__leaf_clk_regs  16 loads  wire 43.4 ps  slew 133.9 ps
   clknet_3_2__leaf_clk_regs  13 loads  wire 11.6 ps  slew  50.7 ps
   clknet_3_6__leaf_clk_regs   7 loads  wire 15.8 ps  slew  56.4 ps

The net carries only 16.6 fF of wire, so its load is not the cause. Its
routed wire is. From the driver at (34.1, 12.7) um the router took the net
27 um west at y = 8 to 13 um, down to y = 5 um at x = 14.5 um, and then 34 um
east along one M4 track at y = 5.0 um to the last leaf at x = 48 um. The
leaves on that track see about 65 um of wire from the driver, where a
direct route would be about 25 um. The tree builder placed and balanced the
branch on a Steiner estimate and could not see the detour.

The stretched leaf of the final top
-----------------------------------

``clknet_leaf_152_clk_regs`` of the final top is driven from (70.0, 1.9) um
and carries six ``u_cfg_decoder/sts_data`` registers at x = 9 to 14 um and
three ``u_weight_table/pair_q`` registers at x = 184 to 186 um, 117 um from
the driver. The registers stood there after placement and the tree builder
clustered them so; nothing moved them later. The three far registers are
the three pins over the slew limit (78.3 ps at SS, 74.9 ps at TT).

Clock repair in the ECO
-----------------------

``flow/scripts/eco_clock.tcl`` runs in the post-route ECO ahead of the
timing repair, on the ECO's own extraction at the slow corner:

* A branch net of the tree (every load a clock buffer, at least four loads)
  whose wire takes more than 35 ps is split in two along its longer side,
  with a copy of its driver beside the driver for the second half. Timed
  with sign-off's extraction at SS, the branch nets of run r15's routed
  databases take at most 17.0 ps (base top), 28.4 ps (final top, the net
  into the partitions' balance chains) and 37.2 ps (final partition,
  ``clknet_leaf_1_clk``, which the ECO's own extraction puts under the
  limit), besides the 43.4 ps above.
* A register whose clock pin slew is over 60 ps at the slow corner (the
  specification's limit at typical, which the slow corner only exceeds) is
  moved to the nearest leaf net of the same clock and phase whose driver
  switches within 30 ps of its own.

Both count as violations, so that a database with either passes through the
ECO's repair rather than unchanged. The nets whose pins change lose their
wiring and are routed again by the ECO's incremental global and detailed
route. On run r15's databases the step found exactly the two cases above::

   route eco: clock branch clknet_3_0__leaf_clk_regs wire 43.4 ps over 35 ps, 16 loads
   route eco: split clknet_3_0__leaf_clk_regs, 8 of 16 loads onto clkbuf_3_0__f_clk_regs_split

   route eco: clock pin u_weight_table/pair_q\[271\]$_DFF_P_/CLK slew 78.3 ps over 60 ps
   route eco: moved u_weight_table/pair_q\[271\]$_DFF_P_/CLK from clknet_leaf_152_clk_regs
              to clknet_leaf_151_clk_regs, 4.1 um from its driver

ECO faults found on the way
---------------------------

* The first ECO pass on the base partition stopped in setup repair with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position``, two moves after the repair had removed a buffer.
  Removing a buffer makes the incremental global router merge the routes of
  its two nets, and one of them had been made by the hold repair just
  before. The ECO's setup repair now keeps every buffer
  (``-skip_buffer_removal``).
* A database that passes through the ECO unchanged (the final partition)
  left no ``5_eco_drc.rpt``, and the routing repair after it stopped
  (FLW-0961). The pass-through now copies the router's report with the
  database.

Partition ECO, first pass
-------------------------

The clock split moves 149 ``tap_data_q`` registers and 140 sample-stage-2
registers about 25 ps earlier, which takes from the ``tap_data`` inputs'
setup: after the split and 44 hold buffers the ECO's estimate read -124.5 ps
on 64 endpoints, and 68 Vt swaps brought it to +0.9 ps. After the ECO's
detailed route (1,160 markers at iteration 0, none at iteration 8, 41 min),
its own extraction read::

   route eco: before: setup slow -70.74 ps, setup fast +132.46 ps, hold slow +32.17 ps, hold fast +5.88 ps
   route eco: after:  setup slow -17.17 ps, setup fast +142.73 ps, hold slow +32.39 ps, hold fast +8.63 ps

The four endpoints left (``tap_data_q[150]``, ``[123]``, ``[140]`` and
``u_reset/rst_n_out``) are nets that the ECO rerouted, where its Steiner
estimate read 18 ps better than the extraction. The partition's ECO now aims
its setup repair 25 ps above zero (``ECO_SETUP_MARGIN``).

Final top ECO
-------------

The final top was finished from its run r15 routed database with the ECO and
its clock repair. The three far registers went to the leaf beside them, and
the hold repair added 172 buffers (152 endpoints at the 12 ps margin). The
ECO's detailed route went from 920 markers to none in four iterations
(4,386 s)::

   route eco: before: setup slow +5.55 ps, setup fast +176.54 ps, hold slow -28.54 ps, hold fast -15.13 ps
   route eco: after:  setup slow +5.07 ps, setup fast +176.36 ps, hold slow +2.12 ps, hold fast -0.74 ps

The ECO session wrote ``5_eco.odb`` and then stopped in its closing report
with ``Error: route_eco.tcl, 478 extra characters after close-quote``. The
script had been edited (the setup margin above) while the session ran, and
OpenROAD reads a script as it goes, so the session went on in the middle of
a line of the new file. The same report on the written database runs clean.
The finish step (routing repair, final report, GDS) was then run on the
written ``5_eco.odb`` with the step's own ORFS targets, so the final top's
database comes from the flow of commit ``00466b9`` for its ECO. A flow
script is not edited again while a run reads it.

Base partition, second pass
---------------------------

With the margin, the ECO ran again from the routed database of run r15
(commit ``95d10ad``): the same split, 44 hold buffers, and 94 Vt swaps that
took the estimate to +26.8 ps. Its detailed route went from 1,442 markers to
none at iteration 8 (2,299 s), and the whole ECO took 2,503 s::

   route eco: after: setup slow +8.90 ps, setup fast +158.33 ps, hold slow +32.74 ps, hold fast +10.24 ps

Sign-off of the finished partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15
     - Run r16
   * - Setup at SS, func
     - -69.0 ps on 11 ``tap_data`` inputs
     - +10.4 ps (``tap_data[61]``)
   * - Hold
     - +5.9 ps
     - +10.2 ps
   * - Port skew at SS
     - 46.9 ps against 44.4 ps, 92 of 852 over
     - 34.3 ps, none over
   * - Cell area
     - 3,939 um2
     - 3,909 um2
   * - Verdict
     - SIGNOFF FAIL
     - every check passed but ``record``, whose setup figure moved from
       -69.0 to +10.4 ps; run again with ``--record``

The scan shift simulation, the sample-bus stage check (with its broken
copies), the clock report and the revision comparison with its moved-pin,
macro and strap copies pass on the new database (``make report-part
scan-part sample-stages clock-report-part compare-revisions
compare-revisions-bad scan-broken scan-en-pulse``).

The final partition's ECO found nothing to repair at zero margin (setup
+54.83 ps, hold +2.77 ps at FF by its own extraction, no clock finding) and
passed the database through unchanged; its views came out identical, so the
final top kept its tree. Its sign-off on the rewritten GDS: SIGNOFF PASS, 29
checks.

Final top sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r15 (no ECO)
     - Run r16
   * - Setup at SS
     - +4.5 ps
     - +5.8 ps
   * - Hold
     - -28.5 ps at SS, -18.5 ps at TT, -15.1 ps at FF
     - met at SS and TT, -0.74 ps at FF on 1 endpoint
   * - Clock pin slew at TT
     - 74.9 ps, 3 pins over 60 ps
     - 48.7 ps, none over
   * - Port-register skew at SS
     - 41.3 ps
     - 41.6 ps
   * - IR drop, worst rail
     - 1.217%, the partitions' power not counted
     - 1.923%, 302.5 mW counted
   * - Verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF OPEN, 28 passed, slack open on the pending hold row (a first
       run failed ``record`` as well, since the figures moved; the second ran
       with ``--record``)

The hold miss left is on ``u_weight_table/pair_q[117]`` into the scan input
of ``u_loop_filter/integral_q[17]``, the path of run r15's worst miss. The
levels check passed, since the final partition's own run had judged the GDS
that the top merges. The scan shift simulation through all 40 chains, the
sample-bus stage check on all 1,024 bits, the clock report and the cell
report pass on the final top's new database. Flat timing of the final
revision fails: setup -1.3 ps at SS on two ``cfg_data`` inputs of the top's
own logic (which the top's sign-off meets; the gap was not traced) and hold
-0.7 ps at FF on the path above.

Base top
--------

The base top was built again from its tree on the base partition's views of
the first ECO pass; the views of the second pass arrived while it routed, and
its post-route ECO and sign-off read those. Its tree and global route took
406 s and 737 s, its detailed route 6,339 s (18 minutes of it held while the
final top's ECO router ran, to stay inside memory), clean at iteration 6.
The ECO found hold -6.35 ps at SS and -8.29 ps at FF and two slew
violators, and added 119 hold buffers. Its router went from 1,489 markers
to 473 and then 305, where it stood after iteration 3 about 90 minutes in,
so the base top has no finished database or sign-off from this run.

Not done in this run
--------------------

* ``make signoff`` from a clean checkout.
* A second repair pass in the ECO for what its first pass leaves (the final
  top's 0.7 ps).
* ``signoff run --release`` on any level but the final partition, where it
  passes (SIGNOFF PASS, 29 checks).
