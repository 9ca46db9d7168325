# pau_top setup ECO on the routed database: faster threshold voltages on the paths that miss

# A cell's R, L and SL versions share their footprint and pins, so a swap keeps every wire and
# needs no routing, and the ECO stage's extracted parasitics stay valid. The hold delay cells of
# the ECO stage cost setup where they share a path with a long one: in signoff-3 18 endpoints
# missed setup at SS by up to 21.3 ps. Each round, the combinational cells on the worst path to
# every endpoint within TOP_VT_MARGIN of setup at SS take their next faster version. A swap
# that takes a hold path below TOP_HOLD_FLOOR at either corner is undone, and its cell is left
# as it was from then on. Delay cells, clock cells, flops and blocks are never swapped.
#
# Clock drivers are left alone. Given the faster version where a register clock pin had over
# 60 ps of slew at SS, two leaf buffers of signoff-3's top did, and the final stage then found
# the port inputs' budgets counted from a mean clock arrival 44 ps later and setup at -45.3 ps,
# against +10.2 ps without them; that is not understood yet.

source $::env(PROJECT_ROOT)/flow/tile/cells.tcl

read_db $::env(TOP_DIR)/eco.odb
source $::env(TOP_FLOW)/corners.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(TOP_DIR)/eco_after.spef
read_spef -corner FF $::env(TOP_DIR)/eco_after.spef
set before [report_corners $::env(TOP_DIR)/eco_vt_before.rpt]
set block [ord::get_db_block]

# The next faster version of a master, or ""
proc faster_master {master} {
    set name [$master getName]
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth]} {
                return $faster
            }
            return ""
        }
    }
    return ""
}

proc swappable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match HB* $name]
            || [string match ICG* $name] || [string match clk* [$inst getName]]
            || [string match clock_* [$inst getName]]} {
        return 0
    }
    return 1
}

# Instances of the worst path to each endpoint that misses by ARGS
proc path_insts {path_delay slack_max} {
    set insts {}
    foreach end [find_timing_paths -path_delay $path_delay -slack_max $slack_max \
            -group_path_count 2000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "" && $iterm ne "NULL"} {
                dict set insts [[$iterm getInst] getName] 1
            }
        }
    }
    return [dict keys $insts]
}

# Sign-off reads the port inputs about 12 ps worse than the flow: with a 10 ps margin, one port
# input of signoff-3 stayed 2.1 ps short.
set margin $::env(TOP_VT_MARGIN)
set floor $::env(TOP_HOLD_FLOOR)
set kept {}
set frozen {}
for {set round 1} {$round <= 6} {incr round} {
    set swapped {}
    foreach name [path_insts max $margin] {
        set inst [$block findInst $name]
        if {[dict exists $frozen $name] || ![swappable $inst]} {
            continue
        }
        set faster [faster_master [$inst getMaster]]
        if {$faster eq ""} {
            continue
        }
        dict set swapped $name [$inst getMaster]
        $inst swapMaster $faster
    }
    # hold
    set undone 0
    foreach name [path_insts min $floor] {
        if {[dict exists $swapped $name]} {
            [$block findInst $name] swapMaster [dict get $swapped $name]
            dict unset swapped $name
            dict set frozen $name 1
            incr undone
        }
    }
    foreach name [dict keys $swapped] {
        dict set kept $name 1
    }
    set setup [worst_slack -corner SS -max]
    set hold [tcl::mathfunc::min [worst_slack -corner SS -min] [worst_slack -corner FF -min]]
    puts [format "eco_vt: round %d, %d cells faster, %d undone for hold; setup %.1f ps at SS, hold %.1f ps" \
        $round [dict size $swapped] $undone $setup $hold]
    if {[dict size $swapped] == 0 || $setup >= $margin} {
        break
    }
}
puts "eco_vt: [dict size $kept] cells faster in all"

set figures [report_corners $::env(TOP_DIR)/eco_vt_after.rpt]
dict set figures faster_cells [dict size $kept]
dict for {name value} $before {
    dict set figures before_$name $value
}
write_metrics $::env(TOP_DIR)/eco_vt_metrics.txt $figures
write_db $::env(TOP_DIR)/eco_vt.odb
