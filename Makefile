# Datong-FOE build

# Thread counts, pinned for each level since the router's result follows them
NUM_CORES ?= 4
CORES_part ?= 4
CORES_top ?= 8
# The detailed router of a level runs at its own pinned count. The two
# revisions' partitions route side by side. Their tops' routers take turns
# on a lock (see the finish step), so the one routing gets most of the
# machine: on the routed final top, 14 threads went through the first fifth
# of an iteration in 2 min 20 s against 4 min 21 s at 8 (run r18).
ROUTE_CORES_part ?= 8
ROUTE_CORES_top ?= 14
REV ?= base
FLOW_HOME ?= /opt/orfs/flow
RTL_DIRS ?= rtl
PART_SDC ?= constraints/foe_part_flow.sdc
TOP_SDC ?= constraints/foe_top_flow.sdc

.PHONY: help
help:
	@echo "Partition:  make synth-part floorplan-part globalplace-part place-part cts-part grt-part route-part final-part early-abstract-part abstract-part REV=base|final"
	@echo "Top:        make synth-top floorplan-top globalplace-top place-top cts-top grt-top route-top final-top REV=base|final"
	@echo "Reports:    make report-part check-part check-part-bad ir-part report-top check-top check-top-bad ir-top grt-trial-top [STAGE=3_place]"
	@echo "CI:         make ci-flow"
	@echo "Now:        CORES_part=$(CORES_part) CORES_top=$(CORES_top) REV=$(REV)"

# ==============================================================================
# Flow setup
# ==============================================================================

BUILD ?= $(CURDIR)/build/flow
SCRIPTS := $(CURDIR)/flow/scripts
LEVELS := part top
DESIGN_part := foe_part
DESIGN_top := foe_top
SDC_part := $(abspath $(PART_SDC))
SDC_top := $(abspath $(TOP_SDC))
RTL_part = $(abspath $(shell tclsh flow/scripts/rtl_files.tcl part $(REV) $(RTL_DIRS)))
RTL_top = $(abspath $(shell tclsh flow/scripts/rtl_files.tcl top $(REV) $(RTL_DIRS)))
$(foreach level,$(LEVELS),$(eval RESULTS_$(level) := $(BUILD)/results/asap7/$(DESIGN_$(level))/$(REV)))
$(foreach level,$(LEVELS),$(eval LOGS_$(level) := $(BUILD)/logs/asap7/$(DESIGN_$(level))/$(REV)))
$(foreach level,$(LEVELS),$(eval STAMPS_$(level) := $(BUILD)/stamps/$(DESIGN_$(level))/$(REV)))

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it must
# come from make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# One ORFS call for a level, with the thread count pinned. It runs its
# targets one after another (-j1), since ORFS does not order the targets of
# one call and make signoff runs with free job slots.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN_$(1))/config.mk \
  WORK_HOME=$(BUILD) FLOW_VARIANT=$(REV) NUM_CORES=$(CORES_$(1)) \
  VERILOG_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_$(1)) \
  DONT_USE_CELLS="$(DONT_USE)" PART_RESULTS=$(RESULTS_part) CONSTRAINTS_SDC=$(SDC_$(1)) \
  ROUTE_ECO=$(ROUTE_ECO_$(1)) ECO_ROUNDS=$(ECO_ROUNDS)

FORCE:

space := $(subst ,, )

# Settings of a level, printed once a run for the content sums. The file is
# replaced whole, so that a second run of make never reads it half written.
ALL_VARIABLES = $(SYNTH_VARIABLES) $(FLOORPLAN_VARIABLES) $(MACRO_VARIABLES) $(TAP_VARIABLES) \
  $(PDN_VARIABLES) $(PLACE_VARIABLES) $(TIMING_VARIABLES) $(CTS_VARIABLES) $(ROUTE_VARIABLES) \
  $(DETAIL_ROUTE_VARIABLES) $(FINISH_VARIABLES) $(REPAIR_VARIABLES_part) $(REPAIR_VARIABLES_top)
$(foreach level,$(LEVELS),$(eval $(STAMPS_$(level))/variables.txt: FORCE ; \
  @mkdir -p $$(@D) && $$(call orfs,$(level)) $$(addprefix print-,$$(sort $$(ALL_VARIABLES))) > $$@.$$$$$$$$ \
  && mv $$@.$$$$$$$$ $$@))

# A step's content sum covers its input files and settings. It is rewritten
# only when that content changes, so make reruns a step only for new content.
# $(1) files, $(2) variable names, $(3) further lines to print
define write_sum
	@{ md5sum $(sort $(1)) | sed 's|$(CURDIR)/||'; \
	   grep -E '^($(subst $(space),|,$(sort $(2)))):' $(@D)/variables.txt || true; $(3) } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; \
	else test ! -f $@ || cp $@ $@.old; mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# One step of a level, timed into its log folder. A lock keeps two runs of
# make from writing the same level and revision at once.
# $(1) level, $(2) result file, $(3) input files, $(4) settings, $(5) ORFS
# targets, $(6) a command to run first, $(7) a command to run after
define step
$(STAMPS_$(1))/$(2).sum: $(3) $(STAMPS_$(1))/variables.txt FORCE
	$$(call write_sum,$(3),$(4))

$(RESULTS_$(1))/$(2): $(STAMPS_$(1))/$(2).sum
	@echo "== $(DESIGN_$(1)) $(REV): $(2)"
	@mkdir -p $(LOGS_$(1))
	@date +%s > $(STAMPS_$(1))/$(2).start
	$(6)
	flock $(STAMPS_$(1))/lock $(if $(filter 5_route.odb,$(2)),$$(ROUTER_LOCK_$(1))) $$(call orfs,$(1)) $(5)
	$(7)
	@echo "$(2) $$$$(( $$$$(date +%s) - $$$$(cat $(STAMPS_$(1))/$(2).start) )) s" >> $(LOGS_$(1))/step_times.txt
endef

TIMING_VARIABLES := CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_ONLY_MACROS
# Slew and capacitance margins of the top's repair
REPAIR_VARIABLES_part := SLEW_MARGIN CAP_MARGIN
REPAIR_VARIABLES_top := SLEW_MARGIN CAP_MARGIN
TIMING_part := $(SCRIPTS)/timing_setup.tcl
TIMING_top := $(SCRIPTS)/timing_setup.tcl $(SCRIPTS)/timing_setup_top.tcl $(RESULTS_part)/foe_part_slow.lib $(RESULTS_part)/foe_part_fast.lib

# The top's floorplan and placement follow the partition's abstract, which
# is the same from any partition stage after the grid, and the placed
# partition's early timing views. They run while the partition routes; the
# tree and every later step read the routed partition's views.
EARLY_TIMING_part := $(TIMING_part)
EARLY_TIMING_top := $(SCRIPTS)/timing_setup.tcl $(SCRIPTS)/timing_setup_top.tcl \
  $(RESULTS_part)/foe_part_early_slow.lib $(RESULTS_part)/foe_part_early_fast.lib
# The ORFS calls of those steps read the early views
EARLY_VIEWS_part :=
EARLY_VIEWS_top := PART_LIB_TAG=_early

# ==============================================================================
# Synthesis
# ==============================================================================

# Synthesis ends in the netlist, which needs only the RTL and the clock
# period. ORFS writes the period file only when it is older than the SDC, so
# it is removed first. The partition then reads it into its database with the SDC; the top
# does so in its floorplan step, where the partition views are first needed.
SYNTH_VARIABLES := DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  SYNTH_ARGS SYNTH_BLACKBOXES ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE ASAP7_USE_VT CORNER \
  DONT_USE_CELLS LIB_FILES
SYNTH_SCRIPTS_part :=
SYNTH_SCRIPTS_top := $(SCRIPTS)/synth_canonicalize_top.tcl $(SCRIPTS)/synth_blackboxes.tcl $(SCRIPTS)/synth_keep.tcl
$(foreach level,$(LEVELS),$(eval $(call step,$(level),1_2_yosys.v, \
  $(RTL_$(level)) $(SYNTH_SCRIPTS_$(level)),$(SYNTH_VARIABLES),do-yosys-canonicalize do-yosys, \
  rm -f $(RESULTS_$(level))/clock_period.txt)))

# Netlist and SDC into the database. The SDC is copied first, so that a new
# SDC needs no new netlist.
copy_sdc = cp $(SDC_$(1)) $(RESULTS_$(1))/1_2_yosys.sdc
$(eval $(call step,part,1_synth.odb,$(RESULTS_part)/1_2_yosys.v $(SDC_part) $(TIMING_part), \
  $(TIMING_VARIABLES) ADDITIONAL_LEFS,do-1_synth,$(call copy_sdc,part)))

# ==============================================================================
# Floorplan: outline, pins, scan swap, macros, rows and taps, power grid
# ==============================================================================

# The partition places its pins with the outline, the top once its
# partitions stand. The top reads its netlist into a database here, where
# the partition views are first needed.
FLOORPLAN_VARIABLES := DIE_AREA CORE_AREA MAX_ROUTING_LAYER ADDITIONAL_LEFS
FLOORPLAN_INPUTS_part := $(RESULTS_part)/1_synth.odb $(RESULTS_part)/1_synth.sdc $(SCRIPTS)/pins_part.tcl
FLOORPLAN_INPUTS_top := $(RESULTS_top)/1_2_yosys.v $(SDC_top) $(RESULTS_part)/foe_part.lef
FLOORPLAN_TARGETS_part := do-2_1_floorplan
FLOORPLAN_TARGETS_top := $(EARLY_VIEWS_top) do-1_synth do-2_1_floorplan
FLOORPLAN_FIRST_part :=
FLOORPLAN_FIRST_top := $(call copy_sdc,top)
$(foreach level,$(LEVELS),$(eval $(call step,$(level),2_1_floorplan.odb, \
  $(FLOORPLAN_INPUTS_$(level)) $(SCRIPTS)/scan_swap.tcl $(EARLY_TIMING_$(level)), \
  $(FLOORPLAN_VARIABLES) $(TIMING_VARIABLES),$(FLOORPLAN_TARGETS_$(level)),$(FLOORPLAN_FIRST_$(level)))))

MACRO_VARIABLES := MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PARTITION_CHANNEL NORTH_BAND FUNNEL_GAP
MACRO_SCRIPTS_part := macros_part.tcl
MACRO_SCRIPTS_top := macros_top.tcl pins_top.tcl
$(foreach level,$(LEVELS),$(eval $(call step,$(level),2_2_floorplan_macro.odb, \
  $(RESULTS_$(level))/2_1_floorplan.odb $(RESULTS_$(level))/2_1_floorplan.sdc \
  $(addprefix $(SCRIPTS)/,$(MACRO_SCRIPTS_$(level))) $(EARLY_TIMING_$(level)), \
  $(MACRO_VARIABLES),$(EARLY_VIEWS_$(level)) do-2_2_floorplan_macro)))

TAP_VARIABLES := MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_ROW_MIN_WIDTH TAP_CELL_NAME SAMPLE_BAND_HEIGHT
TAP_SCRIPTS_part := tapcell.tcl floorplan_part.tcl
TAP_SCRIPTS_top := tapcell.tcl
# The steps from here to placement also follow the constraints, which ORFS
# carries on from the floorplan's SDC
$(foreach level,$(LEVELS),$(eval $(call step,$(level),2_3_floorplan_tapcell.odb, \
  $(RESULTS_$(level))/2_2_floorplan_macro.odb $(RESULTS_$(level))/2_1_floorplan.sdc $(addprefix $(SCRIPTS)/,$(TAP_SCRIPTS_$(level))), \
  $(TAP_VARIABLES),$(EARLY_VIEWS_$(level)) do-2_3_floorplan_tapcell)))

PDN_VARIABLES := MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y POST_PDN_TCL
$(foreach level,$(LEVELS),$(eval $(call step,$(level),2_floorplan.odb, \
  $(RESULTS_$(level))/2_3_floorplan_tapcell.odb $(RESULTS_$(level))/2_1_floorplan.sdc $(SCRIPTS)/pdn_$(level).tcl $(SCRIPTS)/pdn_vias.tcl, \
  $(PDN_VARIABLES),$(EARLY_VIEWS_$(level)) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)))

# ==============================================================================
# Placement: global (timing driven) with the scan stitch, repair, detailed
# ==============================================================================

PLACE_VARIABLES := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_CHAINS SCAN_CHAIN_SPLIT \
  SCAN_IN_FIRST DONT_BUFFER_PORTS MAX_ROUTING_LAYER
$(foreach level,$(LEVELS),$(eval $(call step,$(level),3_3_place_gp.odb, \
  $(RESULTS_$(level))/2_floorplan.odb $(RESULTS_$(level))/2_floorplan.sdc $(SCRIPTS)/scan_stitch.tcl $(EARLY_TIMING_$(level)), \
  $(PLACE_VARIABLES) $(TIMING_VARIABLES),$(EARLY_VIEWS_$(level)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)))

$(foreach level,$(LEVELS),$(eval $(call step,$(level),3_place.odb, \
  $(RESULTS_$(level))/3_3_place_gp.odb $(SCRIPTS)/repair_place.tcl $(SCRIPTS)/supplies.tcl $(EARLY_TIMING_$(level)), \
  $(TIMING_VARIABLES) DONT_USE_CELLS $(REPAIR_VARIABLES_$(level)),$(EARLY_VIEWS_$(level)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)))

# ==============================================================================
# Clock tree, with timing repair in the hook once the constraints are read again
# ==============================================================================

CTS_VARIABLES := SKIP_CTS_REPAIR_TIMING POST_CTS_TCL CONSTRAINTS_SDC HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  CTS_BUF_DISTANCE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_LIST CTS_ARGS PRE_CTS_TCL DONT_USE_CELLS \
  HOLD_BUFFER_PERCENT CTS_BALANCE_CELL HOLD_DELAY_CELLS
CTS_SCRIPTS_part := post_cts.tcl
CTS_SCRIPTS_top := post_cts.tcl cts_macros.tcl cts_macros_post.tcl cts_balance.tcl
$(foreach level,$(LEVELS),$(eval $(call step,$(level),4_cts.odb, \
  $(RESULTS_$(level))/3_place.odb $(RESULTS_$(level))/3_place.sdc $(SDC_$(level)) \
  $(addprefix $(SCRIPTS)/,$(CTS_SCRIPTS_$(level))) $(TIMING_$(level)), \
  $(CTS_VARIABLES) $(TIMING_VARIABLES),do-4_1_cts do-4_cts)))

# ==============================================================================
# Routing: global route with repair, detailed route, fill cells
# ==============================================================================

ROUTE_VARIABLES := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENT GLOBAL_ROUTE_ARGS \
  PRE_GLOBAL_ROUTE_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN SKIP_INCREMENTAL_REPAIR \
  POST_GLOBAL_ROUTE_TCL GRT_HOLD_CAP_SCALE GRT_HOLD_MARGIN GRT_SETUP_MARGIN GRT_CLOCK_SLEW \
  GRT_MACRO_HOLD_PINS GRT_MACRO_HOLD_MARGIN \
  ECO_CLOCK_SLEW ECO_CLOCK_WIRE ECO_CLOCK_WINDOW
GRT_SCRIPTS_part :=
GRT_SCRIPTS_top := $(SCRIPTS)/grt_repair_top.tcl $(SCRIPTS)/eco_clock.tcl $(SCRIPTS)/grt_hold_top.tcl
# The top's step ends in a repair session of its own on its 5_1_grt.odb
# (grt_hold_top.tcl), after the clock-pin repair of the step's hook
GRT_AFTER_part :=
GRT_AFTER_top = $(call orfs,top) run RUN_SCRIPT=$(SCRIPTS)/grt_hold_top.tcl RUN_LOG_NAME_STEM=5_1_grt_hold
$(foreach level,$(LEVELS),$(eval $(call step,$(level),5_1_grt.odb, \
  $(RESULTS_$(level))/4_cts.odb $(RESULTS_$(level))/4_cts.sdc $(SCRIPTS)/pre_grt.tcl $(GRT_SCRIPTS_$(level)) $(TIMING_$(level)), \
  $(ROUTE_VARIABLES) $(TIMING_VARIABLES) $(REPAIR_VARIABLES_$(level)),do-5_1_grt,,$$(GRT_AFTER_$(level)))))

DETAIL_ROUTE_VARIABLES := DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
$(foreach level,$(LEVELS),$(eval $(call step,$(level),5_route.odb, \
  $(RESULTS_$(level))/5_1_grt.odb $(RESULTS_$(level))/5_1_grt.sdc, \
  $(DETAIL_ROUTE_VARIABLES),NUM_CORES=$(ROUTE_CORES_$(level)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)))

# ==============================================================================
# Finish: final database, extraction, netlist, GDS
# ==============================================================================

# The routing repair takes the place of the platform's metal fill, which
# ASAP7 does not use, and writes 6_1_fill.odb
FINISH_VARIABLES := PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY ADDITIONAL_GDS ROUTE_REPAIR_ROUNDS FILL_CELLS ROUTE_ECO ECO_SETUP_MARGIN ECO_HOLD_NEAR ECO_ROUNDS
FINISH_SCRIPTS_part := $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/router_lock.tcl $(SCRIPTS)/route_eco.tcl $(SCRIPTS)/strap_nets.py $(SCRIPTS)/route_eco_finish.tcl $(SCRIPTS)/eco_clock.tcl $(SCRIPTS)/pre_grt.tcl $(SCRIPTS)/final_rc.tcl scripts/gds_prefix.py
FINISH_SCRIPTS_top := $(SCRIPTS)/route_repair.tcl $(SCRIPTS)/router_lock.tcl $(SCRIPTS)/route_eco.tcl $(SCRIPTS)/strap_nets.py $(SCRIPTS)/route_eco_finish.tcl $(SCRIPTS)/eco_clock.tcl $(SCRIPTS)/pre_grt.tcl $(SCRIPTS)/final_rc.tcl $(RESULTS_part)/6_final.gds
# The partition's GDS carries its own cells under its name, so that its via
# cells cannot merge with the top's vias of the same name. Its own sign-off
# judges that file, and the top merges it.
PYTHON_EXE ?= python3
GDS_AFTER_part = $(PYTHON_EXE) scripts/gds_prefix.py $(RESULTS_part)/6_final.gds $(RESULTS_part)/6_final.gds
GDS_AFTER_top =
# The post-route ECO runs ahead of the routing repair. Sign-off found hold
# and slew misses on the routed top that the flow's estimate did not show
# (run r14), and setup misses on the routed partition's tap_data inputs, a
# clock branch routed round a detour and a leaf stretched across the strip
# (run r15).
ROUTE_ECO_part ?= 1
ROUTE_ECO_top ?= 1
# The ECO runs in rounds, each in a session of its own on the database of
# the one before: round 1 reads 5_route, the last writes 5_eco, and the
# rounds between write 5_eco_N. A round that finds nothing to repair passes
# its database through. One round on the final top ended 0.74 ps short of
# hold at FF on a scan path where its estimate of the new hold buffer's
# nets had read +12 ps (run r16); a second round repairs what the first
# one's extraction still shows.
ECO_ROUNDS ?= 2
# A top's detailed router peaks at 21 to 25.5 GB (runs r16 and r17), so the
# two revisions' top routers, in the detailed route and in each ECO round,
# take turns on a lock of their own. The partitions' routers (about 12 GB)
# run side by side. An ECO or repair session takes the lock around its
# router call only (router_lock.tcl), so that a round that passes its
# database through, and the work ahead of a route, never wait for the other
# top: in run r25 the base top's second round, which routed nothing, waited
# an hour behind the final top's ECO routes.
ROUTER_LOCK_FILE_part :=
ROUTER_LOCK_FILE_top = $(BUILD)/stamps/top_router.lock
ROUTER_LOCK_part :=
ROUTER_LOCK_top = flock $(ROUTER_LOCK_FILE_top)
eco_input = $(if $(filter 1,$(1)),5_route,5_eco_$(shell expr $(1) - 1))
eco_output = $(if $(filter $(ECO_ROUNDS),$(1)),5_eco,5_eco_$(1))
# A round's attempt ($(3)) after the first runs only where the one before
# left its restart file: the router had stopped on a pin without access
# point, and the attempt routes again from the database written before
# routing (route_eco.tcl)
ECO_ATTEMPTS ?= 3
eco_attempt = flock $(STAMPS_$(1))/lock $(call orfs,$(1)) NUM_CORES=$(ROUTE_CORES_$(1)) ROUTER_LOCK_FILE=$(ROUTER_LOCK_FILE_$(1)) run \
  RUN_SCRIPT=$(SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=$(call eco_output,$(2))$(if $(filter-out 1,$(3)),_attempt$(3)) \
  ECO_INPUT=$(call eco_input,$(2)) ECO_OUTPUT=$(call eco_output,$(2)) ECO_ATTEMPT=$(3)
eco_round = { $(call eco_attempt,$(1),$(2),1) $(foreach attempt,$(wordlist 2,$(ECO_ATTEMPTS),$(shell seq 1 $(ECO_ATTEMPTS))), \
  || { test -f $(RESULTS_$(1))/$(call eco_output,$(2))_restart && $(call eco_attempt,$(1),$(2),$(attempt)); }); }
route_eco = $(if $(filter 1,$(ROUTE_ECO_$(1))),$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(call eco_round,$(1),$(round)) &&))
route_repair = $(route_eco) flock $(STAMPS_$(1))/lock $(call orfs,$(1)) NUM_CORES=$(ROUTE_CORES_$(1)) ROUTER_LOCK_FILE=$(ROUTER_LOCK_FILE_$(1)) run \
  RUN_SCRIPT=$(SCRIPTS)/route_repair.tcl RUN_LOG_NAME_STEM=6_1_repair
$(foreach level,$(LEVELS),$(eval $(call step,$(level),6_final.gds, \
  $(RESULTS_$(level))/5_route.odb $(RESULTS_$(level))/5_route.sdc $(FINISH_SCRIPTS_$(level)), \
  $(FINISH_VARIABLES),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(call route_repair,$(level)), \
  $(GDS_AFTER_$(level)))))

# A stage's constraints come with its database. Without a rule for each,
# a parallel make from a clean checkout stops on one that is not there yet.
$(foreach level,$(LEVELS),$(foreach stage,2_1_floorplan 2_floorplan 3_place 4_cts 5_1_grt 5_route, \
  $(eval $(RESULTS_$(level))/$(stage).sdc: $(RESULTS_$(level))/$(stage).odb ;)))
$(RESULTS_part)/1_synth.sdc: $(RESULTS_part)/1_synth.odb ;

# The final database, netlist and parasitics come with the GDS
$(foreach level,$(LEVELS),$(eval $(addprefix $(RESULTS_$(level))/6_final.,odb v spef sdc): \
  $(RESULTS_$(level))/6_final.gds ;))

# ==============================================================================
# Partition views for the top, one session a corner
# ==============================================================================

# Early views from the placed partition: the LEF, which is the same from any
# stage after the grid and is the one that the top and sign-off read, and
# timing views for the top's floorplan and placement
EARLY_ABSTRACT := $(RESULTS_part)/foe_part.lef $(RESULTS_part)/foe_part_early_slow.lib \
  $(RESULTS_part)/foe_part_early_fast.lib
EARLY_ABSTRACT_STAGE := 3_place
EARLY_ABSTRACT_INPUTS := $(RESULTS_part)/$(EARLY_ABSTRACT_STAGE).odb $(SDC_part) $(SCRIPTS)/abstract.tcl $(TIMING_part)

# The routed partition's timing views. Its slow session writes the LEF again
# aside and stops when it differs from the early one.
ABSTRACT := $(RESULTS_part)/foe_part_slow.lib $(RESULTS_part)/foe_part_typical.lib $(RESULTS_part)/foe_part_fast.lib
ABSTRACT_STAGE ?= 6_final
ABSTRACT_INPUTS := $(RESULTS_part)/$(ABSTRACT_STAGE).odb $(SDC_part) $(SCRIPTS)/abstract.tcl $(TIMING_part) \
  $(RESULTS_part)/foe_part.lef
abstract = $(call orfs,part) run RUN_SCRIPT=$(SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract$(3)_$(1) \
  CORNERS=$(1) ABSTRACT_STAGE=$(2) ABSTRACT_TAG=$(3) ABSTRACT_LEF=$(4)
abstract_time = echo "$(1) $$(( $$(date +%s) - $(2) )) s" >> $(LOGS_part)/step_times.txt

$(STAMPS_part)/abstract_early.sum: $(EARLY_ABSTRACT_INPUTS) FORCE
	$(call write_sum,$(EARLY_ABSTRACT_INPUTS),,echo "EARLY_ABSTRACT_STAGE: $(EARLY_ABSTRACT_STAGE)";)

$(EARLY_ABSTRACT) &: $(STAMPS_part)/abstract_early.sum
	@echo "== foe_part $(REV): early views from $(EARLY_ABSTRACT_STAGE)"
	@mkdir -p $(LOGS_part) && date +%s > $(STAMPS_part)/abstract_early.start
	flock $(STAMPS_part)/lock $(call abstract,slow,$(EARLY_ABSTRACT_STAGE),_early,write)
	flock $(STAMPS_part)/lock $(call abstract,fast,$(EARLY_ABSTRACT_STAGE),_early,write)
	@$(call abstract_time,abstract_early,$$(cat $(STAMPS_part)/abstract_early.start))

$(STAMPS_part)/abstract.sum: $(ABSTRACT_INPUTS) FORCE
	$(call write_sum,$(ABSTRACT_INPUTS),,echo "ABSTRACT_STAGE: $(ABSTRACT_STAGE)";)

$(ABSTRACT) &: $(STAMPS_part)/abstract.sum
	@echo "== foe_part $(REV): views from $(ABSTRACT_STAGE)"
	@mkdir -p $(LOGS_part) && date +%s > $(STAMPS_part)/abstract.start
	flock $(STAMPS_part)/lock $(call abstract,slow,$(ABSTRACT_STAGE),,check)
	flock $(STAMPS_part)/lock $(call abstract,typical,$(ABSTRACT_STAGE),,check)
	flock $(STAMPS_part)/lock $(call abstract,fast,$(ABSTRACT_STAGE),,check)
	@$(call abstract_time,abstract,$$(cat $(STAMPS_part)/abstract.start))

# ==============================================================================
# Stage targets
# ==============================================================================

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) globalplace-$(level) place-$(level) \
  cts-$(level) grt-$(level) route-$(level) final-$(level)) abstract-part early-abstract-part
synth-part: $(RESULTS_part)/1_synth.odb
synth-top: $(RESULTS_top)/1_2_yosys.v
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(RESULTS_$(level))/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval globalplace-$(level): $(RESULTS_$(level))/3_3_place_gp.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(RESULTS_$(level))/3_place.odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(RESULTS_$(level))/4_cts.odb))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(RESULTS_$(level))/5_1_grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(RESULTS_$(level))/5_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(RESULTS_$(level))/6_final.gds))
abstract-part: $(ABSTRACT)
early-abstract-part: $(EARLY_ABSTRACT)

# ==============================================================================
# Reports and checks on a saved stage
# ==============================================================================

STAGE ?= 3_place
# Largest SLVT share of a level's cells that the floorplan check allows, in
# percent. It is set here, outside every step's content sum.
SLVT_SHARE_MAX ?= 35
run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/$(2).tcl RUN_LOG_NAME_STEM=$(2)_$(STAGE) ODB=$(STAGE).odb \
  SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) PENDING_FILE=$(CURDIR)/signoff/pending

.PHONY: $(foreach level,$(LEVELS),report-$(level) check-$(level) ir-$(level)) grt-trial-top
$(foreach level,$(LEVELS),$(eval report-$(level): $(RESULTS_$(level))/$(STAGE).odb ; $$(call run_script,$(level),report_place)))
$(foreach level,$(LEVELS),$(eval check-$(level): $(RESULTS_$(level))/$(STAGE).odb ; $$(call run_script,$(level),check_floorplan)))
ir-part: $(RESULTS_part)/$(STAGE).odb
	$(call run_script,part,ir_drop)
ir-top: $(RESULTS_top)/$(STAGE).odb
	@test -f $(RESULTS_part)/power_mw.txt || { echo "Run make ir-part first: the top takes the partition's power"; exit 1; }
	$(call run_script,top,ir_drop)
grt-trial-top: $(RESULTS_top)/3_place.odb
	$(call orfs,top) run RUN_SCRIPT=$(SCRIPTS)/grt_trial.tcl RUN_LOG_NAME_STEM=grt_trial ODB=3_place.odb

# Hold estimate probe on a routed top (flow/scripts/hold_probe.tcl, whose
# HOLD_PROBE_* variables come from the environment): the worst hold
# endpoints on the estimate after global route (HOLD_PROBE_MODE=grt) or on
# an extraction of 5_route.odb (HOLD_PROBE_MODE=routed). It writes no
# database. scripts/spef_compare.py compares the two parasitics by net.
.PHONY: hold-probe-top
hold-probe-top:
	$(call orfs,top) run RUN_SCRIPT=$(SCRIPTS)/hold_probe.tcl RUN_LOG_NAME_STEM=hold_probe_$(HOLD_PROBE_MODE)

# Probe of a repair hook after the top's global route on a copy of
# 5_1_grt.odb (GRT_PROBE_PIN, GRT_PROBE_TAG, POST_GLOBAL_ROUTE_TCL)
.PHONY: grt-repair-probe-top
grt-repair-probe-top:
	$(call orfs,top) run RUN_SCRIPT=$(SCRIPTS)/grt_repair_probe.tcl RUN_LOG_NAME_STEM=grt_repair_probe_$(GRT_PROBE_TAG)

# ==============================================================================
# CI: the partition through global placement, its constraint, macro and
# supply checks, then the floorplan checks and their bad copies
# ==============================================================================

.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory REV=base globalplace-part
	$(MAKE) --no-print-directory REV=base STAGE=3_3_place_gp ci-checks

.PHONY: ci-checks
ci-checks: $(RESULTS_part)/$(STAGE).odb
	$(call run_script,part,check_ci)
	$(call run_script,part,check_floorplan)
	$(MAKE) --no-print-directory check-part-bad

# CI
include $(sort $(wildcard mk/*.mk))
