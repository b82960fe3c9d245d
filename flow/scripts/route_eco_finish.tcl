# Post-route timing ECO, second part: route the repaired and placed
# database in memory, repair antennas, fill, write the result and judge it
# from its own extraction. route_eco.tcl sources it in the session that
# repaired the database, or, in a later attempt of the same round, in a
# session that read the database written before routing (see there).

# Route with the flow's router settings, on the router lock
source $::env(FLOW_SCRIPTS)/router_lock.tcl
set router_args {}
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args OR_SEED -or_seed 1
append_env_var router_args OR_K -or_k 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var router_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend router_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set router_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend router_args -drc_report_iter_step 5
}
set drc_report $reports/${output}_drc.rpt

# Route. The router can stop on a pin that it finds without access
# (DRT-1231), also on a net that the ECO did not touch. A second
# detailed_route in the same session starts from the router's state at the
# stop and kept its markers: on run r22's final top it held 218 markers
# through 26 iterations. So this attempt names the nets of those pins in
# ${output}_noaccess.txt and stops; the Makefile starts the next attempt,
# which reads the database written before routing and takes the wiring off
# the named nets (route_eco.tcl).
proc route {} {
  global router_args drc_report objects output results attempt
  set log $objects/${output}_route_$attempt.log
  file delete $drc_report
  if {![catch {router_locked {tee -file $log [list detailed_route -output_drc $drc_report {*}$router_args]}} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    fail 977 "detailed route failed: $message"
  }
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set nets {}
  foreach {match name} $pins {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail 978 "detailed route found no access to $name, which has no net"
    }
    lappend nets [[$iterm getNet] getName]
  }
  if {![llength $nets]} {
    fail 979 "detailed route stopped on DRT-1231 and its log names no pin"
  }
  set channel [open $results/${output}_noaccess.txt a]
  foreach net [lsort -unique $nets] {
    puts $channel $net
    puts "route eco: no access point on $net, attempt [expr {$attempt + 1}] takes its wiring off"
  }
  close $channel
  set channel [open $results/${output}_restart w]
  puts $channel [expr {$attempt + 1}]
  close $channel
  utl::error FLW 967 "route eco: detailed route stopped on a pin without access point (DRT-1231), attempt $attempt of this round ends here"
}

# Read the markers that the router left
proc read_markers {path} {
  if {![file readable $path]} {
    fail 980 "no router report $path"
  }
  set channel [open $path]
  set markers {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers $type
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs: |bbox = )} $line]} {
      close $channel
      fail 981 "unparsed line in $path: $line"
    }
    if {[regexp {bbox = (.*)$} $line -> box]} {
      puts "route eco:   marker [lindex $markers end] at $box"
    }
  }
  close $channel
  return $markers
}

route
set markers [read_markers $drc_report]
lap "detailed route"

# Repair antennas as the flow's detailed route does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iteration 0
  while {![llength $markers] && [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route
    set markers [read_markers $drc_report]
    incr iteration
  }
  lap "antenna repair"
}
if {[llength $markers]} {
  fail 982 "[llength $markers] router markers left, see $drc_report"
}
if {![design_is_routed -verbose]} {
  fail 983 "design has unrouted nets"
}
set antennas [check_antennas -report_file $reports/${output}_antennas.log]
if {$antennas} {
  fail 984 "$antennas antenna violations left, see $reports/${output}_antennas.log"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
lap "fill"

# Write the result, then judge it from its own extraction
orfs_write_db $results/$output.odb
orfs_write_sdc $results/$output.sdc
extract $results/$output.odb after
set after [figures after]
lap "extraction after"

# Report anything left, with its paths. The database goes on to the finish
# step, so that sign-off judges what the ECO reached.
set found [violations $after]
lassign [eco_clock_findings] branches pins
if {[llength $branches] || [llength $pins]} {
  lappend found "[llength $branches] clock branch nets over the wire limit and [llength $pins] clock pins over the slew limit"
}
if {[llength $found]} {
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -slack_max 0 -group_path_count 20 -format end
    report_checks -path_delay min -scenes $scene -slack_max 0 -group_path_count 20 -format end
  }
  puts [dict get $after text]
  utl::warn FLW 985 "route eco: still violating after the ECO: [join $found {, }]"
}
puts "route eco: done in [expr {[clock seconds] - $stage_start}] s"
