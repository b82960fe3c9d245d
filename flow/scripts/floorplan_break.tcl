# Floorplan check test copies

# Write a copy of a database with one fault that the floorplan check must
# catch: BREAK is flip_macro, move_macro, move_pin, raise_pin or raise_wire
set source $::env(BREAK_SOURCE)
set target $::env(BREAK_TARGET)
set fault $::env(BREAK)
read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set high_layer [$tech findRoutingLayer [expr {[$top_layer getRoutingLevel] + 1}]]

# The first macro by name that one of the patterns matches
proc first_macro {block patterns} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend names [$inst getName]
          break
        }
      }
    }
  }
  if {[llength $names] == 0} {
    error "no macro in the database"
  }
  return [$block findInst [lindex [lsort $names] 0]]
}

# Replace a pin's box, since a box cannot be moved in place
proc replace_pin {bterm layer x0 y0 x1 y1} {
  set pin [lindex [$bterm getBPins] 0]
  set status [$pin getPlacementStatus]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
}

if {$fault in {flip_macro move_macro}} {
  # Flip a macro that has a facing rule
  set patterns *
  if {$fault eq "flip_macro"} {
    set patterns {}
    foreach rule $::env(MACRO_FACING) {
      lappend patterns [lindex $rule 0]
    }
  }
  set inst [first_macro $block $patterns]
  set status [$inst getPlacementStatus]
  set before [$inst getOrient]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$fault eq "flip_macro"} {
    # Mirror about the y axis on the same footprint
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX R90 MYR90 MYR90 R90 R270 MXR90 MXR90 R270} $before]
    $inst setLocation $x $y
  } else {
    # Move towards the core's centre by one halo, into the rows' keep-out
    set dbu [$block getDefUnits]
    set box [$inst getBBox]
    set east [expr {[$box xMin] + [$box xMax] > [$core xMin] + [$core xMax]}]
    set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    set dx [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) * ($east ? -1 : 1)}]
    set dy [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) * ($north ? -1 : 1)}]
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
  $inst setPlacementStatus $status
  puts "Broke macro [$inst getName]: ($x $y) $before to ([$inst getLocation]) [$inst getOrient]"
} elseif {$fault in {move_pin raise_pin}} {
  set bterm [$block findBTerm $::env(BREAK_PIN)]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "no placed pin $::env(BREAK_PIN)"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set before [$layer getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$fault eq "raise_pin"} {
    set layer $high_layer
  } elseif {$y0 <= [$die yMin] || $y1 >= [$die yMax]} {
    # Mirror onto the opposite edge
    lassign [list [expr {[$die yMin] + [$die yMax] - $y1}] [expr {[$die yMin] + [$die yMax] - $y0}]] y0 y1
  } else {
    lassign [list [expr {[$die xMin] + [$die xMax] - $x1}] [expr {[$die xMin] + [$die xMax] - $x0}]] x0 x1
  }
  replace_pin $bterm $layer $x0 $y0 $x1 $y1
  puts "Broke pin [$bterm getName]: $before to [$layer getName] ($x0 $y0 $x1 $y1)"
} elseif {$fault eq "raise_wire"} {
  # Give the first routed signal net one segment above the top layer
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]]} {
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "no routed signal net"
  }
  set net [$block findNet [lindex [lsort $names] 0]]
  set box [[lindex [$net getITerms] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $high_layer ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 4 * [$high_layer getWidth]}] $y
  $encoder end
  puts "Broke net [$net getName]: a segment on [$high_layer getName]"
} else {
  error "unknown fault $fault"
}

file mkdir [file dirname $target]
write_db $target
