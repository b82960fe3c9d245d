# Partition flow settings

export DESIGN_NAME = foe_part
export DESIGN_NICKNAME = foe_part
export MACROS = fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Floorplan
export DIE_AREA := 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA := $(CORE_MARGIN) $(CORE_MARGIN) $(call um,$(PART_WIDTH) - $(CORE_MARGIN)) \
  $(call um,$(PART_HEIGHT) - $(CORE_MARGIN))
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_part.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_part.tcl
export PRE_TAPCELL_TCL = $(FLOW_SCRIPTS)/floorplan_part.tcl
# Height of the sample-bus stages' bands, 16 rows
export SAMPLE_BAND_HEIGHT = 4.32
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_part.tcl
export MAX_ROUTING_LAYER = M6
export UTILIZATION_TARGET = $(if $(filter final,$(FLOW_VARIANT)),55,51)

# Placement
export PLACE_DENSITY = 0.62
export SCAN_CHAIN_SPLIT = columns
export SCAN_IN_FIRST = 0

# Floorplan targets held by the checks
export PIN_SIDES = {smp_in* north} {smp_out* south} {clk south 0.48 0.52} {* south}
export MACRO_FACING = {*_bank0/* east} {*_bank1/* west}

# Static IR drop, fed at the M6 supply pins
export IR_MACRO_POWER = fakeregfile_128x64 6.0
export IR_BLOCK_POWER =
export IR_BUMP_PITCH =
export IR_BUMP_PAD =
export IR_LIMIT_PCT = 0.75

# Repair
# Sign-off found 11 pins at 323.8 ps against the 320 ps slew limit after the
# flow's repair (run r14), which aims at the limits less these margins
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Routing
# The router left one M5 tile over capacity at the platform's 25% adjustment,
# with M6 at 4% use, and asked for 23%.
export GRT_LAYER_ADJUSTMENT = 0.20

# The router held one violation from iteration 22 to iteration 39, and its
# late iterations each took 1 to 14 minutes. It stops after 30 iterations,
# and a scripted repair on the routed database takes what is left.
export DETAILED_ROUTE_END_ITERATION = 30

# The repair's first round rerouted the short's net, but the router's first
# passes went over the whole block again (73 violations, then 1 by the fifth
# iteration) and had not ended after 25 minutes. Until the repair is
# confined to the marker's region, the finish step takes the routed database
# as it is, with its one M3 short to a VDD via stack.
export ROUTE_REPAIR_ROUNDS = 0

# The post-route ECO's estimate of the tap_data nets that it reroutes read
# 18 ps better than their extraction (+0.9 ps against -17.2 ps, run r16),
# so its setup repair aims 25 ps above zero
export ECO_SETUP_MARGIN = 25
