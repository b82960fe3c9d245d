# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the pin delays
# count from the registers' propagated clock
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair setup, then hold
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the repair buffers to VDD and VSS
global_connect
