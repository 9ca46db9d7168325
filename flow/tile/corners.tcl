# Slow and fast corners of pau_tile, the flow's constraints and the timing summary
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach lib $::env(TILE_LIBS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
    read_liberty -corner FF $lib
}

# The flow times scan_en and test_mode free, so that one repair also fixes hold on the shift
# mode's scan paths and on its reset straight from rst_core_n. Both inputs are static in each
# mode, so their own paths are false here. Setup from rst_core_n matters only in the shift mode,
# whose 10 ns cycle it meets by far; sign-off times it in both modes.
proc read_flow_sdc {} {
    read_sdc $::env(PROJECT_ROOT)/constraints/pau_tile_func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports rst_core_n]
}

source $::env(PROJECT_ROOT)/flow/common/timing.tcl
