# Hold account, stage probe: runs a layout stage script (HOLD_STAGE_SCRIPT) as it stands and
# records the hold slack of the listed scan hops (first word of each line of HOLD_PROBE_LIST, an SI
# pin) just before and just after each hold repair of the stage, and after the stage's last
# placement change. Detailed routing and database writes are skipped, so the stage runs only as far
# as its repairs. Run it in a scratch folder that holds links to the project's scripts and a copy of
# the stage's input database, never in the project's build folder.
#
# Environment: HOLD_STAGE_SCRIPT, HOLD_PROBE_LIST, HOLD_PROBE_OUT (the table written here)

set probe_handle [open $::env(HOLD_PROBE_LIST)]
set ::probe_pins {}
foreach line [split [string trim [read $probe_handle]] \n] { lappend ::probe_pins [lindex $line 0] }
close $probe_handle
set ::probe_out [open $::env(HOLD_PROBE_OUT) w]
set ::probe_step 0

proc probe_record {label} {
    estimate_parasitics_again
    set values {}
    foreach pin $::probe_pins {
        set row [list $pin]
        foreach scene {shift_ff shift_ss} {
            set found [get_pins -quiet $pin]
            if {![llength $found]} { lappend row - -; continue }
            set path [find_timing_paths -path_delay min -to $found -scenes $scene]
            lappend row [format %.1f [get_property $path slack]]
        }
        puts $::probe_out "$label\t[join $row \t]"
    }
    flush $::probe_out
}

# The stage's own estimate: placement wires before the global route, its wires after
set ::probe_wires placement
proc estimate_parasitics_again {} {
    if {$::probe_wires eq "global"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
}
rename estimate_parasitics probe_estimate_parasitics
proc estimate_parasitics {args} {
    if {"-global_routing" in $args} { set ::probe_wires global }
    probe_estimate_parasitics {*}$args
}

rename repair_timing probe_repair_timing
proc repair_timing {args} {
    if {"-hold" ni $args} { return [probe_repair_timing {*}$args] }
    incr ::probe_step
    probe_record "before hold repair $::probe_step"
    probe_repair_timing {*}$args
    probe_record "after hold repair $::probe_step"
}

rename detailed_placement probe_detailed_placement
proc detailed_placement {args} {
    probe_detailed_placement {*}$args
    if {$::probe_step} { probe_record "after detailed placement $::probe_step" }
}

proc write_db {args} { puts "hold_stage_probe: write_db skipped" }
proc write_def {args} { puts "hold_stage_probe: write_def skipped" }
proc detailed_route {args} {
    close $::probe_out
    puts "hold_stage_probe: done before detailed routing"
    exit 0
}

source $::env(HOLD_STAGE_SCRIPT)
close $::probe_out
puts "hold_stage_probe: done"
