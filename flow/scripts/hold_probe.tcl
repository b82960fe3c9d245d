# Hold estimate probe: a top's worst hold endpoints as the repair after
# global route sees them and as the extraction of the routed database does.
# Nothing is written to the database.
#   HOLD_PROBE_MODE = grt: load 5_1_grt.odb with its own SDC, route it again
#     as the flow's global route step does, and estimate its parasitics from
#     that route (written to HOLD_PROBE_SPEF_OUT when set)
#   HOLD_PROBE_MODE = routed: load 5_route.odb, read the constraints again
#     with the tree built, as the post-route ECO does, and read the SPEF
#     HOLD_PROBE_SPEF at every corner
# HOLD_PROBE_OUT gets one line an endpoint (corner, pin, slack, data arrival,
# data required, in ps, and the startpoint) for the worst 400 at each
# corner; HOLD_PROBE_REPORT lists endpoints for a full path report, and
# HOLD_PROBE_NETS pins or ports whose nets' wire lengths by layer are
# reported. HOLD_PROBE_WIRES names a file for every net's wire length by
# layer, and HOLD_PROBE_RC a layer setup to source after the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {HOLD_PROBE_MODE HOLD_PROBE_OUT} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 960 "hold probe: $name is not set"
  }
}
set mode $::env(HOLD_PROBE_MODE)
proc env_or_empty {name} {
  return [expr {[env_var_exists_and_non_empty $name] ? $::env($name) : ""}]
}

# Nets of the listed pins and ports
proc probe_nets {} {
  set nets {}
  foreach name [env_or_empty HOLD_PROBE_NETS] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend nets {*}[get_nets $name]
    } else {
      lappend nets {*}[get_nets -of_objects $pin]
    }
  }
  return $nets
}

if {$mode eq "routed"} {
  if {![file readable [env_or_empty HOLD_PROBE_SPEF]]} {
    utl::error FLW 961 "hold probe: no SPEF to read: [env_or_empty HOLD_PROBE_SPEF]"
  }
  load_design 5_route.odb 5_route.sdc
} elseif {$mode eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  utl::error FLW 962 "hold probe: unknown mode $mode"
}
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
if {$mode eq "routed"} {
  read_sdc $::env(CONSTRAINTS_SDC)
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/final_rc.tcl
if {[env_or_empty HOLD_PROBE_RC] ne ""} {
  puts "hold probe: layer setup $::env(HOLD_PROBE_RC)"
  source $::env(HOLD_PROBE_RC)
}
set scenes [sta::scenes]
if {![llength $scenes]} {
  utl::error FLW 963 "hold probe: no timing corner"
}

if {$mode eq "routed"} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(HOLD_PROBE_SPEF)
  }
  if {[llength [probe_nets]]} {
    report_wire_length -net [probe_nets] -detailed_route -verbose
  }
  if {[env_or_empty HOLD_PROBE_WIRES] ne ""} {
    report_wire_length -net [get_nets *] -detailed_route -file $::env(HOLD_PROBE_WIRES)
  }
} else {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$additional_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/hold_probe_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  if {[env_or_empty HOLD_PROBE_SPEF_OUT] ne ""} {
    estimate_parasitics -global_routing -spef_file $::env(HOLD_PROBE_SPEF_OUT)
  } else {
    estimate_parasitics -global_routing
  }
  if {[llength [probe_nets]]} {
    report_wire_length -net [probe_nets] -global_route -verbose
  }
  if {[env_or_empty HOLD_PROBE_WIRES] ne ""} {
    report_wire_length -net [get_nets *] -global_route -file $::env(HOLD_PROBE_WIRES)
  }
}
# worst_slack gives the session's time unit (ps with this kit's Liberty),
# a path end's figures seconds
foreach scene $scenes {
  puts "hold probe: $mode $scene worst hold [format %.2f [sta::worst_slack -min -scene $scene]] ps,\
    setup [format %.2f [sta::worst_slack -max -scene $scene]] ps"
}

set channel [open $::env(HOLD_PROBE_OUT) w]
foreach scene $scenes {
  set ends [find_timing_paths -path_delay min -corner $scene -group_path_count 400 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $ends]} {
    utl::error FLW 964 "hold probe: no hold path at $scene"
  }
  foreach end $ends {
    if {[catch {set start [get_full_name [[[$end path] start_path] pin]]}]} {
      set start "-"
    }
    puts $channel [format "%s %s %.2f %.2f %.2f %s" $scene [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] \
      [expr {[$end data_arrival_time] * 1e12}] [expr {[$end data_required_time] * 1e12}] $start]
  }
}
close $channel

foreach scene $scenes {
  foreach pin [env_or_empty HOLD_PROBE_REPORT] {
    puts "hold probe: $mode $scene to $pin"
    report_checks -path_delay min -corner $scene -to [get_pins $pin] -format full_clock_expanded \
      -fields {cap slew input_pins fanout} -digits 2
  }
}
puts "hold probe: done"
