# Clock tree report of one level

proc fail {message} {
  puts stderr "clock_report: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

foreach name {CLOCK_LEVEL CLOCK_STAGE CLOCK_CORNER CLOCK_MODE LEVEL_RESULTS CLOCK_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(CLOCK_LEVEL)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set results [file normalize $::env(LEVEL_RESULTS)]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [file normalize [file join $::env(CLOCK_OUT) ${mode}_$corner]]
file mkdir $out
puts "clock_report: foe_$level $stage, $mode mode, $corner corner"

# Check the stage and the inputs
set built_stages {4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final}
if {$stage ni $built_stages} {
  fail "$stage has no clock tree yet, use one of [join $built_stages {, }]"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner, not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $tag NLDM library in $lib_dir, found [llength $found]"
    }
    lappend libs {*}$found
  }
}
set macros [dict get {part {fakeregfile_128x64} top {fakeram7_64x256}} $level]
foreach macro $macros {
  lappend libs [need_file $lib_dir/$macro.lib]
}
if {$level eq "top"} {
  if {![info exists ::env(PART_RESULTS)]} {
    fail "PART_RESULTS is not set"
  }
  lappend libs [need_file [file normalize $::env(PART_RESULTS)]/foe_part_$corner.lib]
}
set odb [need_file $results/$stage.odb]
set sdc [need_file $root/constraints/foe_${level}_$mode.sdc]

# Load the corner and the database
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# Read the extracted parasitics of a finished level, and estimate them from placement otherwise
if {$stage eq "6_final"} {
  read_spef [need_file $results/6_final.spef]
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

# Hold every clock gate's test enable low, because with SE at 1 OpenSTA passes no rising edge through ICGx2
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# Read the constraints with the tree built
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sort the clock sinks
set sinks [dict create registers {} macros {} partitions {}]
set register_cells {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $macros || $cell eq "foe_part"} {
    continue
  }
  dict lappend sinks registers $pin
  dict incr register_cells $cell
}
foreach macro [concat $macros foe_part] {
  set group [expr {$macro eq "foe_part" ? "partitions" : "macros"}]
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        dict lappend sinks $group $pin
      }
    }
  }
}
if {![llength [dict get $sinks registers]]} {
  fail "no register clock pin"
}
puts "clock_report: register cells $register_cells"

# Measure latency and slew at the rising clock edge, late view
set rows {}
dict for {group pins} $sinks {
  if {![llength $pins]} {
    continue
  }
  set worst_slew 0.0
  set worst_slew_pin ""
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no rising clock edge reaches [get_full_name $pin]"
    }
    lappend arrivals $arrival
    foreach side {rise fall} {
      set slew [get_property $pin slew_max_$side]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend rows [list $group [llength $pins] $low $high $mean [expr {$high - $low}] $worst_slew $worst_slew_pin]
}

# Look for a slew limit in the constraints
set channel [open $sdc]
set constraints [read $channel]
close $channel
set slew_limit [expr {[regexp -line {^\s*set_max_transition\s+([0-9.]+)} $constraints -> limit] ? $limit : "none"}]

# Write the reports
report_clock_latency > $out/latency.rpt
set path_skew {}
foreach check {setup hold} {
  report_clock_skew -$check > $out/skew_$check.rpt
  set channel [open $out/skew_$check.rpt]
  if {![regexp -- "(-?\\d+\\.\\d+) $check skew" [read $channel] -> value]} {
    fail "no $check skew in $out/skew_$check.rpt"
  }
  close $channel
  lappend path_skew $value
}
set channel [open $out/summary.csv w]
puts $channel [join {level stage mode corner parasitics sinks pins min_ps max_ps mean_ps skew_ps setup_path_skew_ps
  hold_path_skew_ps worst_clock_slew_ps sdc_slew_limit_ps} ,]
foreach row $rows {
  lassign $row group count low high mean skew worst_slew worst_slew_pin
  puts $channel [format "foe_%s,%s,%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%s,%s,%.1f,%s" $level $stage $mode $corner \
    $parasitics $group $count $low $high $mean $skew {*}$path_skew $worst_slew $slew_limit]
  puts [format "clock_report: %-10s %5d pins, latency %7.1f to %7.1f ps, mean %7.1f ps, skew %6.1f ps" \
    $group $count $low $high $mean $skew]
  puts [format "clock_report: %-10s worst slew %.1f ps at %s" $group $worst_slew $worst_slew_pin]
}
close $channel
puts "clock_report: skew between launch and capture, setup [lindex $path_skew 0] ps, hold [lindex $path_skew 1] ps"
puts "clock_report: clock slew limit in the SDC: $slew_limit"
