# Port arcs of one level at one corner, from its Liberty view (sta) or its layout (openroad)

proc ps {time} {
  return [format %.3f [sta::time_sta_ui $time]]
}

# A path's own arrivals count from the launching clock's first edge, which is at 0 for every clock
# here. A path end's data arrival adds the launching edge that a crossing picks.
proc launch_clock {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> clock]} {
    error "no rising launch clock in path tag '[$path tag]'"
  }
  return $clock
}

# setup and hold at an input, against the capturing clock's pin
proc input_arcs {port out} {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {kind delay} {setup max hold min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1] {
        if {[$end is_output_delay] || [$end is_unconstrained]} continue
        set clock [sta::get_name [$end target_clk]]
        if {[$end is_path_delay]} {
          puts $out "exception $kind $name $clock $rf"
          continue
        }
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        if {$kind eq "setup"} {
          set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
        }
        puts $out "$kind $name $clock $rf [ps $value]"
      }
    }
  }
}

# clock to output, from registers only (feedthroughs start at a port)
proc output_arcs {port out} {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {kind delay} {c2o_max max c2o_min min} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1] {
        if {![$end is_output_delay]} continue
        set path [$end path]
        if {[[[$path start_path] pin] is_top_level_port]} continue
        set clock [launch_clock $path]
        if {$clock ne [sta::get_name [$end target_clk]]} continue
        if {[$end is_path_delay]} {
          puts $out "exception $kind $name $clock $rf"
          continue
        }
        puts $out "$kind $name $clock $rf [ps [$path arrival]]"
      }
    }
  }
}

# view in a bench of one instance
# The late view serves the max analysis and the early view the min analysis. The bench has the
# hand-off SDC's clocks and loads. Every input counts from the first clock and every output is
# checked against each clock, so that each arc of the view shows up.
if {$::env(ARCS_SIDE) eq "model"} {
  read_liberty $::env(ARCS_LIBERTY)
  read_liberty -min $::env(ARCS_LIBERTY_EARLY)
  puts "views read"
  read_verilog $::env(ARCS_BENCH)
  link_design $::env(ARCS_BENCH_TOP)
  read_sdc $::env(ARCS_BENCH_SDC)
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
} else {
  # layout with its parasitics, and the SDC that the views were written with
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ARCS_DB)
  set ::clock_tree_built 1
  read_sdc $::env(ARCS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ARCS_SPEF)
  set_clock_latency -source 0 [all_clocks]

  # The views carry neither OCV derates nor clock uncertainty, which the integrator adds to them,
  # so the layout is timed without both.
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
}

# records for check_timing.py
set out [open $::env(ARCS_OUT) w]
if {$::env(ARCS_PORTS) eq "all"} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
} else {
  set inputs {}
  set outputs {}
  set output_names [lmap port [all_outputs] {get_full_name $port}]
  foreach name $::env(ARCS_PORTS) {
    set port [get_ports $name]
    if {$name in $output_names} {
      lappend outputs $port
    } else {
      lappend inputs $port
    }
  }
}
foreach port $inputs {
  input_arcs $port $out
}
foreach port $outputs {
  output_arcs $port $out
}
puts $out "end"
close $out
