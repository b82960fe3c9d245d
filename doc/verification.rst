Verification
============

The design is verified at its top-level ports by one self-checking
testbench, ``foe_tb``, written from the Interface specification. A
bit-accurate reference model (``model/foe_model_pkg.sv``) computes every
frequency word, status bit and register value that the testbench compares.
The testbench never reaches inside the design. The same testbench serves both
revisions and reads the revision and ``LANES`` from the ID registers.

You run it with ``scripts/bench.sh base`` or ``scripts/bench.sh final``. It
builds with Verilator and runs the twelve runs below, each ending in ``BENCH
PASS`` or ``BENCH FAIL``. Sign-off runs the same twelve runs from the design
descriptions in ``designs/``.

Runs
----

The cycle counts are for four lanes. The review cases are numbered as in the
Design review.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Run
     - Cycles
     - What it drives and checks
     - Review cases
   * - ``workload``
     - 20,500
     - Eight back-to-back periods at the smallest ``k`` with ``RUN`` set and
       sample traffic. Prints ``pass_cycles``, ``estimate_cycles`` and
       ``lanes``, and gives the activity for power.
     - 6, 11
   * - ``fraction``
     - 37,200
     - Fractions from 0.1 to 0.9 at two powers 1.9 times apart, the clip of
       ``q`` and of ``f``, and a reload with ``RUN`` cleared.
     - 3, 14
   * - ``offsets``
     - 96,100
     - Offsets of about ±0.3, ±8 and ±1,020 bins, an odd first weight word,
       the seam at Nyquist, full-scale bins, and a period of ``k`` = 9 with
       full-scale bins, the shortest in which the banks read back sums with
       bit 28 set.
     - 4, 10, 11
   * - ``sof``
     - 31,800
     - Early, late and missing ``tap_sof``, idle gaps of 255 and 256 cycles,
       stray beats with no period open.
     - 2
   * - ``hold``
     - 62,300
     - A weight commit offered in each cycle from 3 before to 10 after a
       period's last beat, held writes with reads behind them, the hold
       ending on abandon, on restart and with ``RUN`` latched at 0, ``k``
       and ``RUN`` changed inside a period, ``AVG`` written 0 to 15.
     - 5, 14, 18, A, B
   * - ``reset``
     - 65,400
     - A 4-cycle reset after registers were moved from their reset values,
       the first beat and packet after it, resets during an estimate and at
       offsets 0 to 9 through a read handshake, resets with the last beat of
       pass 0 in each pass stage while the tap runs, each followed at once by
       reads of every partial sum, the sample bus throughout. Resets of 4 to
       9 edges under a stream of writes, with ``cfg_ready`` required low from
       the second reset edge and no status transfer from the fourth.
     - 1, 16, 19
   * - ``restart``
     - 87,300
     - Restart while idle, in a period, in an estimate, behind a held read
       and a held write, with an access right after it, and with ``rst_n``.
       A restart 1 to 4 edges before ``freq_valid`` and before a flat end,
       with the estimate's register updates required whole or not at all.
     - 1
   * - ``backpressure``
     - 72,900
     - Partition reads with ``sts_ready`` low, random back-pressure, the
       delayed estimate start, bad packets, read-only and unmapped addresses.
       Estimates delayed 600 to 1,900 cycles by reads waiting at the status
       output while two more periods follow at full rate, and a delayed
       estimate overtaken by a period that latched ``RUN`` at 0. A word from
       another period's sums or shift fails.
     - 17
   * - ``flat``
     - 27,600
     - Two all-zero periods and the recovery after them.
     - C
   * - ``mask``
     - 10,800
     - In the final revision, a masked tone 128 times stronger than the
       signal. In the base revision, mask writes are ignored and read 0.
     - 15
   * - ``gap``
     - 30,100
     - Gaps of 0 to 300 cycles at the period boundary, random gaps inside
       spectra, ``k`` changed with drifting tones.
     - 13, 18
   * - ``random``
     - 25,600
     - Random weights, spectra, gains and back-pressure, and weights that run
       the search to both ends of the interval.
     -

All twelve runs pass on both revisions. The twelve runs take about 12 s of
simulation together. The bench starts every register at 0. On commit
``e455e6f`` the twelve runs also pass on both revisions in two variants:

* on a copy of the RTL built with ``LANES`` at 2, where the ``workload``
  run measures passes of 269 cycles and an estimate of 3,332
* from random start states, with ``+verilator+rand+reset+2`` and
  ``+verilator+seed+1`` or ``+verilator+seed+2`` added to every run,
  where every run ends with the same figures as from zero

In that Verilator (5.046) every entry of an unpacked array starts from the
same random word, so memories and register arrays do not start from
independent values.

Assertions
----------

An immediate assertion in ``foe_top`` fires if a weight commit reaches the
single-port weight macros while a pass reads them (review case 5). It is
armed only while both the raw ``rst_n`` and the top's registered reset are
high, so that it stays quiet before the reset has acted from a random start.
A second assertion, in ``foe_period_ctrl``, fires if a period ends while an
estimate is running. The four partial sums are not checked by an assertion
inside the design. They are checked through every frequency word, since a
misaligned partition would move every estimate (review case 6).

Four-state reset check
----------------------

``scripts/fourstate.sh`` runs a short Icarus simulation of the RTL with a
4-cycle reset. It fails if ``cfg_ready``, ``sts_valid`` or ``freq_valid`` is
unknown from the fourth reset edge on, or if ``sts_data`` or ``freq_word`` is
unknown while its valid is high. It fails as intended with the reset left out
(``+reset_cycles=0``): ``cfg_ready`` and ``freq_valid`` are then unknown.

Mutants and coverage
--------------------

Sign-off draws mutants from the RTL and runs the testbench on each, from a
random start state. The last draws (``signoff run signoff/foe_top.toml -D
variant=final --only mutants -j 3``, and the same for ``base``) gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - All modules
     - Control logic
     - Survivor
   * - final
     - 29 of 30 caught, 1 more proved equivalent
     - 20 of 20 caught
     - ``u_part1.u_avg.read_enable`` without its reset
   * - base
     - 29 of 30 caught, 1 more proved equivalent
     - 20 of 20 caught, 1 set aside
     - ``u_part1.u_avg.read_enable`` without its reset

Both draws contain the partition's reset stage stuck at 1 on its pass
pipeline (``u_part3.pass_valid_stage`` never reset), and both catch it.
Without its reset the pipeline keeps shifting through the four reset edges.
A last pass beat that is in the pin register or in stages 1 to 4 when the
partition's reset first acts therefore still reaches stage 8 after the reset
and writes ``psum_data``, so ``PSUM_LO`` reads nonzero where the Interface
specification gives 0 after reset. The ``reset`` run resets with the last
beat of pass 0 in each stage from -4 (still in the top's fanout) to 10 (past
the psum register) and reads every partial sum at once. On a copy of the RTL
with this mutant applied by hand, stages 0 to 4 fail on both revisions, the
first with::

  BENCH ERROR [reset] cycle 28447: read of partition 3 PSUM_LO returns f72d8d78, model 00000000 or a pass due since

The ``reset`` run also passes on a copy of the final revision built with two
lanes, and fails there at the same stages with the mutant. In the final draw
the ``reset`` run caught the mutant. In the base draw the ``mask`` run caught
it first, from the random start state of the pipeline.

The survivor cannot change any port. Without its reset, ``read_enable`` is
loaded at the partition's first reset edge from ``tap_valid`` and
``pass_valid`` as they stood before the reset, so the banks read once more at
the second edge. Both valids are cleared at the first edge, so the enable is 0
from the second edge on, as in the design. The extra read changes only the
macros' output registers, and every later use of them follows a read of its
own. A tap beat of the second or a later spectrum reads its sum before it adds
to it, a beat of the first spectrum adds to 0 in place of the read data, and
every pass beat reads its own sums before the lanes take them. The write
enable is cleared at the first reset edge too, so the extra read never meets a
write to the same word and never returns an unknown value. On a copy of the
final revision with this mutant, a trace of every output matched the design in
every cycle of all twelve runs, with the extra read taken at 16 resets of the
``reset`` run and at one of the ``restart`` run.

Coverage over all runs is 100% of lines and 98.8% of branches on both
revisions, and CI measures it on every change from RTL freeze on. The branches not reached are the saturation of the 16-bit
counters, which needs 65,535 events, the ``else`` arms of registers that sit
behind their own clock gate, and the mask gate in the base revision, where
the mask is tied off.

Scan shift and sample bus
-------------------------

Two checks read the flow's netlists, which have the scan chains that the
RTL lacks. ``make scan-part`` and ``make scan-top`` trace every chain from
``scan_out`` back to ``scan_in`` through scan flops, buffers, inverters and
partitions, then shift a walking one, a walking zero and a pseudo-random run
through each chain in a Verilator simulation with cell models that Yosys
writes from the kit's Liberty. A chain fails if it is broken or stuck, or if
the pattern comes back after another length or with another polarity than
traced. ``make scan-broken`` and ``make scan-bypass`` pass only when the check
fails on a copy with one scan input tied low or one flop left out of a chain.
The testbench also fails if ``scan_en`` changes after fewer than two stable
cycles, which the top's flow constraints assume when they give its paths two
cycles. ``make scan-en-pulse`` passes only when a one-cycle pulse of
``scan_en`` fails that check.

``make sample-stages`` counts the registers from each ``smp_out`` bit back to
``smp_in`` and fails a bit with other than ``u_smp_stage1`` then
``u_smp_stage2``, or with logic on its path. It then runs on two copies, one
with a bit cut to one stage and one with a bit wired straight through, and
must fail on both.

On the routed netlists (``6_final``) of the base revision (runs r10 and r12)
the results were the same as on the placed ones (``3_place``):

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Result
   * - ``foe_part``
     - 0 to 7
     - 362, and 363 on chain 7
     - pass, non-inverting
   * - ``foe_top``
     - 0 to 31, through the partitions
     - 362, and 363 on chains 7, 15, 23 and 31
     - pass, non-inverting
   * - ``foe_top``
     - 32 to 39, the top's own
     - 579, and 580 on chains 35 and 39
     - pass, non-inverting

All 256 bits of the partition's bus and all 1,024 bits through the four
partitions had exactly two stages. Both broken copies of the bus failed as
intended on the routed partition. On the routed tops of both revisions in
run r17 the same checks passed: all 40 chains shifted through (the final
top's longest, one of the top's own, 604 flops), and all 1,024 bits had
exactly two stages. In the release run r18 every one of these checks
passed again on both revisions' routed netlists, and ``make scan-broken``
(a chain tied low) and ``make scan-en-pulse`` (a one-cycle ``scan_en``
pulse) failed as they must on the routed partitions; ``make scan-bypass``
was run on the placed netlists only. In run r27 (``make signoff`` of
commit ``342a785``) the scan shift of all chains and the sample-bus stages
passed again on both revisions' routed netlists at both levels, and the
chain tied low (``make scan-broken``), the one-cycle ``scan_en`` pulse
(``make scan-en-pulse``) and the cut sample-bus bits failed as they must
on the routed partitions; ``make scan-bypass`` is not part of ``make
signoff`` and was not run. The simulation is two-state and has no delays, so it shows neither unknown values nor shift hold timing, and it uses
one random start state.

Known weaknesses
----------------

These are listed so that nobody reads them as covered.

* The clamp of ``k`` at 11 is checked only as "no period ends within 36
  spectra" after ``k`` = 12. A period of 2^11 spectra (262,144 cycles) does
  not fit the run time.
* The length of a flat estimate (``EST_CYCLES`` after a flat period) is not
  checked, because nothing at the ports marks its end.
* A clearing write and an event meeting in one cycle can't be placed from the
  ports, so that rule is not exercised.
* The testbench keeps held-kind writes at least 24 cycles away from the first
  beat of a last spectrum, where the specification does not say which
  estimate such a write reaches.
* The resets of the ``reset`` run that land in a pass are placed from the
  design's pass timing, which the ports do not show. The last beat of pass 0
  reaches the partitions' pin registers 16 + 512 / ``LANES`` cycles after the
  period's last beat. If that timing moves, the sweep must move with it, or
  the pass pipeline's reset goes untested again.
