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
