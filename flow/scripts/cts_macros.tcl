# Weight macros off the macro tree

# Take the weight macros' clock pins off the clock net before the tree is
# built. The builder would put them on one macro tree with the partitions,
# which clocks the macros far ahead of the strip's registers. The hook after
# the tree hangs each on the register tree's leaf nearest to it.
set ::held_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "cts macros: [$inst getName]/clk is not connected"
  }
  $iterm disconnect
  lappend ::held_macro_clocks [$inst getName] [$net getName]
  puts "cts macros: [$inst getName]/clk taken off [$net getName]"
}
if {[llength $::held_macro_clocks] != 4} {
  utl::error FLW 952 "cts macros: expected two weight macros, found [expr {[llength $::held_macro_clocks] / 2}]"
}
