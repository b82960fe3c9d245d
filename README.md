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
finished after the post-route ECO (run r16; the release run r18 rebuilt the
same database byte for byte), drawn from its final database by
`scripts/layout_picture.py`. Cells are coloured by unit, the four averaging
macros are outlined at the west and east edges, buffers, taps and fill are
light grey, and the pins are red. The two sample-bus stages sit in the narrow
bands along the north and south edges. The final revision's routed partition
is drawn the same way in `doc/images/foe_part_final_final.png`.*

![Top, base revision, routed](doc/images/foe_top_base_final.png)

*The top `foe_top` (base revision), routed and finished after the post-route
ECO in the release run r18, drawn the same way. The final revision's top
from the same run is in `doc/images/foe_top_final_final.png`. The four partitions
stand in a row along the north edge, and the strip below them holds the
weight macros and the top's own logic.*

The pictures after global route of run r13 (`doc/images/foe_part_base_grt.png`,
`doc/images/foe_top_base_grt.png`) and of the routed metal of the earlier
outline (`doc/images/foe_part_base_routed.png`,
`doc/images/foe_top_base_routed.png`) are kept for comparison.

## Status

**Release 1.0 is commit `fc072e7`.** Both levels of both revisions are
signed off (`SIGNOFF PASS`) in the `make signoff` of run r18 from a clean
checkout, and the project's own checks pass on the run's routed databases
(scan shift through every chain, the sample bus's two stages, clock
reports, flat timing of the base revision, and the revision comparison at
both levels) except flat timing of the final revision, which misses setup
by 5.2 ps at SS and hold by 1.1 ps at FF, each on one endpoint (What is
open). The release bars (`signoff run --release`) pass on all four of that
run's databases (29, 29, 30 and 30 checks). Run r18 printed each routed
level's utilization and SLVT share (`make report-part`, `make report-top`)
but no check judged them then; the figures are within their targets (table
below).

The floorplan check (`flow/scripts/check_floorplan.tcl`) now runs in
`make signoff` on the final databases of both levels and both revisions,
with its bad copies on each revision's partition (`make check-part-bad`).
It fails the revision's checks when the partition's utilization is more
than one point from its target (51% base, 55% final), when more than 35%
of a level's cells are SLVT, or when a pin is off its edge, a macro faces
the wrong way, a row enters a macro's keep-out, a pin or signal wire runs
above the level's top layer (M6 in the partition, M7 in the top), or a scan
chain is broken. The top has no utilization target, so its figure is
printed and not judged. No whole `make signoff` has run the check yet. On
the placed partition in CI it judges utilization too. The base partition
reads 45.93% after global placement (`make ci-flow` of commit `1ccb866`),
short of a target that is set for the routed partition with its clock tree
and hold buffers (50.09% after route on the same flow). That miss is listed
in `signoff/pending` (`placed-utilization`), and the check reports it as
MISS while it is listed. Any other utilization miss fails, and so does the
row once the placed figure meets the target.

Run r18 started `make signoff` in a clean clone of commit `bc44981` with an
empty `build/` (15:01 UTC) and ran in two parts: a stop of the machine cut
it at 4 h 42 min, in the base top's first post-route ECO round, and `make
signoff SIGNOFF_RECORD=1` went on in the same tree, fast-forwarded to
commit `027b245`, whose commits change no input of a build step (make found
every finished step's content sum unchanged and redid none). The second
part ran the tops' finish from its start, every sign-off and the checks.
The checks stopped on two faults of their own orchestration (the two
revisions' scan checks in one work folder, and the `scan_en` pulse check
started beside the simulation build it reuses), fixed in commit `fc072e7`,
which changes `mk/signoff.mk` only; `make signoff-checks` then ran every
check and the revision comparison on the run's databases. The build steps
of `bc44981`, `027b245` and `fc072e7` are the same, and the commits after
`fc072e7` add records, documents and a probe that no build step reads.
`make handoff` built both revisions' hand-off sets from the run's routed
databases (32 files and a manifest each).

| Level, revision | `make signoff` of run r18 | `--release` on run r18's databases | Open |
|---|---|---|---|
| `foe_part` base | **SIGNOFF PASS**, 29 checks in the first part; 28 and the record check (not applicable under `--record`) in the second; figures equal to run r16's | **SIGNOFF PASS**, 29 checks | nothing |
| `foe_part` final | **SIGNOFF PASS**, the same | **SIGNOFF PASS**, 29 checks | flat timing of the final revision, both levels together (What is open) |
| `foe_top` base | **SIGNOFF PASS**, 29 checks and the record check (not applicable under `--record`) | **SIGNOFF PASS**, 30 checks | nothing |
| `foe_top` final | **SIGNOFF PASS**, the same | **SIGNOFF PASS**, 30 checks | flat timing of the final revision, both levels together (What is open) |

What the release misses: flat timing of the final revision, by 5.2 ps of
setup at SS on one `cfg_data` input path and 1.1 ps of hold at FF on one
path into partition 0 (the sign-offs of both its levels pass, and so does
the base revision's flat timing); and the time of `make signoff`, about
7 h 10 min from a clean checkout counted without the stop, against the 5 h
aimed at (What is open).

**The flow at the head of `main` is not the release's**, and no
`make signoff` of it has yet run from start to end. Since commit `ad45937`
the partition's views carry a hold guard band and the top's flow
constraints time its inputs later than their budgets (run r21); since
`e862a8a` the top's global route step ends in a repair session of its own
(run r22); since `d7f15cd` and `6d4bb77` the post-route ECO retries a
router stop in a new session, repairs hold only where it is missed, and
counts the port delays from the register that sign-off counts them from;
since `885445b` the inputs are timed 35 ps late in the flow (run r22,
below); since `2aa343a` and `7070e38` a round that repairs hold also takes
the endpoints within 2 ps of missing it, and holds each endpoint to the
margin by a minimum delay on that endpoint rather than by extra hold
uncertainty on its register's clock pin (run r24, below; run r25 took
it through both tops' first round, and no run has yet ended).

Run r25, `make signoff SIGNOFF_RECORD=1` from a clean clone of `e7a7bec`
(record `runs/r25_signoff_run.rst`), the first whole run of the changed
ECO, gave **SIGNOFF PASS** on both partitions (2 h 06 min into the run;
base setup +6.8 ps, hold +5.9 ps; final +44.9 ps and +3.5 ps; recorded in
`runs/signoff.csv`) and routed both tops to 0 markers (3 h 29 min). The
base top's first ECO round repaired 14 endpoints with 48 cells, routed to
0 markers and ended at setup +15.31 ps, hold +2.94 ps at FF with no slew
violator, so its second round would pass through. The final top's round
(5 hold buffers) stopped on `DRT-1231` in its first two attempts: on the
same pin and iteration as in run r24, on the same database, and then on
another untouched pin, while carrying 150 to 170 router markers through
its iterations, and routed clean in the third (after setup +9.99 ps, hold
+1.62 ps at FF). Both tops were built at 5 h 21 min; the run was stopped at 08:17 UTC, 5 h 56 min into the run,
with both tops' sign-offs still running (every sign-off check that had
reported on them had passed) and flat timing and the revision
comparison not yet run; the scan shift simulations and the sample-bus
stages passed on both revisions' partitions and tops.

Run r24, `make signoff SIGNOFF_RECORD=1` from a clean clone of `64bcf8f`
(record `runs/r24_signoff_run.rst`), gave **SIGNOFF PASS** on both
partitions (2 h 05 min into the run; base setup +2.4 ps, hold +5.9 ps;
final +44.9 ps and +3.5 ps, as in run r18; recorded in `runs/signoff.csv`)
and routed both tops to 0 markers (3 h 51 min). It was stopped in the
tops' first ECO round: the final top's router stopped once more on
`DRT-1231` (a scan-enable pin on a net the round had not changed), and
the base top's round took 316 cells because one missed partition input
put extra hold uncertainty on `u_part0/clk`, which the change in
`7070e38` removes. Neither top was signed off in run r24, and its own
checks (flat timing, scan, sample-bus stages, utilization, revision
comparison) did not run. A round of the changed ECO (`7070e38`) on run
r24's routed base top, outside `make signoff`, repaired 11 endpoints
(4 missing, 7 within 2 ps) with 49 cells, routed to 0 markers in 36 min,
and ended at setup +14.42 ps, hold +2.35 ps at FF and no slew violator on
the extraction (flow constraints), so a second round would pass through;
that database was not signed off.

Run r22, `make signoff SIGNOFF_RECORD=1` from a clean clone of `e862a8a`
(record `runs/r22_grt_session_run.rst`), gave `SIGNOFF PASS` on both
partitions (figures equal to run r18's) and routed both tops clean, and
ended at 5 h 22 min when the final top's ECO route left 218 markers. Its
databases then went on outside `make signoff`: the final top finished on
`d7f15cd`, both tops were signed off without `--record`, and both
revisions' own checks ran. None of this is a sign-off of the head's flow:

| Level, revision | Run r22 (`e862a8a`; final top's ECO on `d7f15cd`) | Open |
|---|---|---|
| `foe_part` base | **SIGNOFF PASS**, 28 checks, the record check not applicable under `--record` | nothing |
| `foe_part` final | **SIGNOFF PASS**, the same | nothing |
| `foe_top` base | SIGNOFF FAIL on the record check alone: cell area 4,114.2 um2 against the recorded 3,912.6 (hold buffers); setup +30.2 ps, hold +4.7 ps, 29 checks pass | flat timing -0.3 ps at SS on one input (the fix, `885445b`, passes flat timing in run r23 but has not been through a whole run) |
| `foe_top` final | SIGNOFF FAIL: hold -3.87 ps at FF on `cfg_data[17]`, which the ECO counted from another register (fix in `6d4bb77`, not yet run through); setup +37.3 ps past the record's tolerance | the same |

Flat timing of the final revision passes in run r22 (setup +24.9 ps,
hold +3.5 ps, every corner and mode), and that of the base revision in
run r23, which built the base top again on `885445b` (inputs 35 ps late)
on run r22's partition: setup +24.7 ps, hold +1.8 ps (record
`runs/r23_base_top_inputs.rst`; that top was not signed off); the scan shift simulations, the
sample-bus stages, the `scan_en` pulse check and the revision comparison
pass on both revisions' databases of that run.

Changed in run r22 (record `runs/r22_grt_session_run.rst`):

- The top's global route step ends in `flow/scripts/grt_hold_top.tcl`, a
  session that routes the placed netlist again and repairs setup to 10 ps
  and hold (on 0.7 of the capacitance, then on the flow's estimate) after
  the hook's clock-pin repair, which no repair can follow in the hook's
  session. The routed tops' extraction then read setup -0.86 and -0.68 ps,
  hold +4.39 and -7.54 ps at FF (final, base; run r21: -3.26 ps hold on
  the final, -6.49 ps setup and -9.01 ps hold on the base).
- The post-route ECO repairs hold only at the endpoints that miss it, to
  the flow's 12 ps there, and `repair_design` only when a limit is missed:
  15 cells on the final top where the stage had added 99.
- A round whose router stops on a pin without access point (`DRT-1231`,
  which recurred on the same pin of the final top) starts again in a new
  session from the database written before routing, since a second router
  call in one session kept the first one's markers.
- The ECO reads the constraints again after each extraction, so that the
  port delays count from the register that sign-off chooses.
- The flow times the top's inputs 35 ps late (was 20): flat timing's port
  reference came 29.9 ps after the top's own in the base revision.

Changed in run r21, for the open items below (record
`runs/r21_closure_run.rst`):

- Flat hold at FF: the partition's views carry no OCV, since the
  timing-model writer leaves the derates out, so the view's hold arc misses
  5% of the partition's clock tree and of the input path; flat timing read
  `u_part0/cfg_wdata[7]` at -1.1 ps where the top's sign-off on the views
  read +13.0 ps. Each view now adds 23, 18 and 15 ps (slow, typical, fast)
  to every hold check, which the top's flow and sign-off both read.
- Flat setup at SS: flat timing's port reference arrived 15.0 ps after the
  top's own; the top's flow constraints now time every input's latest
  arrival 20 ps after its budget. The sign-off constraints keep the budgets.
- The tops' ECO rounds: the top's global route step now ends in
  `flow/scripts/grt_repair_top.tcl`, a hold repair on 0.7 of the layer
  capacitance (run r20's trial) and then the ECO's clock-pin repair on the
  estimate. In run r21 both tops still needed an ECO route: the final top
  missed hold by 3.26 ps at FF from a register that the clock repair moved
  after the hold repair, and the base top's extraction read setup -6.49 ps
  at SS, hold -9.01 ps at FF at the weight table and one clock pin at
  64.3 ps.
- `make signoff` starts each revision's checks once both tops are built,
  beside the sign-offs.

Changed in runs r18 to r20, for the time of `make signoff`:

- `make signoff` is a pipeline per revision, the two side by side: the
  top's floorplan and placement run while its partition routes, on early
  views of the placed partition (its LEF, which is the same file from any
  stage after the grid, and slow and fast Liberty); the partition's
  sign-off runs while its top builds; each revision's own checks follow its
  top's sign-off. In the clean run the tops were placed 15 minutes into the
  partitions' routes.
- The top's router takes 14 threads while it holds the lock: the final top
  routed in 53.5 minutes beside other work and the base top in 40.9 alone,
  against 74 and 82 at 8 threads (run r17). Measured on the routed top, the
  router's memory follows the work units it has gone through and not its
  threads (11.1 GB after 442 units at 4 threads, 11.5 GB after 435 at 8),
  so the two tops' routers still cannot run side by side.
- A clean parallel make stopped at the partition's floorplan, whose
  `1_synth.sdc` input had no rule; it has one now. The checks' two faults
  above are fixed (commit `fc072e7`).
- Run r19 traced the tops' post-route hold misses, which cost each top an
  ECO round of 46 to 54 minutes on the router's lock, to the estimate after
  global route: the routes are as long as it says, but a lone wire's
  capacitance in the extraction is about 0.6 of a crowded one's, and the
  top's layer setup, fitted to its long bus nets for setup and slew, gives
  the worst hold path's two nets 15.2 and 39.1 fF where the extraction
  gives 9.0 and 21.7 fF. The data path is 23.5 ps faster than the repair
  saw, the whole gap. An estimate at 0.7 of that capacitance flags every
  endpoint that misses on the extraction.
- Run r20 tried a hold repair on that lower estimate after global route, on
  the final top of run r18 outside the flow: 530 more hold buffers, and the
  routed, extracted top then reads hold +26.27 ps at SS and +5.51 ps at FF
  (run r18: -20.74 and -11.78 ps), setup +12.85 ps, no slew violator. The
  clock leaf that routing stretches at `u_bisection` still reads 68.3 ps
  against the ECO's 60 ps clock-pin limit, so its ECO round would still
  route. The trial's scripts (`scripts/hold_trial.sh` and the
  `flow/scripts/hold_trial_*.tcl` it runs) are used by no flow step; no
  flow file was changed.

Fixed at their cause in run r17:

- Final top hold at FF, -0.74 ps to +3.6 ps: the post-route ECO's hold
  repair had credited a new hold buffer with at least 27.1 ps (its estimate
  of the buffer's two new nets) where the extraction gives 14.4 ps. The ECO
  now runs in rounds, each in a session of its own on the one before's
  database (`ECO_ROUNDS` = 2), so that a second round repairs on the
  extraction of the first; on the final top it added 10 hold buffers.
- Final flat timing, setup -1.3 ps to +6.1 ps at SS: the port budgets count
  from the mean clock arrival at the registers, which flat timing takes over
  the partitions' registers too (reference 630.1 ps at SS) and the top's
  sign-off over its own only (623.0 ps). The top's ECO now aims its setup
  repair 10 ps above zero.
- `make signoff` builds the revisions side by side, and a top's router
  peaks at up to 25.5 GB of the machine's 47: the two tops' routers now take
  turns on a lock. The partition views' content sum differed from itself on
  every run, which wrote the views again each time; it no longer does.

The figures below come from run r18, the release run (`make signoff` of
commit `bc44981`, finished on `027b245`, checks on `fc072e7`, the same build
steps), unless they name another run; they are recorded in `runs/`. Both
partitions came out of it with every sign-off figure equal to run r16's.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | partition base +10.4 ps, final +44.9 ps; top base +16.6 ps, final +9.7 ps (sign-off, routed, extracted); flat timing base +8.3 ps, final -5.2 ps on one endpoint (What is open) at SS | r18 |
| Hold at FF, 8 ps uncertainty | partition base +10.2 ps, final +3.5 ps; top base +4.1 ps, final +3.1 ps (sign-off); flat timing base +4.1 ps, final -1.1 ps on one endpoint (What is open) | r18 |
| Clock pin slew at most 60 ps at TT; port registers within 44.4 ps of their mean | partition base slew 24.2 ps, skew 34.3 ps; final 24.2 ps, 23.1 ps; top base slew 50.0 ps, skew 27.5 ps; top final slew 39.3 ps, skew 23.4 ps | r18 |
| Pass at most 160 cycles, estimate at most 2,000 (four lanes) | 141 and 1,796 cycles | testbench `test=workload` |
| About 22,000 cells a partition, 14,000 in the top (four lanes) | partition base 29,837 cells routed with 4,162 buffers and 2,897 scan flops (36% over the estimate with `LANES` = 4); final 31,457 with 4,233 buffers; top base 27,056 with 8,275 buffers, final 27,227 with 8,444 | r18 |
| Partition utilization 51% base, 55% final, on one outline (final database) | base 50.14%, final 54.66% on their routed databases | r18 |
| SLVT at most 35% of cells | partition base 24.6%, final 24.2%; top base 8.9%, final 8.9% | r18 |
| Static IR drop: 0.75% in a partition, 2.25% in the top | partition base 0.380%, final 0.381% (worst rail); top base 1.905% (300.1 mW), final 1.923% (302.5 mW), the partitions' power counted | r18 |
| Sample bus through exactly two register stages | all 256 bits of both routed partitions (`make sample-stages`); all 1,024 bits of both routed tops (`make sample-stages-top`) | r18 |
| Scan: every flop on one of 8 chains a level | partition base 8 chains of 362 or 363 flops, final 430 or 431, each ending in a port buffer, shifted through in simulation of both routed partitions; all 40 chains shifted through in simulation of both routed tops | r18 |
| Outline about 2.2:1, channels at most 12 um | 393.768 x 176.170 um (2.24:1), 6 um channels; the two revisions are equal in outline, rows, pins, macros, grid and tracks at both levels on their routed databases (`make compare-revisions`) | r18 |

## RTL freeze

The RTL of both revisions was frozen at commit `1a7345a`. It has changed twice
since. At commit `fbc5568`, with run r12's flat timing and slew report as its
reason, each partition got its own copy of the last register stage of the
tap, pass and register buses, marked keep, since synthesis had merged them.
At commit `5365c22` the top's period controller and configuration queue
changed (What is open); the partitions' RTL did not.
The testbench, coverage (100% of lines, 98.8% of branches) and the mutants of
both revisions were run again on that RTL, and the testbench gained a run
that catches a mutant the new draw found (doc/verification.rst). In run
r15 the `reset` run gained resets in each stage of the pass pipeline, which
catch a surviving reset mutant; the RTL did not change.

## What is open

- The period controller and queue change (``5365c22``: an estimate that
  has not started 192 cycles after its period's last beat is dropped, every
  period end replaces a pending estimate, `EST_CYCLES` is loaded beside a
  restart, and `cfg_ready` closes one edge after `rst_n` falls) is signed
  off at the partitions only, whose inputs it does not change. Run r26
  (`runs/r26_signoff_run.rst`) signed off both partitions, routed both
  tops with 0 markers, and was stopped in the tops' first ECO round (the
  final top's router stopped on `DRT-1231` in attempt 1 again). The tops'
  sign-offs, the floorplan check on final databases in `make signoff`,
  flat timing and the revision comparison have not run on it. The
  testbench's reset, restart and backpressure runs pass on both revisions
  on this RTL (`scripts/bench.sh`), and the final revision's mutant draw
  catches 29 of 30 and 20 of 20 (survivor: `u_part1.u_avg.read_enable`
  without its reset).
- The flow at the head of `main` is not signed off at the top: no
  `make signoff` of it has run from start to end. Run r25 (`e7a7bec`)
  signed off both partitions; its base top's ECO round ended clean (setup
  +15.31 ps, hold +2.94 ps at FF on the extraction) and its final top's
  round stopped on `DRT-1231` in two attempts and routed clean in the third, both tops were built at 5 h
  21 min, and the run was stopped at 5 h 56 min in their sign-offs. Run r24 (`64bcf8f`)
  signed off both partitions and was stopped in the tops' first ECO round;
  run r22 (flow of `e862a8a`) signed off both partitions, and on its
  databases the base top misses only the record check and the final top
  misses hold by 3.87 ps at FF on one input (fixed in `6d4bb77`, which run
  r24 carried but did not reach the top's sign-off with). The ECO's hold
  repair of `2aa343a` and `7070e38` has been through one routed round on
  run r24's base top (49 cells where the old repair took 316, clean
  extraction after it), not through a whole run. The
  release remains `fc072e7`.
- The router stops on `DRT-1231` (a pin without access point) in the
  tops' ECO routes: once in each of runs r22 and r24, each time on the
  scan-enable pin of a scan flop on a net the round did not change, while
  the router's own pin access analysis finds an access point for every
  pin. The retry from the database written before routing routed clean in
  run r22. In run r25 the final top's round stopped on the same pin, net
  and iteration as in run r24 on the same database (the stop repeats
  exactly), and its retry stopped on another untouched pin
  (`u_loop_filter/step_q[7]` SI); that five-cell round carried 150 to 170
  markers through the router's iterations where the base top's 48-cell
  round fell to 0. The markers are the next thing to read; the cause is
  not found.
- Time (listed in `signoff/pending` as `run-time`): in run r25 both
  partitions were signed off at 2 h 06 min and both tops routed at 3 h 29
  min (44 and 47 minutes on the router lock); the final top's ECO round
  then took three attempts on the lock (14, 24 and 31 minutes) around the base
  top's round (33 minutes), both tops were built at 5 h 21 min, and the run was stopped at
  08:17 UTC, 5 h 56 min into the run, with both tops' sign-offs (about 40 minutes each)
  still running.
- Time: in run r24 the final
  top was routed at 2 h 58 min, and its first ECO round then waited 54
  minutes for the base top's route on the router lock and stopped on
  `DRT-1231` after 13 minutes of routing; the run was stopped at 4 h 17
  min, still in the tops' first ECO round, since the rest could not
  finish within the working day.
- Time: run r22 built both partitions by 1 h 45 min and routed both tops
  by 3 h 36 min, one after the other on the router's lock (45 and 49
  minutes at 14 threads, 23.1 and 23.5 GB). After that each top needs an
  ECO route of about 35 minutes on the same lock, and the final top's
  router stopped once on `DRT-1231` (31 minutes lost before the new
  attempt); the last top's finish and sign-off take about 50 minutes (the
  sign-off 38 to 41 minutes at `-j 8`). A whole run is thus about 5 h 35
  min, 6 h with one such stop, against the 5 h aimed at. What would
  shorten it: ECO rounds that pass through (the extraction still shows
  about 1 ps of setup, a few slew violators and the base top's
  weight-table hold, which the global route estimate cannot see, since it
  puts 1.4 times the extraction's capacitance on the clock trunk's nets at
  the median), and no `DRT-1231` stop. The router sweeps the whole die in
  every ECO round however small: run r23's second round routed 2 hold
  cells in about 37 minutes.
- Time in run r18: `make signoff` from a clean checkout would take about 7 h 10 min
  counted without run r18's stop, against the 5 h aimed at. The partitions
  are built at 1 h 52 min and 2 h 03 min; from 2 h 08 min on, the two
  tops' routers hold the machine one after the other, since each peaks at
  up to 25.4 GB of the 47: two routes (57 and 43 minutes at 14 threads) and
  two ECO rounds (46 and 54 minutes); the last top's finish, sign-off
  (about 54 minutes at `-j 8`) and the checks follow. The ECO rounds repair
  hold misses that the repair after global route did not see (final top:
  -11.78 ps at FF, -20.74 ps at SS, on `tap_data` inputs into
  `u_tap_input`; base top: -15.01 ps at FF). Run r19 found the cause, the
  estimate of lone wires' capacitance, and run r20's trial of a hold repair
  on a lower estimate after global route removed every such miss on the
  routed final top. Next: that repair in the flow, the stretched clock leaf
  at `u_bisection` (68.3 ps in the trial) mended before routing, and a
  whole `make signoff` to judge them. With the tops' ECO passing through, a
  whole run would take about 5 h 30 min.
- Run r18 ran in two parts around a stop of the machine, and its checks
  after a fix of their orchestration (see Status); no `make signoff` has
  yet run from start to end in one call.
- Flat timing (listed in `signoff/pending`). In the release run r18 the
  final revision missed setup by 5.2 ps at SS on `cfg_data[9]` and hold by
  1.1 ps at FF on `u_part0/u_regs/wdata_q[7]`; run r21 traced them to
  flat timing's later port reference and to the OCV that the partition's
  views leave out, and changed the flow for both. In run r22 the final
  revision passes flat timing (+24.9 and +3.5 ps), and the base revision
  misses setup by 0.3 ps on `cfg_data[46]`: its port reference comes 29.9
  ps after the top's own, where the flow allowed 20. Commit `885445b`
  allows 35 ps, and the base top built again on it passes flat timing
  (+24.7 and +1.8 ps, run r23); no whole run has used it.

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
`342a785` from a fresh clone with an empty `HOME`, in 28 minutes.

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
