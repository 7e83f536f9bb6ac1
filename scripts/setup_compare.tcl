# Flow against sign-off at SS: setup slack of every endpoint of the routed compact database in
# functional mode, as the flow's timer reads it, and with one difference from sign-off's set-up
# taken away at a time. Nothing in the database is changed.
#
# Environment:
#   SETUP_SETTINGS  layout settings (compact/flow/settings.tcl)
#   SETUP_DB        the routed database
#   SETUP_VARIANT   flow        both corners' libraries in one session, four scenes, extraction as
#                               the finish stage runs it (the flow's own figure)
#                   one_corner  the slow corner's libraries alone, one scene, the same extraction
#                   cuts        one_corner, and the kit's via resistances (set_layer_rc -via of the
#                               settings' RC file, which the timer's estimates use) given to the
#                               cut layers before extraction, which otherwise reads them as zero
#   SETUP_OUT       folder of endpoints_VARIANT.txt (every endpoint's worst setup slack) and
#                   paths_VARIANT.txt (the ten worst paths, clock expanded)

source $::env(SETUP_SETTINGS)
set variant $::env(SETUP_VARIANT)
set out_dir $::env(SETUP_OUT)
file mkdir $out_dir

switch -- $variant {
    flow {
        read_db $::env(SETUP_DB)
        source flow/scenes.tcl
        set ::clock_tree_built 1
        read_constraints
        set scene_args {-scenes func_ss}
    }
    one_corner - cuts {
        foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
        read_db $::env(SETUP_DB)
        set ::clock_tree_built 1
        read_sdc $sdc_func
        source $rc_file
        set scene_args {}
        if {$variant eq "cuts"} {
            set handle [open $rc_file]
            set cuts 0
            foreach line [split [read $handle] \n] {
                if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> layer kohms]} {
                    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
                    incr cuts
                }
            }
            close $handle
            if {!$cuts} { error "no via resistance in $rc_file" }
            puts "setup_compare: $cuts via resistances set"
        }
    }
    default { error "SETUP_VARIANT must be flow, one_corner or cuts" }
}
extract_parasitics -for_timing -ext_model_file $rcx_rules

report_checks -path_delay max {*}$scene_args -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 1 > $out_dir/endpoints_$variant.txt
set handle [open $out_dir/endpoints_$variant.txt a]
puts $handle "end of report"
close $handle
report_checks -path_delay max {*}$scene_args -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $out_dir/paths_$variant.txt
puts "setup_compare: done"
