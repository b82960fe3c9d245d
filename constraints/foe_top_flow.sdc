# Datong-FOE top, implementation constraints

# Clock
set period 888
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the weight-table macros' derate to 10%, because the kit ships only their typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# scan_en has no case analysis here, so that the flow also repairs hold on the shift paths and times the
# scan enable tree, which both sign-off modes hold constant.

# Drive and load every port
# A BUFx4 stands for the neighbouring block's driver and 10 fF for its pin and wire, as the specification sets at the edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Count port delays from the registers' mean clock arrival
# Every budget below is the specification's, as the block's neighbours see it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flat timing's reference
# Here the partitions are abstracts, so only the top's own registers count towards the mean clock
# arrival. Flat timing also counts the partitions' registers, which the tree clocks later on average,
# so its reference arrives later than the top's, and an input path that the top's sign-off meets can
# miss flat timing. The flow therefore times each input's latest arrival this much later than its
# budget. The gap at SS was 15.0 ps in run r18's final revision (645.1 against 626.1 ps; an input
# path met by 9.74 ps in the top's sign-off missed flat timing by 5.2 ps), 13.8 ps in run r22's final
# revision and 29.9 ps in its base revision (642.4 against 612.5 ps; cfg_data[46] into
# u_cfg_queue/entry_q[46] missed flat timing by 0.3 ps with this setting at 20 ps): the largest gap
# and 5 ps to spare. The earliest arrivals keep the budget's minimum, since the later reference only
# helps hold on inputs. The sign-off constraints keep the specification's budgets.
set flat_gap 35

# Reset
set_input_delay {*}$outside -max [expr {485 + $flat_gap}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tap
set tap_ports [get_ports {tap_valid tap_sof tap_data[*]}]
set_input_delay {*}$outside -max [expr {400 + $flat_gap}] $tap_ports
set_input_delay {*}$outside -min 0 $tap_ports

# Configuration packets
set cfg_inputs [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -max [expr {485 + $flat_gap}] $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 400 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Status packets
set sts_outputs [get_ports {sts_valid sts_data[*]}]
set_output_delay {*}$outside -max 400 $sts_outputs
set_output_delay {*}$outside -min 0 $sts_outputs
set_input_delay {*}$outside -max [expr {485 + $flat_gap}] [get_ports sts_ready]
set_input_delay {*}$outside -min 0 [get_ports sts_ready]

# Frequency word
set freq_ports [get_ports {freq_valid freq_word[*]}]
set_output_delay {*}$outside -max 400 $freq_ports
set_output_delay {*}$outside -min 0 $freq_ports

# Sample bus
set_input_delay {*}$outside -max [expr {445 + $flat_gap}] [get_ports {smp_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_in[*]}]
set_output_delay {*}$outside -max 355 [get_ports {smp_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {smp_out[*]}]

# Scan, 40% of the period outside
set scan_budget [expr {0.4 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {$scan_budget + $flat_gap}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Give scan_en transitions two cycles for setup and keep hold at the launch edge. The interface
# specification (Top ports) requires scan_en to be stable for at least two clock cycles before and after
# each change, and no sign-off mode times its transitions (func and shift hold it constant). At one cycle
# the partitions' 300 ps scan_en setup left the top 44 ps short after repair.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
