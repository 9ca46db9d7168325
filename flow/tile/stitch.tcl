# Scan chains stitched by location
source $::env(PROJECT_ROOT)/flow/common/stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_SCAN_CHAINS)
set band [expr {round(2.16 * $dbu)}]

# The flops are split west to east into equal shares, one a chain. A chain runs down the west
# half of its share and back up the east half, so both its ends lie near the north edge.
set flops [lsort -integer -index 0 [scan_flops]]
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
    set net [link_chain $net $order]

    # wire between the flops
    set wire 0
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
        lassign $previous previous_x previous_y
        lassign $flop x y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }

    # chain output, in place of its placeholder net
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set placeholder [$scan_out getNet]
    if {$placeholder ne "NULL"} {
        $scan_out disconnect
        if {[llength [$placeholder getITerms]] == 0 && [llength [$placeholder getBTerms]] == 0} {
            odb::dbNet_destroy $placeholder
        }
    }
    $scan_out connect $net
    puts [format "scan chain %d: %d flops, %.0f um between them" $chain [llength $order] [expr {double($wire) / $dbu}]]
}
