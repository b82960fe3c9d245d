# Probe of the repair after the top's global route, used by no flow step
# (run r21). Loads 5_1_grt.odb, routes it again as the flow's global route
# step does, reports the hold check at GRT_PROBE_PIN at the fast corner,
# sources POST_GLOBAL_ROUTE_TCL inside a procedure, as ORFS does, reports
# the pin again and writes the database to 5_1_grt_GRT_PROBE_TAG.odb.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {GRT_PROBE_PIN GRT_PROBE_TAG POST_GLOBAL_ROUTE_TCL} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 940 "grt repair probe: $name is not set"
  }
}
load_design 5_1_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$additional_args
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_probe_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt repair probe: before the hook"
report_checks -path_delay min -to $::env(GRT_PROBE_PIN) -format end -corner fast
proc run_hook {} {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}
run_hook
puts "grt repair probe: after the hook"
report_checks -path_delay min -to $::env(GRT_PROBE_PIN) -format end -corner fast
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_$::env(GRT_PROBE_TAG).odb
