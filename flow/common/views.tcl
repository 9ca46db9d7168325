# Procedures for the timing views of either level

proc read_libraries {libs} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $libs {
        read_liberty $lib
    }
}

# write_timing_model counts the clock port's driving cell into every arc (about 25 ps), so a
# model reads its level's SDC from a copy without set_driving_cell. HEADER is the copy's first
# line, if given.
proc write_sdc_copy {source copy {header ""}} {
    set file [open $source]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set output [open $copy w]
    if {$header ne ""} {
        puts $output $header
    }
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $output $line
        }
    }
    close $output
}
