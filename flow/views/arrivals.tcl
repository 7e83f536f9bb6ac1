# Clock arrival at each register, in one mode at one corner

source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_db $::env(VIEW_DB)
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
source $::env(VIEW_RC)
read_spef $view_dir/$design.spef

# Ports counted from the clock edge. A scene defined after read_spef would get no parasitics, so
# each mode has a session of its own.
read_sdc $view_dir/plain_$mode.sdc

# Registers of the tree: flops on the rising edge, without SRAMs and clock gates
proc tree_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set gate 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[get_property $out is_clock]} { set gate 1 }
        }
        if {!$gate} { lappend sinks $pin }
    }
    return $sinks
}

# Whether the clock reaches a pin through a cell other than buffers and inverters, such as a clock
# gate. OpenROAD passes no rising edge through a gate whose enable is held high, as scan_en does in
# shift mode, so a port delay counted from a gated register would be dropped there.
proc gated {pin} {
    global gated_nets
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![info exists gated_nets($name)]} {
        set gated_nets($name) 0
        if {![llength [get_ports -quiet -of_objects $net]]} {
            set gated_nets($name) 1
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [[$driver instance] liberty_cell]
                if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                    set gated_nets($name) [gated [get_pins -of_objects [$driver instance] -filter "direction == input"]]
                }
            }
        }
    }
    return $gated_nets($name)
}

set lines {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach pin [tree_sinks $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} continue
        lappend lines [join [list $corner $mode $clock [get_full_name $pin] [format %.3f $early] [format %.3f $late] [gated $pin]] \t]
    }
}
set handle [open $view_dir/arrivals_${mode}_[string tolower $corner].tsv w]
puts $handle "# corner\tmode\tclock\tpin\tearly_ps\tlate_ps\tgated"
puts $handle [join [lsort $lines] \n]
close $handle
