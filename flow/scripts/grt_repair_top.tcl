# Repair after the top's global route (POST_GLOBAL_ROUTE_TCL), ahead of the
# detailed route, so that the post-route ECO finds nothing to repair:
#
# - Hold, on a lower estimate: the layer capacitance of the top's setup made
#   lone wires about 1.6 times their extracted capacitance (run r19), so the
#   flow's repair left hold misses that only the extraction showed. On
#   GRT_HOLD_CAP_SCALE of each layer's capacitance, the repair mends every
#   endpoint to GRT_HOLD_MARGIN; on run r18's final top that left the routed,
#   extracted top at hold +26.27 ps at SS and +5.51 ps at FF, from -20.74 and
#   -11.78 ps (run r20).
# - Hold at the partitions' inputs comes with the partition's views, whose
#   hold checks carry the OCV that write_timing_model leaves out
#   (abstract.tcl).
# - Clock pins, last: a register whose clock pin slew is over the ECO's limit moves
#   to the nearest leaf of its clock and phase, and a branch net whose wire
#   is over the ECO's limit is split, as the post-route ECO does
#   (eco_clock.tcl), here on the estimate. Routing stretched one leaf at
#   u_bisection past the 60 ps limit in runs r18 and r20, which made the
#   ECO route the top again.
#
# Settings: GRT_HOLD_CAP_SCALE (a factor), GRT_HOLD_MARGIN (ps),
# GRT_CLOCK_SLEW (ps, the clock-pin limit here) and the ECO's ECO_CLOCK_WIRE
# limit. A session of its own follows the step (grt_hold_top.tcl): it
# repairs setup and hold after the clock-pin repair.

foreach name {GRT_HOLD_CAP_SCALE GRT_HOLD_MARGIN} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 950 "grt repair: $name is not set"
  }
}
set scale $::env(GRT_HOLD_CAP_SCALE)
if {![string is double -strict $scale] || $scale <= 0 || $scale > 1} {
  utl::error FLW 951 "grt repair: GRT_HOLD_CAP_SCALE is $scale, not in (0, 1]"
}
# ORFS sources this hook inside a procedure, and the clock repair's procedures
# read their limits as globals
uplevel #0 [list source $::env(FLOW_SCRIPTS)/eco_clock.tcl]
# The clock-pin limit here is GRT_CLOCK_SLEW, below the ECO's, since the
# detailed route stretches a leaf past its estimate
if {[env_var_exists_and_non_empty GRT_CLOCK_SLEW]} {
  set ::eco_clock_slew_limit $::env(GRT_CLOCK_SLEW)
}

proc grt_repair_figures {label} {
  set line "grt repair: $label:"
  foreach flag {-max -min} check {setup hold} {
    foreach scene [sta::scenes] {
      append line [format " %s %s %+.2f ps," $check $scene [sta::worst_slack $flag -scene $scene]]
    }
  }
  puts "$line [sta::max_slew_violation_count] max slew and [sta::max_capacitance_violation_count] max capacitance violators"
}

# Every routing layer's capacitance, times a factor of the layer setup's.
# It goes through set_layer_rc, which the estimate from the global route
# reads: set at each corner alone, the estimate of the final top read hold
# -19.09 ps at SS where set_layer_rc gave -50.11 ps.
proc grt_repair_scale_caps {factor} {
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

set tech [ord::get_db_tech]
set ::grt_repair_min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set ::grt_repair_max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
grt_repair_figures "after the flow's repair"

# Hold on the lower estimate
set before [llength [get_cells -quiet hold*]]
grt_repair_scale_caps $scale
estimate_parasitics -global_routing
grt_repair_figures "lower estimate (capacitance x $scale)"
# The repair keeps its own incremental route (one opened around it stops it
# with EST-0104); the placement of its new cells gets one of its own
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_hold.rpt
estimate_parasitics -global_routing
grt_repair_figures "lower estimate after its repair"

# Back to the flow's layer setup and estimate
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
grt_repair_figures "flow's estimate after the hold repair, [expr {[llength [get_cells -quiet hold*]] - $before}] hold cells added"

# Clock pins and branches on the flow's estimate, which is the higher one.
# This comes last: any repair_timing after the change stopped with EST-0104
# (inconsistent parasitics state), with the change inside an incremental
# route or routed again from scratch. A moved register keeps a leaf whose
# driver switches within the ECO's window of its own.
global_route -start_incremental
set findings [eco_clock_findings]
lassign $findings branches pins
puts "grt repair: [llength $branches] clock branch nets over $::eco_clock_wire_limit ps of wire,\
  [llength $pins] clock pins over $::eco_clock_slew_limit ps"
eco_clock_repair $findings
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_clock.rpt
estimate_parasitics -global_routing
grt_repair_figures "flow's estimate after the clock repair"
