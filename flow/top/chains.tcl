# Top scan chains, stitched by location after global placement
source $::env(PROJECT_ROOT)/flow/common/stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

# clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "chains: no clock port behind [$flop getName]"
}

# Removes an unloaded net with the buffer or tie cell that drove only it, and so on upstream.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set input [$driver findITerm A]
  set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  if {$upstream ne "NULL"} {
    drop_unloaded $upstream
  }
}

# net of a chain's input port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The tile pin that drives a chain's output port, straight or through buffers
proc tile_output {net pin} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "pau_tile" && [[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [tile_output [[$inst findITerm A] getNet] $pin]
    }
  }
  return NULL
}

# flops by clock
set core_flops {}
set reg_flops {}
foreach flop [scan_flops] {
  set inst [lindex $flop 2]
  switch [clock_port $inst] {
    clk_core { lappend core_flops $flop }
    clk_reg { lappend reg_flops $flop }
    default { error "chains: [$inst getName] is clocked from neither clk_core nor clk_reg" }
  }
}

# clk_core chains out of the last tile
# Chains 0 to 3 run from their scan_in port through chain i of every tile and then through a
# quarter of the top's clk_core flops. The RTL wires chain i of the last tile to scan_out[i],
# and the top's share goes between them, so that every tile pin keeps the net that synthesis
# gave it and equivalence can compare the tiles' inputs. The buffers that placement put on the
# old wire go.
set core_flops [lsort -integer -index 0 $core_flops]
set share [expr {int(ceil([llength $core_flops] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set tile_pin [expr {$old eq "NULL" ? "NULL" : [tile_output $old "scan_out\[$chain\]"]}]
  if {$tile_pin eq "NULL"} {
    error "chains: scan_out\[$chain\] is not driven by a tile"
  }
  set last [link_chain [$tile_pin getNet] [serpentine $members $band]]
  $port disconnect
  if {$old ne [$tile_pin getNet]} {
    drop_unloaded $old
  }
  $port connect $last
  puts "scan chain $chain: the tiles up to [[$tile_pin getInst] getName], then [llength $members] top flops"
}

# clk_reg chain
# Chain 4 runs through every clk_reg flop from scan_in[4] to scan_out[4]. The RTL ties
# scan_out[4] low until the chain exists, so its tie goes.
set scan_out [$block findBTerm "scan_out\[4\]"]
set old [$scan_out getNet]
if {$old ne "NULL"} {
  $scan_out disconnect
  drop_unloaded $old
}
$scan_out connect [link_chain [port_net "scan_in\[4\]"] [serpentine $reg_flops $band]]
puts "scan chain 4: [llength $reg_flops] clk_reg flops"
