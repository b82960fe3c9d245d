# Floorplan and scan checks

set odb_file [file join $::env(RESULTS_DIR) $::env(ODB)]
set stage [file rootname [file tail $odb_file]]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

puts "Checking [file tail $odb_file] of $::env(DESIGN_NAME) $::env(FLOW_VARIANT)"

# Routing layers
set expected_layer [dict get {foe_part M6 foe_top M7} $::env(DESIGN_NAME)]
check routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $expected_layer}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), expected $expected_layer"
set top_level [[[ord::get_db_tech] findLayer $expected_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $expected_layer [lrange $high_pins 0 4]"

# Signal wires of a routed database
if {$stage in {5_route 6_final}} {
  set decoder [odb::dbWireDecoder]
  set wired 0
  set high_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
          lappend high_nets [$net getName]
          break
        }
      }
    }
  }
  check wire_layers [expr {$wired > 0 && [llength $high_nets] == 0}] \
    "$wired routed signal nets, [llength $high_nets] with wires above $expected_layer [lrange $high_nets 0 4]"
}

# Utilization over the core less the macros
source $::env(FLOW_SCRIPTS)/cell_counts.tcl
set counts [count_cells $block]
set cell_area [dict get $counts cell_area]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - [dict get $counts macro_area]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
# Judge the target at every stage. The outline is sized for the routed cells
# with the tree and its hold buffers, so a placed database falls short, and
# that miss passes only while signoff/pending lists it (key placed-utilization)
if {$::env(UTILIZATION_TARGET) eq ""} {
  puts [format "INFO utilization: %.2f%%, no target at this level" $utilization]
} else {
  set detail [format "%.2f%% at %s for a target of %s%% +- 1 (cells %.1f um2, free core %.1f um2)" \
    $utilization $stage $::env(UTILIZATION_TARGET) $cell_area $free_area]
  set met [expr {abs($utilization - $::env(UTILIZATION_TARGET)) <= 1.0}]
  if {$stage in {5_1_grt 5_route 6_final}} {
    check utilization $met $detail
  } elseif {![info exists ::env(PENDING_FILE)] || ![file readable $::env(PENDING_FILE)]} {
    check utilization 0 "$detail, and no readable pending list (PENDING_FILE)"
  } else {
    set handle [open $::env(PENDING_FILE)]
    set listed [regexp -line {^placed-utilization\s} [read $handle]]
    close $handle
    if {!$listed} {
      check utilization $met $detail
    } elseif {$met} {
      check utilization 0 "$detail is met, so the placed-utilization row of $::env(PENDING_FILE) is stale"
    } else {
      puts "MISS utilization: $detail, listed in $::env(PENDING_FILE) as placed-utilization"
    }
  }
}

# SLVT share of logic, flops and buffers
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {[info exists ::env(SLVT_SHARE_MAX)] && [string is double -strict $::env(SLVT_SHARE_MAX)]} {
  check slvt_share [expr {$cells > 0 && $slvt_share <= $::env(SLVT_SHARE_MAX)}] \
    [format "%.1f%% (%d of %d cells), at most %s%%" $slvt_share $slvt $cells $::env(SLVT_SHARE_MAX)]
} else {
  check slvt_share 0 "no limit given (SLVT_SHARE_MAX)"
}

# Keep-outs: no row within a macro's halo, no row too short for a tap
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set min_row [expr {round($::env(TAP_ROW_MIN_WIDTH) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intrusions 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_row} {
    incr short_rows
  }
  foreach inst $macros {
    set keepout [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$box xMax] > [$keepout xMin] - $halo_x &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$box yMax] > [$keepout yMin] - $halo_y} {
      incr intrusions
    }
  }
}
check keepout [expr {[llength $macros] > 0 && $intrusions == 0}] \
  "[llength $macros] macros, $intrusions rows inside a halo of [um $halo_x] x [um $halo_y] um"
check row_width [expr {$short_rows == 0}] "$short_rows rows shorter than $::env(TAP_ROW_MIN_WIDTH) um"

# Pin sides: each port on its edge, within its span of that edge
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return [list north [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]]
  } elseif {[$box xMin] <= [$die xMin]} {
    return [list west [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]]
  }
  return {inside 0}
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "[$bterm getName] (unplaced)"
    continue
  }
  lassign [pin_side $bterm] side position
  foreach rule $::env(PIN_SIDES) {
    lassign $rule pattern expected from to
    if {[string match $pattern [$bterm getName]]} {
      if {$from eq ""} {
        set from 0
        set to 1
      }
      if {$side ne $expected || $position < $from || $position > $to} {
        lappend misplaced "[$bterm getName] ($side [format %.3f $position])"
      }
      incr checked
      break
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] \
  "$checked ports checked, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# Sample bus bit order, west to east on each edge
foreach bus {smp_in smp_out} {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$bus\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend positions [list $bit [[lindex [$bterm getBPins] 0] getBBox]]
    }
  }
  set positions [lsort -integer -index 0 $positions]
  set reversed 0
  set previous ""
  foreach position $positions {
    set x [[lindex $position 1] xCenter]
    if {$previous ne "" && $x <= $previous} {
      incr reversed
    }
    set previous $x
  }
  check ${bus}_order [expr {[llength $positions] > 0 && $reversed == 0}] \
    "[llength $positions] bits, $reversed out of west-to-east order"
}

# Macro orientation: the side that the signal pins face
proc pin_facing {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set outline [$inst getBBox]
  set centre [expr {([$outline xMin] + [$outline xMax]) / 2.0}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}

foreach rule $::env(MACRO_FACING) {
  lassign $rule pattern expected
  set matched 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      set facing [pin_facing $inst]
      check "macro_facing [$inst getName]" [expr {$facing eq $expected}] \
        "pins face $facing ([$inst getOrient]), expected $expected"
      incr matched
    }
  }
  check "macro_facing $pattern" [expr {$matched > 0}] "$matched macros match"
}

# Scan: every flop a scan flop, every scan flop on one of the chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set flops $inst 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {[llength $plain] == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, [llength $plain] other flops [lrange $plain 0 4]"

# Follow a scan net through repair buffers to the next SI pin or scan output
proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list end [$bterm getName]]
    }
  }
  if {$depth > 20} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([regexp {^(BUF|HB)} $master] || [string match scan_out_inverter* [$inst getName]])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [expr {$::env(SCAN_IN_FIRST) + $chain}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    set found [next_in_chain $net 0]
    if {[llength $found] == 0} {
      break
    }
    lassign $found kind object
    if {$kind eq "end"} {
      set end $object
      break
    }
    if {![dict exists $flops $object] || [dict get $flops $object]} {
      break
    }
    dict set flops $object 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$port\]"} {
    lappend broken "scan_in\[$port\]"
  }
  lappend lengths $length
}
set on_chains [tcl::mathop::+ {*}$lengths]
check scan_chains [expr {[llength $broken] == 0}] \
  "$::env(SCAN_CHAINS) chains from scan_in\[$::env(SCAN_IN_FIRST)\], lengths $lengths, broken: [llength $broken] $broken"
check scan_coverage [expr {$on_chains == [dict size $flops]}] \
  "$on_chains of [dict size $flops] scan flops on a chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan_balance [expr {$spread <= 1}] "chain lengths differ by $spread"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
