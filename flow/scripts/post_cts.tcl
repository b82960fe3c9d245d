# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the pin delays
# count from the registers' propagated clock
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair setup, then hold, with room for more hold buffers where the level
# asks for it
set hold_cap {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set hold_cap [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
repair_timing_helper {*}$hold_cap
detailed_placement
check_placement -verbose

# Connect the repair buffers to VDD and VSS
global_connect
