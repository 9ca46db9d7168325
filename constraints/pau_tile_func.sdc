# pau_tile, functional mode (ps, fF)

# clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set macros [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# mode
# Scan shift is off in the functional mode, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# The reset comes from the registered rst_core_n, not straight from the pin.
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, against the mean clock arrival at the tile's registers
# The second set, from the first routed flat timing (Balchik-PAU integration notes, Tile port budgets).
# The top takes up to 558 ps of the reset and 502 ps of force_valid, which the tile can still
# meet, and at most 468 ps of any other input and 457 ps of any output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 520 $inputs
set_input_delay {*}$outside -max 540 [get_ports force_valid]
set_input_delay {*}$outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# tile_id is tied at the top, so it never changes while the clock runs. It has no edge
# register, and the shift mode still bounds its paths.
set_false_path -from [get_ports {tile_id[*]}]
