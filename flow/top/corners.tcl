# Slow and fast corners of pau_top, the flow's constraints and the timing summary
source $::env(PROJECT_ROOT)/flow/common/timing.tcl
read_corners $::env(TOP_LIBS) $::env(TOP_FAST_LIBS)

# In test mode the resets go straight from their pins to the tiles and the flops, which only
# the shift mode times. Their ports get a hold budget here and no setup budget, and the
# functional mode's bounds to the synchronizers stay as they are.
proc read_flow_sdc {} {
    read_sdc_with_free_test_inputs $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports rst_reg_n]
    # The shift mode times each reset into its synchronizer's first stage like any other input,
    # so repair sees its hold too: the first routed top missed it there by 81 ps.
    unset_path_exceptions -hold -from [get_ports rst_core_n] \
        -to [get_pins u_reset.u_core_sync.u_sync.sync_stage1*/D]
    unset_path_exceptions -hold -from [get_ports rst_reg_n] \
        -to [get_pins u_reset.u_reg_sync.u_sync.sync_stage1*/D]
}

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
