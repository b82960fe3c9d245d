# Post-route timing ECO, one round: read a routed database, repair it and
# route it again, and write the result. ECO_INPUT and ECO_OUTPUT name the
# two (5_route and 5_eco unless set). The Makefile runs ECO_ROUNDS rounds,
# each in a session of its own on the database of the one before.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set stage_start [clock seconds]
set part_start $stage_start
set input [expr {[env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_route"}]
set output [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "5_eco"}]
if {$input eq $output} {
  utl::error FLW 987 "route eco: input and output are both $input"
}
# A round runs in up to ECO_ATTEMPTS attempts (the Makefile's). The first
# repairs, places and routes, and writes ${output}-preroute.odb before the
# router starts; one that the router stops on a pin without access point
# (route_eco_finish.tcl) names the pin's net and leaves
# ${output}_restart, and the next attempt reads ${output}-preroute.odb,
# takes the wiring off every named net and routes again.
set attempt [expr {[env_var_exists_and_non_empty ECO_ATTEMPT] ? $::env(ECO_ATTEMPT) : 1}]
set preroute ${output}-preroute
set noaccess $results/${output}_noaccess.txt
file delete $results/${output}_restart
if {$attempt == 1} {
  file delete $results/$preroute.odb $noaccess
} elseif {![file readable $results/$preroute.odb] || ![file readable $noaccess]} {
  utl::error FLW 968 "route eco: attempt $attempt of $output has no $preroute.odb or no ${output}_noaccess.txt"
}
puts "route eco: from $input.odb to $output.odb, attempt $attempt"

# Print the time of each part
proc lap {part} {
  global part_start
  set now [clock seconds]
  puts "route eco: $part took [expr {$now - $part_start}] s"
  set part_start $now
}

# Check the inputs
foreach path [list $results/$input.odb $results/$input.sdc $::env(CONSTRAINTS_SDC) $::env(RCX_RULES) \
    $::env(LAYER_PARASITICS_FILE) $::env(FLOW_SCRIPTS)/final_rc.tcl $::env(FLOW_SCRIPTS)/pre_grt.tcl \
    $::env(FLOW_SCRIPTS)/eco_clock.tcl $::env(FLOW_SCRIPTS)/route_eco_finish.tcl $::env(FLOW_SCRIPTS)/strap_nets.py] {
  if {![file readable $path]} {
    utl::error FLW 971 "route eco: missing input $path"
  }
}
if {![env_var_exists_and_non_empty FILL_CELLS]} {
  utl::error FLW 972 "route eco: FILL_CELLS is not set"
}
file delete $results/$output.odb $results/$output.sdc $results/$output-failed.odb

# Load both corners
load_design [expr {$attempt == 1 ? $input : $preroute}].odb $input.sdc
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_SCRIPTS)/final_rc.tcl
set scenes [sta::scenes]
if {![llength $scenes]} {
  utl::error FLW 973 "route eco: no timing corner"
}
lap "load"

# Extract a written database in a session of its own, and read the result
# at every corner. Extraction rewrites the wires in memory, and the router
# afterwards saw thousands of violations and broken nets on an unchanged
# design (DRT-0206), so this session never extracts. The child takes the
# via resistances of the layer setup.
set cut_resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    lappend cut_resistances [$layer getName] [$layer getResistance]
  }
}
proc extract {odb name} {
  global objects scenes cut_resistances output
  set spef $objects/${output}_$name.spef
  set script $objects/${output}_extract_$name.tcl
  file delete $spef
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "foreach {layer ohms} [list $cut_resistances] {\[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms}"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  set log $objects/${output}_extract_$name.log
  if {[catch {exec $::env(OPENROAD_EXE) -no_splash -no_init -exit -threads $::env(NUM_CORES) $script >& $log}]
      || ![file exists $spef]} {
    utl::error FLW 970 "route eco: extraction of $odb failed, see $log"
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  # Read the constraints again on the extraction. The port delays count
  # from the register whose clock arrival is nearest the mean, chosen when
  # the constraints are read, and sign-off chooses it on the extraction:
  # read before the extraction, run r22's final top counted from another
  # register, and its ECO read hold +2.33 ps at FF on cfg_data[17] where
  # sign-off read -3.87 ps.
  read_sdc $::env(CONSTRAINTS_SDC)
}

# Count the rows of a slew and capacitance violator report
proc count_violators {text} {
  set counts [dict create slew 0 cap 0]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max slew$} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance$} $line]} {
      set section cap
    } elseif {[regexp {^\s*$|^Pin\s+Limit\s+(Slew|Cap)\s+Slack$|^-+$} $line]} {
      continue
    } elseif {$section ne "" && [regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line]} {
      dict incr counts $section
    } else {
      utl::error FLW 974 "route eco: unparsed line in the violator report: $line"
    }
  }
  return $counts
}

# Report worst slacks and limit violators at every corner
proc figures {label} {
  global scenes
  set figures [dict create]
  set line "route eco: $label:"
  foreach check {setup hold} flag {-max -min} {
    foreach scene $scenes {
      set slack [sta::worst_slack $flag -scene $scene]
      if {![string is double -strict $slack]} {
        utl::error FLW 975 "route eco: no $check slack at $scene: $slack"
      }
      dict set figures $check $scene $slack
      append line [format " %s %s %+.2f ps," $check $scene $slack]
    }
  }
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set counts [count_violators $text]
  if {[dict get $counts slew] != [sta::max_slew_violation_count]
      || [dict get $counts cap] != [sta::max_capacitance_violation_count]} {
    utl::error FLW 976 "route eco: violator report gives $counts, the timer\
      [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance"
  }
  dict set figures slew [dict get $counts slew]
  dict set figures cap [dict get $counts cap]
  dict set figures text $text
  puts "$line [dict get $counts slew] max slew and [dict get $counts cap] max capacitance violators"
  return $figures
}

# List what violates at zero margin
proc violations {figures} {
  set found {}
  foreach check {setup hold} {
    dict for {scene slack} [dict get $figures $check] {
      if {$slack < 0} {
        lappend found [format "%s %+.2f ps at %s" $check $slack $scene]
      }
    }
  }
  foreach kind {slew cap} name {{max slew} {max capacitance}} {
    if {[dict get $figures $kind]} {
      lappend found "[dict get $figures $kind] $name violators"
    }
  }
  return $found
}

# Keep the failed database for a look, then stop
proc fail {id message} {
  global results output
  orfs_write_db $results/$output-failed.odb
  utl::error FLW $id "route eco: $message"
}

# A later attempt: take the wiring off the named nets and route
if {$attempt > 1} {
  set channel [open $noaccess]
  set names [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 969 "route eco: no net $name of ${output}_noaccess.txt in $preroute.odb"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route eco: wiring taken off $name, which had a pin without access point"
  }
  lap "unroute"
  source $::env(FLOW_SCRIPTS)/route_eco_finish.tcl
  exit
}

extract $results/$input.odb before
lap "extraction before"
set before [figures before]
set antennas [check_antennas -report_file $reports/${output}_antennas_before.log]
puts "route eco: before: $antennas antenna violations"
lap "figures before"

# Find the clock nets to repair
set clock_findings [eco_clock_findings]
lap "clock findings"

# Pass a clean database through
set found [violations $before]
lassign $clock_findings branches pins
if {[llength $branches]} {
  lappend found "[llength $branches] clock branch nets over the wire limit"
}
if {[llength $pins]} {
  lappend found "[llength $pins] clock pins over the slew limit"
}
if {![llength $found]} {
  puts "route eco: nothing violates, $input.odb passes through unchanged"
  file copy -force $results/$input.odb $results/$output.odb
  file copy -force $results/$input.sdc $results/$output.sdc
  file copy -force $reports/${input}_drc.rpt $reports/${output}_drc.rpt
  puts "route eco: done in [expr {[clock seconds] - $stage_start}] s"
  exit
}
puts "route eco: to repair: [join $found {, }]"

# Record each cell's master and each net's pins, so that the changes can be
# found after repair and placement
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
source $::env(FLOW_SCRIPTS)/pre_grt.tcl
global_route -start_incremental

# Estimate the nets that repair changes from their Steiner trees, and keep
# the extracted parasitics on every other net. Without a source, repair
# sees no wire on a new net, and repair_design on a routed database was
# seen to run away in memory.
est::set_parasitics_src placement

# Repair the clock nets first, so that the timing repairs see their new
# arrivals
eco_clock_repair $clock_findings
lap "clock repair"

# Repair slew and capacitance
set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 20}]
set cap_margin [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 20}]
set footprint {}
if {[env_var_equals MATCH_CELL_FOOTPRINT 1]} {
  set footprint -match_cell_footprint
}
# Only where the extraction shows a violator: with none, the repair to the
# margin only adds cells for the router to place and route (in run r21's
# final top, a round that a hold miss had started buffered 16 nets within
# the margin)
if {[dict get $before slew] || [dict get $before cap]} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$footprint -verbose
} else {
  puts "route eco: no slew or capacitance violator, no repair_design"
}
lap "repair design"

# Repair hold, then setup. Setup repair keeps every buffer: removing one
# makes the incremental global router merge the routes of its two nets,
# and it stopped with GRT-0703 where one of them was a net that hold repair
# had just made.
#
# Hold is repaired at the endpoints that miss it on the extraction, to the
# flow's margin there: each such endpoint gets a minimum delay of
# HOLD_SLACK_MARGIN for the repair, which then repairs to zero. The margin
# covers the estimate of a new hold buffer, which read 27.1 ps where the
# extraction gave 14.4 ps (run r17). Repaired to the margin at every
# endpoint, run r21's final top added 371 hold buffers for one endpoint at
# -3.26 ps. The minimum delay holds the endpoint's own hold check with its
# clock arrival, uncertainty and library hold time, moved by the margin
# (on run r23's base top it moved u_part1/smp_in[3] by 12.00 ps at SS and
# FF and left u_part1/smp_in[236], on the same partition clock pin,
# unchanged). An extra hold uncertainty on the endpoint's clock pin, used
# before, moved every input of a partition or macro on that one pin: on
# run r22's base top it took 483 cells for a few misses.
#
# A round that repairs hold also takes the endpoints within ECO_HOLD_NEAR ps
# of missing it: the route of the repair moves its neighbours. On run r23's
# base top, round 1 repaired u_weight_table/u_funnel/coarse_q[114] and [120]
# (-0.08 and -4.98 ps at FF), and their neighbour coarse_q[116], at +0.29 ps
# before the round, read -0.10 ps after it, so a second round of 47 minutes
# (a whole-die route for 2 cells) ran for it. On that extraction 6 endpoints
# lie under 2 ps, 3 of them under 0 (probe on run r23's 5_route.odb).
set hold_near [expr {[env_var_exists_and_non_empty ECO_HOLD_NEAR] ? $::env(ECO_HOLD_NEAR) : 0}]
proc hold_violators {limit} {
  set pins [dict create]
  foreach scene [sta::scenes] {
    foreach end [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $limit] {
      dict set pins [get_full_name [$end pin]] [$end pin]
    }
  }
  return [dict values $pins]
}
proc pin_hold_slack {pin} {
  set slack ""
  foreach scene [sta::scenes] {
    foreach end [find_timing_paths -path_delay min -corner $scene -to $pin] {
      set value [expr {[$end slack] * 1e12}]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  if {$slack eq ""} {
    utl::error FLW 988 "route eco: no hold path to [get_full_name $pin]"
  }
  return $slack
}
set hold_pins [hold_violators 0]
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {![llength $hold_pins]} {
  # A round that setup, slew or a clock started: hold buffers for the
  # margin alone only add cells to route (run r22's final top, at hold
  # +4.39 ps at FF, added 84 of them)
  puts "route eco: no endpoint misses hold, no hold repair"
} else {
  set missing [llength $hold_pins]
  if {$hold_near > 0} {
    set hold_pins [hold_violators $hold_near]
  }
  puts "route eco: $missing endpoints miss hold, [llength $hold_pins] are under $hold_near ps, repaired to $hold_margin ps there"
  set slacks [dict create]
  foreach pin $hold_pins {
    dict set slacks [get_full_name $pin] [pin_hold_slack $pin]
  }
  foreach pin $hold_pins {
    set_min_delay $hold_margin -to $pin
  }
  # Each endpoint moves by the margin, and by nothing else
  foreach pin $hold_pins {
    set name [get_full_name $pin]
    set slack [dict get $slacks $name]
    set check [pin_hold_slack $pin]
    if {abs($check - ($slack - $hold_margin)) > 0.01} {
      utl::error FLW 989 "route eco: the minimum delay moved $name from $slack to $check ps, not by $hold_margin ps"
    }
    puts [format "route eco:   %s %+.2f ps" $name $slack]
  }
  set ::env(HOLD_SLACK_MARGIN) 0
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  unset_path_exceptions -to $hold_pins
  foreach pin $hold_pins {
    set check [pin_hold_slack $pin]
    if {$check < $hold_margin - 0.01} {
      puts [format "route eco:   %s at %+.2f ps after the repair, under the margin" [get_full_name $pin] $check]
    }
  }
}
lap "repair hold"

# Aim the setup repair above zero by the level's ECO margin, since the
# estimate of the nets that the ECO reroutes reads better than their
# extraction
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}
repair_timing_helper -setup -skip_buffer_removal
lap "repair setup"

# Count the cells that repair added, resized and removed
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "route eco: $added cells added, $resized resized, $removed removed"

# Legalize only the new and resized cells
set pad [expr {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] ? \
  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $pad -right $pad
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
lap "placement"

# Take the wiring off every net whose pins changed or moved
set pins_after [net_pins]
set unrouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "route eco: wiring taken off $unrouted nets"

# Take the wiring off the nets that meet a cell pin on its own M2 shape
# outside the gcell of the pin's preferred access point. The router takes
# such a pin into a work unit where that wiring ends, and stops with
# DRT-1231 when none of the pin's access points lies in the unit: run r27's
# final top stopped so on u_tap_input/beat_data_q[337] SE, whose net met the
# SE strap on M2 across a unit's edge, 1 um from the pin's access point.
set strap_file $objects/${output}_strap_nets.txt
set strap_log $objects/${output}_strap_nets.log
file delete $strap_file
if {[catch {exec $::env(OPENROAD_EXE) -python -no_splash -no_init -exit $::env(FLOW_SCRIPTS)/strap_nets.py \
      $results/$input.odb $strap_file >& $strap_log}] || ![file readable $strap_file]} {
  utl::error FLW 995 "route eco: no list of the nets on pin straps of $input.odb, see $strap_log"
}
set channel [open $strap_file]
set strap_nets [split [string trim [read $channel]] \n]
close $channel
set strapped 0
set gone 0
foreach name $strap_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr strapped
  }
}
puts "route eco: wiring taken off $strapped nets on pin straps ($gone of the list no longer exist)"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# Guide the nets that global routing left without guides. The incremental
# router skips a new net whose pins share one gcell, and the detailed
# router then leaves it open (ODB-0232). Each gets the gcells under its
# pins on M1 to M3 and any higher pin layer, paired as the router pairs a
# local net's guides.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines low high} {
  set first 0
  set last [expr {[llength $lines] - 1}]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $low} {
      set first $i
    }
    if {[lindex $lines $i] < $high} {
      set last $i
    }
  }
  set end [expr {$last + 1 < [llength $lines] ? [lindex $lines [expr {$last + 1}]] : $high}]
  return [list [lindex $lines $first] [expr {max($end, $high)}]]
}
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set boxes {}
  set top 3
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lappend boxes [$term getBBox]
  }
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set top [expr {max($top, [$layer getRoutingLevel] + 1)}]
        }
      }
    }
  }
  set top [expr {min($top, $max_level)}]
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lassign [gcell_span $grid_x $x_low $x_high] x1 x2
  lassign [gcell_span $grid_y $y_low $y_high] y1 y2
  set rect [odb::new_Rect $x1 $y1 $x2 $y2]
  for {set level 1} {$level < $top} {incr level} {
    set lower [$tech findRoutingLayer $level]
    set upper [$tech findRoutingLayer [expr {$level + 1}]]
    set guide [odb::dbGuide_create $net $lower $upper $rect 0]
    if {$level == 1} {
      $guide setIsConnectedToTerm 1
    }
    odb::dbGuide_create $net $upper $lower $rect 0
  }
  puts "route eco: guided [$net getName] on M1 to [[$tech findRoutingLayer $top] getName]"
  incr guided
}
puts "route eco: $guided nets guided by the stage"
lap "global route"

# Write the database that the router starts from, for a later attempt
orfs_write_db $results/$preroute.odb
lap "write"
source $::env(FLOW_SCRIPTS)/route_eco_finish.tcl
