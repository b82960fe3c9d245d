# Flat timing of the top with its partitions

proc fail {message} {
  puts stderr "flat_timing: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

foreach name {FLAT_CORNER FLAT_MODE TOP_RESULTS PART_RESULTS FLAT_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [file normalize [file join $::env(FLAT_OUT) ${mode}_$corner]]
file mkdir $out
puts "flat_timing: $mode mode, $corner corner"

# Check the inputs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner, not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $tag NLDM library in $lib_dir, found [llength $found]"
    }
    lappend cell_libs {*}$found
  }
}
set macro_libs {}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  lappend macro_libs [need_file $lib_dir/$macro.lib]
}
set top_results [file normalize $::env(TOP_RESULTS)]
set part_results [file normalize $::env(PART_RESULTS)]
set top_netlist [need_file $top_results/6_final.v]
set top_spef [need_file $top_results/6_final.spef]
set part_netlist [need_file $part_results/6_final.v]
set part_spef [need_file $part_results/6_final.spef]
set sdc [need_file $root/constraints/foe_top_$mode.sdc]

# Read the libraries
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Read and link the netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design foe_top

set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == foe_part" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  fail "no foe_part instance in $top_netlist"
}
puts "flat_timing: partitions [join $partitions {, }]"

# Check that every leaf cell has a timing model, since a black box breaks its paths without an error
set cell_names {}
foreach cell [get_cells -hierarchical *] {
  dict set cell_names [get_property $cell ref_name] 1
}
foreach name [dict keys $cell_names] {
  if {$name ne "foe_part" && [llength [get_lib_cells -quiet */$name]] == 0} {
    fail "$name has no Liberty model"
  }
}

# Annotate the top and every partition
# Read the top first and time nothing in between. A partition's SPEF joins its half of each boundary net to the
# top's network, whereas the top's SPEF starts that network afresh, and a delay reduced before the join is kept.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# Hold every clock gate's test enable low. With SE at 1, as in scan shift, OpenSTA takes the gated clock for a
# constant and passes no rising edge through ICGx2, which would leave the registers behind it untimed. With SE at 0
# and ENA free the same clock arc is timed, and the gate's enable check is added.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}
puts "flat_timing: test enable held low on [llength $gates] clock gates"

# Read the constraints with the tree built, so that the port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the partitions' averaging-bank macros by 10%, as their own constraints do, because the top's constraints
# name only the weight-table macros and the kit ships only a typical view of either.
set bank_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $bank_cells] == 0} {
  fail "no fakeregfile_128x64 in the libraries"
}
set_timing_derate -early -cell_delay 0.90 $bank_cells
set_timing_derate -late -cell_delay 1.10 $bank_cells

# Check the annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [read [set channel [open $out/annotation.rpt]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $annotation -> listed unannotated_pins partial partial_pins]} {
  fail "could not read the annotation counts in $out/annotation.rpt"
}
set unannotated_pins [lsearch -all -inline -not [lmap line [split $unannotated_pins \n] {string trim $line}] {}]
set partial_pins [lsearch -all -inline -not [lmap line [split $partial_pins \n] {string trim $line}] {}]
if {[llength $unannotated_pins] != $listed || [llength $partial_pins] != $partial} {
  fail "the driver lists in $out/annotation.rpt do not match their counts"
}

# Leave out drivers that drive nothing, such as the tree's dummy loads, which extraction has no wire for
set unannotated 0
set floating 0
foreach name $unannotated_pins {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    incr floating
  } else {
    incr unannotated
  }
}
puts "flat_timing: $unannotated unannotated, $partial partially unannotated and $floating unloaded drivers"

# Report setup and hold
set figures [list corner $corner mode $mode]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {$worst > 1e20} {
    fail "no constrained $check path"
  }
  set total [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  lappend figures ${check}_wns_ps [format %.1f $worst] ${check}_tns_ps [format %.1f $total] \
    ${check}_violations $violations
  puts [format "flat_timing: %-5s worst %8.1f ps, total %10.1f ps, %d violating endpoints" \
    $check $worst $total $violations]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $out/${check}_paths.rpt
}
lappend figures unannotated $unannotated partially_unannotated $partial unloaded $floating

# Count unclocked registers, unconstrained endpoints and the other warnings of check_setup
check_setup -verbose > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set setup_report [read $channel]
close $channel
set unclocked [expr {[regexp {There (?:are|is) (\d+) unclocked register} $setup_report -> count] ? $count : 0}]
set unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> count] ? $count : 0}]
puts "flat_timing: $unclocked unclocked register pins, $unconstrained unconstrained endpoints"
lappend figures unclocked $unclocked unconstrained $unconstrained

# Measure the clock arrival at every sink across the hierarchy, rising edge, late view
set macros {fakeram7_64x256 fakeregfile_128x64}
proc level_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return partition
    }
  }
  return top
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macros} {
    dict lappend sinks [level_of [get_full_name $pin]]_registers $pin
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
  set level [level_of [get_full_name $cell]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      dict lappend sinks ${level}_macros $pin
    }
  }
}
set channel [open $out/clock.csv w]
puts $channel "corner,mode,sinks,pins,min_ps,max_ps,mean_ps,spread_ps"
foreach group {top_registers top_macros partition_registers partition_macros} {
  if {![dict exists $sinks $group]} {
    fail "no clock pin among the $group"
  }
  set arrivals {}
  foreach pin [dict get $sinks $group] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no rising clock edge reaches [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $channel [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $corner $mode $group [llength $arrivals] \
    $low $high $mean [expr {$high - $low}]]
  puts [format "flat_timing: clock at %-19s %6d pins, %7.1f to %7.1f ps, mean %7.1f ps" $group \
    [llength $arrivals] $low $high $mean]
}
close $channel

# Write the figures
set channel [open $out/summary.csv w]
puts $channel [join [dict keys $figures] ,]
puts $channel [join [dict values $figures] ,]
close $channel

# Judge the run
set allowed [expr {[info exists ::env(FLAT_MAX_UNANNOTATED)] ? $::env(FLAT_MAX_UNANNOTATED) : 0}]
set failures {}
if {$unannotated + $partial > $allowed} {
  lappend failures "[expr {$unannotated + $partial}] drivers not fully annotated, $allowed allowed"
}
set setup_warnings [regexp -all -line {^Warning} $setup_report]
if {$setup_warnings > 0} {
  lappend failures "$setup_warnings warnings from check_setup"
}
foreach check {setup hold} {
  if {[dict get $figures ${check}_wns_ps] < 0} {
    lappend failures "negative $check slack"
  }
}
if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "flat_timing: PASS $mode $corner"
