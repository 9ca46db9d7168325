# pau_top placement: global placement, scan chains, port buffers, repair, detailed placement

source $::env(TOP_FLOW)/libs.tcl
read_db $::env(TOP_DIR)/scan.odb
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
source $::env(TOP_FLOW)/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

remove_buffers

# port registers at their pins
# An input's budget leaves no room for wire between the pin and its register, and the clock
# plan counts on the port registers standing in a few compact groups. Each register that
# captures an input or launches an output is placed next to its pin and kept there, and so is
# a clock gate in front of such registers.
source $::env(TOP_FLOW)/ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [free_rows]
set port_registers [port_registers]
set targets {}
dict for {name entry} $port_registers {
    lassign $entry kind port
    if {$kind ne "flop"} {
        continue
    }
    set box [[$block findBTerm $port] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    lappend targets [list $name $x $y]
}
set farthest 0.0
foreach target [lsort -integer -index 1 [lsort -integer -index 2 $targets]] {
    lassign $target name x y
    set distance [place_near [$block findInst $name] $x $y [expr {40 * $dbu}] free]
    set farthest [expr {max($farthest, $distance / double($dbu))}]
}
puts [format "place: %d port registers at their pins, the farthest %.1f um away" [llength $targets] $farthest]

set gates {}
foreach target $targets {
    set net [[[$block findInst [lindex $target 0]] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend gates [[$iterm getInst] getName] [[$block findInst [lindex $target 0]] getLocation]
        }
    }
}
dict for {name locations} $gates {
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 0 }]] / [llength $locations]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 1 }]] / [llength $locations]}]
    place_near [$block findInst $name] $x $y [expr {40 * $dbu}] free
    puts "place: clock gate $name at the centre of its [llength $locations] port registers"
}

# reset copies by their tiles
# Each tile's reset comes from a copy of the last reset stage of its own, which stands by the
# tile's reset pin so that the long wire is on the path into the copy, not into the tile.
set reset_copies {}
foreach inst [$block getInsts] {
    if {![regexp {^u_reset\.tile_stage\\\[(\d)\\\]} [$inst getName] -> number]} {
        continue
    }
    set tile [$block findInst "g_tile\\\[$number\\\].u_tile"]
    set box [[$tile findITerm rst_core_n] getBBox]
    place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {40 * $dbu}] free
    lappend reset_copies [$inst getName]
}
puts "place: [llength $reset_copies] reset copies by their tiles"

# broadcast stages by their tiles
# The broadcast's last stage has one copy for each tile, and the placer left the far tiles'
# copies by the bank strip: in release-1.0 tile 3's copy drove about 450 um of wire with 873 ps
# of slew at the tile's pins, and flat timing missed setup into the tile by 47.7 ps. Each flop of
# those stages (TOP_TILE_STAGES) stands by the tile pin that it drives, and so does its clock
# gate; the long wire is then on the path into the copy, which has the whole cycle.
set tile_stages [tile_input_registers $::env(TOP_TILE_STAGES)]
set farthest 0.0
set stage_gates {}
dict for {name entry} $tile_stages {
    lassign $entry tile_name pin
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set box [[[$block findInst $tile_name] findITerm $pin] getBBox]
    set distance [place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [expr {40 * $dbu}] free]
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend stage_gates [[$iterm getInst] getName] [$inst getLocation]
        }
    }
}
dict for {name locations} $stage_gates {
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 0 }]] / [llength $locations]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 1 }]] / [llength $locations]}]
    place_near [$block findInst $name] $x $y [expr {40 * $dbu}] free
}
puts [format "place: %d broadcast stage flops and %d clock gates by their tiles, the farthest %.1f um from its pin" \
    [dict size $tile_stages] [dict size $stage_gates] $farthest]
if {[dict size $tile_stages] == 0} {
    error "place: no flop matches TOP_TILE_STAGES ($::env(TOP_TILE_STAGES)) at a tile input"
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# Repair resizes some port registers, so they are legalized with the rest from here on.
foreach name [concat [dict keys $port_registers] [dict keys $gates] $reset_copies \
        [dict keys $tile_stages] [dict keys $stage_gates]] {
    [$block findInst $name] setPlacementStatus PLACED
}
write_db $::env(TOP_DIR)/global.odb

# scan chains
source $::env(TOP_FLOW)/chains.tcl

# port buffers and repair
# scan_en and test_mode are held in both modes, but their nets reach flops and tiles all over
# the die. Port buffering and repair skip a net under case analysis, so it is lifted here to
# give both nets their buffer trees.
set static [get_ports {scan_en test_mode}]
unset_case_analysis $static
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $static

# Setup repair on the placer's wire estimate: long force-port selects across the bank strip
# come out of global placement with undersized drivers that repair_design leaves alone.
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report $::env(TOP_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# failing setup endpoints by block, for the RTL
set blocks {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [$path pin]]
  set levels [lrange [split [get_full_name [[$path pin] instance]] .] 0 end-1]
  set block [join [lrange $levels 0 1] .]
  if {$block eq "" && [llength [get_ports -quiet $endpoint]] > 0} {
    set block ports
  }
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $blocks $block]} {
    dict set blocks $block [list 0 0.0 $endpoint]
  }
  lassign [dict get $blocks $block] count worst worst_endpoint
  if {$slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
  }
  dict set blocks $block [list [incr count] $worst $worst_endpoint]
}
set summary [open $::env(TOP_DIR)/place_violations.txt w]
puts $summary [format "%-40s %8s %9s  %s" block endpoints worst_ps "worst endpoint"]
set rows [lmap {block entry} $blocks { list $block {*}$entry }]
foreach row [lsort -real -index 2 $rows] {
  lassign $row block count worst endpoint
  puts $summary [format "%-40s %8d %9.1f  %s" $block $count $worst $endpoint]
}
close $summary
set worst_paths $::env(TOP_DIR)/place_worst_paths.rpt
file delete $worst_paths
foreach row [lsort -real -index 2 $rows] {
  set endpoint [lindex $row 3]
  set target [expr {[lindex $row 0] eq "ports" ? [get_ports $endpoint] : [get_pins $endpoint]}]
  report_checks -path_delay max -to $target -fields {fanout cap slew} -digits 1 >> $worst_paths
}

# area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_in_core [expr {double([$core xMax] - [$notch xMin]) * ([$core yMax] - [$notch yMin])}]
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_in_core) / ($dbu * $dbu)}]
set metrics [open $::env(TOP_DIR)/place_metrics.txt w]
puts $metrics [format "setup_wns_ps %.1f" $setup_wns]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "hold_wns_ps %.1f" $hold_wns]
puts $metrics [format "hold_tns_ps %.1f" $hold_tns]
puts $metrics "cells $cells"
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $metrics [format "die_um %.3f x %.3f" [expr {[[$block getDieArea] dx] / double($dbu)}] \
  [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $metrics [format "utilization_pct %.1f" [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $metrics [format "core_area_um2 %.1f" $core_area]
close $metrics

write_def $::env(TOP_DIR)/place.def
write_db $::env(TOP_DIR)/place.odb
