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

![Routed partition, base revision](doc/images/foe_part_base_routed.png)

*The partition `foe_part` (base revision) after detailed route, from its GDS
of run r10, with the routing metals from M3 up (M1, M2 and the implants are
left out). The four averaging macros stand at the west and east edges under
their power straps, and the two sample-bus stages fill the bands along the
north and south edges. Drawn by `scripts/gds_picture.py`.*

![Routed top, base revision](doc/images/foe_top_base_routed.png)

*The top `foe_top` (base revision) after detailed route, from its merged GDS
of run r12, with M3 to M7 (the M8 and M9 power mesh is left out). The four
partitions stand in a row along the north edge. The strip below them holds
the weight macros and the top's logic, and the dense band along its top
carries the wires to the partitions' pins on their south edges. Drawn by
`scripts/gds_picture.py` with a top metal of 7.*

## Status

**Nothing is signed off.** Both levels of the base revision now have a
routed database and a GDS, and each has had its whole `signoff run` in both
modes at every corner. Neither is a `SIGNOFF PASS`: every miss is listed in
`signoff/pending` with its figure. The RTL of both revisions is frozen (see
below).

- The partition (run r10) routed down to one M3 short against a VDD via
  stack, which the router held from iteration 22 and the routing repair did
  not remove in its time. Its whole run ends in `SIGNOFF OPEN`: 24 checks
  pass, timing at every corner and mode and DRC among them, and three stay
  open on their pending rows (routing and LVS for the one short, electrical
  for seven `scan_out` ports without a port buffer).
- The top (run r12) routed clean. It was built on the partition views from
  the partition's global-route database and a tree balanced with an earlier
  state of the balance step, so a clean `make signoff` rebuilds it and its
  figures will change. Its whole run ends in `SIGNOFF FAIL` with 24 checks
  passed, LVS and routing among them. With the routed partition's views it
  finds hold misses of a few ps on one or two endpoints, 28 pins over the
  320 ps slew limit, two unbuffered `scan_out` ports and the LEF difference
  between the two sets of views. DRC finds 748 M4 shapes of four times M4's
  minimum width inside the partitions, which the partition's own run did not
  draw, and the levels check fails because the top merges a renamed copy of
  the partition's GDS. Each is listed in `signoff/pending`. Flat timing
  across both levels misses setup by 66.4 ps on one path into `u_part3` and
  hold by up to 16.0 ps on the `tap_data` inputs.

The figures below come from the runs they name, which are recorded in
`runs/`. Runs r10 and r12 ran on the flow of commit `7bb5575` (the top's GDS
on that of commit `8b7d376`) and their sign-off runs on commit `db29068`.
Earlier figures come from the commits that their records give.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition +8.1 ps (sign-off, extracted, functional mode); top met with the partition views (sign-off), -66.4 ps on `u_part_bus/part_addr[0]` to `u_part3` in flat timing | r10, r12 |
| Hold at FF, 8 ps uncertainty | partition +7.2 ps (sign-off) with 2,117 hold buffers; top -4.0 ps on 2 endpoints (sign-off) and -16.0 ps on 30 `tap_data` endpoints (flat timing, slow corner) | r10, r12 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles | testbench `test=workload` |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition 20,864 cells at trial synthesis and 31,286 routed with 5,586 buffers and 2,897 scan flops, 42% over the estimate with `LANES` = 4; top 19,397 cells at synthesis (sign-off's `size` check passes) | r05, r10 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 56.50% routed in 88.78 x 94.77 um; final 55.14% after placement, not measured after its tree, since it did not legalize there | r08, r10 |
| SLVT at most 35% of cells | partition 23.3% routed; top 10.6% after placement | r05, r10 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition 0.384% and top 0.917% (sign-off, routed, the top fed at its bump points) | r10, r12 |
| Sample bus through exactly two register stages | all 256 partition bits through `u_smp_stage1` and `u_smp_stage2` in the routed netlist, and all 1,024 top bits (`make sample-stages`, `make sample-stages-top`) | r10, r12 |
| Scan: every flop on one of 8 chains a level | partition 8 chains of 362 or 363 flops, top 8 own chains of 579 or 580, shifted through in simulation of the routed netlists | r10, r12 |
| Outline about 2.2:1, channels at most 12 um | 377.78 x 171.85 um (2.20), 6 um channels | r07 |

## RTL freeze

The RTL of both revisions is frozen from commit `1a7345a` on. It has not
changed since commit `42bfd69`, and it passes its testbench, coverage (100% of lines and
98.8% of branches on both revisions, in CI), mutants and the four-state reset
check. From now on an RTL change needs a reason from a report, a review or a
failing test.

The outline that the measured areas call for is larger than the one used in
this pass. With the base partition's 4,007 um2 of cells after global route
(taps, buffers and clock tree included) and its 1,124 um2 of macros, 51%
needs a core of 8,987 um2. The final revision adds 8.0% of cell area at
placement, which brings it to about 55.1% in that core. Its figure after the
tree is not measured, so that point is an estimate.

| Outline | Die (W x H) | Core (W x H) |
|---|---|---|
| Partition | 92.772 x 99.090 um | 91.692 x 98.010 um |
| Top | 393.768 x 176.170 um (2.24:1) | 392.688 x 175.090 um |

The top keeps four partitions in a row with 6 um channels, a 3 um band of
rows along the north edge, a 73 um strip along the south edge and 2.34 um at
each end of the row. This pass was built on the smaller outline (partition
88.776 x 94.770 um, top 377.784 x 171.850 um).

## What is open

- The partition's one M3 short (run r10). The routing repair's reroute ran
  the router's first passes over the whole block again and was stopped after
  25 minutes at one violation, so the partition sets `ROUTE_REPAIR_ROUNDS =
  0` for now. The repair must be confined to the marker's region, or the
  cell next to the via stack moved, before the next pass.
- `scan_out` has no port buffer on 7 of the partition's 8 chains and on 2 of
  the top's, because the chains are stitched after the flow buffers the
  ports.
- DRC of the top finds 748 markers of M4.W.3 (an M4 width that is an even
  multiple of its minimum) inside the four partitions, 96 nm tall like the M4
  enclosure of the partition's `VIA45_1_2_58_58`. The partition's own run
  drew 36 of its 90 windows and met none, so its DRC pass does not cover them.
- The partition must be streamed with its own cells' names prefixed, so that
  its own run and the top read one GDS (sign-off's levels check).
- The top must be built again on the routed partition's views and the
  committed tree balance (run r11). Run r12's top was balanced to the views
  from the partition's global route, and sign-off reads the routed
  partition's LEF, which differs from the one the top was built with in its
  implant and metal obstructions.
- The top's timing with the routed partition: one `u_part_bus` buffer
  (`place5592`) drives `addr[0]` of three partitions over about 200 um, with
  291 ps of wire delay and an 871 ps slew at `u_part3`, which misses setup by
  66.4 ps in flat timing. Sign-off finds 28 pins over the 320 ps slew limit
  (worst 405 ps on `u_pass_fanout/_568_/Y`) and one over its capacitance
  limit. The flow's repair after the tree and global route did not see them,
  so its wire estimate must be checked against the extracted parasitics.
- Hold: sign-off with the partition views misses by 2.8 ps at SS and 4.0 ps at
  FF on the scan input of `u_weight_table/g_stage[3].part_q[23]`, and flat
  timing by up to 16.0 ps on 30 `tap_data` inputs at the slow corner.
- The top needs 2,509 to 2,685 hold buffers after its tree (runs r11, r12),
  set by the ports' minimum input delays, the weight macros' input hold and
  the 12 ps margin.
- The final revision did not legalize after its 2,127 hold buffers in the
  current outline, so its utilization on a final database is not measured.
  The next pass is built on the proposed outline above.
- The partition's flow constraints, unlike the top's, still time `scan_en` at
  the functional period, so the flow reports -36.3 ps at the power gate's
  test pin. No sign-off mode has that path.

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
check, and ends with `ci: N passed, M failed`. It took 30 minutes (12
passed, 0 failed) in a fresh clone of commit `db29068` on this machine (15
cores), with an empty `HOME`. Later commits change records, documents and the
picture script only.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` and the project's own checks (outside CI, some hours) |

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
