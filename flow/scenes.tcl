# Timing scenes of the later stages: both modes at the slow and the fast corner

foreach lib [concat $slow_libs $fast_libs $macro_libs] { read_liberty $lib }
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift

# The first scene is the one that commands without -scenes use, so the tree is built at SS.
define_scene func_ss -mode func -liberty [concat $slow_libs $macro_libs]
define_scene func_ff -mode func -liberty [concat $fast_libs $macro_libs]
define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_ff -mode shift -liberty [concat $fast_libs $macro_libs]
set_scene func_ss

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Constraints are read again once the tree stands, because the port budgets follow it
proc read_constraints {} {
    read_sdc -mode func $::sdc_func
    read_sdc -mode shift $::sdc_shift
    set_scene func_ss
}

# Worst and total slack of each scene in ps, one line a scene
proc scene_slacks {} {
    set lines {}
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        lappend lines [format "%-9s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" [$scene name] {*}$values]
    }
    join $lines \n
}
