# Run r20's trial: slew and capacitance violators and the worst register clock pin slew on the trial's extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/final_rc.tcl
foreach scene [sta::scenes] { read_spef -corner $scene $::env(TRIAL_SPEF) }
report_check_types -max_slew -max_capacitance -violators
set worst 0
foreach pin [sta::all_registers -clock_pins] {
  set s [get_property $pin slew_max]
  if {$s > $worst} { set worst $s; set wp [get_full_name $pin] }
}
puts "trial slew: worst register clock pin slew $worst at $wp"
