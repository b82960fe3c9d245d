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

![Partition after global route, base revision](doc/images/foe_part_base_grt.png)

*The partition `foe_part` (base revision) after its clock tree and global
route, from run r08. The four averaging macros are dark grey at the west and
east edges, the two sample-bus stages sit in the bands along the north and
south edges, and the colours mark the power lanes, the averaging banks, the
weighted-sum lanes and the register port. Buffers (the hold buffers among
them), taps and fill are light grey. Drawn by `scripts/layout_picture.py`.*

## Status

**Nothing is signed off.** The RTL of both revisions is frozen (see below).
The base partition has its clock tree and a clean global route, and its
detailed route had come down to one violation when this pass stopped, so it
has no routed database or GDS yet (run r08). The top is placed on a new
outline and has its clock tree, but its global route stops in pin access at
one partition pin (run r09). Neither level has had its whole `signoff run`.
Every item that is not met is listed in `signoff/pending` with its reason.

The figures below come from the runs they name, which are recorded in
`runs/`. The partition's tree and global route ran on the flow of commit
`5a5ada2` and the top's tree on that of commit `0d53567`. Earlier figures
come from the commits that their records give.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition after global route, functional mode: +9.4 ps with global-route parasitics; top after its tree: no violation in the flow's constraints | r08, r09 |
| Hold at FF | partition after global route +11.1 ps with 2,117 hold buffers; top after its tree +12.0 ps with 7,320 hold buffers | r08, r09 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles | testbench `test=workload` |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition 20,864 cells at trial synthesis and 31,286 after global route with 5,586 buffers and 2,897 scan flops, 42% over the estimate with `LANES` = 4; top 19,397 cells at synthesis (sign-off's `size` check passes) and 22,368 placed before its tree | r05, r08 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 56.50% after global route in 88.78 x 94.77 um; final 55.14% after placement, not measured after its tree, since it did not legalize there | r08 |
| SLVT at most 35% of cells | partition 23.3% after global route; top 10.6% after placement | r05, r08 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition 0.475% (VDD) and 0.465% (VSS) after placement; top 1.94% (VDD) and 1.31% (VSS) after placement, with the flow's own analysis | r03, r07 |
| Sample bus through exactly two register stages | all 256 partition bits and all 1,024 top bits through `u_smp_stage1` and `u_smp_stage2` (`make sample-stages`, placed netlists) | verification |
| Scan: every flop on one of 8 chains a level | partition 8 chains of 362 or 363 flops, top 8 own chains of 579 or 580, shifted through in simulation (placed netlists) | verification |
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

- The partition's detailed route: one M3 short was left from iteration 22 to
  iteration 39 of 64, and the run had not ended when this pass stopped (run
  r08). The flow now stops the router after 30 iterations, and a scripted
  repair of the last violations on the routed database is still to be
  written. Fill, GDS, extraction, the views from a routed database, the whole
  `signoff run`, the clock report, the scan shift simulation and the
  sample-bus count of a routed netlist wait on it.
- The top's global route stops in the router's pin access on
  `u_part0/cfg_rdata[31]` (DRT-0073), and with that pin left unconnected on
  `u_part0/smp_in[0]`, so the failure is general to the partition's pins.
  Neither the partition's obstructions nor the track offset of the
  partitions cause it (run r09), and the cause is not found. The top's detailed route, GDS, whole sign-off, flat timing,
  clock report and routed scan shift wait on it.
- The top's tree needs 7,320 hold buffers, about a sixth of its own cell area,
  because of the spread between its register tree's branches and a 74 ps
  leaf (run r09). The tree's skew must come down.
- The partition needs 2,117 hold buffers after its tree, nearly all on the
  scan paths between neighbouring flops, and grows from 51.04% at placement
  to 56.50%. The final revision did not legalize after its 2,127 hold buffers
  in the current outline, so its utilization on a final database is not
  measured.
- The partition's flow constraints, unlike the top's, still time `scan_en` at
  the functional period, so the flow reports -26.2 ps at the clock gates'
  test pins and repairs in vain for a few minutes a step. No sign-off mode
  has that path.
- Flat timing and the clock report have run only on development data and on
  the partition's tree (run r08), not on routed databases.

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
check, and ends with `ci: N passed, M failed`. It took 33 minutes (12 passed, 0 failed) in a
fresh clone of commit `4866832` on this machine (15 cores).

## Building

| Command | What it does |
|---|---|
| `scripts/bench.sh base` or `final` | the testbench, twelve runs |
| `scripts/fourstate.sh base` | the four-state reset check in Icarus |
| `make final-part REV=base` | the partition through clock tree, routing and GDS |
| `make abstract-part REV=base` | the partition's LEF and its slow, typical and fast Liberty, one corner a session |
| `make route-top REV=base` | the top through clock tree and routing |
| `make report-part REV=base STAGE=6_final` | cells, utilization, SLVT share and timing |
| `make ir-part REV=base STAGE=3_place` | static IR drop of the partition |
| `make scan-part`, `make scan-top` | the scan shift simulation of the routed netlists (`SCAN_STAGE=3_place` for placed ones) |
| `make sample-stages` | the sample bus's register stages, with two broken copies that must fail |
| `make clock-report-part`, `make clock-report-top` | clock insertion delay, skew and slew at every corner and mode |
| `make flat-timing` | both levels' netlists and SPEF in one timer session, each corner and mode |
| `make compare-revisions` | the two revisions' outlines, pins, macros and grid compared |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` and the project's own checks (outside CI, some hours) |

The partition's flow runs on 4 threads and the top's on 8, pinned in the
Makefile, since the router's result follows the thread count. `build/` holds
every result. Make it a link to a folder with room, since a routed level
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
