# Routing repair on the routed database

# The router is stopped after DETAILED_ROUTE_END_ITERATION, since its late
# iterations held the last few violations for hours. This stage reroutes the
# nets at each marker it left, then moves the cells next to a marker that
# survives, and writes the result as 6_1_fill.odb for the final report.
source $::env(SCRIPTS_DIR)/load.tcl
set eco [expr {[info exists ::env(ROUTE_ECO)] && $::env(ROUTE_ECO) == 1}]
set source [expr {$eco ? "5_eco" : "5_route"}]
load_design $source.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS_DIR)
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 3}]
set router_args [list -droute_end_iter 20 -verbose 1]
source $::env(FLOW_SCRIPTS)/pre_grt.tcl
source $::env(FLOW_SCRIPTS)/router_lock.tcl

# Read the markers of a router report: type, layer, box and signal nets
proc read_markers {path} {
  if {![file readable $path]} {
    utl::error FLW 961 "route repair: no router report $path"
  }
  set channel [open $path]
  set markers {}
  set type ""
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] $nets]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 962 "route repair: unparsed line in $path: $line"
    }
  }
  close $channel
  return $markers
}

# Keep the nets that the router may rip up
proc signal_nets {names} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 963 "route repair: no net $name"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Take the wiring off nets, so that the router routes them afresh
proc unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Find the movable cells of the nets nearest to a marker
proc cells_at {marker nets} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [lindex $marker 2] x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2.0 * $dbu}]
  set cy [expr {($y1 + $y2) / 2.0 * $dbu}]
  set best {}
  foreach net $nets {
    set nearest ""
    set nearest_distance inf
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
      if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && $nearest_distance < 3.0 * $dbu} {
      lappend best $nearest
    }
  }
  return [lsort -unique $best]
}

# Route, then count what is left
proc route_round {round nets} {
  global reports router_args
  set report $reports/6_1_repair_drc_$round.rpt
  file delete $report
  puts "route repair: round $round, [llength $nets] nets rerouted"
  router_locked {detailed_route -output_drc $report {*}$router_args}
  return [read_markers $report]
}

# Start from the router's last report
set markers [read_markers $reports/${source}_drc.rpt]
puts "route repair: [llength $markers] markers after detailed route"
foreach marker $markers {
  puts "route repair:   [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2], nets [lindex $marker 3]"
}

set round 0
while {[llength $markers] && $round < $rounds} {
  incr round
  set names {}
  foreach marker $markers {
    lappend names {*}[lindex $marker 3]
  }
  set nets [signal_nets $names]
  if {![llength $nets]} {
    utl::warn FLW 964 "route repair: the markers left have no signal net"
    break
  }

  # Move the cells next to a marker that survived a reroute, a few row
  # sites east, then legalize with every other cell locked
  global_route -start_incremental
  if {$round > 1} {
    remove_fillers
    set moved {}
    foreach marker $markers {
      lappend moved {*}[cells_at $marker [signal_nets [lindex $marker 3]]]
    }
    set moved [lsort -unique $moved]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set origins {}
    foreach inst $moved {
      lassign [$inst getLocation] x y
      lappend origins $x
      $inst setLocation [expr {$x + ($round - 1) * 2 * $site_width}] $y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    detailed_placement
    foreach inst $moved x $origins {
      puts [format "route repair: %s moved %.3f um" [$inst getName] \
        [expr {double([lindex [$inst getLocation] 0] - $x) / $dbu}]]
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set nets [lsort -unique $nets]
  }
  unroute $nets
  global_route -end_incremental
  set markers [route_round $round $nets]
  if {$round > 1} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  puts "route repair: [llength $markers] markers after round $round"
}

# Check the result
check_antennas -report_file $reports/6_1_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 965 "route repair: design has unrouted nets"
}
utl::metric_int "route__repair__markers" [llength $markers]
puts "route repair: [llength $markers] markers left after $round rounds"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
