# Hand-off views

HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_SOURCE ?= $(BUILD)/results/asap7
HANDOFF_LOGS ?= $(BUILD)/logs/asap7
HANDOFF_REVISIONS ?= base final
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

handoff_results = $(abspath $(HANDOFF_SOURCE))/$(DESIGN_$(1))/$(REV)
handoff_logs = $(abspath $(HANDOFF_LOGS))/$(DESIGN_$(1))/$(REV)
handoff_set = $(abspath $(HANDOFF_OUT))/$(REV)
handoff_partial = $(abspath $(HANDOFF_OUT))/.$(REV).partial
handoff_work = $(abspath $(HANDOFF_OUT))/work/$(REV)

# Files taken from the flow as they are, each as source:name in the set
handoff_copies = $(foreach kind,odb gds spef, \
    $(call handoff_results,$(1))/6_final.$(kind):$(DESIGN_$(1))/$(DESIGN_$(1)).$(kind)) \
  $(foreach mode,$(HANDOFF_MODES), \
    $(CURDIR)/constraints/$(DESIGN_$(1))_$(mode).sdc:$(DESIGN_$(1))/$(DESIGN_$(1))_$(mode).sdc)
HANDOFF_COPIES = $(call handoff_copies,part) $(call handoff_copies,top) \
  $(call handoff_results,part)/foe_part.lef:foe_part/foe_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_results,part)/foe_part_$(corner).lib:foe_part/foe_part_$(corner).lib)

# Files written by the sessions, with their logs and the SDCs that the
# timing views were written from
HANDOFF_WRITTEN = $(foreach design,foe_part foe_top,$(addprefix $(design)/$(design),.v _physical.v _pins.def) \
    logs/$(design)/handoff_physical.log) \
  foe_top/foe_top.lef $(foreach corner,$(HANDOFF_CORNERS),foe_top/foe_top_$(corner).lib \
    logs/foe_top/handoff_timing_$(corner).log logs/foe_top/handoff_$(corner).sdc)

# Every file read, checked before anything is written
HANDOFF_SOURCES = $(foreach level,$(LEVELS),$(call handoff_results,$(level))/6_final.v \
  $(call handoff_logs,$(level))/6_report.log) $(SDC_top) \
  $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair))))

# One openroad session through ORFS. ORFS's results folder is pointed at
# the level's folder under HANDOFF_SOURCE, and its log and object folders at
# the partial set, so that nothing is written into the flow's folders and
# the logs go with the set. A failed run's logs are kept in the work folder.
# $(1) level, $(2) physical or timing, $(3) corner
HANDOFF_LEF_part := 0
HANDOFF_LEF_top := 1
handoff_stem = handoff_$(2)$(if $(3),_$(3))
handoff_session_logs = $(handoff_partial)/logs/$(DESIGN_$(1))
handoff_session = echo "handoff: $(DESIGN_$(1)) $(REV): $(strip $(2) $(3))"; start=$$(date +%s); \
  timeout $(HANDOFF_TIMEOUT) $(call orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/handoff_views.tcl \
    RUN_LOG_NAME_STEM=$(handoff_stem) NUM_CORES=$(HANDOFF_THREADS) \
    RESULTS_DIR=$(call handoff_results,$(1)) PART_RESULTS=$(call handoff_results,part) \
    LOG_DIR=$(handoff_session_logs) OBJECTS_DIR=$(handoff_session_logs) \
    REPORTS_DIR=$(handoff_session_logs) HANDOFF_DIR=$(handoff_partial)/$(DESIGN_$(1)) \
    HANDOFF_VIEW=$(2) HANDOFF_LEF=$(HANDOFF_LEF_$(1)) \
    $(if $(3),CORNERS=$(3) HANDOFF_BLOCK_LIBS="$(if $(filter top,$(1)),$(call handoff_results,part)/foe_part_$(3).lib)") \
    > /dev/null \
  || { tail -n 20 $(handoff_session_logs)/$(handoff_stem).log; \
       echo "handoff: FAIL: $(DESIGN_$(1)) $(strip $(2) $(3)), see $(handoff_work)/failed/$(DESIGN_$(1))/$(handoff_stem).log"; \
       exit 1; }; \
  grep -h '^handoff:' $(handoff_session_logs)/$(handoff_stem).log; \
  echo "handoff: $(DESIGN_$(1)) $(strip $(2) $(3)) took $$(( $$(date +%s) - start )) s"

# Both revisions, or the one given
.PHONY: handoff handoff-revision
handoff:
	@for rev in $(if $(filter command line environment,$(origin REV)),$(REV),$(HANDOFF_REVISIONS)); do \
	  $(MAKE) --no-print-directory REV=$$rev handoff-revision || exit 1; \
	done

# The databases are not prerequisites, so that a hand-off never starts a
# flow step. The set is made in a partial folder, which is removed on any
# failure and takes the set's name only once its manifest is written.
handoff-revision:
	@mkdir -p $(handoff_work)
	@exec 9> $(handoff_work).lock; \
	flock -n 9 || { echo "handoff: FAIL: another hand-off of $(REV) is running"; exit 1; }; \
	echo "== handoff $(REV): from $(HANDOFF_SOURCE)"; \
	begin=$$(date +%s); \
	$(PYTHON_EXE) scripts/handoff_manifest.py check --snapshot $(handoff_work)/sources.json \
	  $(HANDOFF_SOURCES) || exit 1; \
	rm -rf $(handoff_partial); \
	trap 'if test -d $(handoff_partial)/logs; then rm -rf $(handoff_work)/failed; \
	  mv $(handoff_partial)/logs $(handoff_work)/failed; fi; rm -rf $(handoff_partial)' EXIT; \
	mkdir -p $(handoff_partial)/foe_part $(handoff_partial)/foe_top; \
	$(call handoff_session,part,physical); \
	$(call handoff_session,top,physical); \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,top,timing,$(corner));) \
	$(PYTHON_EXE) scripts/handoff_manifest.py write --snapshot $(handoff_work)/sources.json \
	  --set $(handoff_partial) --revision $(REV) --command "make handoff REV=$(REV)" \
	  $(foreach level,$(LEVELS),--design $(DESIGN_$(level)) $(call handoff_results,$(level)) $(call handoff_logs,$(level))) \
	  $(foreach pair,$(HANDOFF_COPIES),--copy $(subst :, ,$(pair))) \
	  --merged foe_top/foe_top.gds foe_part --expect $(HANDOFF_WRITTEN) || exit 1; \
	rm -rf $(handoff_set).old; \
	if test -d $(handoff_set); then mv $(handoff_set) $(handoff_set).old; fi; \
	mv $(handoff_partial) $(handoff_set) && rm -rf $(handoff_set).old || exit 1; \
	echo "handoff: $(REV) set in $(handoff_set), $$(( $$(date +%s) - begin )) s"
