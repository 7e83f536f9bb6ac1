# Finish: fill, supplies, final database, DEF, netlist and parasitics

source spares/flow/settings.tcl
read_db $build_dir/eco.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints

set report_dir $build_dir/reports
set block [ord::get_db_block]

# Fill
# Decap cells placed after routing can break spacing to the wires beside their pins, so the rows
# are filled with plain filler cells only. The filler needs a cell of each threshold flavour, since
# a gap takes the implant of the cells beside it.
set fillers {}
foreach master [lsearch -all -inline $fill_masters FILLER*] {
    foreach flavor {L R SL} {
        lappend fillers [regsub {_R$} $master _$flavor]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fillers] $build_dir/$design.v

# Checks and parasitics
# The database and DEF are written first, because extraction drops the router's patches.
drt::check_drc -output_file $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antennas.txt
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $build_dir/$design.spef

set handle [open $report_dir/final_timing.txt w]
puts $handle [scene_slacks]
close $handle
report_design_area > $report_dir/final_area.txt
set hold_buffers [llength [lmap inst [$block getInsts] { if {[regexp {^hold[0-9]+$} [$inst getName]]} { set inst } else continue }]]
set handle [open $report_dir/final_hold_buffers.txt w]
puts $handle "hold buffers $hold_buffers"
puts $handle "spares [spare_count]"
close $handle
report_clock_skew -digits 1 > $report_dir/final_skew.txt

# Electrical limits with scan_en free, so that its buffer tree is checked too
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_scene func_ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
