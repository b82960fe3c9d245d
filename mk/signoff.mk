# Sign-off build

# Every level of the base revision from a clean checkout to GDS, the final
# revision's partition to placement, then signoff and the project's own
# checks. It takes about three hours on 4 threads, so it stays out of CI.
SIGNOFF_OUT ?= build/signoff

.PHONY: signoff signoff-build signoff-run signoff-checks
signoff: signoff-build signoff-run signoff-checks

signoff-build:
	$(MAKE) --no-print-directory REV=base final-part
	$(MAKE) --no-print-directory REV=base abstract-part
	$(MAKE) --no-print-directory REV=base final-top
	$(MAKE) --no-print-directory REV=final place-part

# Run every check of each level, and keep going after a miss so that the
# project's own checks run too
signoff-run:
	-signoff run signoff/foe_part.toml -D variant=base -j $(NUM_CORES) --out $(SIGNOFF_OUT)/foe_part-base
	-signoff run signoff/foe_top.toml -D variant=base -j $(NUM_CORES) --out $(SIGNOFF_OUT)/foe_top-base

# Checks that signoff does not make, on the routed databases and netlists
signoff-checks:
	$(MAKE) --no-print-directory REV=base STAGE=6_final report-part
	$(MAKE) --no-print-directory REV=final STAGE=3_place report-part
	$(MAKE) --no-print-directory REV=base STAGE=6_final report-top
	$(MAKE) --no-print-directory REV=base scan-part scan-top scan-broken sample-stages sample-stages-top
	$(MAKE) --no-print-directory REV=base clock-report-part clock-report-top flat-timing
	$(MAKE) --no-print-directory LEVEL=part STAGE=3_place compare-revisions compare-revisions-bad
