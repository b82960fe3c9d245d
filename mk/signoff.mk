# Sign-off build

# Both revisions of every level from a clean checkout to GDS, signoff on
# each level and revision, then the project's own checks. Each revision is
# a pipeline: its top's netlist is made while its partition builds, and its
# top's floorplan and placement while its partition routes; the partition's
# sign-off runs while its top builds on the partition's views; the top's
# sign-off follows the top. The two revisions run side by side at
# their pinned thread counts. Their top routers take turns on a lock, since
# one peaks at up to 25.5 GB of the machine's 47, and that peak follows the
# router's work units and not its thread count (run r18).
SIGNOFF_OUT ?= build/signoff
SIGNOFF_LOG ?= build/signoff/times.txt
# Cores of each level's sign-off. A partition's runs beside its revision's
# top build; the last top's runs with little else beside it.
SIGNOFF_JOBS_part ?= 4
SIGNOFF_JOBS_top ?= 8
# Work off the critical path runs at a lower priority, so that the step on
# it (a partition's route, then the top's router that holds the lock) keeps
# its cores: the top's floorplan and placement and the project's checks.
# The sign-offs keep their priority, since their tools have time-outs.
NICE ?= nice -n 10
REVISIONS := base final
# SIGNOFF_RECORD=1 writes each sign-off's figures to runs/signoff.csv
# (signoff run --record), for the first run after a change that moves them;
# commit the file after the run.
SIGNOFF_RECORD ?=
signoff_record = $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

signoff_stamp = mkdir -p $(dir $(SIGNOFF_LOG)) && echo "$(1) $$(date +%s) $$(date -u +%H:%M:%S)" >> $(SIGNOFF_LOG)

.PHONY: signoff signoff-pipeline signoff-checks signoff-compare signoff-verdict
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_LOG) $(SIGNOFF_OUT)/*.status
	@$(call signoff_stamp,signoff-start)
	$(MAKE) --no-print-directory -j 8 signoff-pipeline
	$(MAKE) --no-print-directory signoff-compare
	@$(call signoff_stamp,signoff-end)
	$(MAKE) --no-print-directory signoff-verdict

# Each revision's own checks start once both tops are built, so that they
# never share the machine's memory with a top's router, and run at a lower
# priority beside the tops' sign-offs (in run r18 they followed the sign-offs
# and added 50 minutes at the end of the run)
signoff-pipeline: $(foreach rev,$(REVISIONS),signoff-part-$(rev) signoff-top-$(rev) signoff-checks-$(rev))

# One revision's steps. The partition is placed and its early views
# written; then its route and finish run beside the top's floorplan and
# placement, which read those views; the top's tree and later steps wait
# for the routed partition's views. Every step that writes a level runs in
# one make at a time. A build that fails stops its revision's pipeline; a
# sign-off that fails is recorded, and the project's own checks still run.
define signoff_revision
.PHONY: synth-top-$(1) place-part-$(1) build-part-$(1) place-top-$(1) build-top-$(1) \
  signoff-part-$(1) signoff-top-$(1)
synth-top-$(1):
	@$$(call signoff_stamp,$(1)-top-synth-start)
	$$(MAKE) --no-print-directory REV=$(1) synth-top
	@$$(call signoff_stamp,$(1)-top-synth-end)

place-part-$(1):
	@$$(call signoff_stamp,$(1)-part-place-start)
	$$(MAKE) --no-print-directory REV=$(1) place-part
	$$(MAKE) --no-print-directory REV=$(1) early-abstract-part
	@$$(call signoff_stamp,$(1)-part-place-end)

build-part-$(1): place-part-$(1)
	@$$(call signoff_stamp,$(1)-part-build-start)
	$$(MAKE) --no-print-directory REV=$(1) final-part
	$$(MAKE) --no-print-directory REV=$(1) abstract-part
	@$$(call signoff_stamp,$(1)-part-build-end)

place-top-$(1): place-part-$(1) synth-top-$(1)
	@$$(call signoff_stamp,$(1)-top-place-start)
	$(NICE) $$(MAKE) --no-print-directory REV=$(1) place-top
	@$$(call signoff_stamp,$(1)-top-place-end)

build-top-$(1): build-part-$(1) place-top-$(1)
	@$$(call signoff_stamp,$(1)-top-build-start)
	$$(MAKE) --no-print-directory REV=$(1) final-top
	@$$(call signoff_stamp,$(1)-top-build-end)

signoff-part-$(1): build-part-$(1)
	@$$(call signoff_stamp,$(1)-part-signoff-start)
	signoff run signoff/foe_part.toml -D variant=$(1) -j $(SIGNOFF_JOBS_part) $(signoff_record) --out $(SIGNOFF_OUT)/foe_part-$(1); \
	  echo $$$$? > $(SIGNOFF_OUT)/foe_part-$(1).status
	@$$(call signoff_stamp,$(1)-part-signoff-end)

signoff-top-$(1): build-top-$(1)
	@$$(call signoff_stamp,$(1)-top-signoff-start)
	signoff run signoff/foe_top.toml -D variant=$(1) -j $(SIGNOFF_JOBS_top) $(signoff_record) --out $(SIGNOFF_OUT)/foe_top-$(1); \
	  echo $$$$? > $(SIGNOFF_OUT)/foe_top-$(1).status
	@$$(call signoff_stamp,$(1)-top-signoff-end)
endef
$(foreach rev,$(REVISIONS),$(eval $(call signoff_revision,$(rev))))

# Checks that signoff does not make, on the routed databases and netlists:
# each revision's own, then the comparison of the two. A floorplan check
# that fails (utilization, SLVT share, pins, macros, keep-outs, layers,
# scan) fails the revision's checks at their end, so that the scan, clock
# and timing checks still run after it. The two revisions'
# checks run side by side in make signoff, so each has its own scan work
# folder, and the scan_en pulse check, which runs the partition's shift
# simulation that scan-part builds, follows it in a make call of its own
# (run r18 ran them in one folder and in one call, and both failed).
signoff-checks: $(addprefix signoff-checks-,$(REVISIONS))
	$(MAKE) --no-print-directory signoff-compare

signoff-compare:
	@$(call signoff_stamp,compare-start)
	$(MAKE) --no-print-directory LEVEL=part STAGE=6_final compare-revisions compare-revisions-bad
	$(MAKE) --no-print-directory LEVEL=top STAGE=6_final compare-revisions
	@$(call signoff_stamp,compare-end)

.PHONY: $(addprefix signoff-checks-,$(REVISIONS))
$(addprefix signoff-checks-,$(REVISIONS)): signoff-checks-%: $(if $(filter signoff-pipeline,$(MAKECMDGOALS)),$(addprefix build-top-,$(REVISIONS)))
	@$(call signoff_stamp,$*-checks-start)
	$(NICE) $(MAKE) --no-print-directory REV=$* STAGE=6_final report-part
	$(NICE) $(MAKE) --no-print-directory REV=$* STAGE=6_final report-top
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/floorplan-$*.failed
	$(NICE) $(MAKE) --no-print-directory -k REV=$* STAGE=6_final check-part check-top check-part-bad \
	  || touch $(SIGNOFF_OUT)/floorplan-$*.failed
	$(NICE) $(MAKE) --no-print-directory REV=$* SCAN_BUILD=$(CURDIR)/build/scan/$* \
	  scan-part scan-top scan-broken sample-stages sample-stages-top
	$(NICE) $(MAKE) --no-print-directory REV=$* SCAN_BUILD=$(CURDIR)/build/scan/$* scan-en-pulse
	$(NICE) $(MAKE) --no-print-directory REV=$* clock-report-part clock-report-top flat-timing
	@$(call signoff_stamp,$*-checks-end)
	@test ! -f $(SIGNOFF_OUT)/floorplan-$*.failed || { echo "signoff-checks-$*: floorplan check FAILED on 6_final," \
	  "see check_floorplan_6_final.log and check_floorplan_bad_*.log in each level's logs"; exit 1; }

# The run fails when any sign-off did not pass or left no status
signoff-verdict:
	@failed=0; for run in $(foreach rev,$(REVISIONS),foe_part-$(rev) foe_top-$(rev)); do \
	  status=$$(cat $(SIGNOFF_OUT)/$$run.status 2>/dev/null || echo missing); \
	  echo "signoff: $$run exit status $$status"; \
	  test "$$status" = 0 || failed=1; \
	done; exit $$failed
