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

![Partition, base revision, after global route](doc/images/foe_part_base_grt.png)

*The partition `foe_part` (base revision) on the frozen outline after global
route (run r13), drawn from its database by `scripts/layout_picture.py`.
Cells are coloured by unit, the four averaging macros are outlined at the west
and east edges, buffers and taps are light grey, and the pins are red. The two
sample-bus stages sit in the narrow bands along the north and south edges, and
the grey strips beside them are the hold buffers of their pins.*

![Top, base revision, after global route](doc/images/foe_top_base_grt.png)

*The top `foe_top` (base revision) on the frozen outline after global route
(run r13), drawn the same way. The four partitions stand in a row along the
north edge, and the strip below them holds the weight macros and the top's
own logic.*

The pictures of the routed metal of the earlier outline (runs r10 and r12)
are kept in `doc/images/foe_part_base_routed.png` and
`doc/images/foe_top_base_routed.png`.

## Status

**Nothing is signed off.** This pass builds both revisions on the frozen
outline (partition 92.772 x 99.090 um, top 393.768 x 176.170 um). The base
partition is routed and finished, and its whole `signoff run` ends in
`SIGNOFF FAIL` with 23 checks passed (DRC, IR drop, equivalence, gate-level
simulation and the die-area goal among them) and routing, LVS, setup, port
skew and slew open; every miss is in `signoff/pending` with its figure and
cause (run r14). The base top is routed clean and finished with the routed
partition merged, and its whole run ends in `SIGNOFF FAIL` with 24 checks
passed (LVS, routing, clocks, IR drop, DRC with no M4.W.3 marker left,
equivalence, gate-level simulation and mutants among them). It stays open on
2 pins over the slew limit at SS and 26 at FF (up to 333 ps against 320), hold
by up to 8.3 ps at FF on 13 endpoints, and the levels check, which follows
the partition's verdict. The final revision's partition and top were stopped
in detailed route to leave the machine to the base's sign-off.

Fixed at their cause in this pass (runs r13 and r14):

- The partition's M3 short to a VDD via stack: the M5 straps now centre
  between two M3 tracks, so the stacks' M3 pads take six whole tracks.
- DRC M4.W.3: the 1,360 vias onto the averaging banks' 96 nm M4 pins had a
  96 nm M4 enclosure. The grid step now replaces them with a 72 nm enclosure
  and counts every such via in the database (1,360 before, 0 after).
- Every `scan_out` of both levels is driven through a port buffer.
- The partition's GDS is streamed once with its own cells prefixed, its own
  sign-off reads it and the top merges the same file.
- The partition abstract is the same from any stage after the grid (checked
  equal from placement, global route and the routed database), so the top is
  built on the LEF that sign-off reads.
- Each partition has its own copy of the last register stage of the tap,
  pass and register buses (an RTL change: synthesis had merged the copies,
  and one register drove three or four partitions across the strip).
- The top estimates M4 to M6 wires with capacitances fitted to the
  extraction and repairs with 20% slew and capacitance margins.

The figures below come from the runs they name, which are recorded in
`runs/`. Runs r13 and r14 ran on the flow of commit `c79d8f9`, and the base
partition's and top's sign-off runs on commit `bb92dfe`, whose later changes
are to records, documents and `signoff/pending`. Runs r10 and r12 ran on
the earlier outline with the flow of commit `7bb5575` and their sign-off runs
on commit `db29068`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition base -49.3 ps on 17 endpoints (sign-off, routed, extracted; the `tap_data` hold margin's buffers), final +24.0 ps after global route (flow); top base +23.6 ps (sign-off); flat timing of both routed levels -4.2 ps on 4 `cfg_data` input paths (-66.4 ps in run r12) | r14, r13 |
| Hold at FF, 8 ps uncertainty | partition base +5.2 ps (sign-off) with 4,592 hold buffers, final +11.9 ps after global route with 5,038; top base -8.3 ps on 13 endpoints (sign-off, routed partition views); flat timing -14.1 ps at FF on 17 endpoints, worst from the new `tap_last` copy into `u_part1` | r14, r13 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles | testbench `test=workload` |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition base 32,091 cells after global route with 6,416 buffers and 2,897 scan flops, 46% over the estimate with `LANES` = 4; final 34,211 | r13 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 51.63% on its routed database; final 56.43% after global route (1.43 points over, from the hold buffers), no final database yet | r14, r13 |
| SLVT at most 35% of cells | partition base 22.6%, final 22.3% after global route | r13 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition base 0.381% VDD, 0.372% VSS; top base 1.931% VDD, 1.163% VSS at the new bump points (sign-off, routed) | r14 |
| Sample bus through exactly two register stages | all 256 bits of the routed base partition and all 1,024 bits of the routed base top (`make sample-stages`, `make sample-stages-top`) | r14 |
| Scan: every flop on one of 8 chains a level | partition base 8 chains of 362 or 363 flops, final 430 or 431, each ending in a port buffer; shifted through in simulation of the routed base partition and top | r14 |
| Outline about 2.2:1, channels at most 12 um | 393.768 x 176.170 um (2.24:1), 6 um channels | r13 |

## RTL freeze

The RTL of both revisions was frozen at commit `1a7345a`. It has changed once
since, at commit `fbc5568`, with run r12's flat timing and slew report as its
reason: each partition now has its own copy of the last register stage of the
tap, pass and register buses, marked keep, since synthesis had merged them.
The testbench, coverage (100% of lines, 98.8% of branches) and the mutants of
both revisions were run again on that RTL, and the testbench gained a run
that catches a mutant the new draw found (doc/verification.rst).

## What is open

- The partition's detailed route ends at its 30-iteration cap with 16
  markers in one 9 x 3 um patch just north of sample stage 2's band (one an
  M5 short, so LVS fails too). The narrow bands put dense strips of their
  pins' hold buffers beside them. The routing repair, confined to the
  markers' region, is still to be written.
- The hold buffers doubled: `smp_in` (1,256), `tap_data` (1,303) and the shift
  paths (1,108) in the base partition. The 20 ps `tap_data` margin costs
  49.3 ps of setup at sign-off and 443 buffers (run r14's trial without it:
  +83.8 ps at global route). Writing the partition views with the
  partition's own derates would close the flat-timing hold gap at its cause
  and let the margin go. Even without it the port registers need about five
  buffers a pin, since they are clocked late against the mean arrival from
  which the pin budgets count.
- The partition's port skew (sample stage 2 at 50.1 ps against 44.4 ps) and
  11 pins 3.8 ps over the slew limit.
- The top: 2 pins over the slew limit at SS and 26 at FF, hold -8.3 ps at FF
  on 13 endpoints, and in flat timing -4.2 ps setup on 4 `cfg_data` paths and
  -14.1 ps hold at FF on 17 endpoints. The post-route ECO stage
  (`make ROUTE_ECO=1`) is meant for these and has not run on a level; its
  router pass goes over the whole top again (about 50 minutes on 4 threads).
- The final revision: its partition is at 56.43% utilization after global
  route against 55%, and neither its partition nor its top has a routed
  database, so it has no sign-off and the revisions are not compared on
  routed databases.
- `make signoff` from a clean checkout has not been run end to end, so its
  time is not measured.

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
runs shared the machine. Later commits change records, documents and
`signoff/pending` only.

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
