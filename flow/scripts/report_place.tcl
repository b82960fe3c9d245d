# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
set odb_file $::env(ODB)
lassign [find_sdc_file $odb_file] stage sdc_file
load_design $odb_file [file tail $sdc_file]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Count cells by kind and flavour
source $::env(FLOW_SCRIPTS)/cell_counts.tcl
set counts [count_cells $block]
set cells [dict get $counts cells]
set cell_area [dict get $counts cell_area]
set macro_area [dict get $counts macro_area]
set core_area [area [$block getCoreArea]]
set free_area [expr {$core_area - $macro_area}]

puts "REPORT design $::env(DESIGN_NAME) $::env(FLOW_VARIANT) stage [file rootname $odb_file]"
puts [format "REPORT cells %d (flops %d, buffers %d, other logic %d), taps %d, macros %d" \
  $cells [dict get $counts flop] [dict get $counts buffer] [dict get $counts logic] \
  [dict get $counts tap] [dict get $counts macro]]
puts [format "REPORT slvt_share %.1f%% (%d of %d cells)" \
  [expr {100.0 * [dict get $counts slvt] / $cells}] [dict get $counts slvt] $cells]
puts [format "REPORT cell_area %.1f um2, macro_area %.1f um2, core_area %.1f um2" $cell_area $macro_area $core_area]
puts [format "REPORT utilization %.2f%%" [expr {100.0 * $cell_area / $free_area}]]

# Outline that these cells call for at the level's target, same aspect ratio
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_needed [expr {$cell_area / $target + $macro_area}]
  set scale [expr {sqrt($core_needed / $core_area)}]
  set margin_x [expr {double([$die dx] - [$core dx]) / $dbu}]
  set margin_y [expr {double([$die dy] - [$core dy]) / $dbu}]
  puts [format "REPORT outline for %s%%: core %.1f um2, die %.2f x %.2f um" $::env(UTILIZATION_TARGET) \
    $core_needed [expr {[$core dx] * $scale / $dbu + $margin_x}] [expr {[$core dy] * $scale / $dbu + $margin_y}]]
}

# Timing: setup at the slow corner, hold at the fast one. The flow SDC leaves
# scan_en free, so the scan enable tree is timed too. Functional mode holds
# it at 0, as sign-off's func mode does.
proc report_mode {mode} {
  foreach {scene delay check} {slow max setup fast min hold} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [sta::format_time [[lindex $paths 0] slack] 1] : "none"}]
    set tns 0.0
    set violators 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [sta::format_time [$path slack] 3]}]
      incr violators
    }
    puts [format "REPORT %s %s_%s wns %s ps, tns %.1f ps, %d endpoints failing" $mode $check $scene $worst $tns $violators]
  }
}

report_mode flow
set_case_analysis 0 [get_ports scan_en]
report_mode func

puts "\nWorst functional setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
