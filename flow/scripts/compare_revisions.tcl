# Revision floorplan comparison

# Open each file in a database of its own, so that both revisions are loaded
# in one session
proc open_block {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no block in $path"
  }
  return [$chip getBlock]
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Digest of a block as category, name and value, coordinates in DBU
proc digest {block} {
  set items [dict create]
  foreach category {outline rows pins macros power tracks} {
    dict set items $category {}
  }

  # Outline
  dict set items outline dbu [$block getDefUnits]
  dict set items outline die [box_text [$block getDieArea]]
  dict set items outline core [box_text [$block getCoreArea]]
  dict set items outline row_count [llength [$block getRows]]

  # Rows in database order
  set index 0
  foreach row [$block getRows] {
    dict set items rows [format %04d $index] [list [$row getName] [[$row getSite] getName] \
      [$row getOrigin] [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    incr index
  }

  # Block pins, every box on every pin of a port
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
      }
    }
    if {[llength $shapes] == 0} {
      set shapes unplaced
    }
    dict set items pins [$bterm getName] [list [$bterm getIoType] {*}[lsort $shapes]]
  }

  # Macros
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set items macros [$inst getName] [list [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }

  # Special wiring: count, area and coordinate sum of the boxes per net and
  # layer. The coordinate sum catches a shape that moves but keeps its size.
  set power [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        set key "[$net getName] $layer"
        lassign [expr {[dict exists $power $key] ? [dict get $power $key] : {0 0 0}}] count area sum
        incr count
        incr area [expr {[$box getDX] * [$box getDY]}]
        incr sum [expr {[$box xMin] + [$box yMin] + [$box xMax] + [$box yMax]}]
        dict set power $key [list $count $area $sum]
      }
    }
  }
  foreach key [dict keys $power] {
    lassign [dict get $power $key] count area sum
    dict set items power $key "count $count area $area sum $sum"
  }

  # Routing tracks
  foreach grid [$block getTrackGrids] {
    set x [$grid getGridX]
    set y [$grid getGridY]
    dict set items tracks [[$grid getTechLayer] getName] \
      "x [llength $x] [lindex $x 0] [lindex $x end] y [llength $y] [lindex $y 0] [lindex $y end]"
  }
  return $items
}

proc write_digest {items path} {
  set channel [open $path w]
  dict for {category entries} $items {
    foreach name [lsort [dict keys $entries]] {
      puts $channel "$category {$name} [dict get $entries $name]"
    }
  }
  close $channel
}

# Test copy: one pin, macro or power shape of a database moved by one site
proc write_moved {source target kind} {
  set block [open_block $source]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set die [$block getDieArea]
  if {$kind eq "macro"} {
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
      }
    }
    if {[llength $names] == 0} {
      error "no macro in $source"
    }
    set inst [$block findInst [lindex [lsort $names] 0]]
    lassign [$inst getLocation] x y

    # Unfix the macro for the move, since a FIRM instance cannot be moved
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus $status
    puts "Moved macro [$inst getName] from ($x $y) to ([$inst getLocation])"
  } elseif {$kind eq "pin"} {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
        lappend names [$bterm getName]
      }
    }
    if {[llength $names] == 0} {
      error "no placed signal pin in $source"
    }
    set bterm [$block findBTerm [lindex [lsort $names] 0]]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set status [$pin getPlacementStatus]
    lassign [box_text $box] x0 y0 x1 y1

    # Slide along the pin's own edge, so the copy stays on the outline
    set dx 0
    set dy 0
    if {$y0 <= [$die yMin] || $y1 >= [$die yMax]} {
      set dx $step
    } else {
      set dy $step
    }

    # Replace the pin, since a pin box cannot be moved in place
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    $pin setPlacementStatus $status
    puts "Moved pin [$bterm getName] on [$layer getName] from ($x0 $y0) by ($dx $dy)"
  } elseif {$kind eq "strap"} {
    set nets {}
    foreach net [$block getNets] {
      if {[llength [$net getSWires]]} {
        lappend nets [$net getName]
      }
    }
    if {[llength $nets] == 0} {
      error "no special wiring in $source"
    }
    set net [$block findNet [lindex [lsort $nets] 0]]
    set swire [lindex [$net getSWires] 0]
    set box ""
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set box $shape
        break
      }
    }
    if {$box eq ""} {
      error "no wire shape on [$net getName]"
    }
    set layer [$box getTechLayer]
    set shape_type [$box getWireShapeType]
    lassign [box_text $box] x0 y0 x1 y1

    # Shift the shape along x, which keeps its size and count, so only the
    # coordinate sum can see it
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1 $shape_type
    puts "Moved a [$layer getName] shape of [$net getName] from ($x0 $y0) by ($step 0)"
  } else {
    error "MOVE_OBJECT must be pin, macro or strap, not $kind"
  }
  file mkdir [file dirname $target]
  odb::write_db [$block getDb] $target
  puts "Wrote $target"
}

proc compare {base_path final_path digest_dir} {
  puts "Reading base $base_path"
  set base [digest [open_block $base_path]]
  puts "Reading final $final_path"
  set final [digest [open_block $final_path]]
  if {$digest_dir ne ""} {
    file mkdir $digest_dir
    write_digest $base $digest_dir/base.txt
    write_digest $final $digest_dir/final.txt
    puts "Digests in $digest_dir"
  }
  puts "Coordinates in DBU, [dict get $base outline dbu] per um"

  set differences 0
  set empty {}
  dict for {category base_entries} $base {
    set final_entries [dict get $final $category]
    set names [lsort -unique [concat [dict keys $base_entries] [dict keys $final_entries]]]
    if {[dict size $base_entries] == 0 || [dict size $final_entries] == 0} {
      lappend empty $category
    }
    set differ 0
    foreach name $names {
      set base_value [expr {[dict exists $base_entries $name] ? [dict get $base_entries $name] : "missing"}]
      set final_value [expr {[dict exists $final_entries $name] ? [dict get $final_entries $name] : "missing"}]
      if {$base_value ne $final_value} {
        puts "DIFF $category $name: base {$base_value} final {$final_value}"
        incr differ
      }
    }
    if {$category eq "outline"} {
      dict for {name value} $base_entries {
        puts "  $name: $value"
      }
    }
    puts [format "%-8s %5d in base, %5d in final, %d differ" $category \
      [dict size $base_entries] [dict size $final_entries] $differ]
    incr differences $differ
  }

  # An empty category leaves nothing compared, so it cannot pass
  if {[llength $empty]} {
    error "nothing to compare in: $empty"
  }
  return $differences
}

# Exit 1 on a difference and 2 on an input that could not be read or
# compared, so that the caller can tell the two apart
set digest_dir [expr {[info exists ::env(DIGEST_DIR)] ? $::env(DIGEST_DIR) : ""}]
if {[catch {
  if {[info exists ::env(MOVE_OBJECT)]} {
    write_moved $::env(FINAL_ODB) $::env(MOVED_ODB) $::env(MOVE_OBJECT)
    exit 0
  }
  set differences [compare $::env(BASE_ODB) $::env(FINAL_ODB) $digest_dir]
} message]} {
  puts "ERROR $message"
  if {[info exists ::env(MOVE_OBJECT)]} {
    puts "compare revisions: no test copy written"
  } else {
    puts "compare revisions: FAIL (could not compare)"
  }
  exit 2
}

if {$differences} {
  puts "compare revisions: FAIL ($differences differences)"
  exit 1
}
puts "compare revisions: PASS"
