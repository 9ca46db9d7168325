# pau_top floorplan: the L outline, the notch, tiles, macros, pins and taps

source $::env(TOP_FLOW)/libs.tcl

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_verilog $::env(TOP_DIR)/synth.v
link_design pau_top
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# units and grid
proc um {value} {
  return [expr {$value / double([$::tech getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# instance names of a master, in dictionary order
proc instances_of {master_name} {
  set names [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    $inst getName
  }]
  return [lsort -dictionary $names]
}

# tiles and pitch
# Every tile origin sits on the pitch of the top's M8 straps, so each tile sees the same drops.
set pitch $::env(TOP_STRAP_PITCH)
set tiles [instances_of pau_tile]
if {[llength $tiles] != 4} {
  error "expected four pau_tile instances, found [llength $tiles]"
}
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# outline
# The south strip below tiles 1 to 3 holds the pair buffers and force registers, the bank strip
# above them the import banks and broadcast stages. The channel between tiles is the smallest
# gap of at least 1.2 um that keeps tile origins on the pitch.
set south_strip [snap_up $::env(TOP_SOUTH_STRIP) $pitch]
set bank_strip $::env(TOP_BANK_STRIP)
set north_gap 5.4
set east_gap 5.4
set channel [expr {[snap_up [expr {$tile_width + 1.2}] $pitch] - $tile_width}]
if {$channel > 12.0} {
  error "channel of $channel um between tiles is over 12 um"
}
set tile0_x $pitch
set notch_x [snap_up [expr {$tile0_x + $tile_width + 2.0}] $pitch]
set notch_y [snap_up [expr {$south_strip + $tile_height + $bank_strip}] $pitch]
set die_width [expr {$notch_x + 3 * $tile_width + 2 * $channel + $east_gap}]
set die_height [expr {$notch_y + $tile_height + $north_gap}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f), channel %.3f um" \
  $die_width $die_height $notch_x $notch_y $channel]

# notch
# The link-interface block fills the notch: rows end a margin short of it, and a hard placement
# blockage and routing obstructions on M1 to M9 keep cells, wires and the grid out of it.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}
set row_end [expr {round(($notch_x - $margin) * $dbu)}]
set row_top [expr {round(($notch_y - $margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  set origin [$row getOrigin]
  odb::dbRow_create $block [$row getName] $site {*}$origin [$row getOrient] HORIZONTAL $sites [$row getSpacing]
  odb::dbRow_destroy $row
}

# tile placement
# u_tile0 ends the short west leg, u_tile1 sits at the notch's inside corner, u_tile2 is mirrored
# and u_tile3 ends the south leg.
set tile_x [list $tile0_x $notch_x [expr {$notch_x + $tile_width + $channel}] \
  [expr {$notch_x + 2 * ($tile_width + $channel)}]]
set tile_y [list $notch_y $south_strip $south_strip $south_strip]
set tile_orient {R0 R0 MY R0}
foreach tile $tiles x $tile_x y $tile_y orient $tile_orient {
  place_macro -macro_name $tile -location [list $x $y] -orientation $orient
}

# halo store
# Both halo macros stand in the south-west of the corner region, stacked, with their pins facing
# east towards the position and broadcast logic. Without a gap between them the router left a
# spacing violation on M4 at a pin by the common edge, so they stand four rows apart.
set halo [instances_of fakeram_256x64]
set halo_y $pitch
set halo_gap 1.08
foreach macro $halo {
  place_macro -macro_name $macro -location [list $pitch $halo_y] -orientation MY
  set height [um [[[$block findInst $macro] getMaster] getHeight]]
  set halo_y [expr {$halo_y + $height + $halo_gap}]
}

# import banks
# Each bank's two macros face each other across the bank's logic, under the notch's south edge.
# The four banks are spread evenly along the strip above tiles 1 to 3.
set banks [instances_of fakeregfile_128x64]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_y [expr {$notch_y - [um [$bank_master getHeight]] - $margin}]
set bank_gap 16.2
set bank_span [expr {($die_width - $east_gap - $notch_x) / 4}]
foreach {west east} $banks bank {0 1 2 3} {
  set centre [expr {$notch_x + ($bank + 0.5) * $bank_span}]
  place_macro -macro_name $west -orientation MY \
    -location [list [expr {$centre - $bank_gap / 2 - $bank_width}] $bank_y]
  place_macro -macro_name $east -orientation R0 \
    -location [list [expr {$centre + $bank_gap / 2}] $bank_y]
}

# west pins
# Ports take M4 tracks on the west edge of the corner region, from south to north: position
# input, reset and test, drain, then the register port on clk_reg.
set west_order {
  pos_valid pos_ready pos_data* rst_core_n scan_en test_mode scan_in* scan_out*
  drain_valid drain_ready drain_data* clk_reg rst_reg_n reg_req reg_ack reg_write reg_addr*
  reg_wdata* reg_rdata*
}
set west_pins {}
foreach pattern $west_order {
  set names [lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    $bterm getName
  }]
  lappend west_pins {*}[lsort -dictionary $names]
}
set track 0.048
set pin_length 0.384
set west_low [expr {$margin + 1.0}]
set west_high [expr {$notch_y - 1.0}]
set west_step [expr {floor(($west_high - $west_low) / [llength $west_pins] / $track) * $track}]
set y [expr {$west_low + 0.012}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y + $west_step}]
}

# south pins
# Each pair or force port lies under the tile pin that it serves, so the ports follow the
# mirrored tile. Ports without a tile pin of their own join the nearest free track.
set used {}
proc free_track {x} {
  set index [expr {round(($x - 0.012) / 0.048)}]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {![dict exists $::used $candidate]} {
        dict set ::used $candidate 1
        return [expr {0.012 + $candidate * 0.048}]
      }
    }
  }
}
set tile_pin_of {pair_valid pair_valid pair_ready pair_credit pair_data pair_data
  force_valid force_valid force_ready force_valid force_data force_data}
foreach tile $tiles number {0 1 2 3} {
  set inst [$block findInst $tile]
  set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
  foreach name $names {
    if {![regexp "^(pair|force)${number}_(valid|ready|data)(\\\[\\d+\\\])?$" $name -> kind field bit]} {
      continue
    }
    set pin [dict get $tile_pin_of ${kind}_$field]$bit
    set box [[$inst findITerm $pin] getBBox]
    set x [free_track [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
  }
}

# core clock
# clk_core enters on the south edge under tile 1, where the clock trunk's longest paths, to
# tile 0's pin and to the east end of the bank strip, are about equal (Balchik-PAU plan, Clock distribution at the top).
set clock_x [free_track $::env(TOP_CLOCK_PIN_X)]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x [expr {$pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]

# taps
# Rows beside the tiles and macros keep a halo of 2 um.
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(TOP_VT) 0]]
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(TOP_DIR)/floorplan.odb
