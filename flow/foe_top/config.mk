# Top flow settings

export DESIGN_NAME = foe_top
export DESIGN_NICKNAME = foe_top
export MACROS = fakeram7_64x256
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partitions as placed abstracts. Synthesis keeps foe_part as a black box,
# so the top's netlist does not wait for the partition.
PART_VIEWS = $(PART_RESULTS)
export SYNTH_BLACKBOXES = foe_part
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_canonicalize_top.tcl

# The front end reads the partition's files too, so it needs the averaging
# banks' Liberty to know their macro.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The floorplan and placement steps read the placed partition's early
# timing views (PART_LIB_TAG = _early, set by the Makefile for them), the
# tree and every later step the routed partition's
export ADDITIONAL_LEFS += $(PART_VIEWS)/foe_part.lef
export SLOW_LIB_FILES += $(PART_VIEWS)/foe_part$(PART_LIB_TAG)_slow.lib
export FAST_LIB_FILES += $(PART_VIEWS)/foe_part$(PART_LIB_TAG)_fast.lib

# Floorplan
# Four partitions with 6 um channels in a row under a 3 um band of rows, the
# strip below them, and room at each end of the row
export PARTITION_CHANNEL = 6.0
export NORTH_BAND = 3.0

# The weight macros block M1 to M4, so every east-west wire past them runs
# on M6 over them or in the strip's rows above them. A 63 um strip left 16 um
# there and overflowed global routing by 577, 68 um by 40, and 73 um by none,
# which also brings the die to the specification's ratio of 2.2.
STRIP_HEIGHT = 73.0
ROW_END = 1.8
TOP_WIDTH := $(call um,4 * $(PART_WIDTH) + 3 * $(PARTITION_CHANNEL) + 2 * ($(ROW_END) + $(CORE_MARGIN)))
TOP_HEIGHT := $(call um,$(PART_HEIGHT) + $(NORTH_BAND) + $(STRIP_HEIGHT) + 2 * $(CORE_MARGIN))
export DIE_AREA := 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(CORE_MARGIN) $(CORE_MARGIN) $(call um,$(TOP_WIDTH) - $(CORE_MARGIN)) \
  $(call um,$(TOP_HEIGHT) - $(CORE_MARGIN))
export FUNNEL_GAP = 30.0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export SCAN_CHAIN_SPLIT = rows
export SCAN_IN_FIRST = 32

# Wire estimate with the top's own layer capacitance
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/timing_setup_top.tcl

# Repair
# Sign-off found 28 pins over the 320 ps slew limit and one over its
# capacitance limit after the flow's repair, which aims at the limits less
# these margins
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The weight macros leave the builder's macro tree and hang on register leaves
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_macros_post.tcl

# Line up the leaves, the gated branches and the partitions after the tree
# with chains of this buffer, up to the latest leaf. BUFx2 tracked the tree
# less well from the fast corner to the slow one.
export CTS_BALANCE_CELL = BUFx4_ASAP7_75t_L

# Global route
# After the flow's own repair, grt_repair_top.tcl repairs hold on
# GRT_HOLD_CAP_SCALE of each layer's capacitance to GRT_HOLD_MARGIN ps, then
# mends the clock pins and branches that the post-route ECO would
# (eco_clock.tcl, with its limits)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair_top.tcl
export GRT_HOLD_CAP_SCALE = 0.7
export GRT_HOLD_MARGIN = 0
# The clock-pin repair there works to 52 ps, under the ECO's 60: on the
# base top of run r21 the estimate read 57.0 ps at u_weight_table/pair_q[479]
# and the extraction of the detailed route 64.3 ps, 1.128 times as much;
# 60 ps over that ratio is 53.2 ps.
export GRT_CLOCK_SLEW = 52
# A repair session of its own follows the step (grt_hold_top.tcl): setup to
# GRT_SETUP_MARGIN ps on the flow's estimate, which the base top of run r21
# met by 0.66 ps at SS where the extraction read -6.49 ps, then hold as above,
# after the clock-pin repair has moved its registers
export GRT_SETUP_MARGIN = 10
# Both hold repairs there hold the weight macros' address and write-enable
# inputs GRT_MACRO_HOLD_MARGIN ps further from a miss: their routed hold
# falls up to 26.7 ps below the estimate (run r27's final top, -13.41 ps at
# FF at u_ram_odd addr_in[0]). A trial on that top's global route added 14
# hold cells for it.
export GRT_MACRO_HOLD_PINS = u_weight_table/u_ram_*/u_macro/addr_in* u_weight_table/u_ram_*/u_macro/we_in
export GRT_MACRO_HOLD_MARGIN = 25

# Routing
# As in the partition, the router stops after 30 iterations and the routing
# repair in the finish step takes what is left
export DETAILED_ROUTE_END_ITERATION = 30

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
# The port budgets count from the mean clock arrival at the registers. Here
# the partitions are abstracts and only the top's own registers count: the
# reference arrives at 623.0 ps at SS (run r16). Flat timing also counts the
# partitions' 13,764 registers, and its reference arrives at 630.1 ps, so an
# input path that the top met by 6.1 ps missed flat timing by 1.0 ps. The
# post-route ECO's setup repair therefore aims 10 ps above zero. The gap was
# 15.0 ps in run r18, and the flow's constraints now time every input's
# latest arrival 20 ps later (foe_top_flow.sdc, flat timing's reference).
export ECO_SETUP_MARGIN = 10
export ADDITIONAL_GDS = $(PART_VIEWS)/6_final.gds

# Floorplan targets held by the checks
export UTILIZATION_TARGET =
export PIN_SIDES = {smp_in* north} {smp_out* south} {scan_* south} {sts_* south 0 0.1} {freq_* south 0 0.1} \
  {tap_* west 0 0.45} {cfg_* west 0 0.45} {clk west 0 0.45} {rst_n west 0 0.45}
export MACRO_FACING = {u_weight_table/u_ram_even/* east} {u_weight_table/u_ram_odd/* west}

# Static IR drop, fed from bumps 50 um apart on each rail under 16 um pads
export IR_MACRO_POWER = fakeram7_64x256 10.0
export IR_BLOCK_POWER = foe_part $(PART_VIEWS)/power_mw.txt
export IR_BUMP_PITCH = 50
export IR_BUMP_PAD = 16
export IR_LIMIT_PCT = 2.25
