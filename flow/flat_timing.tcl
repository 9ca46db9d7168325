# Flat timing of pau_top with its four pau_tile instances, one mode and one corner (sta)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set problems {}

# libraries
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} {
    lappend problems "missing Liberty $lib"
    continue
  }
  read_liberty $lib
}

# netlists
foreach file [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file exists $file]} {
    error "flat: missing netlist $file"
  }
  read_verilog $file
}
link_design -no_black_boxes pau_top

# Every leaf instance must have a Liberty cell. Fillers and taps are not in the netlists.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked] > 0} {
  lappend problems "[llength $unlinked] leaf instances without a Liberty cell, such as [lindex $unlinked 0]"
}

# tile instances
# The names hold brackets, which the netlist escapes.
set tiles {}
foreach index {0 1 2 3} {
  set tile [get_cells -quiet "g_tile\\\[$index\\\].u_tile"]
  if {[llength $tile] != 1 || [get_property $tile ref_name] ne "pau_tile"} {
    error "flat: g_tile\[$index\].u_tile is not a linked pau_tile"
  }
  lappend tiles [get_full_name $tile]
}

# parasitics
# The top's SPEF is read again after the SDC, whose set_load is timed wrongly until then.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
  if {![file exists $file]} {
    error "flat: missing parasitics $file"
  }
}
read_parasitics

# clock arrivals inside the tiles
# A placed top has no clock tree, so its clocks stay ideal. Each tile's own tree is measured
# first with a scratch clock on its root buffers, and each of its registers then gets its arrival
# less the tile's mean as an ideal latency. The top's registers thus sit at the tiles' mean
# arrival, which is where the port budgets put them.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set check_budgets [expr {$mode eq "func" && $corner eq "SS"}]
set macro_cells {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46}
if {!$propagated} {
  source /opt/signoff/sdc.tcl
  set roots {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets $tile/clk_core] -filter "direction == input"] {
      if {![$pin is_hierarchical]} {
        lappend roots $pin
      }
    }
  }
  # The top's clock nets are not buffered yet, so the roots get a plain slew of their own.
  set_assigned_transition 20 $roots
  create_clock -name tile_trees -period 909 $roots
  set_propagated_clock [get_clocks tile_trees]
  set arrivals {}
  foreach tile $tiles {
    set sum($tile) 0.0
    set count($tile) 0
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies] tile_trees] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set tile [lsearch -inline -exact $tiles [lindex [split [get_full_name $pin] /] 0]]
    lappend arrivals $pin $tile $time
    if {[[[$pin instance] cell] name] ni $macro_cells} {
      incr count($tile)
      set sum($tile) [expr {$sum($tile) + $time}]
    }
  }
  delete_clock [get_clocks tile_trees]
  set file [open $out/tile_clocks.txt w]
  foreach tile $tiles {
    set mean($tile) [expr {$sum($tile) / max($count($tile), 1)}]
    puts $file [format "%s: mean arrival %.1f ps from the root buffers over %d registers" $tile $mean($tile) \
      $count($tile)]
  }
  close $file
}

# constraints
# With a tree at the top, the mean clock arrival that the port budgets count from is taken over
# the registers of both levels, which moves the top's budgets by the difference to its own mean.
set ::clock_tree_built $propagated
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_$mode.sdc
# OpenSTA passes no clock edge through a clock gate whose enable is held at 1, which leaves most
# registers unclocked while shifting. The shift mode therefore keeps scan_en and test_mode free and
# false from their ports, so the scan paths and the functional ones are both timed at 10 ns.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  foreach {pin tile time} $arrivals {
    set_clock_latency [expr {$time - $mean($tile)}] $pin
  }
}

# The top's SDC names only its own macros. The tile's have typical views too.
set macros [get_lib_cells [lmap cell $macro_cells { format */%s $cell }]]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
read_parasitics

# annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set text [read $annotation]
close $annotation
set nets [llength [get_nets -hierarchical *]]

# A driver with no load, such as an unused macro output, needs no parasitics.
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set name [get_full_name $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    incr unannotated
    continue
  }
  if {$net eq ""} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] $name]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}
set unannotated_pct [expr {100.0 * $unannotated / max($nets, 1)}]
puts [format "flat: %d of %d nets unannotated (%.2f%%)" $unannotated $nets $unannotated_pct]
if {$unannotated_pct > $::env(FLAT_UNANNOTATED_PCT)} {
  lappend problems [format "%d nets unannotated (%.2f%%, limit %s%%)" $unannotated $unannotated_pct \
    $::env(FLAT_UNANNOTATED_PCT)]
}

# whole design
check_setup -verbose > $out/check_setup.rpt
set setup_check [open $out/check_setup.rpt]
if {[regexp {There are (\d+) unconstrained endpoints} [read $setup_check] -> endpoints]} {
  puts "flat: $endpoints unconstrained endpoints"
}
close $setup_check
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 1 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pin} -digits 1 > $out/hold.rpt
report_clock_skew -setup -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt
set figures [dict create \
  setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]

# tile boundaries
# A path through a tile's data inputs starts at the top and ends inside the tile, and one through
# its outputs the other way round. scan_en, test_mode and tile_id are static, so they are left out.
proc worst_through {pins side} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set boundary $out/boundary.rpt
file delete $boundary
foreach tile $tiles index {0 1 2 3} {
  set inputs [get_pins -of_objects [get_cells $tile] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] \
    {/(clk_core|scan_en|test_mode|tile_id(\[\d+\])?)$}]
  set outputs [lmap pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
    get_full_name $pin
  }]
  foreach direction {in out} pins [list $inputs $outputs] {
    set pins [get_pins $pins]
    foreach side {max min} check {setup hold} {
      dict set figures tile${index}_${direction}_$check [worst_through $pins $side]
      set file [open $boundary a]
      puts $file "\n==== $tile, ${direction}puts, $check"
      close $file
      report_checks -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pin} -digits 1 >> $boundary
    }
  }
}

# budgets in use
# The delay that the top takes of each tile's input and output budget, against the mean clock
# arrival at that tile's registers: an input's latest arrival at the pin, and for an output the
# period less the uncertainty and the pin's required time. These are what the tile's port budgets
# would have to allow at this layout.
if {$check_budgets} {
  set period 909.0
  set uncertainty 27.0
  if {$propagated} {
    source /opt/signoff/sdc.tcl
    set latencies [dict get [::clock_arrival::latencies] clk_core]
  }
  set groups {}
  set file [open $out/budgets.txt w]
  puts $file [format "%-22s %9s %-50s %9s %s" tile "in (ps)" "worst input" "out (ps)" "worst output"]
  foreach tile $tiles index {0 1 2 3} {
    set tile_mean 0.0
    if {$propagated} {
      set sum 0.0
      set count 0
      dict for {pin corners} $latencies {
        if {[string first "$tile/" [get_full_name $pin]] == 0 && [[[$pin instance] cell] name] ni $macro_cells} {
          set sum [expr {$sum + [sta::time_sta_ui [lindex [dict values $corners] 0]]}]
          incr count
        }
      }
      set tile_mean [expr {$sum / max($count, 1)}]
    }
    set worst_in -inf
    set worst_in_pin ""
    set worst_out -inf
    set worst_out_pin ""
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set name [get_full_name $pin]
      if {[regexp {/(clk_core|scan_en|test_mode|tile_id(\[\d+\])?|scan_(in|out)\[\d+\])$} $name]} {
        continue
      }
      # A tile port is a hierarchical pin with no timing vertex, so the leaf pins on its net
      # inside the tile stand for it: the loads of an input, the driver of an output.
      set direction [get_property $pin direction]
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[$leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
          continue
        }
        set path [sta::vertex_worst_arrival_path [lindex [$leaf vertices] 0] max]
        if {$path eq "NULL" || $path eq ""} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        set group [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
        if {$direction eq "input"} {
          set used [expr {$arrival - $tile_mean}]
          if {$used > $worst_in} {
            set worst_in $used
            set worst_in_pin $name
          }
          if {![dict exists $groups $group] || $used > [dict get $groups $group]} {
            dict set groups $group $used
          }
          continue
        }
        # Only the output's paths to the core clock's registers count: the register port's
        # crossings to clk_reg are bounded by set_max_delay.
        set ends [find_timing_paths -through $leaf -to [get_clocks clk_core] -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
          continue
        }
        set required [expr {$arrival + [sta::time_sta_ui [[lindex $ends 0] slack]]}]
        set used [expr {$period - $uncertainty + $tile_mean - $required}]
        if {$used > $worst_out} {
          set worst_out $used
          set worst_out_pin $name
        }
        if {![dict exists $groups $group] || $used > [dict get $groups $group]} {
          dict set groups $group $used
        }
      }
    }
    puts $file [format "%-22s %9.1f %-50s %9.1f %s" $tile $worst_in $worst_in_pin $worst_out $worst_out_pin]
  }
  puts $file "\nport              worst of the four tiles (ps)"
  dict for {group used} $groups {
    puts $file [format "%-17s %6.1f" $group $used]
  }
  close $file
}

# summary rows
set rows [open $out/rows.txt w]
foreach check {setup hold} {
  set row [list $mode $corner $check [dict get $figures ${check}_wns] [dict get $figures ${check}_tns]]
  foreach index {0 1 2 3} {
    foreach direction {in out} {
      lappend row [dict get $figures tile${index}_${direction}_$check]
    }
  }
  puts $rows [join [lmap value $row {
    expr {[string is double -strict $value] ? [format %.1f $value] : ($value eq "" ? "-" : $value)}
  }] " "]
}
close $rows
foreach check {setup hold} {
  puts [format "flat %s %s: %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check \
    [dict get $figures ${check}_wns] [dict get $figures ${check}_tns]]
}

# verdict
dict for {name value} $figures {
  if {[string is double -strict $value] && $value < 0 && ![string match *_tns $name]} {
    lappend problems [format "%s %.1f ps" $name $value]
  }
}
set verdict [open $out/problems.txt w]
foreach problem $problems {
  puts $verdict $problem
}
close $verdict
if {[llength $problems] > 0} {
  puts "flat $mode $corner: FAIL"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "flat $mode $corner: PASS"
