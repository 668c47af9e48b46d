# CLOCK MARGINS
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The macros' own 0.04 ns limit lies below what any driver reaches, so the
# run-time views drop it and this bound holds their input pins instead.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival reg_clk]

# ADC bus
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay {*}$core_clock -max 2.2 $adc_inputs
set_input_delay {*}$core_clock -min 0.0 $adc_inputs

# fast commands
set command_inputs [get_ports {fc_l1a fc_bc0}]
set_input_delay {*}$core_clock -max 3.1 $command_inputs
set_input_delay {*}$core_clock -min 0.0 $command_inputs

# trigger primitive
set trigger_outputs [get_ports {tp_valid tp_key[*] tp_shape[*] tp_quality[*]}]
set_output_delay {*}$core_clock -max 2.8 $trigger_outputs
set_output_delay {*}$core_clock -min 0.0 $trigger_outputs

# readout stream
set readout_outputs [get_ports {ro_data[*] ro_valid ro_last}]
set_output_delay {*}$core_clock -max 3.0 $readout_outputs
set_output_delay {*}$core_clock -min 0.0 $readout_outputs
set_input_delay {*}$core_clock -max 3.0 [get_ports ro_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ro_ready]

# register port
set host_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$host_clock -max 20.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 20.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# RESETS
# Both resets are asserted asynchronously and released through two-flop
# synchronizers in each domain, so the port is bounded to one core period
# and has no removal check.
set core_period [get_property [get_clocks clk] period]
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# REGISTER PORT CROSSING
# Each toggle enters only the first flop of a two-flop synchronizer of the other
# clock. The bound keeps its wire within one core period, and hold is left to
# the synchronizer.
set toggle_paths {
    u_register_port.request_toggle* u_register_port.u_request_sync.meta*/D
    u_register_port.port_idle*      u_register_port.u_port_idle.meta*/D
    u_register_port.ack_toggle*     u_register_port.u_ack_sync.meta*/D
}
foreach {source first_stage} $toggle_paths {
    set_max_delay $core_period -ignore_clock_latency -from [get_cells $source] -to [get_pins $first_stage]
    set_false_path -hold -from [get_cells $source] -to [get_pins $first_stage]
}

set held_access [get_cells {u_register_port.held_*}]
set core_access [get_pins {u_register_port.acc_we*/D u_register_port.acc_addr*/D u_register_port.acc_wdata*/D}]
# The held access is loaded before its request toggles and read two core cycles
# after the toggle is synchronized, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from $held_access -to $core_access
# The held access does not change while the core loads it, so it has no hold check.
set_false_path -hold -from $held_access -to $core_access

set read_data [get_cells {u_register_port.read_hold*}]
set port_read_data [get_pins {u_register_port.reg_rdata*/D}]
# The read data is loaded before the acknowledge toggles and read after the
# toggle is synchronized on the port side, so one core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from $read_data -to $port_read_data
# The read data does not change while the port loads it, so it has no hold check.
set_false_path -hold -from $read_data -to $port_read_data
