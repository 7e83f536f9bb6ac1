# Timing ECO on the routed database, on sign-off's parasitics: setup kept at its target, and
# endpoints under the hold margin get hold buffers

source spares/flow/settings.tcl
read_db $build_dir/route.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints

set report_dir $build_dir/reports
set block [ord::get_db_block]

# The route stage repairs hold on global-route wires, and some endpoints read several picoseconds
# worse once routed. They are repaired here on sign-off's own parasitics of the routed database,
# so that the margin is sign-off's. The flow's extraction reads about 15% more capacitance and
# made hold look better than sign-off did. Sign-off extracts every corner with the same rules, so
# its corners' files are equal and one is read for all four scenes; the stage stops if they differ.
set eco_hold_margin 5
set parasitics $build_dir/route_signoff/parasitics
if {[exec md5sum < $parasitics/SS.spef] ne [exec md5sum < $parasitics/FF.spef]} {
    error "sign-off's SS and FF parasitics of the routed database differ; read them by corner"
}
read_spef $parasitics/SS.spef
set handle [open $report_dir/eco_timing_before.txt w]
puts $handle [scene_slacks]
close $handle

# Cells as they stand, so that only new and changed cells move and only their nets are rerouted
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Setup at SS must keep 45 ps by sign-off. The trees of release 1.3 put about 36 ps of skew on the
# retry queue's row search, which left it near 41 ps once routed, so the repair aims at 50 ps on
# sign-off's parasitics, with 5 ps in hand for the rerouted nets.
set eco_setup_margin 50
repair_timing -setup -setup_margin $eco_setup_margin

# Detailed routing of the new buffers' nets can cost an endpoint a fraction of a picosecond, so
# the repair aims 1 ps past the margin.
repair_timing -hold -hold_margin [expr {$eco_hold_margin + 1}] {*}$hold_repair_options

set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [lrange [dict get $before $name] 1 2] ne [$inst getLocation]}]
    if {!$moved && ![dict exists $changed $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "hold_eco: [dict size $changed] new or resized cells, [dict size $touched] nets routed again"

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
write_db $build_dir/eco.odb

extract_parasitics -for_timing -ext_model_file $rcx_rules
set handle [open $report_dir/eco_timing.txt w]
puts $handle [scene_slacks]
puts $handle "spares [spare_count]"
close $handle
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/eco_hold_paths.txt
