# pau_top, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# mode
# Every scan flop shifts from its SI input, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# ports on clk_core
set inputs [get_ports {rst_core_n pos_valid pos_data[*] drain_ready pair*_ready force*_valid force*_data[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set outputs [get_ports {pos_ready drain_valid drain_data[*] pair*_valid pair*_data[*] force*_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 4000 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 4000 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# ports on clk_reg
set inputs [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[4]}]
set outputs [get_ports {reg_ack reg_rdata[*] scan_out[4]}]
set_input_delay {*}$reg_outside -max 4000 $inputs
set_input_delay {*}$reg_outside -min 0 $inputs
set_output_delay {*}$reg_outside -max 4000 $outputs
set_output_delay {*}$reg_outside -min 0 $outputs

# register port crossings
# The chains keep to one clock each, but the functional crossings between clk_reg and clk_core
# still see both clocks while shifting. They keep the functional mode's bounds.
set request_sync [get_pins u_regs.u_request_sync.sync_stage1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
# The synchronizer's first stage may capture either value of the request level, so it has no
# hold check.
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync

# The acknowledge level goes back from clk_core to clk_reg the same way.
set acknowledge_sync [get_pins u_reg_port.u_acknowledge_sync.sync_stage1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
# The first stage may capture either value of the acknowledge level, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# The request fields feed the core's command registers through a clock gate, which passes
# every edge while shifting. Their bound is that of the functional mode.
set request_fields [get_pins {u_regs.command_write*/D u_regs.command_addr*/D u_regs.command_wdata*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to $request_fields
# The request fields change only at clk_reg edges unrelated to clk_core, so no hold check holds.
set_false_path -hold -from [get_clocks clk_reg] -to $request_fields

# The core's read data feeds the reg_rdata flops, which shift on clk_reg.
set read_data [get_pins u_reg_port.reg_rdata*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to $read_data
# The read data changes only at clk_core edges unrelated to clk_reg, so no hold check holds.
set_false_path -hold -from [get_clocks clk_core] -to $read_data
