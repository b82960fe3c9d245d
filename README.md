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
finished after the post-route ECO (run r16), drawn from its final database by
`scripts/layout_picture.py`. Cells are coloured by unit, the four averaging
macros are outlined at the west and east edges, buffers, taps and fill are
light grey, and the pins are red. The two sample-bus stages sit in the narrow
bands along the north and south edges. The final revision's routed partition
is drawn the same way in `doc/images/foe_part_final_final.png`.*

![Top, base revision, routed](doc/images/foe_top_base_final.png)

*The top `foe_top` (base revision), routed and finished after the post-route
ECO (run r15), drawn the same way. The final revision's top after run r16's
ECO is in `doc/images/foe_top_final_final.png`. The four partitions stand in a row along
the north edge, and the strip below them holds the weight macros and the
top's own logic.*

The pictures after global route of run r13 (`doc/images/foe_part_base_grt.png`,
`doc/images/foe_top_base_grt.png`) and of the routed metal of the earlier
outline (`doc/images/foe_part_base_routed.png`,
`doc/images/foe_top_base_routed.png`) are kept for comparison.

## Status

**Both partitions are signed off (`SIGNOFF PASS`); neither top is.** Run
r16 adds a clock repair to the post-route ECO (a tree branch net whose
routed wire is over 35 ps is split, a register whose clock pin slew is over
60 ps moves to the nearest leaf of its clock) and runs the ECO at the
partition too. It closes the base partition's setup and port skew and the
final top's clock slew, and leaves the final top 0.7 ps short of hold at FF
on one path. The base top is being built again on the base partition's new
views; that build was not finished and signed off in this pass.

| Level, revision | `signoff run` | Open |
|---|---|---|
| `foe_part` base | **SIGNOFF PASS** (run r16) | nothing |
| `foe_part` final | **SIGNOFF PASS**, 29 checks passed (run r16, on the rewritten GDS of the unchanged database) | nothing |
| `foe_top` final | SIGNOFF OPEN, 28 checks passed (run r16, recorded); only slack is open, on its pending row | hold -0.7 ps at FF on the scan input of `u_loop_filter/integral_q[17]` (1 endpoint) |
| `foe_top` base | run r15: 27 checks passed, the levels check failed behind the base partition of that run; rebuilt in run r16 on the new partition views, not signed off | the rebuilt top's sign-off |

Every miss is in `signoff/pending` with its figure and cause. Fixed at their
cause in this pass (run r16):

- Base partition setup on `tap_data`, -69.0 ps to +10.4 ps: the post-route
  ECO now runs at the partition, and its setup repair aims 25 ps above zero,
  since its estimate of the nets that it reroutes read 18 ps better than
  their extraction in a first pass (+0.9 ps against -17.2 ps).
- Base partition port skew, 46.9 ps to 34.3 ps (limit 44.4 ps): one branch
  net of the tree had been routed round a detour of about 65 um to its far
  leaves, where 25 um would do, so its wire took 43.4 ps against 4 to 16 ps
  on its seven siblings. The ECO splits such a net in two with a copy of its
  driver, and routes both halves again.
- Final top clock slew, 74.9 ps to under 60 ps: the tree builder had put
  three registers 117 um from their leaf buffer; the ECO moves them to the
  leaf beside them. The ECO's hold repair took the final top's hold from
  -28.5 ps at SS and -15.1 ps at FF to +2.1 ps and -0.7 ps.
- Two faults of the ECO: a buffer removal during setup repair stopped the
  incremental global router (GRT-0703), and a database passed through
  unchanged left the routing repair without its router report.

The figures below come from the runs they name, recorded in `runs/`. Run r16
ran the partitions' ECO on the flow of commit `95d10ad` and the final top's
ECO on that of commit `00466b9` (the two differ only in the partition's ECO
setup margin), and its sign-off runs on the sign-off configuration of commit
`67d24cd`. Figures marked r15 come from the flow of commit `7d012b4`.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition base +10.4 ps, final +44.9 ps; top final +5.8 ps (sign-off, routed, extracted); top base +10.8 ps on the earlier partition (r15); flat timing final -1.3 ps at SS on 2 `cfg_data` inputs, base +0.3 ps (r15) | r16, r15 |
| Hold at FF, 8 ps uncertainty | partition base +10.2 ps, final +3.5 ps; top final -0.7 ps on 1 endpoint after the post-route ECO (from -15.1 ps, and -28.5 ps at SS to met) (sign-off); top base +2.9 ps (r15); flat timing final -0.7 ps, base +2.9 ps (r15) | r16, r15 |
| Clock pin slew at most 60 ps at TT; port registers within 44.4 ps of their mean | partition base 34.3 ps skew (was 46.9); top final slew 48.7 ps (was 74.9), skew 41.6 ps | r16 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles | testbench `test=workload` |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition base 29,837 cells routed with 4,162 buffers and 2,897 scan flops (36% over the estimate with `LANES` = 4); final 31,457; top final 27,056 with 8,273 buffers | r16, r15 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 50.14%, final 54.66% on their routed databases | r16, r15 |
| SLVT at most 35% of cells | partition base 24.6%, final 24.2%; top final 9.0% | r16, r15 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition base 0.380%, final 0.381% (worst rail); top final 1.923% with the partitions' power counted (302.5 mW); top base 1.903% (r15) | r16, r15 |
| Sample bus through exactly two register stages | all 256 bits of both routed partitions (`make sample-stages`); all 1,024 bits of the routed final top (`make sample-stages-top`), and of the base top in r15 | r16, r15 |
| Scan: every flop on one of 8 chains a level | partition base 8 chains of 362 or 363 flops, final 430 or 431, each ending in a port buffer, shifted through in simulation of both routed partitions; all 40 chains shifted through in simulation of the routed final top, and of the base top in r15 | r16, r15 |
| Outline about 2.2:1, channels at most 12 um | 393.768 x 176.170 um (2.24:1), 6 um channels; the two revisions' routed partitions are equal in outline, pins, macros and grid (`make compare-revisions`, r16) | r16, r13 |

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

- Final top, hold at FF: -0.7 ps on one scan path
  (`u_weight_table/pair_q[117]` into `u_loop_filter/integral_q[17]`), left
  by the post-route ECO, which makes one repair pass; its estimate of the
  rerouted hold buffers' nets differs from their extraction by more than
  that. Flat timing of the final revision misses by the same 0.7 ps there,
  and by 1.3 ps of setup at SS on two `cfg_data` inputs, which the top's
  sign-off meets; that gap was not traced.
- Release bars: `signoff run --release` passes on the final partition
  (SIGNOFF PASS, 29 checks, run r16). It was not run on the other levels,
  and release 1.0 is not declared, since neither top is signed off.
- Base top: rebuilt from its tree on the base partition's run r16 views (a
  clean route, and an ECO for hold -8.29 ps at FF whose router stood at 305
  markers after its third iteration). Its finish and sign-off were not
  complete, so the base top is not signed off; run r15's base top (27 checks passed, levels open) was built on the
  earlier partition.
- `make signoff` from a clean checkout has not been run end to end. The
  longest chain in this pass was the base: partition ECO about 45 minutes,
  then the top from its tree (CTS 7 min, global route 12 min, detailed route
  about 85 min, ECO about 75 min), over the 5 h aimed at once the
  partition's own route and the sign-off runs are added.
- Hand-off views: `make handoff REV=final` built the final revision's set
  in 322 s; the base set waits for the rebuilt base top.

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
check, and ends with `ci: N passed, M failed`. It passed in about 32
minutes on commit `78f4448`, in a fresh clone with an empty `HOME`. The
commits since change the post-route ECO and the finish step's settings, add
the hand-off target and change documents and sign-off records; they have not
been run in a fresh clone. The sign-off runs of run r16 passed the bench,
coverage and mutant checks on both partitions and the final top.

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
| `make handoff REV=base` | the hand-off set of one revision from the routed databases, with a manifest, in `build/handoff/REV` (both revisions without `REV`) |
| `make signoff` | both revisions of every level from a clean checkout to GDS (the revisions side by side), `signoff run` on each, and the project's own checks with the revision comparison on the routed databases (outside CI, some hours) |
| `make final-top REV=base ROUTE_ECO_top=0` | the top's finish step without the post-route ECO, which runs by default at both levels (`ROUTE_ECO_part=0` leaves it out of the partition's) |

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
