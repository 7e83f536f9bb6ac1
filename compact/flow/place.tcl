# Placement: timing-driven global placement, port buffers, design and setup repair, legalization

source compact/flow/settings.tcl
read_db $build_dir/stitch.odb
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# Constraint check
# An unconstrained endpoint or a port without a delay stops the flow here.
with_output_to_variable findings { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
if {[string trim $findings] ne ""} {
    puts $findings
    error "constraints leave parts of the design untimed"
}

# Global placement
global_placement -timing_driven -routability_driven -density $placement_density

# Ports and electrical repair
# Every switching port gets its own buffer, so the outside load never sits on an inner cell.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan_en is held by case analysis in both modes, so buffer_ports passes it over
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered
repair_design

# Setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Reports
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1 > $report_dir/place_wns.txt
report_tns -digits 1 >> $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/place_paths.txt
report_design_area > $report_dir/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

set flavors [dict create L 0 R 0 SL 0]
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr instances
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
}
set handle [open $report_dir/place_vt.txt w]
puts $handle "instances $instances (SRAMs and taps aside)"
dict for {flavor count} $flavors {
    puts $handle [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $instances}]]
}
close $handle

# Congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
