# Sign-off build

# Both revisions of every level from a clean checkout to GDS, then signoff on
# each level and revision, then the project's own checks. The two revisions
# build side by side, each level at its pinned thread counts, so a run needs
# 16 threads for most of its time; their top routers take turns on a lock,
# since one peaks at up to 25.5 GB of the machine's 47.
SIGNOFF_OUT ?= build/signoff
REVISIONS := base final

.PHONY: signoff signoff-build signoff-run signoff-checks $(addprefix signoff-build-,$(REVISIONS)) \
  $(addprefix signoff-run-,$(REVISIONS)) $(addprefix signoff-checks-,$(REVISIONS))
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-build
	$(MAKE) --no-print-directory -j 2 signoff-run
	$(MAKE) --no-print-directory signoff-checks

signoff-build: $(addprefix signoff-build-,$(REVISIONS))

# One revision: the partition, its views from the routed database, the top
$(addprefix signoff-build-,$(REVISIONS)): signoff-build-%:
	@date +"signoff: $* build started %H:%M:%S"
	$(MAKE) --no-print-directory REV=$* final-part
	$(MAKE) --no-print-directory REV=$* abstract-part
	$(MAKE) --no-print-directory REV=$* final-top
	@date +"signoff: $* build ended %H:%M:%S"

# Run every check of each level, and keep going after a miss so that the
# project's own checks run too
signoff-run: $(addprefix signoff-run-,$(REVISIONS))

$(addprefix signoff-run-,$(REVISIONS)): signoff-run-%:
	-signoff run signoff/foe_part.toml -D variant=$* -j 4 --out $(SIGNOFF_OUT)/foe_part-$*
	-signoff run signoff/foe_top.toml -D variant=$* -j 4 --out $(SIGNOFF_OUT)/foe_top-$*

# Checks that signoff does not make, on the routed databases and netlists
signoff-checks: $(addprefix signoff-checks-,$(REVISIONS))
	$(MAKE) --no-print-directory LEVEL=part STAGE=6_final compare-revisions compare-revisions-bad
	$(MAKE) --no-print-directory LEVEL=top STAGE=6_final compare-revisions

$(addprefix signoff-checks-,$(REVISIONS)): signoff-checks-%:
	$(MAKE) --no-print-directory REV=$* STAGE=6_final report-part
	$(MAKE) --no-print-directory REV=$* STAGE=6_final report-top
	$(MAKE) --no-print-directory REV=$* scan-part scan-top scan-broken sample-stages sample-stages-top scan-en-pulse
	$(MAKE) --no-print-directory REV=$* clock-report-part clock-report-top flat-timing
