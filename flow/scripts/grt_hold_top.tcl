# Repair session of its own after the top's global route step, on its
# 5_1_grt.odb, which it writes again for the detailed route:
#
# - The step's hook (grt_repair_top.tcl) ends in the clock-pin repair, which
#   moves registers to other leaves. No repair_timing can follow it in the
#   same session (EST-0104, run r21), so the hold repair before it missed
#   what the moves changed: in run r21 the final top's routed, extracted
#   hold read -3.26 ps at FF at rotate_issue_q[2], whose register the clock
#   repair had moved, and the post-route ECO routed the top again. This
#   session routes the placed netlist globally again, as the step does, and
#   repairs on that route.
# - Setup, to GRT_SETUP_MARGIN ps on the flow's estimate: the base top met
#   setup at SS by 0.66 ps on that estimate and missed it by 6.49 ps on the
#   extraction of its detailed route (run r21).
# - Hold, on GRT_HOLD_CAP_SCALE of each layer's capacitance to
#   GRT_HOLD_MARGIN ps, as the hook does, then on the flow's estimate to
#   the flow's HOLD_SLACK_MARGIN.
#
# It writes the worst slacks before and after each repair to its log.

source $::env(SCRIPTS_DIR)/load.tcl
foreach name {GRT_HOLD_CAP_SCALE GRT_HOLD_MARGIN GRT_SETUP_MARGIN HOLD_SLACK_MARGIN GRT_MACRO_HOLD_PINS GRT_MACRO_HOLD_MARGIN} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 955 "grt hold: $name is not set"
  }
}
set scale $::env(GRT_HOLD_CAP_SCALE)
if {![string is double -strict $scale] || $scale <= 0 || $scale > 1} {
  utl::error FLW 956 "grt hold: GRT_HOLD_CAP_SCALE is $scale, not in (0, 1]"
}
load_design 5_1_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

proc grt_hold_figures {label} {
  set line "grt hold: $label:"
  foreach flag {-max -min} check {setup hold} {
    foreach scene [sta::scenes] {
      set slack [sta::worst_slack $flag -scene $scene]
      if {![string is double -strict $slack]} {
        utl::error FLW 957 "grt hold: no $check slack at $scene: $slack"
      }
      append line [format " %s %s %+.2f ps," $check $scene $slack]
    }
  }
  puts "$line [sta::max_slew_violation_count] max slew and [sta::max_capacitance_violation_count] max capacitance violators"
}

# The route, as the flow's global route step makes it
source $::env(PRE_GLOBAL_ROUTE_TCL)
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$additional_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
grt_hold_figures "routed again"

# Setup to its margin on the flow's estimate
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
repair_timing_helper -setup -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold_setup.rpt
estimate_parasitics -global_routing
grt_hold_figures "after the setup repair to $::env(GRT_SETUP_MARGIN) ps"

# Hold at the weight macros' control inputs to GRT_MACRO_HOLD_MARGIN ps
# more than elsewhere, by a minimum delay on each pin for both repairs
# below. On run r27's final top the estimate put 19.2 fF on the net of the
# register that drives u_ram_odd addr_in[0], where the extraction gives
# 11.5 fF, and the routed hold there read 20.2 ps under the lower estimate
# and 26.7 ps under the flow's, where the median endpoint moved by 1.1 ps.
set macro_pins [get_pins -quiet $::env(GRT_MACRO_HOLD_PINS)]
if {![llength $macro_pins]} {
  utl::error FLW 958 "grt hold: no pin matches GRT_MACRO_HOLD_PINS"
}
proc grt_hold_pin_slack {pin} {
  set slack ""
  foreach scene [sta::scenes] {
    foreach end [find_timing_paths -path_delay min -corner $scene -to $pin] {
      set value [expr {[$end slack] * 1e12}]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}
set macro_slacks {}
foreach pin $macro_pins {
  lappend macro_slacks [grt_hold_pin_slack $pin]
}
set_min_delay $::env(GRT_MACRO_HOLD_MARGIN) -to $macro_pins
foreach pin $macro_pins slack $macro_slacks {
  set moved [grt_hold_pin_slack $pin]
  if {$slack eq "" || $moved eq "" || abs($moved - ($slack - $::env(GRT_MACRO_HOLD_MARGIN))) > 0.01} {
    utl::error FLW 959 "grt hold: the minimum delay moved [get_full_name $pin] from $slack to $moved ps"
  }
}
puts "grt hold: [llength $macro_pins] macro pins held to $::env(GRT_MACRO_HOLD_MARGIN) ps more"

# Hold on the lower estimate, with the hook's procedures
set tech [ord::get_db_tech]
set ::grt_repair_min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set ::grt_repair_max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
proc grt_hold_scale_caps {factor} {
  set scene [lindex [sta::scenes] 0]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $::grt_repair_min_level
        || [$layer getRoutingLevel] > $::grt_repair_max_level} {
      continue
    }
    set cap [sta::capacitance_sta_ui [expr {[est::layer_capacitance $layer $scene] * [sta::distance_ui_sta 1.0]}]]
    set_layer_rc -layer [$layer getName] -capacitance [expr {$factor * $cap}]
  }
}
set before [llength [get_cells -quiet hold*]]
grt_hold_scale_caps $scale
estimate_parasitics -global_routing
grt_hold_figures "lower estimate (capacitance x $scale)"
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold_hold.rpt
estimate_parasitics -global_routing
grt_hold_figures "lower estimate after its repair"

# Hold on the flow's estimate too, to the flow's HOLD_SLACK_MARGIN as in
# the step's own repair: the lower capacitance also makes the clock wires
# faster, so an endpoint whose capture clock runs on a long leaf can read
# better there. On run r21's final top, routed again here, hold at FF read
# +0.03 ps on the lower estimate after its repair and -2.08 ps on the
# flow's estimate, where the step's hook had ended at +3.98 ps.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
grt_hold_figures "flow's estimate"
# Setup keeps its margin here: with -setup_margin 0, this repair took setup
# at SS on run r21's final top from +10.56 to +4.13 ps
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_hold_flow.rpt
estimate_parasitics -global_routing
grt_hold_figures "flow's estimate at the end, [expr {[llength [get_cells -quiet hold*]] - $before}] hold cells added"
check_placement -verbose
foreach pin $macro_pins {
  puts [format "grt hold:   %s %+.2f ps with the margin" [get_full_name $pin] [grt_hold_pin_slack $pin]]
}
unset_path_exceptions -to $macro_pins

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "grt hold: done in [expr {[clock seconds] - $start}] s"
