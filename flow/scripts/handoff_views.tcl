# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set ::clock_tree_built 1

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Physical views: netlists, abstract and pins
if {$view eq "physical"} {
  read_db $::env(RESULTS_DIR)/6_final.odb

  # Write the abstract, unless the level's own LEF is copied instead
  if {$::env(HANDOFF_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "handoff: $design.lef written"
  }

  # Write both netlists
  write_verilog -include_pwr_gnd $out_dir/${design}_physical.v
  write_verilog -remove_cells [find_physical_only_masters] $out_dir/$design.v

  # Compare the logical netlist with the flow's, which sign-off read. A
  # difference means the database and 6_final.v come from different runs.
  set flow_netlist $::env(RESULTS_DIR)/6_final.v
  set channel [open $flow_netlist]
  set flow_text [read $channel]
  close $channel
  set channel [open $out_dir/$design.v]
  set own_text [read $channel]
  close $channel
  if {$own_text ne $flow_text} {
    utl::error FLW 991 "handoff: the netlist of 6_final.odb differs from $flow_netlist"
  }
  puts "handoff: $design.v matches 6_final.v, ${design}_physical.v written"

  # Strip the block down to its pins. This runs last, because the session's
  # database is left without cells, wires or rows.
  set block [ord::get_db_block]
  set cell_count [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  write_def $out_dir/${design}_pins.def
  puts "handoff: ${design}_pins.def written with [llength [$block getBTerms]] pins, $cell_count cells left out"

} elseif {$view eq "timing"} {
  # Timing view of the one corner loaded
  set view_corner $::env(CORNERS)
  if {[llength $view_corner] != 1} {
    utl::error FLW 993 "handoff: load one corner, not $view_corner"
  }

  # Read the block views that the level's list leaves out at this corner
  set loaded [lmap lib $::env([string toupper $view_corner]_LIB_FILES) {file normalize $lib}]
  foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    if {[file normalize $lib] ni $loaded} {
      read_liberty -corner $view_corner $lib
      puts "handoff: read $lib"
    }
  }

  # Copy the SDC without set_driving_cell, which write_timing_model would
  # count into every input arc
  set channel [open $::env(SDC_FILE)]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set sdc_file $::env(OBJECTS_DIR)/handoff_$view_corner.sdc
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
  puts "handoff: $dropped set_driving_cell commands left out"

  read_db $::env(RESULTS_DIR)/6_final.odb

  # Stop when a block or macro has no timing view at this corner, since the
  # model would be written without its arcs
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    }
  }
  set missing {}
  foreach name [dict keys $blocks] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 994 "handoff: no $view_corner Liberty for [join $missing {, }]"
  }

  read_sdc $sdc_file
  source $::env(LAYER_PARASITICS_FILE)
  read_spef $::env(RESULTS_DIR)/6_final.spef

  # Leave OCV to the level that reads the view, keeping the macros' own derate
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0

  # Count no source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view_corner -library_name ${design}_$view_corner $out_dir/${design}_$view_corner.lib
  puts "handoff: ${design}_$view_corner.lib written"
} else {
  utl::error FLW 992 "handoff: unknown view $view"
}
