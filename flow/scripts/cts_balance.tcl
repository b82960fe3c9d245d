# Clock tree balance

# Clock arrival of every sink at the fast corner, midway between its early
# and late arrival, in ps. A partition's clock pin counts with the middle of
# its view's internal insertion, so that its flops line up with the top's.
proc balance_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set times [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] found corner]} {
          dict lappend times $corner [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    set arrival inf
    dict for {corner values} $times {
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      set arrival [expr {min($arrival, $middle)}]
    }
    if {$arrival == inf} {
      utl::error FLW 965 "cts balance: no propagated clock reaches [get_full_name $pin]"
    }
    set cell [get_property [$pin instance] ref_name]
    if {[dict exists $::balance_insertion $cell]} {
      set arrival [expr {$arrival + [dict get $::balance_insertion $cell]}]
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# Chain of clock inputs from a sink up to the root. A register's own pin is
# left out, so that the finest step is its leaf buffer. A partition's clock
# pin is a step of its own.
proc balance_chains {} {
  set chains [dict create]
  set parents [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set chain {}
    if {[dict exists $::balance_insertion [get_property [$pin instance] ref_name]]} {
      lappend chain $name
    }
    set step $pin
    while {1} {
      set step_name [get_full_name $step]
      if {![dict exists $parents $step_name]} {
        dict set parents $step_name [balance_parent $step]
      }
      set parent [dict get $parents $step_name]
      if {$parent eq ""} {
        break
      }
      lappend chain [get_full_name $parent]
      set step $parent
    }
    dict set chains $name $chain
  }
  return $chains
}

# Mean arrival of each leaf, the first step above its sinks
proc balance_leaves {arrivals} {
  set sums [dict create]
  set chains [balance_chains]
  dict for {sink chain} $chains {
    dict lappend sums [lindex $chain 0] [dict get $arrivals $sink]
  }
  set leaves [dict create]
  dict for {leaf values} $sums {
    dict set leaves $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set ::balance_leaf_chains [dict create]
  dict for {sink chain} $chains {
    dict set ::balance_leaf_chains [lindex $chain 0] $chain
  }
  return $leaves
}

# Least lead of each step's leaves on the target, and the steps above it
proc balance_leads {leaves target} {
  set leads [dict create]
  set ::balance_above [dict create]
  dict for {leaf chain} $::balance_leaf_chains {
    set lead [expr {$target - [dict get $leaves $leaf]}]
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set step [lindex $chain $index]
      if {![dict exists $leads $step] || $lead < [dict get $leads $step]} {
        dict set leads $step $lead
      }
      dict set ::balance_above $step [lrange $chain [expr {$index + 1}] end]
    }
  }
  return $leads
}

# Driver of a net and the clock input pin above it
proc balance_parent {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set lib_pin [get_property $input lib_pin_name]
      if {$lib_pin in {A CLK}} {
        return $input
      }
    }
  }
  return ""
}

# Read the partitions' internal insertion from their loaded fast views
set ::balance_insertion [dict create]
foreach lib $::env(FAST_LIB_FILES) {
  if {![string match *foe_part_fast.lib $lib]} {
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text found value]} {
      utl::error FLW 961 "cts balance: no ${kind}_clock_tree_path in $lib"
    }
    lappend values $value
  }
  dict set ::balance_insertion foe_part [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  puts [format "cts balance: foe_part insertion %.1f to %.1f ps, counted at %.1f" {*}$values \
    [dict get $::balance_insertion foe_part]]
}
if {![dict exists $::balance_insertion foe_part]} {
  utl::error FLW 962 "cts balance: no foe_part fast view in FAST_LIB_FILES"
}

# Delay every step by its sinks' least lead, less what the steps above it
# already take, in whole balance cells
proc balance_plan {leads cell_delay} {
  set plan [dict create]
  set ordered [lsort -command {apply {{a b} {
    expr {[llength [dict get $::balance_above $a]] - [llength [dict get $::balance_above $b]]}}}} [dict keys $leads]]
  foreach step $ordered {
    set taken 0.0
    foreach above [dict get $::balance_above $step] {
      if {[dict exists $plan $above]} {
        set taken [expr {$taken + [dict get $plan $above] * $cell_delay}]
      }
    }
    set count [expr {int(floor(([dict get $leads $step] - $taken) / $cell_delay + 0.5))}]
    if {$count > 0} {
      dict set plan $step [expr {min($count, $::balance_max_chain)}]
    }
  }
  return $plan
}

# Put a chain of balance cells ahead of a clock input
proc balance_insert {step count} {
  set pin [get_pins $step]
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] found x y
  set dbu [[ord::get_db_block] getDefUnits]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location $location \
      -buffer_name clkbal -net_name clkbal_net
    incr ::balance_cells
  }
}

# Spread of the leaves' arrival
proc balance_report {label leaves} {
  set values [dict values $leaves]
  puts [format "cts balance: %s, leaves %.1f to %.1f ps" $label [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# Move each buffer that drives only leaf buffers to the middle of its loads.
# The builder leaves some of these branch points off their leaves, such as
# those north of the funnel between the weight macros, and the long branch
# net then makes its leaves the latest of the tree.
proc balance_centre {} {
  set leaf_inputs [dict create]
  dict for {sink chain} [balance_chains] {
    set leaf [lindex $chain 0]
    if {[llength $chain] >= 3 && ![dict exists $::balance_insertion [get_property [[get_pins $sink] instance] ref_name]]} {
      dict set leaf_inputs $leaf 1
    }
  }
  set branches [dict create]
  foreach leaf [dict keys $leaf_inputs] {
    set parent [balance_parent [get_pins $leaf]]
    if {$parent ne "" && [get_property $parent lib_pin_name] eq "A"} {
      dict set branches [get_full_name [$parent instance]] 1
    }
  }
  set block [ord::get_db_block]
  set moved 0
  set distance 0.0
  foreach branch [dict keys $branches] {
    set output [get_pins -of_objects [get_cells $branch] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set sum_x 0
    set sum_y 0
    set all_leaves 1
    set count 0
    foreach load $loads {
      if {![dict exists $leaf_inputs [get_full_name $load]]} {
        # The builder's dummy loads drive nothing and may stay behind
        set load_output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"]
        set load_net {}
        if {[llength $load_output]} {
          set load_net [get_nets -quiet -of_objects $load_output]
        }
        if {![llength $load_net] || ![llength [get_pins -quiet -of_objects $load_net -filter "direction == input"]]} {
          continue
        }
        set all_leaves 0
        break
      }
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$all_leaves || $count == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $branch]]
    set master [$inst getMaster]
    set x [expr {$sum_x / $count - [$master getWidth] / 2}]
    set y [expr {$sum_y / $count - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double([$block getDefUnits])}]
    $inst setLocation $x $y
    incr moved
  }
  puts [format "cts balance: %d branch buffers moved to their leaves, %.0f um in all" $moved $distance]
}

# Take the latest leaf as the target, measure one balance cell where the
# lead is largest, then balance in a few passes
set ::balance_cell [lindex [get_lib_cells -quiet */$::env(CTS_BALANCE_CELL)] 0]
if {$::balance_cell eq ""} {
  utl::error FLW 966 "cts balance: no library cell $::env(CTS_BALANCE_CELL)"
}
set ::balance_max_chain 12
set ::balance_cells 0
balance_centre
estimate_parasitics -placement

# Drive each partition's clock pin from a balance cell beside it. A branch
# that ends in a long wire into the pin keeps its delay from the fast corner
# to the slow one, while branches made of cells grow by half, so without the
# cell no balance holds at both corners.
foreach pin [all_registers -clock_pins] {
  if {[dict exists $::balance_insertion [get_property [$pin instance] ref_name]]} {
    balance_insert [get_full_name $pin] 1
  }
}
estimate_parasitics -placement
set leaves [balance_leaves [balance_arrivals]]
balance_report "before" $leaves
set target [tcl::mathfunc::max {*}[dict values $leaves]]
set leads [balance_leads $leaves $target]

set probe ""
set largest 0.0
dict for {step lead} $leads {
  if {$lead > $largest && [llength [dict get $::balance_above $step]] > 0} {
    set probe $step
    set largest $lead
  }
}
if {$probe eq ""} {
  utl::error FLW 963 "cts balance: no step to measure the balance cell on"
}
set leaves_below {}
dict for {leaf chain} $::balance_leaf_chains {
  if {$probe in $chain} {
    lappend leaves_below $leaf
  }
}
balance_insert $probe 1
estimate_parasitics -placement
set probed [balance_leaves [balance_arrivals]]
set shift 0.0
foreach leaf $leaves_below {
  set shift [expr {$shift + [dict get $probed $leaf] - [dict get $leaves $leaf]}]
}
set cell_delay [expr {$shift / [llength $leaves_below]}]
if {$cell_delay <= 0} {
  utl::error FLW 964 "cts balance: the balance cell added no delay at $probe"
}
puts [format "cts balance: target %.1f ps, one %s adds %.1f ps" $target [get_full_name $::balance_cell] $cell_delay]

for {set pass 1} {$pass <= 4} {incr pass} {
  set leaves [balance_leaves [balance_arrivals]]
  set plan [balance_plan [balance_leads $leaves $target] $cell_delay]
  if {[dict size $plan] == 0} {
    break
  }
  dict for {step count} $plan {
    balance_insert $step $count
  }
  estimate_parasitics -placement
  balance_report "pass $pass, [dict size $plan] steps delayed" [balance_leaves [balance_arrivals]]
}
puts "cts balance: $::balance_cells balance cells"
