# Slow and fast corners of pau_top, the flow's constraints and the timing summary
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach lib $::env(TOP_LIBS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner FF $lib
}

# The flow times scan_en and test_mode free, so that one repair also fixes hold on the shift
# mode's chain paths. Both inputs are static in each mode, so their own paths are false here.
# In test mode the resets go straight from their pins to the tiles and the flops, which only
# the shift mode times. Their ports get a hold budget here and no setup budget, and the
# functional mode's bounds to the synchronizers stay as they are.
proc read_flow_sdc {} {
    read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports rst_reg_n]
    # The shift mode times each reset into its synchronizer's first stage like any other input,
    # so repair sees its hold too: the first routed top missed it there by 81 ps.
    unset_path_exceptions -hold -from [get_ports rst_core_n] \
        -to [get_pins u_reset.u_core_sync.u_sync.sync_stage1*/D]
    unset_path_exceptions -hold -from [get_ports rst_reg_n] \
        -to [get_pins u_reset.u_reg_sync.u_sync.sync_stage1*/D]
}

source $::env(PROJECT_ROOT)/flow/common/timing.tcl

# Tile clock arrivals
# The tiles' views give the latency from their clk_core pin to their flops. Added to the pin's
# arrival it should land near the top's own mean arrival.
proc report_level_clocks {report} {
    set file [open $report a]
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk_core $corner]
        puts $file [format "clk_core %s: mean arrival at the top's registers %.1f ps" $corner $mean]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pau_tile" *] -filter "name == clk_core"] {
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set time [sta::time_sta_ui [dict get $arrival clk_core $corner]]
            puts $file [format "  %s %.1f ps" [get_full_name $pin] $time]
        }
    }
    close $file
}
