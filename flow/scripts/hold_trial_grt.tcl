# Run r20's trial hook (POST_GLOBAL_ROUTE_TCL), not set by the flow.
# Trial hook after global route: hold repair on a lower layer capacitance
# (0.7 of the top's setup on M2 to M7), then the flow's estimate again.
puts "hold trial: before, setup [format %.2f [sta::worst_slack -max]] hold [format %.2f [sta::worst_slack -min]]"
foreach {layer cap} {M2 0.1845 M3 0.1540 M4 0.200 M5 0.228 M6 0.220 M7 0.1470} {
  set_layer_rc -layer $layer -capacitance [expr {0.7 * $cap}]
}
estimate_parasitics -global_routing
puts "hold trial: low estimate, setup [format %.2f [sta::worst_slack -max]] hold [format %.2f [sta::worst_slack -min]]"
set before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_trial.rpt
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
puts "hold trial: after, setup [format %.2f [sta::worst_slack -max]] hold [format %.2f [sta::worst_slack -min]], hold cells [llength [get_cells -quiet hold*]] (were $before)"
