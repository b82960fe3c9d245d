# Datong-FOE

Datong-FOE is the carrier frequency-offset estimator of an 800G coherent
optical DSP. It taps the dispersion compensator's FFT output (16 bins a
cycle), averages the power spectrum in four hardened partitions with 16
register-file macros, finds the carrier with a twelve-pass signed binary
search on a roll-off discriminator, and sends a 24-bit frequency word to the
derotator. It also carries one 1,024-bit sample bus of the equalizer through
exactly two register stages. The block runs on one clock at 1.125 GHz
(888 ps) on ASAP7, in a `base` and a `final` revision on one outline. The
final revision adds a 512-bit bin-exclusion mask in each partition.

![Partition, base revision, routed](doc/images/foe_part_base_final.png)

*The partition `foe_part` (base revision) on the frozen outline, routed and
finished (run r15), drawn from its final database by
`scripts/layout_picture.py`. Cells are coloured by unit, the four averaging
macros are outlined at the west and east edges, buffers, taps and fill are
light grey, and the pins are red. The two sample-bus stages sit in the narrow
bands along the north and south edges. The final revision's routed partition
is drawn the same way in `doc/images/foe_part_final_final.png`.*

![Top, base revision, routed](doc/images/foe_top_base_final.png)

*The top `foe_top` (base revision), routed and finished after the post-route
ECO (run r15), drawn the same way. The four partitions stand in a row along
the north edge, and the strip below them holds the weight macros and the
top's own logic.*

The pictures after global route of run r13 (`doc/images/foe_part_base_grt.png`,
`doc/images/foe_top_base_grt.png`) and of the routed metal of the earlier
outline (`doc/images/foe_part_base_routed.png`,
`doc/images/foe_top_base_routed.png`) are kept for comparison.

## Status

**The final revision's partition is signed off; nothing else is.** This
pass (run r15) builds both revisions of both levels on the frozen outline
(partition 92.772 x 99.090 um, top 393.768 x 176.170 um). Both partitions
route clean by themselves (base in 56 minutes, final in 76), and both tops
route clean.

| Level, revision | `signoff run` | Open |
|---|---|---|
| `foe_part` final | **SIGNOFF PASS**, 28 checks passed | nothing |
| `foe_part` base | SIGNOFF FAIL, 23 passed (routing, LVS, DRC, slew, IR drop, equivalence, gate-level simulation among them); the fails that remain are the pending rows that this pass cleared, which are now removed | setup -69.0 ps on 11 `tap_data` inputs, port skew 46.9 ps against 44.4 on sample stage 2 |
| `foe_top` final | SIGNOFF FAIL, 25 passed, without the post-route ECO (the levels item failed only because the partition's run was being repeated at the time) | hold -28.5 ps at SS and -18.5 ps at TT (FF met) on a scan path into the loop filter's gated branch, clock slew 74.9 ps at TT on one 177.5 um leaf net |
| `foe_top` base | SIGNOFF FAIL, 27 passed (slack at every corner and mode, clocks, slew, LVS, routing, DRC, IR drop 1.903%, equivalence, gate-level simulation, mutants); the one failed check is the slew row that this run cleared, now removed | the levels check, which follows the base partition's own verdict |

Every miss is in `signoff/pending` with its figure and cause. Fixed at their
cause in this pass:

- The partition's routing patch, its M5 short and the doubled hold buffers:
  the hold repair after the tree now uses the kit's delay cells at both
  levels (1,591 hold buffers after the tree in the base partition, against
  3,898), so the strip beside sample stage 2 no longer crowds. The router
  ends clean at iteration 7 in 56 minutes (16 markers at its 30-iteration
  cap in 3 h 23 min before).
- Flat-timing hold across the levels: `write_timing_model` leaves derates
  out of the views (written with and without them, the views are identical),
  and flat timing read the partition inputs about 10 ps worse than the top's
  sign-off on the views. The partition's flow now repairs every input from
  outside with a 10 ps hold margin, in place of 20 ps on `tap_data` alone.
- The final partition's utilization, 54.66% on its routed database against
  55% (56.43% before); base 50.09% against 51%.
- Partition slew, repaired with 10% slew and capacitance margins.
- The post-route ECO runs by default at the top. On the base top it took
  hold from -5.34 ps (FF) and -2.54 ps (SS) and 2 slew violators to +2.89 ps
  and +11.01 ps and none, by its own extraction, with setup at +16.66 ps.
- Two faults of the build: a change of the SDC did not reach placement, and
  a change of the repair margins reran no step.

The figures below come from the runs they name, recorded in `runs/`. Run r15
ran on the flow of commit `7d012b4` and its sign-off runs on the sign-off
configuration of commit `0b85e9b`; the final top was finished with
`ROUTE_ECO_top=0` to fit the session. Earlier runs name their own commits.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition final +44.9 ps, base -69.0 ps on 11 `tap_data` inputs (sign-off, routed, extracted); top base +10.8 ps, final +4.5 ps (sign-off); flat timing base +0.3 ps at SS, final -0.6 ps | r15 |
| Hold at FF, 8 ps uncertainty | partition final +3.5 ps, base +5.9 ps (sign-off); top base +2.9 ps after the ECO, final -28.5 ps at SS without it (sign-off); flat timing base +2.9 ps at FF and met at every corner, final -28.5 ps at SS | r15 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles | testbench `test=workload` |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition base 29,792 cells routed with 4,117 buffers and 2,897 scan flops (35% over the estimate with `LANES` = 4); final 31,457; top base 26,876 after global route | r15 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 50.09%, final 54.66% on their routed databases | r15 |
| SLVT at most 35% of cells | partition base 24.3%, final 24.2%; top base 9.0% | r15 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition base 0.380%, final 0.381% (worst rail); top base 1.903%, final 1.217% (worst rail) | r15 |
| Sample bus through exactly two register stages | all 256 bits of both routed partitions (`make sample-stages`); all 1,024 bits of both routed tops (`make sample-stages-top`) | r15 |
| Scan: every flop on one of 8 chains a level | partition base 8 chains of 362 or 363 flops, final 430 or 431, each ending in a port buffer, shifted through in simulation of both routed partitions; all 40 chains shifted through in simulation of both routed tops | r15 |
| Outline about 2.2:1, channels at most 12 um | 393.768 x 176.170 um (2.24:1), 6 um channels; the two revisions' routed partitions are equal in outline, pins, macros and grid (`make compare-revisions`) | r15, r13 |

## RTL freeze

The RTL of both revisions was frozen at commit `1a7345a`. It has changed once
since, at commit `fbc5568`, with run r12's flat timing and slew report as its
reason: each partition now has its own copy of the last register stage of the
tap, pass and register buses, marked keep, since synthesis had merged them.
The testbench, coverage (100% of lines, 98.8% of branches) and the mutants of
both revisions were run again on that RTL, and the testbench gained a run
that catches a mutant the new draw found (doc/verification.rst). In run
r15 the `reset` run gained resets in each stage of the pass pipeline, which
catch a surviving reset mutant; the RTL did not change.

## What is open

- Base partition, setup on `tap_data` (-69.0 ps on 11 inputs at SS). The
  inputs' hold chains run between the pins on the south edge and the
  register rows 5 to 13 um above, and their routed wires carry 6 to 10 fF
  where global route estimated 1 to 2, so a delay cell takes 153 ps at SS
  against 85 ps estimated. A post-route ECO on a copy of the routed database
  repaired it at its estimate (+1.2 ps, 13 flavour swaps, 2 upsizes, 48 hold
  buffers), but its router pass was stopped for memory, so the partition's
  ECO stays off (`ROUTE_ECO_part=0`) until it has been judged after routing.
  The final partition, built the same way, meets setup by 44.9 ps.
- Base partition, port skew: sample stage 2's registers are clocked up to
  46.9 ps after the port registers' mean against 44.4 ps. The tree's
  south-west branch carries 329 sinks, and extraction adds 44 to 50 ps there
  against 16 to 24 ps elsewhere. Two other sink clusterings did not change
  the spread at the estimate.
- Final top, hold at SS and TT on the scan input of `u_loop_filter`'s gated
  branch (clocked 130 ps after the weight table's leaf at SS, FF met) and
  clock slew at TT on `clknet_leaf_152_clk_regs`, a leaf net of 177.5 um. It
  ran without the post-route ECO. The slew is on a clock net, which the ECO
  does not repair, so it needs a change to the top's tree.
- Base top: only the levels check, since the base partition's own run fails. Its own checks all pass with the ECO.
- Flat timing passes on the base revision at every corner and mode and fails on the final one (hold -28.5 ps at SS, -15.1 ps at FF, setup -0.6 ps at SS), whose top ran without the ECO.
- `make signoff` from a clean checkout has not been run end to end. The
  stage times of this pass (each level's `step_times.txt`) add up to about
  5 h 20 min on the longest chain: the final partition to its views in about
  1 h 50 min, the top from its tree to the finished GDS in about 2 h 50 min
  (the ECO's router pass about an hour of it, with 12 minutes held for
  memory not counted), and the top's sign-off in about 40 minutes. That is
  over the 5 h aimed at, and detailed routing is most of it.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog and Python 3. Nothing from the kit is copied into
the repository.

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs `signoff run --only
lock,design,bench,coverage` on each level and revision, the mutants of both
revisions, the flow of the base partition through global placement with its
own checks, `signoff run --early` on both levels, and the four-state reset
check, and ends with `ci: N passed, M failed`. It took about 40 minutes (12
passed, 0 failed) in a fresh clone of commit `716d811` on this machine with
an empty `HOME`, at 2 threads for the flow and 3 for the mutants while other
runs shared the machine. The commits since change the flow, the testbench's
`reset` run and the sign-off configuration, and have not been run in a fresh
clone. The sign-off runs of run r15 passed the bench, coverage and mutant
checks on both revisions.

## Building

| Command | What it does |
|---|---|
| `scripts/bench.sh base` or `final` | the testbench, twelve runs |
| `scripts/fourstate.sh base` | the four-state reset check in Icarus |
| `make final-part REV=base` | the partition through clock tree, routing and GDS |
| `make abstract-part REV=base` | the partition's LEF and its slow, typical and fast Liberty, one corner a session |
| `make final-top REV=base` | the top through clock tree, routing and GDS, with the partition's GDS merged |
| `make report-part REV=base STAGE=6_final` | cells, utilization, SLVT share and timing |
| `make ir-part REV=base STAGE=3_place` | static IR drop of the partition |
| `make scan-part`, `make scan-top` | the scan shift simulation of the routed netlists (`SCAN_STAGE=3_place` for placed ones) |
| `make sample-stages` | the sample bus's register stages, with two broken copies that must fail |
| `make clock-report-part`, `make clock-report-top` | clock insertion delay, skew and slew at every corner and mode |
| `make flat-timing` | both levels' netlists and SPEF in one timer session, each corner and mode |
| `make compare-revisions` | the two revisions' outlines, pins, macros and grid compared |
| `make signoff` | both revisions of every level from a clean checkout to GDS (the revisions side by side), `signoff run` on each, and the project's own checks with the revision comparison on the routed databases (outside CI, some hours) |
| `make final-top REV=base ROUTE_ECO_top=0` | the top's finish step without the post-route ECO, which runs by default at the top (`ROUTE_ECO_part=1` adds it to the partition's) |

The partition's flow runs on 4 threads and the top's on 8, and the detailed
router of each level on 8, pinned in the Makefile so that a run repeats
exactly. `build/` holds every result. Make it a link to a folder with room, since a routed level
takes a few gigabytes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `foe_revision_base.sv` and `foe_revision_final.sv` choose the revision |
| `sim/` | simulation models of the two macros and the clock gate cell |
| `model/` | the bit-accurate reference model |
| `tb/`, `tests/cases/` | the testbenches and their weight tables |
| `constraints/` | SDC of each level for `func`, `shift` and the flow |
| `flow/` | flow settings and the project's Tcl hooks: floorplan, pins, macros, power grid, scan, clock tree, views, checks and reports |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the table of runs and the record of each run that decided something |
