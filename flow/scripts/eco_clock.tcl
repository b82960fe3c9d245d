# Clock repair of the post-route ECO

# Limits, in ps at the slow corner. A clock pin's slew is held to the
# specification's limit at typical, which the slow corner only exceeds. A
# branch net of the tree (every load a clock buffer) whose wire takes more
# than the branch limit was routed round a detour that the tree builder
# could not see.
set eco_clock_slew_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 60}]
set eco_clock_wire_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_WIRE] ? $::env(ECO_CLOCK_WIRE) : 35}]
set eco_clock_window [expr {[env_var_exists_and_non_empty ECO_CLOCK_WINDOW] ? $::env(ECO_CLOCK_WINDOW) : 30}]

# Output pin of a net's one driving instance, or NULL
proc eco_clock_driver {net} {
  set found NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$found ne "NULL"} {
        return NULL
      }
      set found $iterm
    }
  }
  return $found
}

# Liberty kind of an instance: buffer, inverter, register or other
proc eco_clock_kind {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return other
  }
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[string match ICG* [$master getName]]} {
    return other
  }
  if {[dict exists $::eco_clock_registers $inst]} {
    return register
  }
  return other
}

proc eco_clock_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_clock_distance {a b} {
  lassign [eco_clock_centre $a] ax ay
  lassign [eco_clock_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Source of a clock net above its buffers, with the count of inverters on
# the way, so that only nets of one clock and phase are mixed
proc eco_clock_root {net} {
  set inverters 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return "[[lindex [$net getBTerms] 0] getName]/$inverters"
      }
      return "[$net getName]/$inverters"
    }
    set inst [$driver getInst]
    set kind [eco_clock_kind $inst]
    if {$kind ni {buffer inverter}} {
      return "[$driver getName]/$inverters"
    }
    if {$kind eq "inverter"} {
      incr inverters
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return "[$driver getName]/$inverters"
    }
    set net [$input getNet]
  }
  return "[$net getName]/$inverters"
}

proc eco_clock_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Find the clock nets to repair: branch nets with a long wire, and register
# clock pins over the slew limit
proc eco_clock_findings {} {
  global eco_clock_slew_limit eco_clock_wire_limit
  set ::eco_clock_registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::eco_clock_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  set branches {}
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL" || [eco_clock_kind [$driver getInst]] ne "buffer"} {
      continue
    }
    set start [eco_clock_arrival $driver]
    set loads 0
    set buffers 0
    set wire 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      incr loads
      set kind [eco_clock_kind [$iterm getInst]]
      if {$kind in {buffer inverter}} {
        incr buffers
      }
      set wire [expr {max($wire, [eco_clock_arrival $iterm] - $start)}]
      if {$kind eq "register"} {
        set slew [get_property [get_pins [$iterm getName]] slew_max_rise]
        if {$slew > $eco_clock_slew_limit} {
          lappend pins $iterm
          puts [format "route eco: clock pin %s slew %.1f ps over %s ps" [$iterm getName] $slew $eco_clock_slew_limit]
        }
      }
    }
    if {$loads >= 4 && $buffers == $loads && $wire > $eco_clock_wire_limit} {
      lappend branches $net
      puts [format "route eco: clock branch %s wire %.1f ps over %s ps, %d loads" [$net getName] $wire \
        $eco_clock_wire_limit $loads]
    }
  }
  return [list $branches $pins]
}

# Split a branch net in two along its longer side, with a copy of its
# driver beside it for the second half
proc eco_clock_split {net} {
  set block [ord::get_db_block]
  set driver [eco_clock_driver $net]
  set inst [$driver getInst]
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [eco_clock_centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  set half [expr {[llength $loads] / 2}]

  # Copy the driver
  set name "[$inst getName]_split"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  lassign [$inst getLocation] x y
  $copy setOrient [$inst getOrient]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $split_net

  # Move the second half of the loads
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "route eco: split [$net getName], [expr {[llength $loads] - $half}] of [llength $loads] loads onto $name"
}

# Move a register to the nearest leaf net of the same clock and phase whose
# driver switches within the window of its own
proc eco_clock_rehang {pin leaves} {
  global eco_clock_window
  set net [$pin getNet]
  set root [eco_clock_root $net]
  set start [eco_clock_arrival [eco_clock_driver $net]]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf other other_root other_driver other_start
    if {$other eq $net || $other_root ne $root || abs($other_start - $start) > $eco_clock_window} {
      continue
    }
    set distance [eco_clock_distance [$pin getInst] [$other_driver getInst]]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 986 "route eco: no leaf of [$net getName]'s clock within $eco_clock_window ps for [$pin getName]"
    return
  }
  $pin disconnect
  $pin connect $best
  puts [format "route eco: moved %s from %s to %s, %.1f um from its driver" [$pin getName] [$net getName] \
    [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}]]
}

# Repair what eco_clock_findings found
proc eco_clock_repair {findings} {
  lassign $findings branches pins
  if {[llength $pins]} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
      }
      set driver [eco_clock_driver $net]
      if {$driver eq "NULL" || [eco_clock_kind [$driver getInst]] ne "buffer"} {
        continue
      }
      set registers 0
      foreach iterm [$net getITerms] {
        if {[eco_clock_kind [$iterm getInst]] eq "register"} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves [list $net [eco_clock_root $net] $driver [eco_clock_arrival $driver]]
      }
    }
    foreach pin $pins {
      eco_clock_rehang $pin $leaves
    }
  }
  foreach net $branches {
    eco_clock_split $net
  }
}
