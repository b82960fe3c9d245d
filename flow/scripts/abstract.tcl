# Partition abstract views

# Write the timing view of the one corner loaded, from the flow SDC without
# its driving cells: write_timing_model would count a driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 931 "abstract: load one corner, not $view_corner"
}

# Copy the SDC without set_driving_cell
set channel [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set sdc_file $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set channel [open $sdc_file w]
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel
puts "abstract: $dropped set_driving_cell commands left out"

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
# A tag in the views' names, so that the placed partition's early views
# stand beside the routed ones. ABSTRACT_LEF says what the slow session does
# with the LEF: write it, or check that it comes out the same as the one
# written before.
set tag [expr {[env_var_exists_and_non_empty ABSTRACT_TAG] ? $::env(ABSTRACT_TAG) : ""}]
set lef_mode [expr {[env_var_exists_and_non_empty ABSTRACT_LEF] ? $::env(ABSTRACT_LEF) : "write"}]
if {$lef_mode ni {write check}} {
  utl::error FLW 934 "abstract: ABSTRACT_LEF is $lef_mode, not write or check"
}
set routed [expr {$stage eq "6_final"}]
set ::clock_tree_built [expr {$stage in {4_cts 5_1_grt 5_route 6_final}}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $sdc_file
source $::env(LAYER_PARASITICS_FILE)

# Read the extracted parasitics of a routed stage, and estimate them before
if {$routed} {
  set spef_file $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef_file]} {
    utl::error FLW 932 "abstract: no $spef_file"
  }
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Leave OCV to the level that reads the view, keeping the macros' own derate
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

# The view counts no source latency
set_clock_latency -source 0 [all_clocks]
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)${tag}_$view_corner.lib
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)${tag}_$view_corner $lib_file

# Hold guard band on every input's hold check
# write_timing_model leaves the derates out, so a hold arc of the view lacks
# the 5% late derate on the partition's own clock tree and the 5% early
# derate on the path from the pin to its register, which flat timing counts.
# In run r18, flat timing read u_part0/cfg_wdata[7] at -1.1 ps at FF where
# the top's sign-off on the views read +13.0 ps: a gap of 14.1 ps, 5% of
# about 280 ps of tree and input path (the fast view's longest tree path is
# 190 ps, and that input's path 73 ps). Each view adds 5% of its corner's
# longest tree path (299, 227 and 190 ps at slow, typical and fast) and of
# up to 150, 120 and 100 ps of input path, rounded up, to the hold checks,
# so that the top repairs and signs off hold on the partition's inputs with
# that OCV counted. The setup checks are left as written: the partition's
# input budgets leave them far from the limit in flat timing.
set hold_guard [dict create slow 23 typical 18 fast 15]
if {![dict exists $hold_guard $view_corner]} {
  utl::error FLW 937 "abstract: no hold guard band for corner $view_corner"
}
set guard [dict get $hold_guard $view_corner]
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set output {}
set in_hold 0
set guarded 0
foreach line $lines {
  if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    set in_hold [expr {$type in {hold_rising hold_falling}}]
  } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set in_hold 0
  }
  if {$in_hold && [regexp {^(\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\)\s*;\s*)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + $guard}]]$tail"
    incr guarded
  } elseif {$in_hold && [regexp {^\s*values\s*\(} $line]} {
    utl::error FLW 938 "abstract: a hold check that is not one value in $lib_file: $line"
  }
  lappend output $line
}
if {$guarded == 0} {
  utl::error FLW 939 "abstract: no hold check found in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract: $guard ps hold guard band added to $guarded hold check values of $lib_file"

# Write the LEF once, from the slow session, or write it aside and compare
if {$view_corner eq "slow"} {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  if {$lef_mode eq "check"} {
    set lef_file $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${stage}.lef
  }
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Cut the signal pins out of the whole-layer obstructions, since the writer
  # covers them too and the top could not reach them. Each hole is two
  # pitches wider than its pin on each side, because with USEMINSPACING OBS
  # OFF in the technology LEF the router spaces a wire on the pin from the
  # obstruction by the wide-metal rule (72 nm on M5). It is four pitches
  # longer along the layer, so that a wire ending on the pin keeps clear of
  # the end-of-line keep-out.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        set along_x [expr {[$layer getDirection] eq "HORIZONTAL" ? 4 * $pitch : 2 * $pitch}]
        set along_y [expr {[$layer getDirection] eq "VERTICAL" ? 4 * $pitch : 2 * $pitch}]
        dict lappend holes [$layer getName] [list [expr {[$box xMin] - $along_x}] [expr {[$box yMin] - $along_y}] \
          [expr {[$box xMax] + $along_x}] [expr {[$box yMax] + $along_y}]]
      }
    }
  }

  # Subtract each hole from every rectangle that it overlaps
  proc subtract {rects hole} {
    lassign $hole hx1 hy1 hx2 hy2
    set pieces {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        lappend pieces $rect
        continue
      }
      if {$hx1 > $x1} {
        lappend pieces [list $x1 $y1 $hx1 $y2]
      }
      if {$hx2 < $x2} {
        lappend pieces [list $hx2 $y1 $x2 $y2]
      }
      set cx1 [expr {max($x1, $hx1)}]
      set cx2 [expr {min($x2, $hx2)}]
      if {$hy1 > $y1} {
        lappend pieces [list $cx1 $y1 $cx2 $hy1]
      }
      if {$hy2 < $y2} {
        lappend pieces [list $cx1 $hy2 $cx2 $y2]
      }
    }
    return $pieces
  }

  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  # The obstructions cover the whole die on every routing layer up to the
  # partition's top layer, with the pins cut out, so that the abstract is
  # the same from any stage after the grid and the top can be built before
  # the partition is routed
  set die [$block getDieArea]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set tech [ord::get_db_tech]
  set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set obstructions {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_layer} {
      continue
    }
    set name [$layer getName]
    set rects [list $die_rect]
    foreach hole [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}] {
      set rects [subtract $rects $hole]
    }
    lappend obstructions "    LAYER $name ;"
    foreach rect $rects {
      lappend obstructions [format "     RECT %s ;" [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}] " "]]
    }
  }

  # Put them in place of the writer's
  set output {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      lappend output $line {*}$obstructions
      continue
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs} {
      continue
    }
    lappend output $line
  }
  if {[llength $obstructions] == 0 || [lsearch -regexp $output {^\s*OBS\s*$}] < 0} {
    utl::error FLW 933 "abstract: no obstructions written to $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "abstract: whole-die obstructions on M1 to $::env(MAX_ROUTING_LAYER), pins cut out on [join [dict keys $holes] {, }]"
}
if {$view_corner eq "slow" && $lef_mode eq "check"} {
  set written $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  if {![file readable $written]} {
    utl::error FLW 935 "abstract: no $written to compare with"
  }
  set channels [list [open $written] [open $lef_file]]
  lassign [lmap channel $channels {read $channel}] old_text new_text
  foreach channel $channels {
    close $channel
  }
  if {$old_text ne $new_text} {
    utl::error FLW 936 "abstract: the LEF from $stage ($lef_file) differs from $written"
  }
  puts "abstract: the LEF from $stage is the same as $written"
}
