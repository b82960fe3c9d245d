# Pin access probe

# Compare each routed pin's stored preferred access points with what the
# router's pin access gives on the same database (PROBE_DB), and write the
# pins that differ to PROBE_OUT. PROBE_ALL takes unrouted nets too.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_thread_count $::env(PROBE_THREADS)

proc pref_points {block} {
  set points [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getWire] eq "NULL" && ![info exists ::env(PROBE_ALL)])} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set list {}
      foreach ap [$iterm getPrefAccessPoints] {
        set point [join [$ap getPoint] ,]
        lappend list "$point,[[$ap getLayer] getName]"
      }
      dict set points "[$inst getName]/[[$iterm getMTerm] getName]" \
        [list [$net getName] [[$inst getMaster] getName] [$inst getOrient] $x $y [lsort $list] [$inst getPinAccessIdx]]
    }
  }
  return $points
}

set start [clock seconds]
set before [pref_points $block]
puts "probe: [dict size $before] routed pins read in [expr {[clock seconds] - $start}] s"
pin_access
puts "probe: pin access done in [expr {[clock seconds] - $start}] s"
set after [pref_points $block]

set channel [open $::env(PROBE_OUT) w]
set changed 0
set renumbered 0
set empty_before 0
set nets {}
set masters [dict create]
dict for {pin entry} $before {
  set other [dict get $after $pin]
  if {![llength [lindex $entry 5]]} {
    incr empty_before
  }
  if {[lindex $entry 6] ne [lindex $other 6]} {
    incr renumbered
  }
  if {[lindex $entry 5] ne [lindex $other 5]} {
    incr changed
    dict lappend nets [lindex $entry 0] $pin
    dict incr masters "[lindex $entry 1] [lindex $entry 2]"
    puts $channel "$pin net=[lindex $entry 0] [lrange $entry 1 4] before=[lindex $entry 5] idx=[lindex $entry 6] after=[lindex $other 5] idx=[lindex $other 6]"
  }
}
close $channel
puts "probe: $changed of [dict size $before] routed pins changed their preferred access points ($empty_before had none stored, $renumbered changed only their pattern index), on [dict size $nets] nets"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts "probe:   $count  $key"
}
exit
