# Strip global-route trial

# Route the placed top globally, before the tree, to see whether the strip
# carries the tap fan-out east and the weight and pass buses over and past
# the weight macros. Nothing is written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)

# Apply the route step's own hook, so that the trial sees its layer capacity
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set congestion_file $::env(REPORTS_DIR)/grt_trial_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations 5 -allow_congestion -verbose

# Stop unless the router left guides on the nets
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  utl::error FLW 961 "grt trial: no net has route guides"
}
puts "GRT nets with guides: $guided"

# Count the congested tiles and their overflow by region: over the weight
# macros, in the funnel gap between them, elsewhere in the strip, and in the
# partitions and the band
set strip_top [[[$block findInst u_part0] getBBox] yMin]
set even_box [[$block findInst u_weight_table/u_ram_even/u_macro] getBBox]
set odd_box [[$block findInst u_weight_table/u_ram_odd/u_macro] getBBox]
set gap_west [expr {min([$even_box xMax], [$odd_box xMax])}]
set gap_east [expr {max([$even_box xMin], [$odd_box xMin])}]
set macro_top [expr {max([$even_box yMax], [$odd_box yMax])}]
proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# The router writes its congestion report only when overflow remains
set text ""
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set text [read $channel]
  close $channel
}
set tiles {}
set overflow {}
foreach {match kind excess x1 y1 x2 y2} [regexp -all -inline \
    {violation type: (\S+) congestion\s+srcs:[^\n]*\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  set x [expr {($x1 + $x2) / 2 * $dbu}]
  set y [expr {($y1 + $y2) / 2 * $dbu}]
  if {$y > $strip_top} {
    set where "partitions and band"
  } elseif {[inside $even_box $x $y] || [inside $odd_box $x $y]} {
    set where "over the weight macros"
  } elseif {$x > $gap_west && $x < $gap_east && $y <= $macro_top} {
    set where "funnel gap"
  } else {
    set where "rest of the strip"
  }
  dict incr tiles "$where, [string tolower $kind]"
  dict incr overflow "$where, [string tolower $kind]" $excess
}
set reported [regexp -all {violation type:} $text]
set parsed [tcl::mathop::+ 0 {*}[dict values $tiles]]
if {$parsed != $reported} {
  utl::error FLW 962 "grt trial: parsed $parsed of $reported congested tiles in $congestion_file"
}
if {[dict size $tiles] == 0} {
  puts "GRT congested tiles: none, the router wrote no congestion report"
}
foreach key [lsort [dict keys $tiles]] {
  puts "GRT congested tiles $key: [dict get $tiles $key], overflow [dict get $overflow $key]"
}

# Wire length of the buses that the trial is about, summed from the router's
# per-net file
suppress_message GRT 237
foreach {bus pattern} {tap_fanout *tap_part_data* pass_weight *part_weight* weight_window *window*} {
  set nets [get_nets -quiet -hierarchical $pattern]
  if {[llength $nets] == 0} {
    utl::error FLW 963 "grt trial: no net matches $pattern"
  }
  set lengths_file $::env(REPORTS_DIR)/grt_trial_$bus.csv
  file delete $lengths_file
  report_wire_length -net $nets -global_route -file $lengths_file
  set channel [open $lengths_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set total 0.0
  set counted 0
  foreach line [lrange $lines 1 end] {
    if {![regexp {^grt: \S+ ([0-9.]+) \d+} $line match length]} {
      utl::error FLW 964 "grt trial: unparsed line in $lengths_file: $line"
    }
    set total [expr {$total + $length}]
    incr counted
  }
  puts [format "GRT %s: %d nets, %d routed, %.0f um" $bus [llength $nets] $counted $total]
}
