# Routing: global route, repair on its wires, antennas, detailed route

source spares/flow/settings.tcl
read_db $build_dir/cts.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Global route
# Part of each layer is held back so that the detailed router finds room for pin access and the
# clock rules. With a quarter held back on every layer, M2, M4 and M6 kept 1,042 tracks of overflow,
# most of it in the middle band along the tag SRAMs (x 136 to 142 um), while M3, M5 and M7 stayed
# under 30% used. Holding back 15% and 10%, then 10% and 5%, on the horizontal layers still left 25
# and 11 gcells one track over, so M4 and M6 keep all their tracks, and the router gets 100 rounds
# instead of stopping early. M7 carries the clock trunks with double spacing across the tag pair,
# and one gcell under u_tag_w1 stayed a track over at 0.25, so M7 holds back 15%. The 5 um gap
# between the staging SRAMs by the east edge then left two gcells a vertical track over, so M3
# and M5 hold back a fifth. With the 32-deep log descriptor queue beside the staging SRAMs, the
# mouth of that gap at their pin face was again one track over on M5, which is 28% used over the
# die, so M5 holds back 15%.
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.15

# The first route may end a few tracks over, which the repair's placement changes can still clear.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on global routes
# Global-route wires read shorter than extracted ones, so slew and capacitance are repaired with
# a margin.
set route_slew_margin 20
set route_cap_margin 10
estimate_parasitics -global_routing
set before_repair [llength [$block getInsts]]
global_route -start_incremental

# Both modes hold scan_en by case analysis, so the timer gives its buffer tree no slew and the
# repair passes it over, while sign-off finds its inverters over the 320 ps limit at SS. The slew
# repair runs with scan_en free, and the constraints are read again before timing repair.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_scene func_ss
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
read_constraints
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 {*}$hold_repair_options
puts "route: [expr {[llength [$block getInsts]] - $before_hold}] hold buffers added on global routes"

# Timing repair adds rebuffer cells after the slew repair, so the slew repair runs again on the
# final buffers.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# Scan hops keep their polarity
# Both modes of the repair see the scan inputs through case analysis on scan_en, so a rebuffer can
# put a lone inverter on a hop. The shift test then reads a chain inverted (one hop from scan_in[2]
# on the compact die). An inverter that drives a hop alone, where the hop holds an odd number of
# inverters, becomes the buffer of the same drive.
proc hop_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set swapped 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set inverters {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [hop_driver $net]
        if {$driver eq ""} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} break
        if {[string match INV* $master]} { lappend inverters $source }
        set net [[$source findITerm A] getNet]
    }
    if {[llength $inverters] % 2 == 0} continue
    set inverter [lindex $inverters 0]
    if {[llength [[[$inverter findITerm Y] getNet] getITerms]] != 2} {
        error "scan hop into [$inst getName] inverts through [$inverter getName], which has other loads"
    }
    set buffer [[ord::get_db] findMaster [regsub {^INV} [[$inverter getMaster] getName] BUF]]
    if {$buffer eq "NULL"} { set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] }
    $inverter swapMaster $buffer
    incr swapped
}
puts "route: $swapped lone inverters on scan hops made buffers"
detailed_placement

# The incremental route leaves the first route's congestion markers in place and writes them into
# its own report even where it ends clean, so they are dropped first and only new ones are counted.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete $report_dir/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
puts "route: [expr {[llength [$block getInsts]] - $before_repair}] cells added on global routes"

# The incremental route reroutes only the nets that the repair touched. On the compact die it left
# a gcell or three a vertical track over, by the east tag SRAM with M3 and M5 at 15% and in the gap
# between the staging SRAMs at 20%, where every net around could still move. A whole global route
# of the repaired netlist is then run once more.
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$overflow} {
    puts "route: $overflow congested gcells after the incremental route, routing every net again"
    odb::dbMarkerCategory_destroy $markers
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/route_congestion_again.rpt -verbose
    set markers [$block findMarkerCategory "Global route"]
    set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
}

# At most two gcells, each a single track over, go on to detailed routing, which must then end
# without a violation. The mended RTL's netlist left one such gcell wherever the hold-back was
# moved (the staging gap's mouth on M5 at 20%, then an M2 gcell east of the tag pair at 15%), and
# the detailed router routed it clean. ROUTE_ALLOW_OVERFLOW=1 lets a diagnostic run go on past more.
if {$overflow} {
    set worst 0
    if {[file exists $report_dir/route_congestion_again.rpt]} {
        set handle [open $report_dir/route_congestion_again.rpt]
        foreach {- over} [regexp -all -inline {congestion:(\d+)} [read $handle]] { set worst [expr {max($worst, $over)}] }
        close $handle
    }
    set message "global route left $overflow congested gcells, at most $worst tracks over (route_congestion_again.rpt)"
    if {$overflow <= 2 && $worst == 1} {
        puts "route: $message, left to detailed routing"
    } elseif {![info exists ::env(ROUTE_ALLOW_OVERFLOW)] || !$::env(ROUTE_ALLOW_OVERFLOW)} {
        error $message
    } else {
        puts "WARNING $message"
    }
}

estimate_parasitics -global_routing
set handle [open $report_dir/route_global_timing.txt w]
puts $handle [scene_slacks]
close $handle

# Antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing, and the kit has no
# diode cell. A violation would be left to the detailed router's bridges.
check_antennas -report_file $report_dir/route_antennas_global.txt

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set handle [open $report_dir/route_drc.rpt]
set route_violations [regexp -all {violation type} [read $handle]]
close $handle
if {$route_violations} { error "detailed routing left $route_violations violations (route_drc.rpt)" }
check_antennas -report_file $report_dir/route_antennas.txt

write_db $build_dir/route.odb
write_def $build_dir/route.def

# Timing on extracted wires
# Without -for_timing the timer keeps its estimates until a SPEF is read back.
extract_parasitics -for_timing -ext_model_file $rcx_rules
set handle [open $report_dir/route_timing.txt w]
puts $handle [scene_slacks]
puts $handle "spares [spare_count]"
close $handle
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/route_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/route_hold_paths.txt
report_clock_skew -digits 1 > $report_dir/route_skew.txt

# Electrical limits with scan_en free, so that its buffer tree is checked too
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_scene func_ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
