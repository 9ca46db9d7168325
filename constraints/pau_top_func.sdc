# pau_top, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# mode
# Scan shift is off in the functional mode, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Both resets pass through their synchronizers, not straight from the pins.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# position input and drain
set inputs [get_ports {pos_valid pos_data[*] drain_ready}]
set outputs [get_ports {pos_ready drain_valid drain_data[*]}]
set_input_delay {*}$core_outside -max 455 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 455 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# pair ports and force returns
set inputs [get_ports {pair*_ready force*_valid force*_data[*]}]
set outputs [get_ports {pair*_valid pair*_data[*] force*_ready}]
set_input_delay {*}$core_outside -max 364 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 364 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# register port
set inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1600 $inputs
set_input_delay {*}$reg_outside -min 0 $inputs
set_output_delay {*}$reg_outside -max 1600 $outputs
set_output_delay {*}$reg_outside -min 0 $outputs

# scan chains
# The chains shift only in the shift mode, but each chain's first and last flops also take part
# in the functional mode, so the ports keep a budget on the chain's clock. The tester drives and
# samples them only in the shift mode, and chain 0 to 3 ends at tile 3 across the die, so the
# functional budget is 200 ps rather than the west edge's 455 ps.
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 200 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 200 $outputs
set_output_delay {*}$core_outside -min 0 $outputs
set_input_delay {*}$reg_outside -max 1600 [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max 1600 [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[4]}]

# resets
# rst_core_n is asynchronous and enters clk_core only through the first stage of its
# synchronizer. The bound keeps the pin-to-flop wire within one core cycle, and the hold check
# is void because the stage is allowed to resolve a late change.
set core_reset_sync [get_pins u_reset.u_core_sync.u_sync.sync_stage1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
# no hold check on the asynchronous rst_core_n, which only its synchronizer samples
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync

# rst_reg_n enters clk_reg the same way, through its own synchronizer.
set reg_reset_sync [get_pins u_reset.u_reg_sync.u_sync.sync_stage1*/D]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_sync
# no hold check on the asynchronous rst_reg_n, which only its synchronizer samples
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_sync

# register port crossings
# The request level goes from clk_reg to clk_core only through a two-flop synchronizer. The
# bound keeps the wire to its first stage within one core cycle.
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

# The request's write flag, address and data stay unchanged in clk_reg flops from before the
# request level rises until the acknowledge is seen, and the core samples them only after its
# synchronizer has seen the request. The bound keeps them within one core cycle of the level.
set request_fields [get_pins {u_regs.command_write*/D u_regs.command_addr*/D u_regs.command_wdata*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_reg] -to $request_fields
# The held request fields are stable whenever the core samples them, so they have no hold check.
set_false_path -hold -from [get_clocks clk_reg] -to $request_fields

# The read data stays unchanged in clk_core flops from before the acknowledge level rises until
# the request falls, and clk_reg samples it only after its synchronizer has seen the
# acknowledge. The bound keeps it within one core cycle of the level.
set read_data [get_pins u_reg_port.reg_rdata*/D]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to $read_data
# The held read data is stable whenever clk_reg samples it, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $read_data
