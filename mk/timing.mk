# Flat timing and clock tree reports

FLAT_TIMING_OUT ?= $(CURDIR)/build/flat_timing/$(REV)
FLAT_CORNERS ?= slow fast typical
FLAT_MODES ?= func shift
CLOCK_STAGE ?= 6_final
CLOCK_CORNERS ?= slow fast typical
CLOCK_MODES ?= func shift
clock_out = $(CURDIR)/build/timing/clock/$(DESIGN_$(1))/$(REV)/$(CLOCK_STAGE)

.PHONY: flat-timing clock-report-part clock-report-top
flat-timing:
	TOP_RESULTS=$(RESULTS_top) PART_RESULTS=$(RESULTS_part) FLAT_OUT=$(FLAT_TIMING_OUT) FLOW_HOME=$(FLOW_HOME) \
	  CORNERS="$(FLAT_CORNERS)" MODES="$(FLAT_MODES)" bash scripts/flat_timing.sh

# One session for each mode and corner, since a session with several corners
# mixes their clock latencies
define clock_report
	@rm -rf $(call clock_out,$(1)) && mkdir -p $(call clock_out,$(1))
	@status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  log=$(call clock_out,$(1))/$${mode}_$${corner}.log; \
	  CLOCK_LEVEL=$(1) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    LEVEL_RESULTS=$(RESULTS_$(1)) PART_RESULTS=$(RESULTS_part) CLOCK_OUT=$(call clock_out,$(1)) \
	    FLOW_HOME=$(FLOW_HOME) timeout 1800 openroad -no_splash -threads 2 -exit $(SCRIPTS)/clock_report.tcl \
	    > $$log 2>&1 || { status=1; echo "clock_report: $$mode $$corner failed, see $$log"; }; \
	  grep -h '^clock_report' $$log; \
	done; done; \
	cd $(call clock_out,$(1)) && set -- */summary.csv; \
	if test -f "$$1"; then \
	  { head -n 1 "$$1"; for summary in "$$@"; do tail -n +2 "$$summary"; done; } > summary.csv; \
	  column -t -s, summary.csv | tee summary.txt; \
	else status=1; echo "clock_report: no figures"; fi; \
	exit $$status
endef

clock-report-part:
	$(call clock_report,part)

clock-report-top:
	$(call clock_report,top)
