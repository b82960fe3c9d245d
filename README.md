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
finished after the post-route ECO in run r27 (commit `342a785`), drawn from
its final database by
`scripts/layout_picture.py`. Cells are coloured by unit, the four averaging
macros are outlined at the west and east edges, buffers, taps and fill are
light grey, and the pins are red. The two sample-bus stages sit in the narrow
bands along the north and south edges. The final revision's routed partition
is drawn the same way in `doc/images/foe_part_final_final.png`.*

![Top, base revision, routed](doc/images/foe_top_base_final.png)

*The top `foe_top` (base revision), routed and finished after the post-route
ECO in run r27, drawn the same way. The final revision's top
from the same run is in `doc/images/foe_top_final_final.png`. The four partitions
stand in a row along the north edge, and the strip below them holds the
weight macros and the top's own logic.*

The pictures after global route of run r13 (`doc/images/foe_part_base_grt.png`,
`doc/images/foe_top_base_grt.png`) and of the routed metal of the earlier
outline (`doc/images/foe_part_base_routed.png`,
`doc/images/foe_top_base_routed.png`) are kept for comparison.

## Status

**Commit `342a785` is signed off** in run r27 (`runs/r27_signoff_run.rst`):
`make signoff SIGNOFF_RECORD=1` from a clean clone with an empty `build/`,
in one call from 02:35 to 09:21 UTC (6 h 46 min), with exit status 0. All
four sign-offs give **SIGNOFF PASS** (28 checks for each partition, 29 for
each top; the record check is not applicable under `--record`), and every
check of the project's own passed on the run's routed databases: the
floorplan check on both levels' final databases with its bad copies, scan
shift through every chain with its broken copies, the sample bus's two
stages, clock reports, flat timing of both revisions and the revision
comparison at both levels. It is the first `make signoff` that ran from a
clean checkout to its end in one call.

**Release 1.1 is commit `342a785`**, from run r27. The release bars
(`signoff run --release`) pass on all four of the run's databases (29, 29,
30 and 30 checks), run from a checkout of `342a785` after the tops'
record rows had been written again from the same databases (the run's own
copy of `runs/signoff.csv` was lost with its clone; `runs/r27_signoff_run.rst`).
`make handoff` has not been run on these databases; it builds the
hand-off sets from them on request.

| Level, revision | `make signoff` of run r27 | `--release` on run r27's databases | Open |
|---|---|---|---|
| `foe_part` base | **SIGNOFF PASS**, 28 checks; figures equal to runs r25 and r26 | **SIGNOFF PASS**, 29 checks | nothing |
| `foe_part` final | **SIGNOFF PASS**, 28 checks; figures equal to runs r25 and r26 | **SIGNOFF PASS**, 29 checks | nothing |
| `foe_top` base | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | nothing |
| `foe_top` final | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | nothing |

Open for the design as a whole: the time of `make signoff`, 6 h 46 min
against the 5 h aimed at, and the partition's utilization after global
placement, short of a target that the routed partitions meet (What is
open). Flat timing, which release 1.0 (commit `fc072e7`, run r18) missed
on the final revision by 5.2 ps of setup and 1.1 ps of hold, passes on
both revisions in run r27.

The floorplan check (`flow/scripts/check_floorplan.tcl`) runs in
`make signoff` on the final databases of both levels and both revisions,
with its bad copies on each revision's partition (`make check-part-bad`).
It fails the revision's checks when the partition's utilization is more
than one point from its target (51% base, 55% final), when more than 35%
of a level's cells are SLVT, or when a pin is off its edge, a macro faces
the wrong way, a row enters a macro's keep-out, a pin or signal wire runs
above the level's top layer (M6 in the partition, M7 in the top), or a scan
chain is broken. The top has no utilization target, so its figure is
printed and not judged. In CI it runs on the placed base partition, where
it judges utilization too: 45.93% after global placement (`make ci-flow`
of commit `1ccb866`), a miss listed in `signoff/pending`
(`placed-utilization`) that the check reports as MISS while it is listed.
Any other utilization miss fails, and so does the row once the placed
figure meets the target.

**The head of `main` is not `342a785`.** After it come documents, records
and probes, and three flow changes that no whole run has used yet: the ECO
and routing-repair sessions take the router lock around their router call
only (`f768db6`, `dfbe480`); the top's global route session holds the
weight macros' address and write-enable inputs 25 ps further from a hold
miss (`6765777`); and each ECO round takes the wiring off the nets that
meet a pin on its own M2 strap away from the pin's access points
(`a0353b6`). All three aim at the run time and at the router stop of run
r27's final top (What is open). Run r28, `make signoff
SIGNOFF_RECORD=1` of `a0353b6` from a clean clone, started at 14:20 UTC
and ended at 16:28 (2 h 07 min) before any of the three changes acted: the
kernel killed the base partition's post-route ECO session (11.8 GB) when
the machine's 47 GB were full, since the record and release runs of run
r27's databases ran beside it. It is recorded only in the runs table.

The figures below come from run r27 (`make signoff` of commit `342a785`)
and are recorded in `runs/` and `runs/signoff.csv`, unless they name
another run.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition base +6.8 ps, final +44.9 ps; top base +48.9 ps, final +45.9 ps (sign-off, routed, extracted); flat timing base +17.0 ps, final +44.5 ps at SS | r27 |
| Hold at FF, 8 ps uncertainty | partition base +5.9 ps, final +3.5 ps; top base +1.9 ps, final +3.2 ps (sign-off); flat timing base +1.9 ps, final +3.2 ps | r27 |
| Clock pin slew at most 60 ps at TT; port registers within 44.4 ps of their mean | partition base slew 24.2 ps, skew 27.9 ps; final 24.2 ps, 23.1 ps; top base 36.6 ps, 21.0 ps; top final 45.0 ps, 40.2 ps (sign-off, SS skew) | r27 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles (sign-off testbench) | r27 |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition base 29,806 cells routed with 4,131 buffers and 2,897 scan flops (35% over the estimate with `LANES` = 4); final 31,457 with 4,233 buffers; the top's own logic 19,983 (base) and 19,989 (final) cells after synthesis (43% over its estimate), routed 29,971 with 11,176 buffers (base) and 27,558 with 8,743 (final) | r27 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 50.11%, final 54.66% on their routed databases (floorplan check) | r27 |
| SLVT at most 35% of cells | partition base 24.6%, final 24.2%; top base 7.9%, final 8.7% (floorplan check) | r27 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition base 0.380%, final 0.381% (worst rail); top base 1.907% (301.6 mW), final 1.924% (302.9 mW), the partitions' power counted | r27 |
| Sample bus through exactly two register stages | all 256 bits of both routed partitions (`make sample-stages`); all 1,024 bits of both routed tops (`make sample-stages-top`) | r27 |
| Scan: every flop on one of 8 chains a level | partition base 8 chains of 362 or 363 flops, final 430 or 431; top 8 chains of 603 or 604; shifted through in simulation of both routed partitions and all 40 chains of both routed tops | r27 |
| Outline about 2.2:1, channels at most 12 um | 393.768 x 176.170 um (2.24:1), 6 um channels; the two revisions are equal in outline, rows, pins, macros, grid and tracks at both levels on their routed databases (`make compare-revisions`) | r27 |

## RTL freeze

The RTL of both revisions was frozen at commit `1a7345a`. It has changed twice
since. At commit `fbc5568`, with run r12's flat timing and slew report as its
reason, each partition got its own copy of the last register stage of the
tap, pass and register buses, marked keep, since synthesis had merged them.
At commit `5365c22` the top's period controller and configuration queue
changed; the partitions' RTL did not. Run r27 signed off that RTL.
The testbench, coverage (100% of lines, 98.8% of branches) and the mutants of
both revisions were run again on that RTL, and the testbench gained a run
that catches a mutant the new draw found (Verification, Mutants and coverage). In run
r15 the `reset` run gained resets in each stage of the pass pipeline, which
catch a surviving reset mutant; the RTL did not change.

## What is open

- Time (listed in `signoff/pending` as `run-time`). Run r27 took 6 h 46 min
  against the 5 h aimed at. Its partitions were built at 1 h 46 min and
  2 h 03 min (their routes slowed by the tops' placements beside them) and
  its tops routed at 3 h 09 min and 3 h 51 min, one after the other on the
  router lock (54 and 58 minutes at 14 threads; each router peaks near
  24 GB of the machine's 47 GB). The final top's first ECO round then took
  1 h 54 min for 16 cells: 1 h 12 min waiting for the lock, which its
  sessions held from start to end, and 17 min in an attempt that the
  router stopped on `DRT-1231`. Both tops were built at 5 h 53 min, and
  each top's sign-off took 48 minutes.
- The head's three flow changes after `342a785` (Status) have not been
  through a whole run, so the head's `make signoff` is not yet known to
  pass. Run r28, the first whole run of the head, was killed for lack of
  memory at 2 h 07 min (Status).
- The router stops on `DRT-1231` (a pin without access point) in the
  tops' ECO routes of runs r22 and r24 to r27, always on a scan-enable or
  scan-input pin on a net the round did not change; the next attempt,
  which takes that net's wiring off, has routed clean each time. Run r27
  found the cause on its final top: the net reaches the `SDFHx1` SE pin on
  the cell's own M2 strap, and a work unit's edge cuts the strap between
  that point and the pin's access points, so the router meets the pin in
  a unit that holds none of them. Commit `a0353b6` takes the wiring off
  such nets before each ECO route (784 of 30,993 routed nets on that top).
- Hold at the tops after global route. The global route's estimate misses
  the routed hold by up to 26.7 ps at the weight macros' address inputs,
  where the median endpoint moves by about 1 ps (run r27), so the final
  top's first ECO round had five endpoints to repair. Commit `6765777`
  holds those pins 25 ps further from a miss in the global route session
  (14 hold cells in a trial on run r27's final top). In run r27 the base
  top's repair session added 2,016 hold cells for a hold miss of -45.56 ps
  at FF on `u_part0`'s sample-bus inputs that only the session's own
  global route showed, which left setup at -3.22 ps at SS on the
  extraction for the ECO to repair. The miss is real: in the routed base
  top `u_part0/clk` arrives at 314.2 ps at FF, 33 to 42 ps after the other
  three partitions' clock pins, at the end of a 148 um branch of the
  partitions' clock that the clock tree's balance step reads faster than
  the global route and the extraction do (run r27). A leaf of its own near
  each partition's clock pin, or a balance step on the global route's
  estimate, would remove it; neither is tried.
- Utilization of the placed partition (listed in `signoff/pending` as
  `placed-utilization`): 45.93% (base) and 49.73% (final) after global
  placement, against targets of 51% and 55% that the routed partitions
  meet (50.11% and 54.66% in run r27). The final revision's placed
  partition is not checked in CI, which would take about 9 minutes more.
- The mutant draws of the RTL at `5365c22` catch 29 of 30 and 20 of 20;
  the survivor is `u_part1.u_avg.read_enable` without its reset, which
  cannot change any port (Verification, Mutants and coverage).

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
own checks (constraints, macros, supplies, the floorplan check with its
listed placed-utilization miss, and the floorplan check's bad copies),
`signoff run --early` on both levels, and the four-state reset
check, and ends with `ci: N passed, M failed`. It passed on commit
`a0353b6` from a fresh clone with an empty `HOME`, in 21 minutes.

## Building

| Command | What it does |
|---|---|
| `scripts/bench.sh base` or `final` | the testbench, twelve runs |
| `scripts/fourstate.sh base` | the four-state reset check in Icarus |
| `make final-part REV=base` | the partition through clock tree, routing and GDS |
| `make abstract-part REV=base` | the routed partition's slow, typical and fast Liberty, one corner a session, with a check that its LEF is the early one |
| `make final-top REV=base` | the top through clock tree, routing and GDS, with the partition's GDS merged |
| `make report-part REV=base STAGE=6_final` | cells, utilization, SLVT share and timing |
| `make check-part REV=base STAGE=6_final`, `make check-top` | the floorplan check: routing layers of the setting, pins and (on a routed database) signal wires, utilization against the partition's target from global route on, SLVT share (`SLVT_SHARE_MAX`, 35%), keep-outs, pin sides, bus bit order, macro orientation and scan chains |
| `make check-part-bad REV=base STAGE=6_final`, `make check-top-bad` | the floorplan check on a moved utilization target, a 1% SLVT limit, the wrong top layer, and copies in `build/checks` with a macro flipped, a macro moved into its keep-out, `clk` on the opposite edge or above the top layer, and a wire above the top layer; passes only when each fails on its own check |
| `make ir-part REV=base STAGE=3_place` | static IR drop of the partition |
| `make scan-part`, `make scan-top` | the scan shift simulation of the routed netlists (`SCAN_STAGE=3_place` for placed ones) |
| `make sample-stages` | the sample bus's register stages, with two broken copies that must fail |
| `make clock-report-part`, `make clock-report-top` | clock insertion delay, skew and slew at every corner and mode |
| `make flat-timing` | both levels' netlists and SPEF in one timer session, each corner and mode |
| `make compare-revisions` | the two revisions' outlines, pins, macros and grid compared |
| `make handoff REV=base` | the hand-off set of one revision from the routed databases, with a manifest, in `build/handoff/REV` (both revisions without `REV`) |
| `make signoff` | both revisions of every level from a clean checkout to GDS and `signoff run` on each, as one pipeline a revision, the two side by side: the top's floorplan and placement run while its partition routes, on the placed partition's early views, the partition's sign-off while its top builds, the tops' routers take turns, and each revision's own checks start once both tops are built, beside the sign-offs; then the revision comparison on the routed databases. It fails when a check of the project's own fails (the floorplan check among them) and at its end when a sign-off did not pass. It writes the start and end of each part to `build/signoff/times.txt` (outside CI, some hours) |
| `make signoff SIGNOFF_RECORD=1` | the same, each sign-off with `--record`, for the first run after a change that moves the recorded figures (commit `runs/signoff.csv` after it) |
| `make signoff-checks` | the project's own checks of both revisions and the revision comparison, on what is built |
| `make early-abstract-part REV=base` | the partition's LEF and its early slow and fast Liberty, from the placed partition |
| `make hold-probe-top REV=final` | the hold estimate probe on a top's `5_1_grt.odb` (`HOLD_PROBE_MODE=grt`) or `5_route.odb` with an extraction (`routed`), its `HOLD_PROBE_*` settings from the environment (`flow/scripts/hold_probe.tcl`); `scripts/spef_compare.py` compares two SPEF files net by net |
| `make grt-repair-probe-top REV=final` | a session on the top's `5_1_grt.odb` that routes it again and sources a repair hook as the global route step does (`GRT_PROBE_PIN`, `GRT_PROBE_TAG`, `POST_GLOBAL_ROUTE_TCL` from the environment; `flow/scripts/grt_repair_probe.tcl`) |
| `make final-top REV=base ECO_ROUNDS=1` | the finish step with one post-route ECO round instead of two |
| `make final-top REV=base ROUTE_ECO_top=0` | the top's finish step without the post-route ECO, which runs by default at both levels (`ROUTE_ECO_part=0` leaves it out of the partition's) |

No flow step, `make signoff` or CI uses the trials and probes below. Each
ran as the run record named beside it says; the commit is the one that
added the script, and the run's databases are that run's.

| Script | What it did | Run, commit |
|---|---|---|
| `flow/scripts/grt_trial.tcl` (`make grt-trial-top`) | global route of the placed top before the tree, to size the strip | r06, r07; `93047f8` |
| `flow/scripts/drt_probe.tcl`, `scripts/drt_worker_map.py` | one detailed-route pass over a routed top, with the router's memory by work unit | r18 record (on run r17's final top); `f923549` |
| `flow/scripts/hold_probe.tcl` (`make hold-probe-top`), `scripts/spef_compare.py` | a top's worst hold endpoints on the global route's estimate and on the extraction | r19, r27; `214f8ca` |
| `scripts/hold_trial.sh`, `flow/scripts/hold_trial_*.tcl` | the hold repair on a lower capacitance after global route, on a copy of a routed top | r20 (on run r18's final top); `cd5d294` |
| `flow/scripts/grt_repair_probe.tcl` (`make grt-repair-probe-top`) | a repair hook tried in a session on a top's `5_1_grt.odb` | r21; `4894f40` |
| `flow/scripts/pa_probe.tcl`, `scripts/pin_landing.py` | pin access points against the routed pins' wiring | r27; `6765777` |

The partition's flow runs on 4 threads and the top's on 8, the partition's
detailed router on 8 and the top's on 14 (the two tops' routers take turns),
pinned in the Makefile so that a run repeats exactly. In `make signoff` the
top's floorplan and placement and the project's checks run at a lower
priority (`NICE`), off the critical path. `build/` holds every result. Make it a link to a folder with room, since a routed level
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
