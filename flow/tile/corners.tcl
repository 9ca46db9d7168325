# Slow and fast corners of pau_tile, the flow's constraints and the timing summary
source $::env(PROJECT_ROOT)/flow/common/timing.tcl
read_corners $::env(TILE_LIBS) $::env(TILE_FAST_LIBS)

# With test_mode free, the shift mode's reset straight from rst_core_n is timed as well, so
# repair also fixes its hold. Its setup matters only in that mode, whose 10 ns cycle it meets by
# far, and sign-off times it in both modes.
proc read_flow_sdc {} {
    read_sdc_with_free_test_inputs $::env(PROJECT_ROOT)/constraints/pau_tile_func.sdc
    set_false_path -setup -from [get_ports rst_core_n]
}
