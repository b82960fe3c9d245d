Integration notes
=================

Datong-FOE sits beside the dispersion compensator of the 800G coherent DSP.
It taps the compensator's FFT output, sends a 24-bit frequency word to the
derotator, and carries one of the equalizer's 1,024-bit sample buses through
two register stages. You receive it as a hardened block on ASAP7. Four
identical partitions (``foe_part``, instances ``u_part0`` to ``u_part3`` from
west to east) stand in a row along the north edge, and the top's strip along
the south edge holds the shared logic and the two weight-table macros. The
ports, packets and registers are specified in the Interface specification,
and the floorplan and budgets are derived in the Design specification.

Every measured figure below names the run that produced it. The figures are
those of run r15 unless a table says otherwise, and each sits in a table of
its own so that a later run's figures can replace it.

Revisions
---------

The block is built in two revisions, ``base`` and ``final``, on one outline
with the same pins, the same macro placement and the same power grid. The
final revision adds a 512-bit bin-exclusion mask to each partition, which
keeps the far-end transmitter's pilot and clock tones out of the estimate.
At the ports the two revisions are identical, so you can exchange one for the
other without changing the chip's floorplan or routing.
``make compare-revisions`` found no difference in outline, pins, macros, grid
or tracks between the routed databases of run r15, at either level (2,932
pins and 6 macros at the top, 904 pins and 4 macros in the partition).

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``final``
   * - Revision field of both ``ID`` registers (bits 15:8)
     - 0
     - 1
   * - ``MASK0`` to ``MASK15`` of each partition
     - read as 0, writes ignored
     - 512 mask bits
   * - Partition utilization, target (run r15, routed)
     - 50.09%, 51%
     - 54.66%, 55%
   * - Partition cells (run r15, routed, buffers included)
     - 29,792
     - 31,457
   * - Flops in a partition (run r15)
     - 2,897
     - 3,441

Choose the final revision when the spectrum can carry tones that must not
pull the estimate, and the base revision otherwise. The revision is chosen
when the block is built, with ``REV=base`` or ``REV=final`` on every
``make`` command, which selects the matching revision package of the RTL.
Software reads it from the ``ID`` register. Neither revision is signed off
as a whole yet. The open items of each are listed in the last section.

Outline and layers
------------------

Both revisions have the outline below, taken from the routed databases of
run r15. Coordinates are in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 393.768 x 176.170 um (69,370 um2)
   * - Core
     - inset by 0.540 um on every side
   * - Partitions, 92.772 x 99.090 um each, orientation ``N``
     - lower-left corners at y = 73.170 and x = 2.352, 101.088, 199.872 and
       298.656
   * - Weight-table macros, 33.25 x 46.8 um each
     - ``u_weight_table/u_ram_even/u_macro`` at (148.608, 0.576), flipped
       (``FN``), and ``u_ram_odd/u_macro`` at (211.842, 0.576), ``N``
   * - Strip
     - y = 0.540 to 73.170, below the partitions
   * - North band
     - about 3 um of rows above the partitions, for the ``smp_in`` port buffers

The block uses every metal layer of the kit. Its signals route on M2 to M6
inside a partition and on M2 to M7 in the top, and the top's M8 and M9 carry
only the power mesh. Sign-off's routing check of run r15 found no signal net
above M7 and no supply net above M9 at the top.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - supply rails, signals on M2
     - supply rails, signals on M2
   * - M3, M4
     - signals
     - signals
   * - M5, M6
     - signals and supply straps, supply pins on M6
     - signals and supply straps
   * - M7
     - not used
     - signals and supply straps
   * - M8, M9
     - not used
     - power mesh only, the block's supply pins on M9

Plan no chip wiring over the outline. M8 and M9 are taken by the mesh (straps
2 um wide every 6.4 um on each net), and every layer below them by the block.

Pins
----

The table gives each group's edge, layer and extent, read from the routed
top's DEF of run r15. Both revisions are the same. Pins sit at least two
routing tracks apart, and ``smp_in``, ``smp_out`` and each partition's scan
pins lie straight above or below the matching pins of their partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Extent (um)
   * - ``cfg_data``, ``cfg_ready``, ``cfg_valid``, ``rst_n``
     - west
     - M4 and M6 in turn
     - y = 0.588 to 7.308
   * - ``tap_data``, ``tap_sof``, ``tap_valid``
     - west
     - M4 and M6 in turn
     - y = 7.440 to 73.104
   * - ``clk``
     - west, among the ``tap_data`` pins
     - M4
     - y = 36.780
   * - ``smp_in[256q+255:256q]``, quarter ``q`` = 0 to 3
     - north
     - M5
     - x = 17.820 to 79.644, 116.556 to 178.380, 215.340 to 277.164 and
       314.124 to 375.948 for ``q`` = 0 to 3
   * - ``smp_out[256q+255:256q]``
     - south
     - M5
     - the same x as ``smp_in``
   * - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``, partition ``p`` = 0 to 3
     - south
     - M5
     - x = 46.332 to 48.732, 145.068 to 147.468, 243.852 to 246.252 and
       342.636 to 345.036 for ``p`` = 0 to 3
   * - ``scan_en``, ``scan_in[39:32]``, ``scan_out[39:32]``
     - south
     - M5
     - x = 0.540 to 2.076
   * - ``freq_valid``, ``freq_word``
     - south
     - M5
     - x = 2.172 to 4.476
   * - ``sts_data``, ``sts_ready``, ``sts_valid``
     - south
     - M5
     - x = 4.572 to 10.812
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - the mesh's straps

The flow's floorplan check holds each group to its edge (``PIN_SIDES`` in
the top's flow settings). The tap, configuration, clock and reset pins, 710
in all, fill the west edge of the strip. Note that ``sts_data[63:60]``
always carries the read-reply code 2, so your lint may report those four
outputs as constant.

Clock
-----

``clk`` runs at 888 ps (1.125 GHz) in functional mode and 5 ns (200 MHz) in
scan shift. The block has no other clock and no asynchronous input. The
top's tree runs east along the strip to each partition's clock pin at the
middle of its south edge, and the two weight-table macros hang on the leaves
of the register tree. The tables give the insertion delay from the ``clk``
pin at each corner, in ps, with extracted parasitics. Functional and shift
modes give the same figures.

The sources are sign-off's clock figures (``clock_arrival_clk_func_*_ns``
and the port skew items of ``signoff run``), the clock report of the routed
top (``make clock-report-top``), and flat timing of both levels
(``make flat-timing``), on the routed databases of the run that each table
names.

Base revision (run r27, commit ``342a785``, after the post-route ECO):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers, mean (sign-off)
     - Port-register skew (sign-off)
     - Top registers, range and mean (clock report)
     - Registers in the partitions (flat timing)
     - Partition clock pins (clock report)
   * - SS
     - 612.1
     - 21.0
     - 589.1 to 675.8, mean 652.1
     - 624.5 to 728.8
     - 415.3 to 464.4
   * - TT
     - 471.4
     - 16.2
     - 464.6 to 521.5, mean 502.2
     - 484.8 to 580.0
     - 324.9 to 369.9
   * - FF
     - 391.6
     - 13.3
     - 394.0 to 433.6, mean 417.1
     - 403.7 to 493.9
     - 271.9 to 314.2

Final revision (run r27, commit ``342a785``, after the post-route ECO):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers, mean (sign-off)
     - Port-register skew (sign-off)
     - Top registers, range and mean (clock report)
     - Registers in the partitions (flat timing)
     - Partition clock pins (clock report)
   * - SS
     - 610.5
     - 40.2
     - 601.6 to 687.3, mean 650.1
     - 620.4 to 690.5
     - 375.6 to 402.4
   * - TT
     - 468.9
     - 29.0
     - 468.0 to 527.0, mean 499.4
     - 479.5 to 534.1
     - 292.9 to 308.2
   * - FF
     - 388.6
     - 22.4
     - 389.5 to 434.5, mean 413.8
     - 397.9 to 447.8
     - 244.3 to 255.9

The weight-table macros arrive within the top registers' range (base 649.6
to 656.7 ps at SS, final 663.2 to 663.6 ps). The port-register skew limit in
functional mode is 44.4 ps, 5% of the period; the tops meet it with 21.0 ps
(base) and 40.2 ps (final) at SS. The final top's farthest port register
from the mean is ``u_cfg_decoder/sts_data[23]``, 40.2 ps early.

Every port budget counts from the clock's mean arrival at the block's port
registers, not from the ``clk`` pin. Your clock tree must therefore deliver
``clk`` to the pin early by that mean arrival, so that the block's port
registers are clocked together with the registers of its neighbours. The
insertion grows by about 220 ps from FF to SS, and all of that growth is in
cells, because the kit's one extraction rule set gives a wire the same delay
at every corner. Balance the chip's side with cells too, or a branch that
matches at one corner will be early at another.

Port timing
-----------

The block's constraints give each port a delay outside the block, counted
from the port registers' mean clock arrival. The chip's side of each path
must fit in that delay. The minimum delay outside is 0 on every port. Each
input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and each output to
drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay outside, ``func``
     - Delay outside, ``shift``
   * - ``rst_n``, ``cfg_valid``, ``cfg_data``, ``sts_ready``
     - in
     - 485 ps
     - 2,000 ps
   * - ``tap_valid``, ``tap_sof``, ``tap_data``
     - in
     - 400 ps
     - 2,000 ps
   * - ``smp_in``
     - in
     - 445 ps
     - 2,000 ps
   * - ``scan_en``, ``scan_in``
     - in
     - 355.2 ps (40% of the period)
     - 2,000 ps
   * - ``cfg_ready``, ``sts_valid``, ``sts_data``, ``freq_valid``,
       ``freq_word``
     - out
     - 400 ps
     - 2,000 ps
   * - ``smp_out``
     - out
     - 355 ps
     - 2,000 ps
   * - ``scan_out``
     - out
     - 355.2 ps (40% of the period)
     - 2,000 ps

The block's sign-off constraints carry 25 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation on cells and wires. The weight-table and
averaging-bank macros get 10%, because the kit has only a typical timing view
of them. Setup and hold are checked at SS (0.63 V, 100 C), TT and FF in both
modes.

Both packet ports use a valid/ready handshake, and ``freq_valid`` is a
one-cycle pulse with each new word. ``freq_word`` holds its value between
updates and restarts, and is 0 after reset. ``smp_out`` follows ``smp_in``
two cycles later, and it keeps doing so through any reset of the block.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and it is timed like the
configuration inputs, so drive it from a register clocked by ``clk``. Hold it
low at 4 consecutive rising edges or more, with ``clk`` running. The top
registers it twice and each partition once more, and every clock gate is held
open while its reset is asserted.

A reset clears the estimator but not the sample bus, the averaging sums or
the weight table. The first tap beat is taken at the third rising edge with
``rst_n`` high again, and the first packet can be accepted at the fourth. A
packet handshaken in the cycle in which ``rst_n`` falls has no effect, and a
read's reply is sent two cycles later or not at all; ``cfg_ready`` stays low
for the rest of the reset. The exact windows are in the Interface
specification, section Reset.

Power
-----

The block has one core supply, ``VDD``, and ground, ``VSS``. The chip feeds
it through the top's M8 and M9 mesh from the bump array over the outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.216 um every 1.62 um, and straps over the macros' M4 supply pins
     - 0.12 um every 5.4 um, and straps over the weight macros' M4 supply pins
   * - M6
     - 0.288 um every 2.7 um, the partition's supply pins
     - 0.288 um every 5.4 um
   * - M7
     -
     - 0.544 um every 5.4 um, landing on the partitions' M6 pins
   * - M8, M9
     -
     - 2.0 um every 6.4 um

The static drop is budgeted at 3% per rail, 0.75% of it in a partition and
2.25% in the top, because the two levels' drops add. The drop is analysed with
the bumps 50 um apart on each rail, on a grid centred on the die, with the
``VSS`` bumps half a pitch off the ``VDD`` bumps in both directions. Each bump
is modelled as a 16 um pad fed at its two edges and its centre on every M9
strap of its net that runs under it. On this die that gives 32 ``VDD`` bumps
(240 feed points) and 21 ``VSS`` bumps (162 points), as listed in the top's
sign-off configuration. The drop figures hold only for a bump array at least
as dense as this one.

The macros are counted at 6 mW for each ``fakeregfile_128x64`` (16 in the
partitions) and 10 mW for each ``fakeram7_64x256`` (2 in the top), 116 mW in
all (``IR_MACRO_POWER`` in the flow settings, ``macro_mw`` in the sign-off
limits). The cells' power comes from the activity of the testbench run
``test=workload``.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Power counted
     - Worst drop, ``VDD``
     - Worst drop, ``VSS``
     - Limit
   * - Partition, base
     - 62.45 mW
     - 0.380%
     - 0.372%
     - 0.75%
   * - Partition, final
     - 63.11 mW
     - 0.381%
     - 0.372%
     - 0.75%
   * - Top, base
     - 300.1 mW, each partition at 62.45 mW
     - 1.903% (13.3 mV)
     - 1.203%
     - 2.25%
   * - Top, final
     - 50.04 mW, partitions not counted
     - 0.898%
     - 1.217%
     - 2.25%

The figures are from sign-off's power and IR checks of run r15 (static, with
ideal supplies at the bump points, and the power at TT). The final top's run
started before the final partition's own run had judged its GDS, so it counted
no power for the partitions, and its drop is understated. The base top's 300.1
mW is the only whole-block power figure so far. Sign-off notes that glitch
power is left out, because the activity comes from a simulation without cell
delays, and that the macros' power is only what the limits state.

Scan
----

Every flop is a mux-D scan flop on one of 40 chains. A shift needs
``scan_en`` high, ``rst_n`` high and ``clk`` at the 5 ns shift period.
``scan_en`` also opens every clock gate, and the macro wrappers block the
macros' enables while it is high. Every chain is non-inverting.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops a chain, base
     - Flops a chain, final
   * - 8 in each partition ``p``
     - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``, below partition ``p``
     - 362, and 363 on the last
     - 430, and 431 on the last
   * - 8 in the top
     - ``scan_in[39:32]``, ``scan_out[39:32]``, at the west end of the south
       edge
     - 603 or 604
     - 603 or 604

The partitions' lengths are from run r15, the final top's from
``make scan-top`` on its routed netlist in run r15, and the base top's own
chains from the same check in run r14, since run r15 rebuilt the top from
its clock tree on the same placement and scan stitch. ``make scan-top``
shifted through all 40 chains of both routed tops in run r15.

``scan_en`` must be stable for at least two clock cycles before and after
each change. Neither sign-off mode times its transitions, because ``func``
holds it at 0 and ``shift`` at 1. The flow gives paths from ``scan_en`` two
cycles for setup and checks hold at the launch edge, and the scan shift
testbench fails on a change after fewer than two stable cycles
(``make scan-en-pulse`` shows it failing on a one-cycle pulse). Your test
controller must keep to the rule.

The sample-bus registers are on the chains, so the equalizer must not use
``smp_out`` while ``scan_en`` is high. After a shift the state, the weight
table and the mask are arbitrary. Reset the block and load it again as
described under Bringing the block up.

Hand-off files
--------------

Rebuild both revisions and sign them off with ``make signoff``, then write
each revision's set with ``make handoff REV=base`` or
``make handoff REV=final``. The hand-off reads the routed databases and never
starts a flow step. It writes ``build/handoff/<REV>/`` with a folder for the
top and one for the partition, and a ``manifest.json`` that records the
commit, the command, the size and SHA-256 of every file, where each copied
file came from, and the date and step times of each level's routed database.
It fails, and keeps any earlier set as it was, when a source is missing or
changes while the set is made.

.. list-table::
   :header-rows: 1

   * - File in ``foe_top/``
     - Content
   * - ``foe_top.odb``
     - routed database
   * - ``foe_top.gds``
     - merged layout, the partitions' own GDS included
   * - ``foe_top.lef``
     - abstract of the outline, pins and blockages
   * - ``foe_top_pins.def``
     - pin view, the outline and pins alone
   * - ``foe_top_slow.lib``, ``foe_top_typical.lib``, ``foe_top_fast.lib``
     - timing models, one corner a session
   * - ``foe_top.v``
     - Verilog netlist without physical cells
   * - ``foe_top_physical.v``
     - Verilog netlist with physical cells and supply connections
   * - ``foe_top.spef``
     - extracted parasitics
   * - ``foe_top_func.sdc``, ``foe_top_shift.sdc``
     - constraints of each mode

``foe_part/`` holds the same views of the partition. Its LEF and Liberty
views are those the top was built with.

Note these properties of the views:

* The Liberty models are written from the top's constraints without the
  driving cell, because the timing-model writer would count the driver into
  every input arc. Your timer applies your own drivers.
* The models carry no on-chip variation and no source latency: the
  timing-model writer leaves the derates out. Apply your own derates; they
  reach the arcs, not the paths inside them. Since commit ``ad45937``, the partition's views add a hold guard band for that OCV to every hold check (23, 18 and 15 ps at slow,
  typical and fast: 5% of the partition's longest clock tree path and of its
  input paths), since flat timing of run r18 read a partition input 14.1 ps
  worse at FF than the top's sign-off on unguarded views (recorded in run
  r21). The top's own models carry no such band. Where a hold margin into
  the block is small, time it with the netlists and SPEF of both levels.
* The kit has one extraction rule set, so each level's one SPEF serves the
  slow, typical and fast corners.
* The mode SDCs source the sign-off installation's SDC procedures for
  ``at_mean_arrival``, which is not part of the set.
* The kit's SRAM macros (``fakeram7_64x256``, ``fakeregfile_128x64``) have
  no layout, so their cells are empty in the GDS. Their timing is from a
  typical view only, so every timing figure through a macro is an estimate.

Bringing the block up
---------------------

Packets are carried out in the order in which they are accepted, so software
can send a sequence of writes without reading back between them. It must
only respect ``cfg_ready``. Register addresses and fields are in the
Interface specification, sections Top registers and Partition registers.

After power-up or a scan shift:

#. Hold ``rst_n`` low for at least 4 cycles.
#. Read the top's ``ID`` for the revision and a partition's ``ID`` for
   ``LANES``, which sets the smallest ``k`` (4 with four lanes, 5 with two).
#. Write 0 to ``WT_ADDR``, then write ``WT_DATA`` 1,024 times, eight writes
   for each of the 128 words, to load the whole weight table.
#. In the final revision, load the mask as described below.
#. Write ``AVG`` with ``k`` and ``LOOP`` with the loop gains.
#. Write 1 to ``CTRL.RUN``. The first period that opens after this write gets
   an estimate, and ``freq_valid`` pulses when it ends.

While the block runs, ``ESTIMATES`` counts the updates, and ``STATUS`` with
its counters reports tap errors, flat spectra and bad packets. You can change
``LOOP`` at any time. A write to ``AVG`` waits while writes are held and takes
effect at the next period.

Loading the bin-exclusion mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision each partition holds 512 mask bits in ``MASK0`` to
``MASK15`` (addresses 0x10 to 0x1F). You write them with configuration
packets of ``op`` 1 and ``target`` ``p + 1`` for partition ``p``. A set bit
removes its bin from the normalization and forces the bin's average to 0 in
the weighted sum. The mask is 0 after reset.

To mask FFT bin ``k`` (0 to 2,047):

#. Take the partition ``p = (k >> 2) & 3``.
#. Take the local bin ``l = 4 * (k >> 4) + (k & 3)``.
#. Set bit ``l & 31`` of ``MASK(l >> 5)`` in partition ``p``.

For example, bin 100 is local bin 24 of partition 1, which is bit 24 of
``MASK0`` written with ``target`` 2. Every write to a partition is held while
an estimate is due or running, so load the mask with ``RUN`` cleared, as in
the reload sequence below. Each write replaces all 32 bits of its register, so
collect every bit of a register before you write it.

Reloading the weight table or the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Write 0 to ``CTRL.RUN``.
#. Send a restart packet.
#. Read ``STATUS`` and check that ``HOLD`` is low.
#. Reload the weight table, and the mask in the final revision.
#. Write 1 to ``CTRL.RUN``.

The restart is needed because ``RUN`` is latched at the first beat of each
period. The period that is open when you clear ``RUN``, and one that opened
while an estimate was running, keep a latched ``RUN`` of 1 and would still
run estimates on a half-loaded table. The restart drops them, and the next
period latches ``RUN`` at 0. Note that the restart also returns the loop
filter and ``freq_word`` to 0, so the derotator runs without correction until
the first estimate after the reload.

What is not signed off
----------------------

All four levels and revisions pass sign-off (``SIGNOFF PASS``) in run r27,
``make signoff`` of commit ``342a785`` from a clean checkout in one call:
28 checks for each partition and 29 for each top, with the record check not
applicable under ``--record``. The project's own checks pass on its routed
databases: the floorplan check, scan shift, sample-bus stages, clock
reports, flat timing of both revisions (base setup +17.0 ps at SS and hold
+1.9 ps at FF; final +44.5 ps and +3.2 ps) and the revision comparison at
both levels. Open:

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Item
     - Figure
   * - Whole flow
     - ``make signoff`` from a clean checkout within 5 h
     - 6 h 46 min in run r27; the two tops' routers take turns, and each
       top needs one post-route ECO round for hold
   * - Partition, both
     - utilization after global placement
     - 45.93% (base) and 49.73% (final) against 51% and 55%; the routed
       partitions meet their targets (50.11% and 54.66%)

The base revision's flat hold margin is +1.9 ps at FF. Where your own hold
margin into or out of the block is small, time it with the netlists and
SPEF of both levels.

Every timing figure on a path through a macro is an estimate, as noted under
Hand-off files. The antenna check is reported as not applicable by sign-off
at both levels.
