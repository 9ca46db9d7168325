# Port registers of pau_top: the flops that capture an input port or launch an output port

# Clocks, resets and the static test inputs reach every flop and are no port paths.
set port_walk_skip {clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode scan_in* scan_out*}

proc port_walk_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        return flop
    }
    return logic
}

# Flops and clock gates reached from NET through logic, forward for an input, backward for an output
proc port_walk {net direction} {
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [port_walk_kind $inst]
            if {$kind in {flop gate}} {
                dict set found [$inst getName] $kind
                continue
            }
            if {$kind eq "block"} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend todo $next
                }
            }
        }
    }
    return $found
}

# {instance {kind port}}: each port register or gate with the most specific port it serves,
# the one that serves the fewest instances, so a data bit's flop follows its own pin
proc port_registers {} {
    set block [ord::get_db_block]
    set ports_of {}
    set count {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set skip 0
        foreach pattern $::port_walk_skip {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        set found [port_walk [$bterm getNet] $direction]
        dict set count $name [dict size $found]
        dict for {inst kind} $found {
            dict lappend ports_of $inst [list $kind $name]
        }
    }
    set result {}
    dict for {inst entries} $ports_of {
        set best {}
        foreach entry $entries {
            lassign $entry kind name
            if {$best eq "" || [dict get $count $name] < [dict get $count [lindex $best 1]]} {
                set best $entry
            }
        }
        dict set result $inst $best
    }
    return $result
}

# The flop that drives NET directly or through up to three buffers and inverters, or ""
proc tile_input_driver {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        set kind [port_walk_kind $inst]
        if {$kind eq "flop"} {
            return $inst
        }
        if {$kind ne "logic"} {
            return ""
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs $other
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# {instance {tile pin}}: the flops named by PATTERN that drive a tile input, each with its pin
proc tile_input_registers {pattern} {
    set block [ord::get_db_block]
    set result {}
    foreach tile [$block getInsts] {
        if {![[$tile getMaster] isBlock]} {
            continue
        }
        foreach iterm [$tile getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [tile_input_driver $net]
            if {$driver ne "" && [string match $pattern [$driver getName]]} {
                dict set result [$driver getName] [list [$tile getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $result
}

# Port group of a port name: pos, drain, reg or the interface's sN
proc port_group {name} {
    if {[regexp {^(pair|force)(\d)_} $name -> kind number]} {
        return s$number
    }
    regexp {^([a-z]+)_} $name -> group
    return $group
}

# Free intervals of each row in dbu, {y {x_low x_high ...}}, after the placed instances
proc free_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set ::row_orient [$box yMin] [$row getOrient]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
            [lindex [$row getOrigin] 0]]
    }
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set row_y [expr {$first_row + max(0, ([$box yMin] - $first_row) / $row_height) * $row_height}]
        for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
            if {[dict exists $rows $row_y]} {
                dict lappend taken $row_y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set free {}
    dict for {row_y spans} $rows {
        set intervals {}
        foreach span $spans {
            lassign $span low high site origin
            set pieces [list [list $low $high]]
            if {[dict exists $taken $row_y]} {
                foreach cut [dict get $taken $row_y] {
                    lassign $cut cut_low cut_high
                    set next {}
                    foreach piece $pieces {
                        lassign $piece piece_low piece_high
                        if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
                            lappend next $piece
                            continue
                        }
                        if {$cut_low > $piece_low} {
                            lappend next [list $piece_low $cut_low]
                        }
                        if {$cut_high < $piece_high} {
                            lappend next [list $cut_high $piece_high]
                        }
                    }
                    set pieces $next
                }
            }
            foreach piece $pieces {
                lappend intervals [list {*}$piece $site $origin]
            }
        }
        dict set free $row_y $intervals
    }
    return $free
}

# Place INST on the free site nearest to (X, Y) in dbu, within REACH dbu of rows, and keep it
# there. The free intervals in the variable named by FREE_NAME lose the sites taken.
proc place_near {inst x y reach free_name} {
    upvar 1 $free_name free
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_cost inf
    dict for {row_y intervals} $free {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $reach || $dy >= $best_cost} {
            continue
        }
        set index 0
        foreach interval $intervals {
            lassign $interval low high site origin
            set left [expr {$x - $width / 2}]
            set left [expr {max($low, min($left, $high - $width))}]
            set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
            if {$left + $width <= $high && $left >= $low} {
                set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_y $index $left]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "place_near: no free site within reach of [$inst getName]"
    }
    lassign $best row_y index left
    set intervals [dict get $free $row_y]
    lassign [lindex $intervals $index] low high site origin
    set pieces {}
    if {$left - $low >= $site} {
        lappend pieces [list $low $left $site $origin]
    }
    if {$high - ($left + $width) >= $site} {
        lappend pieces [list [expr {$left + $width}] $high $site $origin]
    }
    dict set free $row_y [lreplace $intervals $index $index {*}$pieces]
    # Rows alternate in orientation, and the cell takes its row's.
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    return $best_cost
}
