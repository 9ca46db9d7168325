# Static IR estimate of pau_top from its bump points

source $::env(TOP_FLOW)/libs.tcl
read_db $::env(IR_DB)
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
source $::env(TOP_FLOW)/rc.tcl

# parasitics and power
if {[info exists ::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
report_power

# Tiles count at their own run's power at SS (13.29 mW in tile-final-2) and the top's macros at the
# specification's figures (power.macro_mw of signoff/pau_top.limits.toml), because their Liberty
# views carry little or no power.
set tile_mw 13.29
if {[info exists ::env(IR_TILE_MW)]} {
  set tile_mw $::env(IR_TILE_MW)
}
set tile_watts [expr {$tile_mw * 1e-3}]
set limits [read [open $::env(PROJECT_ROOT)/signoff/pau_top.limits.toml]]
if {![regexp {\[power\.macro_mw\]\n([^\[]*)} $limits -> table]} {
  error "ir_estimate: no \[power.macro_mw\] in signoff/pau_top.limits.toml"
}
set macro_watts [dict create pau_tile $tile_watts]
foreach {-> master mw} [regexp -all -inline {(\w+) = ([\d.]+)} $table] {
  dict set macro_watts $master [expr {$mw * 1e-3}]
}
set fixed 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
    set fixed [expr {$fixed + [dict get $macro_watts $master]}]
  }
}
puts [format "ir_estimate: tiles and macros set to %.2f mW" [expr {$fixed * 1e3}]]

# bump points
# The sources are the [power] points of the top's sign-off file, each a square of the M9 strap's
# width. The grid's own M9 pins are removed first, or the whole of every strap would be a source.
set toml [read [open $::env(PROJECT_ROOT)/signoff/pau_top.toml]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set side [ord::microns_to_dbu 1.8]
foreach net_name {VDD VSS} {
  if {![regexp "\nsources\\.$net_name = \\\[(.*?)\n\\\]" $toml -> points]} {
    error "ir_estimate: no sources.$net_name in signoff/pau_top.toml"
  }
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {-> layer x y} [regexp -all -inline {\["(M\d)", ([\d.]+), ([\d.]+)\]} $points] {
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $side / 2}] [expr {$cy - $side / 2}] \
      [expr {$cx + $side / 2}] [expr {$cy + $side / 2}]
    incr count
  }
  if {$count == 0} {
    error "ir_estimate: sources.$net_name lists no point"
  }
  $pin setPlacementStatus FIRM
  puts "ir_estimate: $net_name fed at $count points"
}

# analysis
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$net_name.current.csv
}

