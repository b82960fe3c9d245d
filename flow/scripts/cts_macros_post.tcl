# Weight macros back on the tree

# Hang each held macro clock pin on the leaf net of its nearest register
if {[info exists ::held_macro_clocks]} {
  set block [ord::get_db_block]
  foreach {name root} $::held_macro_clocks {
    set macro_pin [[$block findInst $name] findITerm clk]
    lassign [$macro_pin getAvgXY] found mx my
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      lassign [$clock_pin getAvgXY] found x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$net ne "NULL" && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 953 "post cts: no register leaf for $name"
    }
    $macro_pin connect $best
    puts [format "post cts: %s/clk on %s, %.1f um from its register" $name [$best getName] \
      [expr {double($best_distance) / [$block getDefUnits]}]]
  }
}

# Line up the register groups, the gated branches and the partitions
if {[env_var_exists_and_non_empty CTS_BALANCE_CELL]} {
  source $::env(FLOW_SCRIPTS)/cts_balance.tcl
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
