# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_SCAN_CHAINS)
set band [expr {round(2.16 * $dbu)}]

# flops in band order, bands top to bottom or bottom to top
proc serpentine {flops band downward} {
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

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
# The flops are split west to east into equal shares, one a chain. A chain runs down the west
# half of its share and back up the east half, so both its ends lie near the north edge.
set flops [lsort -integer -index 0 $flops]
set share [expr {int(ceil([llength $flops] / double($chains)))}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $members $half end] $band 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    # SDFH has only QN, so the data inverts at every flop of a chain.
    set length 0
    set wire 0
    set previous {}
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
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        if {$previous ne {}} {
            set wire [expr {$wire + abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
        }
        set previous $flop
        incr length
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set placeholder [$scan_out getNet]
    if {$placeholder ne "NULL"} {
        $scan_out disconnect
        if {[llength [$placeholder getITerms]] == 0 && [llength [$placeholder getBTerms]] == 0} {
            odb::dbNet_destroy $placeholder
        }
    }
    $scan_out connect $net
    puts [format "scan chain %d: %d flops, %.0f um between them" $chain $length [expr {double($wire) / $dbu}]]
}
