Design specification
====================

Datong-FOE is the carrier frequency-offset estimator of an 800G coherent
optical DSP. It taps the FFT output of the dispersion compensator, averages
the power spectrum over a number of spectra, finds the centre of the signal's
spectrum with a roll-off discriminator, and sends a 24-bit frequency word to
the derotator. One of the equalizer's 1,024-bit sample buses also passes
through it. The block runs on one clock, ``clk``, at 1.125 GHz (888 ps) in
ASAP7.

The block is built in two revisions on one outline, with the same pins and the
same macro placement. The base revision is described first. The final
revision adds a 512-bit bin-exclusion mask in each partition, which keeps the
far-end transmitter's pilot and clock tones out of the estimate.

What you see at the ports and registers, with the exact arithmetic, is given
in the Interface specification. This document explains how the design produces
it, and sets the floorplan, clocking and budgets of the implementation.

Overview
--------

The design has two levels. Four identical hardened partitions (``foe_part``,
instances ``u_part0`` to ``u_part3`` from west to east) stand in a row along
the north of the outline. The top (``foe_top``) occupies a strip along the
south edge and contains everything that is shared.

Each partition contains:

* four power lanes, which square and sum the I/Q samples of one bin each,
* the averaging banks, two sets of two 128x64 register-file macros that keep
  a 32-bit sum per bin,
* ``LANES`` weighted-sum lanes, which multiply the normalized averages by the
  weights and return a partial sum,
* a small register port (ID, and the mask in the final revision),
* a quarter of the sample bus, in two register stages.

The top contains:

* the tap input registers and the period controller, which count beats and
  spectra and send each partition its slice of the tap,
* the weight table (two 64x256 macros) and the funnel that turns its words
  into 16 weights a cycle,
* the bisection controller, which runs the passes of an estimate and forms
  the fraction,
* the loop filter, which drives ``freq_word``,
* the configuration decoder with its two-packet queue and the status output.

Data flow
---------

Tap and partition slices
~~~~~~~~~~~~~~~~~~~~~~~~

A spectrum has 2,048 bins and arrives as 128 beats of 16 bins. The tap format
is given in the Interface specification, section Tap. The top registers each
beat and hands partition ``p`` bins ``4p`` to ``4p+3`` of it on ``tap_data``,
so a partition sees four bins a cycle and holds 512 bins of each spectrum.
The beat index travels with the slice on ``tap_addr``, together with the set
to write and the flags for the period's first and last spectrum.

Power lanes
~~~~~~~~~~~

Each of the four power lanes computes ``x_i^2 + x_q^2 + y_i^2 + y_q^2`` for
its bin. The result is an unsigned 21-bit value.

Averaging banks and sets
~~~~~~~~~~~~~~~~~~~~~~~~

A 128x64 word holds the 32-bit sums of two bins. Bank 0 serves lanes 0 and 1
and bank 1 serves lanes 2 and 3, both addressed by the beat index, so one set
is two macros. The partition has two sets. One accumulates the current period
while the weighted-sum lanes read the other, and they swap when a period
ends.

A tap beat reads the sums at its address and writes them back a few cycles
later with the new power added. The first spectrum of a period writes the
power without adding. The same address is read again at least 120 cycles
later, so a read never meets a pending write to its address and the banks
need no bypass.

During the period's last spectrum the partition ORs together the sums that it
writes and reports the position of the highest set bit on ``acc_msb`` after
beat 127. In the final revision masked bins are left out of this OR.

Sample bus
~~~~~~~~~~

Partition ``p`` carries bits ``256p`` to ``256p+255`` of the sample bus. Stage
1 is placed near the partition's north edge and stage 2 near its south edge.
These registers have no reset, no valid and no clock gate, so a reset of the
estimator does not disturb the equalizer's stream.

Estimation
----------

An estimate runs on the sums of one complete averaging period. It reads that
period's set while the next period accumulates into the other set. The rules
below are described for understanding, and the Interface specification,
section Estimate, gives the arithmetic that the testbench checks.

Normalization
~~~~~~~~~~~~~

The top takes the largest of the four ``acc_msb`` values as ``m`` and sends
the shift ``sh = max(0, m - 15)`` with the pass. Each weighted-sum lane uses
``acc >> sh`` as the normalized average. The average is unsigned, because the
strongest bin has bit 15 set after the shift.

Discriminator
~~~~~~~~~~~~~

A pass evaluates ``D(c)``, the sum over all bins of the average times a weight
indexed by the bin's distance from the candidate ``c``. The weights are
positive above the candidate and negative below it, so ``D(c)`` is positive
when more of the signal's roll-off lies above ``c`` and changes sign near the
spectrum's centre. Each partition returns a 41-bit partial sum over its 512
bins, and the top adds the four.

Search
~~~~~~

The search runs over signed offsets from -1024 to 1024, and its first
candidate is 0. The seam of the search interval therefore lies at Nyquist,
far from the small offsets that are common in practice. Passes 0 to 10 are a
binary search that keeps the half toward which ``D`` points, and a ``D`` of 0
keeps the upper half. For an all-zero spectrum the search therefore ends at
``b = 1023``. After pass 10 the
interval is one bin wide, with ``b`` as its lower end, and pass 10 has already
evaluated ``b`` or ``b+1``. Pass 11 evaluates the other one.

Fraction
~~~~~~~~

The zero crossing between ``b`` and ``b+1`` is found by linear interpolation,
``D(b) / (D(b) - D(b+1))``, with a short serial divider. The ratio does not
depend on the signal power or on ``sh``. The true fraction lies in ``[0, 1)``.
The result is clipped to ``[-0.5, 1.5]``, which leaves half a bin of room on
each side for noise and limits the result when the denominator is small.
When ``D(b)`` equals ``D(b+1)``, as for an all-zero spectrum, the estimate
ends without an update and sets ``STATUS.FLAT``.

Loop filter
~~~~~~~~~~~

The loop filter takes ``b`` plus the fraction as the measured offset, in the
format of the frequency word (11 integer and 13 fraction bits of a bin). Its
error is the wrapped signed difference from its output, so a step across
Nyquist takes the short way round. The proportional and integral gains are
powers of two set in ``LOOP``. With the reset value of ``LOOP`` the
frequency word follows each measured offset directly.

Passes
~~~~~~

With four lanes the top issues the beat addresses 0 to 127 on consecutive
cycles with the same ``pass_set`` and ``pass_shift``. Each partition reads
its sums at ``pass_addr``, and the weights for that beat arrive
``PASS_WEIGHT_LAG`` cycles later (a constant of the shared package), when the
read data has been registered and shifted. Any register stage that the layout
needs on the path to the far partitions is added on the whole ``pass_``
bundle of all four partitions, so the four partial sums arrive in the same
cycle.

With two lanes each address is issued for two cycles. ``pass_first`` is high
in the first cycle of the pass and ``pass_last`` in the last, and a phase
register in the partition, cleared by ``pass_first``, selects bank 0 in the
first cycle of an address and bank 1 in the second. The partition ports do
not change with ``LANES``.

Weight table and funnel
-----------------------

The table holds 2,048 signed 16-bit weights, indexed by
``(k - c) mod 2048`` for bin ``k`` and candidate ``c``. A 256-bit word holds
16 weights. The even words are in one 64x256 macro and the odd words in the
other, so any two consecutive words can be read in one cycle.

For beat ``a`` the window of 16 weights starts at ``w = (16a - c) mod 2048``.
The top reads word ``w >> 4`` and the word after it (modulo 128), one from
each macro. The funnel puts the two words in address order and shifts the
pair by ``w & 15`` to give one weight for each bin of the beat. Partition
``p`` receives weights ``4p`` to ``4p+3`` on ``pass_weight``.

The address order depends on the parity of the first word. For example, with
``c = 5`` at beat 0 the window starts at 2043, the first word is 127 (odd) and
the second is word 0 (even), so the funnel takes the odd macro's output as
the lower word and shifts by 11.

The 64x256 macro has no write mask. Configuration fills a 256-bit staging
register two weights at a time and commits the whole word in one write, as
described in the Interface specification, section Top registers.

Averaging period and estimate timing
------------------------------------

A pass takes 128 beats plus at most 20 cycles of pipeline and decision, so it
ends within its bound of 160 cycles. An estimate is planned as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, four lanes
     - Cycles, two lanes
   * - Last sums written, ``acc_msb`` collected, shift formed
     - at most 12
     - at most 12
   * - 12 passes of at most 148 (276 with two lanes)
     - 1,776
     - 3,312
   * - Divide and loop filter update
     - about 32
     - about 32
   * - Estimate, planned
     - about 1,820
     - about 3,360
   * - Estimate, bound
     - 2,000
     - 4,000
   * - Estimate, measured (testbench run ``test=workload``)
     - 1,796, with passes of 141
     - 3,332, with passes of 269

The four-lane figures are from the sign-off runs of run r15, and the two-lane
figures from the testbench on a copy of the RTL of commit ``e455e6f`` built
with two lanes.

The estimate reads one set while the next period writes the other. When that
next period ends the sets swap, and the period after it starts to overwrite
the set that the estimate reads. The estimate must therefore end within one
period. With the tap at full rate a period lasts ``2^k`` spectra of 128
cycles, which is 2,048 cycles at ``k = 4`` against the bound of 2,000. At
``k = 3`` it would be 1,024 cycles, so the smallest ``k`` is 4 with four
lanes. An estimate takes 1,784 cycles from its start (the measured 1,796
less the 12 cycles before it started), so one that starts 192 cycles after
the last beat, the latest that the Interface specification allows (section
Held writes), still ends within the bound. With two
lanes the bound is 4,000 cycles, which ``k = 4`` (2,048) misses and
``k = 5`` (4,096) meets, so the smallest ``k`` is 5. The largest ``k`` is 11,
because 2^11 spectra of at most 2^20 per bin fill a 32-bit sum without
wrapping.

``k`` is clamped to that range where it is used, not when it is written, and
the clamped value is latched at the first beat of each period together with
``CTRL.RUN``. A write to ``AVG`` or ``CTRL`` therefore takes effect at the next
period, and a period can neither change its length nor gain an estimate
part way through.

``PASS_CYCLES`` and ``EST_CYCLES`` hold the length of the last pass and the
last estimate, so you can read the throughput at the register port.

Registers
---------

The registers are listed with their addresses, fields and reset values in the
Interface specification. You use them as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Use
   * - ``CTRL``
     - ``RUN`` enables estimates from the next period on
   * - ``AVG``
     - Averaging period exponent ``k``
   * - ``LOOP``
     - Proportional and integral shifts, integrator enable
   * - ``STATUS``
     - Sticky tap error, flat spectrum and bad packet flags, and the live
       ``NO_PERIOD``, ``BUSY`` and ``HOLD`` bits
   * - ``TAP_ERRORS``, ``FLAT_COUNT``, ``ESTIMATES``
     - Event counters
   * - ``LAST_OFFSET``, ``FREQ``
     - Last measured offset and the current frequency word
   * - ``WT_ADDR``, ``WT_DATA``
     - Weight table loading
   * - ``PASS_CYCLES``, ``EST_CYCLES``
     - Length of the last pass and the last estimate
   * - Partition ``ID``
     - Revision and ``LANES`` of each partition
   * - Partition ``MASK0`` to ``MASK15``
     - Bin-exclusion mask, final revision only

Configuration hold
------------------

The weight table has one port, and a pass reads it on each cycle. From one
cycle after the first beat of the last spectrum of a period whose latched
``RUN`` is 1, the decoder holds any write that touches the weight table, the
averaging setup or a partition. The held packet waits at the head of the
queue with ``cfg_ready`` low, and later packets wait behind it. A packet
accepted at the edge that takes that beat, or at the next edge, is carried
out before the estimate starts, and the estimate waits for it.

The hold is released in three ways:

* the period's estimate ends, with or without an update,
* the period is abandoned,
* a restart packet is carried out.

A period whose latched ``RUN`` is 0 has no estimate and no hold. While a
period is open and its beat count is not 0, 256 consecutive idle cycles of
``tap_valid`` abandon it. Together these rules bound the wait of a packet
that changes ``CTRL`` or restarts the block. It waits at most for the rest of
the period's last spectrum and one estimate. If the tap stops in the middle of
a spectrum, the period is abandoned after 256 idle cycles, which releases the
hold.

To reload the weight table you clear ``RUN`` and then send a restart packet.
Clearing ``RUN`` alone is not enough. The period that is open at that moment
latched ``RUN`` at its first beat, as did a period that opened while an
estimate was running, and both would still run estimates on a half-loaded
table. The restart drops them, so the next period latches ``RUN`` at 0, at the
cost of returning the loop filter to 0. The sequence is given in the
Integration notes.

Tap errors
----------

The period controller checks each beat's ``tap_sof`` against its beat count.
An early, late or missing ``tap_sof``, or a tap that stops for 256 cycles in
the middle of a spectrum, abandons the open period. An abandoned period gives
no estimate. Each abandon sets ``STATUS.TAP_ERROR`` and is counted in
``TAP_ERRORS``. The next period accumulates into the same set, so an estimate
that is running on the other set is not disturbed. The exact rules are in the
Interface specification, section Averaging periods.

Reset
-----

``rst_n`` is synchronous and active low. The top registers it twice, and each
partition registers it once more before it fans out. Every clock gate is held
open while its local reset is asserted, so gated registers are reset with the
others.

The minimum reset of 4 cycles follows from this pipeline:

.. list-table::
   :header-rows: 1

   * - Edge with ``rst_n`` low
     - What it reaches
   * - 1
     - First reset stage in the top
   * - 2
     - Second reset stage in the top
   * - 3
     - Registers of the top, and the partition's reset stage
   * - 4
     - Registers of the partitions, gated or not

At the fourth edge every register at both levels is in reset. Neither level
leaves reset before the other has entered it, so no pulse in flight between
them survives the reset. The clock gate adds no edge, because its latch passes
the held-open enable in the low phase before the register's first reset edge.
The same two top stages set the window that the Interface specification
gives for the first beat and packet after reset.

The sums and the weight table are not reset. After power-up or scan shift you
load the whole table before you set ``RUN``, and the first period's first
spectrum overwrites the sums.

Soft restart
------------

A restart packet restarts the estimator without a reset. It drops the open
period without counting an error, ends a running estimate without an update,
clears the loop filter and releases a hold. Registers, the weight table and
the mask keep their contents. Beats are ignored until the next ``tap_sof``,
and partial sums issued before the restart are discarded. You use it before
a reload of the weight table, to end a hold at once, or to reacquire after a
large frequency step.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - Case analysis
   * - ``func``
     - 888 ps
     - ``scan_en = 0``
   * - ``shift``
     - 5 ns
     - ``scan_en = 1``

Every flip-flop is a mux-D scan flop. ASAP7's scan flops have no asynchronous
reset, which is one reason why all resets in the design are synchronous. The
flow's scan insertion does not work with ASAP7, so the project's scan script
swaps the flops for ``SDFH`` cells and stitches the chains by location. Each
partition has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and the top
has 8 more, 40 in all at the top's ports.

``SDFH`` has only an inverted output, as does the ``DFFHQN`` flop that
synthesis maps to, so the swap keeps the logic function. Each stage of a
chain inverts, so the stitch ends every chain of an odd length in an
inverter. Every chain is then non-inverting at its ports, as the scan shift
simulation of the routed netlists confirms (run r15).

In run r15 the partition's chains are 362 or 363 flops long in the base
revision and 430 or 431 in the final. The final top's own chains are 603 or
604, as were the base top's in run r14.

The macro wrappers block the chip and write enables while ``scan_en`` is
high, so shifting does not write the macros. After shift the state and the
weight table are arbitrary, and you must reset and reload before functional
use.

Clock gating
------------

Clock gates are ICG cells behind a wrapper, with the test enable on
``scan_en``. They gate these units:

* the power lanes,
* the weighted-sum lanes,
* the configuration registers,
* the weight staging register,
* the bisection controller,
* the loop filter.

Every gate is held open while its reset is asserted. The sample bus and the
macros are not gated.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
     - Size
   * - Averaging banks
     - ``fakeregfile_128x64`` (1R1W, 128 x 64)
     - 4 per partition, 16 in all
     - 2 sets of 2 banks, two 32-bit sums a word
     - 8.36 x 33.6 um
   * - Weight table
     - ``fakeram7_64x256`` (1RW, 64 x 256)
     - 2 in the top
     - Even and odd words, 16 weights a word
     - 33.25 x 46.8 um

Each macro sits behind a wrapper. The register file's write mask is tied to
all ones. The kit provides no simulation model that fits, so the project
writes the models from the macros' LEF and Liberty. The kit gives only a
typical timing view of the macros, so any timing figure on a path through a
macro is an estimate, and the read path is planned with 10% added to the
218 ps clock-to-output.

Floorplan
---------

Outline
~~~~~~~

Both revisions share one outline, fixed at RTL freeze from measured cell
areas so that the base lands within a point of 51% utilization and the final
within a point of 55%. Utilization is the standard-cell area of the final
database (taps, buffers and clock tree included, fill and decap excluded)
over the core area less the macros.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
     - Derivation
   * - Partition die
     - 92.772 x 99.090 um
     - 4,007 um2 of cells (the base partition after global route, run r08) at
       51% plus 1,124 um2 of macros gives an 8,987 um2 core, kept at the
       partition's aspect and rounded up to whole sites and rows
   * - Partition core
     - 91.692 x 98.010 um
     - inset by 0.540 um, two rows and ten sites, on every side
   * - Strip
     - 73 um
     - 46.8 um weight-table macros on the south edge and the rows above them
       for the east-west buses
   * - Top die
     - 393.768 x 176.170 um
     - 4 partitions, 3 channels of 6 um and 2.34 um at each end, by the
       partition, a 3 um band above it, the strip, and 1.08 um of core margin
   * - Ratio
     - 2.24:1
     -

The strip's height was set by global route. With the bus band above the
macros at 63 um of strip the router overflowed by 577, at 68 um by 40 and at
73 um by none (run r07). The channels of 6 um are well under the 12 um that
the specification allows.

The routed partitions of run r15 meet both targets on this outline. The
figures come from ``make report-part STAGE=6_final``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cell area
     - Utilization
     - Target
   * - base
     - 3,938.9 um2
     - 50.09%
     - 51%
   * - final
     - 4,297.8 um2
     - 54.66%
     - 55%

Partition
~~~~~~~~~

A partition is 92.772 x 99.090 um. The two bank-0 macros stand in a column
at the west edge, mirrored (``MY``) so that their M4 pins face east. The two
bank-1 macros stand at the east edge in ``R0``, with their pins facing west.
Lanes 0 and 1 sit beside bank 0 and lanes 2 and 3 beside bank 1. The sample
bus runs north to south down the middle on M5 and M3, and the east-west
connections to the macro pins use M4 and M6.

Sample stages 1 and 2 are kept in bands of 4.32 um (16 rows) along the north
and south edges. Taller bands, reaching from the core's edge to the macros,
left the rest of the logic too dense for global placement to converge
(run r13).

``smp_in`` pins are on the north edge and ``smp_out`` pins on the south edge,
each above or below its bits. All other partition pins are on the south
edge between the ``smp_out`` pins, and the clock pin is at the middle of the
south edge.

Top strip
~~~~~~~~~

The west end of the strip holds the tap and configuration input registers,
the configuration decoder, the loop filter and the south-west outputs. The two
64x256 macros are placed in the middle, under the boundary of ``u_part1`` and
``u_part2``, flush on the south edge and facing each other (the west one
``MY``, the east one ``R0``), with the 30 um funnel gap between them. The
bisection and period controllers sit next to the funnel.

The macros block M1 to M4, so every east-west wire past them runs on M6 over
them or in the 26 um of rows between them and the partitions. Those wires are
the tap slices for ``u_part2`` and ``u_part3``, the configuration bus, and the
``pass_`` and ``psum_`` buses of all four partitions. Each partition has its
own copy of the last register stage of the tap, pass and configuration buses,
so no register drives across the strip to more than one partition (run r13).
Each partition gets its tap slice and its weights after the same number of
register stages. The sample bus crosses the strip north to south on M5 and
M7, over the macros where it must. Both tops routed clean on this floorplan
in run r15.

Pin sides
~~~~~~~~~

The top's pin sides are given in the port budget table below. The 710 tap,
configuration, clock and reset pins are on the west edge of the strip on M4
and M6 in turn, with the clock pin in the middle. The frequency word, status
and the top's own scan pins are on the south edge at its west end, and each
partition's scan pins below it.

Layers
~~~~~~

Signals use M2 to M6 in a partition and M2 to M7 in the top. The partition
uses nothing above M6. M8 and M9 carry only the top's power mesh.

Power grid and IR drop
----------------------

A partition's grid has M1 and M2 rails, M5 straps 0.216 um wide every
1.62 um and M6 straps 0.288 um wide every 2.7 um, with M5 straps over the
macros down to their M4 supply pins. Its supply pins are its M6 straps. The
top adds its own rails and M5 to M7 straps in the strip, M7 straps that land
on the partitions' pins, and a mesh of M8 and M9 straps 2 um wide every
6.4 um over the whole die.

The denser partition straps and the wide mesh were both set by IR runs at
placement. With M5 straps every 5.4 um the partition dropped 3.4% (run r03),
and with M8 and M9 at 1.6 um every 10.8 um the top dropped 3.1% (run r06).

The static drop is at most 3% per rail, shared between the levels because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - Macro power
   * - Partition
     - 0.75%
     - 4 x 6 mW = 24 mW
   * - Top
     - 2.25%
     - 2 x 10 mW = 20 mW, and it carries the partitions' power
   * - Block
     - 3%
     - 116 mW of macros

The macros alone draw 116 mW, about 1.7 W/mm2 averaged over the outline and
about 2.6 W/mm2 inside a partition. For the drop analysis the block is fed
from the DSP's bump array, with bumps 50 um apart on each rail. Each bump is
modelled as feed points on the M9 straps under a 16 um pad, not as a single
point, which overstates the drop.

Sign-off's IR check of run r15 gives the static drops below, with the cells'
power from the testbench run ``test=workload``.

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Worst rail
     - Share
   * - Partition, base
     - 0.380%
     - 0.75%
   * - Partition, final
     - 0.381%
     - 0.75%
   * - Top, base, each partition at its own 62.45 mW
     - 1.903%
     - 2.25%

The final top's run of run r15 counted no power for the partitions, so its
1.217% is not a measure of the drop.

Clocking
--------

``clk`` enters at the west edge of the strip. The top's tree runs east along
the strip to each partition's clock pin at the middle of its south edge.

The weight macros are taken off the clock net before the tree is built and
hung afterwards on the register leaf nearest to each, so they are clocked
with the strip's registers (run r09). A balance step after the tree
(``cts_balance.tcl``) then lines up the leaves, the gated branches and the
partitions' clock pins at the fast corner, counting each partition pin with
the middle of its view's insertion, and adds ``BUFx4`` cells where a branch is
early (run r11). Hold repair after the tree may use the kit's delay cells.

Because the balance is measured at the fast corner, the spread grows toward
the slow corner, where cells slow down and wires do not. The clock report of
the routed tops (``make clock-report-top``, run r15) gives, in ps:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Top registers
     - Skew
     - Partition clock pins
     - Weight macros
   * - base, FF
     - 361.5 to 399.7
     - 38.2
     - 212.0 to 247.9
     - 373.0 to 377.5
   * - base, SS
     - 556.9 to 620.9
     - 64.0
     - 332.3 to 378.8
     - 572.9 to 588.3
   * - final, FF
     - 371.4 to 418.8
     - 47.3
     - 228.9 to 240.6
     - 398.1 to 409.1
   * - final, SS
     - 571.2 to 661.2
     - 90.0
     - 366.8 to 371.9
     - 623.9 to 634.9

The typical corner and the clock at the port registers, to which the port
budgets refer, are given in the Integration notes, section Clock.

Port budgets
------------

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget in ``func``
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - West, in the strip
     - ``rst_n`` 485 ps input delay
   * - ``tap_valid``, ``tap_sof``, ``tap_data``
     - in
     - 1, 1, 640
     - West, in the strip
     - 400 ps input delay
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 64
     - West, in the strip
     - 485 ps input delay
   * - ``cfg_ready``
     - out
     - 1
     - West, in the strip
     - 400 ps output delay
   * - ``sts_valid``, ``sts_data``
     - out
     - 1, 64
     - South, west end
     - 400 ps output delay
   * - ``sts_ready``
     - in
     - 1
     - South, west end
     - 485 ps input delay
   * - ``freq_valid``, ``freq_word``
     - out
     - 1, 24
     - South, west end
     - 400 ps output delay
   * - ``smp_in``
     - in
     - 1024
     - North, each quarter above its partition
     - 445 ps input delay
   * - ``smp_out``
     - out
     - 1024
     - South, each quarter below its partition
     - 355 ps output delay
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 40, 40
     - South, each partition's chains below it
     - 40% of the period

In ``shift`` mode all top ports have 2 ns of input and output delay. The
inputs are driven by a ``BUFx4`` and the outputs load 10 fF.

Partition ports
~~~~~~~~~~~~~~~

Every partition port except the sample bus is registered next to its pin,
and the top drives and captures it from registers. The partition keeps 40% of
the period at each such port (355 ps) and the top gets 60% (533 ps), because
the top's wires run up to about 115 um from the middle of the strip.

The sample bus is split so that the top keeps room for its port buffers.

.. list-table::
   :header-rows: 1

   * - Path
     - At the top's port
     - At the partition's pin
     - Top's share
   * - ``smp_in`` to stage 1
     - 445 ps input delay
     - 500 ps input delay
     - 55 ps for the port buffer in the 3 um band
   * - Stage 2 to ``smp_out``
     - 355 ps output delay
     - 470 ps output delay
     - 115 ps to cross the strip

Each level's budgets count from the mean clock arrival at its own port
registers. The top's balance step lines the partitions' registers up with its
own through the views' insertion, so the two references lie close together
(at SS in the base revision of run r15, a mean of 583.2 ps for the top's
registers and 597.5 ps for the partitions', by flat timing). Flat timing
checks the whole path with the built tree. It takes the block's reference
over every register, the partitions' among them, where the top's own timing
sees only the top's registers; in the final revision of run r16 the two
references stood 7.1 ps apart at SS, so that an input met at the top by
6.1 ps missed flat timing by 1.0 ps. The top's post-route ECO therefore aims
its setup repair 10 ps above zero (run r17). In the final revision of the
release run r18 the two references stood 15.0 ps apart at SS (642.2 against
627.2 ps), past that margin, and flat timing missed one ``cfg_data`` input
by 5.2 ps that the top's sign-off meets by 9.74 ps. Since run r21 the top's
flow constraints time each input's latest arrival later than its budget; its
sign-off constraints keep the budgets. At 20 ps, run r22's final revision
passed flat timing (references 13.8 ps apart), and its base revision missed
one ``cfg_data`` input by 0.3 ps with the references 29.9 ps apart (642.4
against 612.5 ps at SS): the partitions' registers stood 40.6 ps after the
top's on average. Since commit ``885445b`` the flow allows 35 ps, the largest
gap and 5 ps to spare. The ECO reads the constraints again after each
extraction (commit ``6d4bb77``), since the reference is one register, the one
nearest the mean when the constraints are read, and sign-off chooses it on
the extraction.

The partition's timing views carry no OCV, because the timing-model writer
leaves the derates out, and flat timing read partition inputs about 10 ps worse
at FF than the top's timing on the views (recorded in run r15). The partition's
flow constraints therefore repair every input from outside to a minimum delay
of -10 ps. The sign-off constraints keep the budget's minimum of 0. That
margin does not reach an input whose data the top launches well before the
partition's registers are clocked and delays with the partition's own hold
cells: in run r18 one such input read 14.1 ps worse in flat timing than in
the top's sign-off. Since run r21 each view adds a hold guard band to every
hold check (23, 18 and 15 ps at slow, typical and fast: 5% of the corner's
longest tree path in the partition and of its input paths), which the top's
flow and sign-off both read.

Sizes and margins
-----------------

Cells
~~~~~

The plan estimated 22,000 cells a partition and 14,000 in the top, and the
routed design is larger at both levels. The figures are from run r15, the
placed cell counts from ``make report-part STAGE=6_final`` and
``make report-top STAGE=5_1_grt`` (taps aside), and the logic cells from
sign-off's size and levels checks (buffers and ties aside).

.. list-table::
   :header-rows: 1

   * - Item
     - Estimated
     - Placed cells, base
     - Placed cells, final
     - Logic cells, base
     - Logic cells, final
   * - One partition
     - 22,000
     - 29,792
     - 31,457
     - 24,792
     - 26,811
   * - Top's own logic
     - 14,000
     - 26,876
     - 26,871
     - 18,607
     - 18,609
   * - Whole block
     - 102,000
     -
     -
     - 117,775
     - not measured

Buffers take 4,117 of the base partition's cells and 4,233 of the final's,
and 8,095 of the base top's. The final revision adds 544 flops to each
partition (3,441 against 2,897), the 512 mask bits among them.

Partition area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Core, 91.692 x 98.010 um
     - 8,986.7 um2
   * - Four 128x64 macros
     - 1,123.6 um2
   * - Core less macros
     - 7,863.1 um2
   * - Cells, base, routed (run r15)
     - 3,938.9 um2, 50.09%
   * - Cells, final, routed (run r15)
     - 4,297.8 um2, 54.66%
   * - 512 mask bits as ``SDFHx1`` scan flops, estimated
     - about 190 um2

The final revision adds 358.9 um2 (9.1%) to the partition, about half of it
in the mask flops. The mask's read and gating logic must therefore stay lean.
The top's own cells fill 13.84% of its core less the macros and partitions
(final, after global route), so the strip's size is set by the macros and the
bus routing rather than by cells.

Lanes
~~~~~

``LANES`` is set in the shared package and is 4. Trial synthesis gave
20,864 cells for the base partition with four lanes and 15,761 with two, and
four lanes came nearest the 22,000-cell estimate (run r02). With ``LANES``
lanes a pass takes ``512 / LANES`` beats plus pipeline. With two lanes the
pass bound would scale from 160 to 320 cycles, the estimate bound from 2,000
to 4,000, and the smallest ``k`` from 4 to 5. Two lanes have been simulated on
a copy of the RTL but not placed or routed.

Cell flavours
-------------

LVT is the main flavour. SLVT is allowed for at most 35% of the cells, for
the paths that need it. The routed partitions of run r15 have 24.3% (base)
and 24.2% (final), and the base top 9.0% after global route. The project's
scripts measure utilization, the SLVT share, the sample-bus stage count, skew
and insertion delay.
