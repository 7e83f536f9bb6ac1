# Timing at every port as a table; sourced by the timing sessions of the views

# Worst over rise and fall: slack, arrival and required time of one side, or dashes where untimed
proc port_timing {pin side} {
    set pick [expr {$side eq "max" ? "max" : "min"}]
    set other [expr {$side eq "max" ? "min" : "max"}]
    set slacks {}
    set arrivals {}
    set requireds {}
    foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set arrival [get_property $pin arrival_${side}_$edge]
        lappend slacks $slack
        lappend arrivals $arrival
        lappend requireds [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
    if {![llength $slacks]} { return {- - -} }
    list [format %.3f [tcl::mathfunc::min {*}$slacks]] [format %.3f [tcl::mathfunc::$pick {*}$arrivals]] \
        [format %.3f [tcl::mathfunc::$other {*}$requireds]]
}

proc write_port_table {file_name} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set lines {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set pin [sta::get_port_pin $port]
        set timing [concat [port_timing $pin max] [port_timing $pin min]]
        # OpenROAD gives a port held by case analysis a slack of its own
        if {[sta::pin_case_logic_value $pin] ne "X"} { set timing {- - - - - -} }
        lappend lines [join [list $name [get_property $port direction] {*}$timing] \t]
    }
    set handle [open $file_name w]
    puts $handle [join {# port direction setup_slack_ps setup_arrival_ps setup_required_ps hold_slack_ps hold_arrival_ps hold_required_ps} \t]
    puts $handle [join [lsort $lines] \n]
    close $handle
}
