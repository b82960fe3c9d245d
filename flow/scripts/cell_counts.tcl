# Cell counts and areas

# Cells by kind and flavour, with the cell area that utilization counts:
# taps and buffers in, fill and decap out, macros apart. The SLVT share is
# slvt over logic, flops and buffers, taps not counted.
proc count_cells {block} {
  set dbu [$block getDefUnits]
  set counts [dict create logic 0 flop 0 buffer 0 tap 0 fill 0 macro 0 slvt 0 \
    cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macro
      dict set counts macro_area [expr {[dict get $counts macro_area] + $size}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flop
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    } else {
      dict incr counts logic
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    dict set counts cell_area [expr {[dict get $counts cell_area] + $size}]
  }
  dict set counts cells [expr {[dict get $counts logic] + [dict get $counts flop] + [dict get $counts buffer]}]
  return $counts
}
