# Scan chain stitching shared by both levels

# {x y inst} of each scan flop at its centre, in database order
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend flops [list $x $y $inst]
        }
    }
    return $flops
}

# Flops in bands of rows, alternating east and west, from south to north or with DOWNWARD
# from north to south
proc serpentine {flops band {downward 0}} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$downward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach row $order {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend result {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Links the flops in ORDER from NET, the net of the chain's input, and returns the net of the
# last flop's output. SDFH has only QN, so the data inverts at every flop of a chain.
proc link_chain {net order} {
    foreach flop $order {
        set inst [lindex $flop 2]
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            $output connect $net
        }
    }
    return $net
}
