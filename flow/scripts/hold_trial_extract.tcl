# Run r20's trial: extraction of the routed trial top as the post-route ECO does it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/final_rc.tcl
set cut_resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cut_resistances [$layer getName] [$layer getResistance]
  }
}
set spef $::env(TRIAL_SPEF)
set script $::env(TRIAL_SPEF).tcl
set channel [open $script w]
puts $channel "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $channel "foreach {layer ohms} [list $cut_resistances] {\[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms}"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(TRIAL_SPEF).log
puts "trial extract: $spef written"
