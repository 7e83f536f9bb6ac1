# Kit update, first round: banned cells replaced on the frozen routed database, touched nets routed again

source flow/settings.tcl
set eco_dir build/eco
set kit_dir build/kit
set rc_file $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules

read_db $build_dir/final.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints

set report_dir $eco_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Banned cells stay out of every repair from here on
set banned {}
set handle [open $kit_dir/banned_cells.txt]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend banned $line
}
close $handle
set_dont_use [concat $dont_use_cells $banned]

# The frozen database at the new capacitance
extract_parasitics -for_timing -ext_model_file $rcx_rules
set handle [open $report_dir/eco_before_timing.txt w]
puts $handle [scene_slacks]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_before_paths.txt

# Places and masters before the edit
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Replacements
# A fractional-drive AOI or OAI cell takes the integer drive of its family. XOR2 and XNOR2 have no
# allowed twin, so XOR becomes AOI21(A, B, NOR2(A, B)) and XNOR becomes OAI21(A, B, NAND2(A, B)),
# both in the threshold flavour of the cell they replace.
proc new_inst {master_name name location orient} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set changes [open $report_dir/eco_replaced.tsv w]
puts $changes "instance\told_cell\tnew_cells\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    regexp {^([A-Z0-9]+?)(x[0-9p]+)_ASAP7_75t_([A-Z]+)$} $master -> family drive flavor
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    switch -glob $family {
        XOR2 - XNOR2 {
            if {$family eq "XOR2"} {
                set first NOR2x1_ASAP7_75t_$flavor
                set second AOI21x1_ASAP7_75t_$flavor
            } else {
                set first NAND2x1_ASAP7_75t_$flavor
                set second OAI21x1_ASAP7_75t_$flavor
            }
            odb::dbInst_destroy $inst
            set inner [odb::dbNet_create $block ${name}_eco_n]
            set gate [new_inst $first ${name}_eco_a $location $orient]
            set output [new_inst $second ${name}_eco_y $location $orient]
            [$gate findITerm A] connect [dict get $nets A]
            [$gate findITerm B] connect [dict get $nets B]
            [$gate findITerm Y] connect $inner
            [$output findITerm A1] connect [dict get $nets A]
            [$output findITerm A2] connect [dict get $nets B]
            [$output findITerm B] connect $inner
            [$output findITerm Y] connect [dict get $nets Y]
            set new_cells "$first $second"
        }
        default {
            set twin ""
            foreach size {x1 x2 x3} {
                set candidate ${family}${size}_ASAP7_75t_$flavor
                if {[[ord::get_db] findMaster $candidate] ne "NULL" && $candidate ni $banned} { set twin $candidate; break }
            }
            if {$twin eq ""} { error "$name ($master) has no allowed integer-drive twin" }
            $inst swapMaster [[ord::get_db] findMaster $twin]
            set new_cells $twin
        }
    }
    puts $changes [format "%s\t%s\t%s\t%.3f\t%.3f" $name $master $new_cells \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    incr replaced
}
close $changes
puts "eco: $replaced banned instances replaced"

detailed_placement
check_placement -verbose

# Nets of new, resized and moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
global_connect

write_db $eco_dir/edit.odb
