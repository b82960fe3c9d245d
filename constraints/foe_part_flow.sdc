# Datong-FOE partition, implementation constraints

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

# Widen the averaging-bank macros' derate to 10%, because the kit ships only their typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan_en is left free at the functional period, so that the flow also repairs hold on the shift paths and
# times the scan enable tree, which both sign-off modes hold constant.

# Drive and load every pin
# The top drives each input from a register through at most one repair buffer next to the pin, and a BUFx4 stands
# for that buffer as it does for the neighbouring block at the top's own edge. 10 fF covers about 50 um of signal
# wire at 0.17 fF/um plus a register or buffer pin, which reaches the capturing registers in the strip below.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Count pin delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered pins: the top gets 60% of the period (533 ps at 888 ps), because its wires run up to about 115 um
# from the middle of the strip, and the partition keeps 40% (355 ps) for the pin's register.
set top_share [expr {0.6 * $period}]

# Reset
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tap slice
set tap_pins [get_ports {tap_valid tap_addr[*] tap_first tap_last tap_set tap_data[*]}]
set_input_delay {*}$outside -max $top_share $tap_pins
set_input_delay {*}$outside -min 0 $tap_pins

# Accumulator MSB
set msb_pins [get_ports {acc_msb_valid acc_msb[*]}]
set_output_delay {*}$outside -max $top_share $msb_pins
set_output_delay {*}$outside -min 0 $msb_pins

# Pass
set pass_pins [get_ports {pass_valid pass_addr[*] pass_set pass_first pass_last pass_shift[*] pass_weight[*]}]
set_input_delay {*}$outside -max $top_share $pass_pins
set_input_delay {*}$outside -min 0 $pass_pins

# Partial sum
set psum_pins [get_ports {psum_valid psum_data[*]}]
set_output_delay {*}$outside -max $top_share $psum_pins
set_output_delay {*}$outside -min 0 $psum_pins

# Register port
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $top_share $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -max $top_share $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Sample bus
# smp_in: the top's 445 ps input budget plus 55 ps for its port buffer in the north band gives 500 ps.
# smp_out: the top's 355 ps output budget plus 115 ps to cross the 64 um strip gives 470 ps.
set_input_delay {*}$outside -max 500 [get_ports {smp_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {smp_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {smp_out[*]}]

# Scan
# The top's 40% scan budget at its own pins plus 20% for its wiring down the strip make up the same 60%.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $top_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Give scan_en transitions two cycles for setup and keep hold at the launch edge. The top wires its own
# scan_en port to every partition, and the interface specification (Top ports) requires scan_en to be
# stable for at least two clock cycles before and after each change, which the scan shift testbench
# asserts (make scan-en-pulse shows it failing on a one-cycle pulse). No sign-off mode times its
# transitions (func and shift hold it constant). At one cycle the flow left the power gate's test pin
# 36 ps short.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Hold margin for flat timing
# The partition's timing views carry no OCV: write_timing_model leaves the derates out, so a view's hold
# check lacks the 5% late derate on the partition's own clock tree and the 5% early derate on its input
# paths. In run r14, flat timing read the three worst tap and pass inputs of u_part1 9.0 to 10.8 ps worse
# than the top's sign-off on the routed views, about 5% of the fast view's 193 ps of insertion and of the
# input path. The flow repairs every input from outside as if its data could change 10 ps before the
# registers' mean clock arrival. The clock and scan_en (two-cycle, hold at the launch edge) are left out.
# The sign-off constraints keep the port budget's minimum of 0.
set_input_delay {*}$outside -min -10 [get_ports {rst_n tap_* pass_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] \
  smp_in[*] scan_in[*]}]
