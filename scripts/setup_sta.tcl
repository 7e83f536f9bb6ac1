# Flow against sign-off at SS, the open timer's side: the routed compact netlist timed at the slow
# corner alone in OpenROAD's timer, with a given SPEF, and, where SETUP_SPEF is "extract", with
# OpenROAD's own extraction of the routed DEF by the kit's rules and via resistances. Writes every endpoint's worst
# setup slack in functional mode and the ten worst paths.
#
# Environment: SETUP_SETTINGS, SETUP_DEF (the routed DEF, for extract), SETUP_NETLIST (its netlist,
# for a given SPEF), SETUP_SPEF (a SPEF, or extract), SETUP_LABEL, SETUP_OUT

source $::env(SETUP_SETTINGS)
set out_dir $::env(SETUP_OUT)
set label $::env(SETUP_LABEL)
file mkdir $out_dir
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {$::env(SETUP_SPEF) eq "extract"} {
    read_def $::env(SETUP_DEF)
    # The technology LEF gives the cut layers no resistance; the kit's RC file gives each via's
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
    extract_parasitics -ext_model_file $rcx_rules
    # The timer takes extracted parasitics only from a SPEF
    write_spef $out_dir/$label.spef
    read_spef $out_dir/$label.spef
} else {
    read_verilog $::env(SETUP_NETLIST)
    link_design $design
    read_spef $::env(SETUP_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 \
    > $out_dir/endpoints_$label.txt
set handle [open $out_dir/endpoints_$label.txt a]
puts $handle "end of report"
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $out_dir/paths_$label.txt
puts "setup_sta: done"
