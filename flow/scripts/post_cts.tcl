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

# Free the kit's delay cells for this repair only. The platform's *xp*
# pattern bars them, and later steps read the list again.
set held_delay_cells {}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  set held_delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $held_delay_cells
  puts "post cts: [llength $held_delay_cells] delay cells free for hold repair"
}
repair_timing_helper {*}$hold_cap
if {[llength $held_delay_cells]} {
  set_dont_use $held_delay_cells
}
detailed_placement
check_placement -verbose

# Connect the repair buffers to VDD and VSS
global_connect
