Design review
=============

The plan of Datong-FOE was reviewed against the requirements before design
work. Concrete cases were worked through it step by step and its budgets
recomputed, and a fault was accepted only with a failing case. The first
review found 23 faults, 9 serious and 14 minor. A second review of the fixed
plan found three more, listed as A to C.

A fault is serious when it gives a wrong frequency word, blocks a port or
leaves a target that cannot close, and minor otherwise. The fixes below are
carried by the Design specification and the Interface specification. The last
column names the testbench run, check or flow run that covers the case and
gives its result. The testbench runs are described in the Verification
document, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - 1
     - After power-up or scan shift, a register behind a closed clock gate
       gets no edge during the synchronous reset. A leftover ``k`` of 2 gives
       periods of 512 cycles against an estimate of about 1,800, and the
       frequency word is wrong without any flag.
     - Serious
     - Every clock gate is held open while its reset is asserted, the minimum
       reset length counts the gate, and ``k`` is clamped where it is used.
     - Four-state reset check, which passes in CI and fails as intended with
       the reset left out. Testbench run ``test=reset`` from a random start
       state with all gates closed, pass on both revisions (sign-off testbench,
       run r15)
   * - 2
     - An early ``tap_sof`` at beat 40 of a period's first spectrum leaves
       beats 40 to 127 holding the previous period's sums, which looks like a
       band edge at bin 640. Cut spectra can also make a period shorter than
       an estimate.
     - Serious
     - ``tap_sof`` is checked against the beat count. A mismatch abandons the
       period without an estimate and is recorded in ``STATUS.TAP_ERROR``
       and ``TAP_ERRORS``.
     - Testbench run ``test=sof``, pass on both revisions (sign-off testbench,
       run r15)
   * - 3
     - The search ends on the lower bin, so the true fraction lies in
       ``[0, 1)``, but it was clipped to plus or minus 0.5. An offset of
       700.8 bins read as 700.5 in every period. A fixed gain on ``D(b)``
       also varied by up to 2x with the normalizing shift.
     - Serious
     - Pass 11 evaluates the neighbour that pass 10 did not, and the
       fraction is ``D(b) / (D(b) - D(b+1))``, clipped to ``[-0.5, 1.5]``.
     - Testbench run ``test=fraction``, pass on both revisions (sign-off
       testbench, run r15)
   * - 4
     - A search over ``[0, 2048)`` put the first candidate at 1024, opposite
       the small offsets. A carrier near DC could be decided wrongly in pass 0
       and end at bin 2047.
     - Serious
     - The search runs over signed offsets from a first candidate of 0, with
       the seam at Nyquist, and the loop filter's error is a wrapped signed
       difference.
     - Testbench run ``test=offsets``, pass on both revisions (sign-off
       testbench, run r15)
   * - 5
     - A packet that completes a staging word passes ``cfg_ready`` in the
       cycle in which an estimate starts and writes the single-port weight
       macro a few cycles into pass 0.
     - Serious
     - Writes to the weight table, the averaging setup and the partitions
       are held from the start of the period's last spectrum until the
       estimate ends, and the estimate waits for writes already accepted.
     - Testbench run ``test=hold``, with a weight commit in each cycle around
       a period's end and an assertion that the macro is not written during a
       pass, pass on both revisions (sign-off testbench, run r15)
   * - 6
     - A register stage on ``pass_weight`` to ``u_part0`` and ``u_part3``
       alone makes those partitions evaluate ``D(c + 16)`` while the middle
       two evaluate ``D(c)``, so every estimate is 8 bins low.
     - Serious
     - Any stage is added on the whole ``pass_`` bundle of all four
       partitions, and the controller waits for all four ``psum_valid``.
     - Testbench runs ``test=workload`` and ``test=offsets`` against the model,
       which checks every frequency word, so a misaligned partition would move
       every estimate, pass on both revisions (sign-off testbench, run r15). No
       assertion checks the four partial sums inside the design
   * - 7
     - In a 48 um strip the 33.25 x 46.8 um weight-table macros block M1 to
       M4, and about 900 east-west nets had only M6 to cross them.
     - Serious
     - A taller strip with the macros flush on the south edge and rows above
       them for the buses, a shared configuration bus, and scan pins below
       each partition.
     - Global-route trial of the strip: 700 overflow at 63 um (run r06), none
       at 73 um (run r07), which is the strip's height. Both tops routed with
       no violation on it (run r15)
   * - 8
     - The macros draw 116 mW, about 2.5 W/mm2 over the outline. An ASAP7
       mesh fed at one point for each bump 50 um apart dropped 2.7% at
       1.6 W/mm2, so the 3% budget could not close with the split and feed
       model of the plan.
     - Serious
     - 0.75% of the drop to the partition and 2.25% to the top, each bump
       modeled as feed points under a 16 um pad, and a wide M8 and M9 mesh.
     - Floorplan IR runs: partition 0.475% (run r03), top 1.95% (run r06),
       both at placement. Sign-off on the routed databases of run r15:
       partition 0.381%, base top 1.903% against 2.25%. The final top's
       sign-off, with the partitions' power counted (302.5 mW in all):
       1.923% (runs r16 and r17)
   * - 9
     - The 512 mask bits alone take about 190 um2 as scan flops, 7.8% of the
       partition's cells before the mask's muxes and gates, so the final
       revision could miss 55% in an outline sized for the base.
     - Serious
     - The outline is fixed at RTL freeze from both revisions' measured
       areas, so that each lands within a point of its target, and the mask
       logic stays lean.
     - Project utilization script on both revisions in the frozen outline:
       51.63% and 56.43% after global route (run r13), the final outside its
       point. After the hold-repair change, 50.09% and 54.66% on the routed
       databases (run r15), both within a point
   * - 10
     - With ``sh = m - 15`` the strongest bin's average has bit 15 set, which
       a signed 16 x 16 multiply takes as negative.
     - Minor
     - The unsigned 16-bit average is multiplied by the signed weight.
     - Testbench run ``test=offsets`` with a full-scale bin, pass on both
       revisions (sign-off testbench, run r15)
   * - 11
     - For ``c = 5`` at beat 0 the first word is 127, which is odd, so a fixed
       order of the two macros' outputs gives the wrong weights.
     - Minor
     - The funnel puts the two words in address order.
     - Testbench run ``test=offsets`` with centres that give odd first
       words, pass on both revisions (sign-off testbench, run r15)
   * - 12
     - With two lanes each address is issued for two cycles. Without a
       phase bit the partition cannot tell which bank to read, and first and
       last flags held for both cycles start and end the pass twice.
     - Minor
     - A phase register cleared by ``pass_first``, which is high only in the
       first cycle of the pass, and ``pass_last`` only in the last.
     - The whole testbench on a copy of the RTL built with two lanes: all
       twelve runs pass on commit ``e455e6f`` (pass 269 cycles, estimate
       3,332). CI runs four lanes only, since ``LANES`` is 4
   * - 13
     - A ``tap_valid`` gap across a period boundary left it unclear which set
       a pass reads.
     - Minor
     - The partition port ``pass_set``.
     - Testbench run ``test=gap``, pass on both revisions (sign-off testbench,
       run r15)
   * - 14
     - An estimate could run on an undefined or half-loaded weight table.
     - Minor
     - ``CTRL.RUN`` resets to 0. To reload the table, software clears it and
       sends a restart.
     - Testbench runs ``test=hold`` and ``test=fraction``, reload with
       ``RUN`` cleared, pass on both revisions (sign-off testbench, run r15)
   * - 15
     - A strong masked tone raises the normalizing shift and leaves the
       signal few bits.
     - Minor
     - The OR that sets the shift takes only unmasked bins.
     - Testbench run ``test=mask`` (final revision), with a masked tone 128
       times stronger than the signal, pass (sign-off testbench, run r15)
   * - 16
     - A packet handshaken just after ``rst_n`` falls is lost, because the
       registered ``cfg_ready`` cannot follow ``rst_n`` in the same cycle.
     - Minor
     - ``cfg_ready`` is gated with ``rst_n`` registered once, so no packet
       is accepted after the first reset edge. The Interface specification
       states what becomes of a packet accepted at that edge.
     - Testbench run ``test=reset``, with resets in each cycle of a
       handshake and resets of 4 to 9 edges under a stream of writes, pass
       on both revisions (bench.sh on the RTL of this change; the layout
       run that carries it has not finished)
   * - 17
     - With ``sts_ready`` held low, the reply to a partition read could be
       lost.
     - Minor
     - At most one partition read is outstanding, and it is issued only when
       the status output has room for its reply.
     - Testbench run ``test=backpressure``, pass on both revisions (sign-off
       testbench, run r15)
   * - 18
     - At ``k = 12`` and full scale the 32-bit sum wraps to 0.
     - Minor
     - ``k`` is clamped to 11 where it is used.
     - Testbench run ``test=hold``, with writes of 12 to 15 read back and
       clamped, pass on both revisions (sign-off testbench, run r15). The clamp
       at 11 is checked only as no period ending within 36 spectra after
       ``k`` = 12
   * - 19
     - A reset of the estimator would disturb the equalizer's stream if the
       sample-bus registers were reset.
     - Minor
     - The sample-bus registers have no reset.
     - Testbench run ``test=reset``, with sample traffic through the reset,
       pass on both revisions (sign-off testbench, run r15)
   * - 20
     - Utilization was not defined, so the 51% and 55% targets could be read
       in several ways.
     - Minor
     - The Design specification defines it.
     - 50.09% and 54.66% on run r15's routed partitions, read from
       ``make report-part STAGE=6_final``. The floorplan check
       (``make check-part STAGE=6_final``) counts the same cells and fails
       outside one point of the target. ``make signoff`` runs it on both
       revisions' final databases, and no whole run has done so yet
   * - 21
     - The early macro clock was sized at the slow corner. 50 ps of buffers
       at the slow corner is about 29 ps at the fast corner, short of the
       58 ps that hold needs.
     - Minor
     - The early clock was dropped. The weight macros hang on the register
       tree's leaves (run r09), and the hold repair after the tree covers
       their inputs.
     - Sign-off hold at FF (run r15): the base top meets hold at every
       corner, worst +2.9 ps and not at a macro. The final top, finished
       without the post-route ECO, missed by 8.9 ps at FF on the even weight
       macro's address input; after the ECO's two rounds it meets hold at
       every corner, worst +3.6 ps at FF and not at a macro (sign-off, run
       r17). In the release run r18 both tops meet hold at every corner:
       base +4.1 ps at FF; final +3.1 ps at FF, on the odd weight macro's
       address input ``addr_in[4]``. In run r27 (commit ``342a785``) both
       tops meet hold at every corner after the post-route ECO, which
       repaired the final top's weight-macro address inputs (-13.41 ps at
       FF on its extraction before it): base +1.9 ps, final +3.2 ps at FF
   * - 22
     - The split of the sample-bus budget left the top less time than one
       port buffer.
     - Minor
     - The partition gets 500 ps of input delay and 470 ps of output delay.
     - Flat timing (run r15): the base revision passes at every corner and
       mode, with the sample bus's stage-to-stage hold at +6.1 ps at FF among
       its ten worst paths. In the final revision no sample-bus path is among
       the ten worst of any corner, and its worst paths lie in the top's strip
   * - 23
     - Shifting flops toggled the macros' chip and write enables.
     - Minor
     - The macro wrappers block both enables while ``scan_en`` is high.
     - Not covered by a test. The blocking is in the RTL of both macro
       wrappers, and sign-off's equivalence check (run r15) holds the
       netlists to that RTL, but no simulation drives ``scan_en`` high and
       checks the enables. The scan shift simulation checks only the chains
   * - A
     - With ``RUN`` at 1 and the last spectrum started, a held weight write
       waits at the head of the queue. If ``tap_valid`` stops at beat 40 the
       period never ends, and a packet that clears ``RUN`` or restarts the
       block waits behind the held write, so the configuration port is
       blocked for good. The end of the hold was also not stated for a stray
       ``tap_sof`` in the last spectrum or for ``RUN`` at 0.
     - Serious
     - The hold ends when the period is abandoned or a restart is carried
       out. A period whose latched ``RUN`` is 0 has no hold. 256 idle cycles
       with the beat count not 0 abandon the period.
     - Testbench runs ``test=hold`` (held writes), ``test=sof`` (gap abandon)
       and ``test=restart``, pass on both revisions (sign-off testbench, run
       r15)
   * - B
     - Changing ``k`` from 5 to 4 at beat 64 of spectrum 15 raises
       ``tap_last`` in the middle of a spectrum. The OR then covers half the
       spectrum and ``sh`` is 5 instead of 12. Setting ``RUN`` 1,000 cycles
       after a period's end starts its estimate late, so it ends near cycle
       2,820, after the sets swapped at 2,048.
     - Serious
     - The clamped ``k`` and ``RUN`` are latched at the first beat of each
       period.
     - Testbench run ``test=hold``, with ``k`` and ``RUN`` changed in the
       middle of a period, pass on both revisions (sign-off testbench, run r15)
   * - C
     - An all-zero spectrum divided 0 by 0 in the fraction and moved the
       derotator toward Nyquist.
     - Serious
     - A ``D`` of 0 keeps the upper half, so the search ends at
       ``b = 1023``. When ``D(b)`` equals ``D(b+1)`` the loop filter is left
       unchanged, ``freq_valid`` stays low and ``STATUS.FLAT`` is set.
     - Testbench run ``test=flat``, pass on both revisions (sign-off testbench,
       run r15)

One case is not closed: the blocking of the macros' enables during a shift
(case 23) has no test. The final top's hold at the weight macro's input
(case 21) and its IR drop with the partitions' power (case 8) were measured
in its sign-off runs r16 and r17, and run r17 passes both, as does the
release run r18 (hold +3.1 ps at FF, IR drop 1.923%) and run r27 (hold
+3.2 ps at FF, IR drop 1.924%).
