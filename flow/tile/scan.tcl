# pau_tile scan flops and enables, by database edits since scan_replace fails on asap7

read_db $::env(TILE_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Drop a net that nothing reads, and the tie cell or buffer that drove only it.
proc remove_dangling {net} {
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
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    puts "scan: removed [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dangling $input
    }
}

# scan flops
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[string match $::env(TILE_SYNC_FIRST_STAGE) $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped scan flops, [llength $kept] synchronizer first stages left out of the chains"
foreach name $kept {
    puts "scan: kept $name"
}

# clock gates pass the clock while shifting
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old ne $scan_en} {
        if {$old ne "NULL"} {
            $enable disconnect
            remove_dangling $old
        }
        $enable connect $scan_en
        incr gates
    }
}
puts "scan: $gates clock gate test enables connected to scan_en"

# Every register left must be a scan flop or a synchronizer's first stage.
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && [$inst getName] ni $kept} {
        lappend others "[$inst getName] ($master)"
    }
}
if {[llength $others] > 0} {
    error "scan: registers without a scan twin: [join $others {, }]"
}

# Chain outputs are tied low in the RTL. Each gets a net of its own until the chains are
# stitched, because the pin placer skips a port without a net.
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        remove_dangling $net
    }
    $bterm connect [odb::dbNet_create $block "scan_out\[$chain\]"]
}

write_db $::env(TILE_DIR)/scan.odb
