# Nets routed again for pins without an access point
# A pin that an earlier run of a stage found without an access point (DRT-1231, on a net that it
# had not changed) gives up the nets of its cell too, as listed by flow/top/eco.sh.
proc access_pin_nets {block} {
    set names {}
    if {![info exists ::env(TOP_ECO_ACCESS_PINS)] || ![file exists $::env(TOP_ECO_ACCESS_PINS)]} {
        return $names
    }
    set file [open $::env(TOP_ECO_ACCESS_PINS)]
    foreach name [split [string trim [read $file]] \n] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $name]]
        }
        if {$iterm eq "NULL"} {
            error "no pin $name of an earlier run"
        }
        foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend names [$net getName]
            }
        }
        puts "the nets of [[$iterm getInst] getName] routed again, for its pin without access"
    }
    close $file
    return $names
}

# Kept wires on a router box edge inside a pin
# The first pass of detailed routing works in boxes of seven gcells from the grid's origin, and
# later passes in boxes shifted by a few gcells (OFFSETS). A kept
# wire with a vertex on an edge of such a box, inside a pin of its own net whose access points all
# lie across that edge, can stop the pass with DRT-1231. The routed top of release 1.2 has one, left
# there by the router itself: net12598 at g_port[1].u_force.g_queue[0].sum[35]$_DFF_P_/SE, with a
# vertex at x = 243.390 um and access points from 243.405 um. Access points cannot be read here,
# so every net with such a vertex is routed again (two in that database).
proc pin_boxes {iterm layer} {
    set inst [$iterm getInst]
    set origin [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set box_layer [$box getTechLayer]
            if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            lappend boxes [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
                [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
        }
    }
    return $boxes
}

proc edge_pin_nets {block skip offsets} {
    set grid [$block getGCellGrid]
    set edges {}
    foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
        foreach offset $offsets {
            for {set i $offset} {$i < [llength $lines]} {incr i 7} {
                dict set edges $axis [lindex $lines $i] 1
            }
        }
    }
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }

        # segment ends on an edge across the segment
        set ends {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            set point [$path cget -point]
            set x [$point x]
            set y [$point y]
            while {[$paths getNextShape $shape]} {
                set point [$shape cget -point]
                set next_x [$point x]
                set next_y [$point y]
                if {![[$shape cget -shape] isVia]} {
                    set layer [[$shape cget -layer] getName]
                    if {$next_y == $y && $next_x != $x} {
                        foreach end [list $x $next_x] {
                            if {[dict exists $edges x $end]} {
                                lappend ends [list $layer x $end $y]
                            }
                        }
                    } elseif {$next_x == $x && $next_y != $y} {
                        foreach end [list $y $next_y] {
                            if {[dict exists $edges y $end]} {
                                lappend ends [list $layer y $x $end]
                            }
                        }
                    }
                }
                set x $next_x
                set y $next_y
            }
        }

        # those inside a pin of the net
        foreach iterm [$net getITerms] {
            foreach end $ends {
                lassign $end layer axis x y
                foreach box [pin_boxes $iterm $layer] {
                    lassign $box x0 y0 x1 y1
                    if {($axis eq "x" && $x0 < $x && $x < $x1 && $y0 <= $y && $y <= $y1)
                            || ($axis eq "y" && $y0 < $y && $y < $y1 && $x0 <= $x && $x <= $x1)} {
                        dict set found [$net getName] "[$iterm getName] $layer ($x, $y)"
                    }
                }
            }
        }
    }
    return $found
}
