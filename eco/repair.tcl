# Kit update, second round: timing and limits repaired on extracted wires at the new capacitance,
# fill, final database, DEF, netlist and parasitics

source flow/settings.tcl
set eco_dir build/eco
set kit_dir build/kit
set rc_file $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules

read_db $eco_dir/edit.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints

set report_dir $eco_dir/reports
set block [ord::get_db_block]

set banned {}
set handle [open $kit_dir/banned_cells.txt]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend banned $line
}
close $handle
set_dont_use [concat $dont_use_cells $banned]

extract_parasitics -for_timing -ext_model_file $rcx_rules
set handle [open $report_dir/eco_edit_timing.txt w]
puts $handle [scene_slacks]
close $handle

# Repair
# The XOR2 and XNOR2 cells that drive the ingress room count became two stages of x1 drive, which
# took setup at SS from 60 to 17 ps. Setup is repaired back to 40 ps, and hold keeps the 5 ps
# margin of the first layout.
repair_routed_timing -setup_margin 40 -hold_margin 5 -extract_args [list -ext_model_file $rcx_rules]

# Fill
set fillers {}
foreach master [lsearch -all -inline $fill_masters FILLER*] {
    foreach flavor {L R SL} {
        lappend fillers [regsub {_R$} $master _$flavor]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fillers] $eco_dir/$design.v

# Checks and parasitics
drt::check_drc -output_file $report_dir/eco_drc.rpt
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $eco_dir/$design.spef

set handle [open $report_dir/eco_timing.txt w]
puts $handle [scene_slacks]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_hold_paths.txt
report_design_area > $report_dir/eco_area.txt

foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_scene func_ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
