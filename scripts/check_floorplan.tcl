# Holds a floorplan or placed DEF of kvu_engine to the floorplan and scan targets

source flow/settings.tcl
# A flow of its own names its settings
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

set stage placed
set def_file $build_dir/place.def
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
if {[info exists ::env(CHECK_DEF)]} { set def_file $::env(CHECK_DEF) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc judge {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc um {value} { expr {$value / $::dbu} }
proc examples {items} {
    if {![llength $items]} { return "" }
    return ": [join [lrange $items 0 4] {, }]"
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# {layer box} of each wire and via shape of a routed net
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            foreach box [$shape getViaBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    return $shapes
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# Outline
set ratio [expr {double($die_width) / $die_height}]
judge [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "outline %.3f x %.3f um, width to height %.3f" [um $die_width] [um $die_height] $ratio]

# Keep-out square at the northeast corner
set side [expr {round($keepout_fraction * $die_height)}]
set keepout [list [expr {$die_right - $side}] [expr {$die_top - $side}] $die_right $die_top]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
judge [expr {![llength $intruders]}] "no cell or macro in the keep-out ([llength $intruders] found[examples $intruders])"

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer_name $layers {
                if {$layer_name in $keepout_blocked_layers && [overlaps [box_of $box] $keepout]} { incr shapes; break }
            }
        }
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer_name box
        if {$layer_name in $keepout_blocked_layers && [overlaps $box $keepout]} { incr shapes }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $keepout_blocked_layers && [overlaps [box_of $box] $keepout]} { incr shapes }
        }
    }
}
judge [expr {$shapes == 0}] "no M1 to M5 shape in the keep-out ($shapes found)"

# Pins on their edges
proc edge_of {bterm} {
    global die_left die_bottom die_right die_top
    set box [$bterm getBBox]
    if {[$box xMin] <= $die_left} { return west }
    if {[$box xMax] >= $die_right} { return east }
    if {[$box yMin] <= $die_bottom} { return south }
    if {[$box yMax] >= $die_top} { return north }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "VDD" $name] || [string match "VSS" $name]} continue
    set edge [edge_of $bterm]
    set wanted ""
    foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    if {$wanted eq ""} { lappend misplaced "$name (no side planned)"; continue }
    if {$edge ne $wanted} { lappend misplaced "$name ($edge)"; continue }
    if {$wanted eq "east" && [[$bterm getBBox] yMax] > [lindex $keepout 1]} { lappend misplaced "$name (beside the keep-out)" }
}
judge [expr {![llength $misplaced]}] "pins on their edges ([llength $misplaced] misplaced[examples $misplaced])"

# Slot SRAMs in facing pairs
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slot_master} continue
    if {[regexp {u_slot_w([01])_p([0-7])} [$inst getName] -> way position]} { dict set pairs $position $way $inst }
}
set bad_pairs {}
for {set position 0} {$position < 8} {incr position} {
    if {![dict exists $pairs $position 0] || ![dict exists $pairs $position 1]} { lappend bad_pairs "p$position missing"; continue }
    set west [dict get $pairs $position 0]
    set east [dict get $pairs $position 1]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend bad_pairs "p$position [$west getOrient]/[$east getOrient]"
    } elseif {[[$west getBBox] yMin] != [[$east getBBox] yMin] || $channel < 6.0 || $channel > 8.0} {
        lappend bad_pairs [format "p%d channel %.2f um" $position $channel]
    }
}
judge [expr {![llength $bad_pairs]}] "slot SRAMs in facing pairs, way 0 mirrored and way 1 unmirrored ([llength $bad_pairs] wrong[examples $bad_pairs])"

# SRAMs on the track grid
# Each origin lies on the SRAM grid in y, and each signal pin is centred on an M4 track and crossed
# by an M3 and an M5 track, or the router finds no access point on it.
proc track_lines {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}
proc crosses_track {low high tracks} {
    lassign $tracks origin step
    set first [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
    expr {$first <= $high}
}
set m4_rows [track_lines M4 y]
set m3_columns [track_lines M3 x]
set m5_columns [track_lines M5 x]
set grid_step [expr {round($macro_grid_y * $dbu)}]
set off_grid {}
set off_track {}
set pin_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_y % $grid_step} { lappend off_grid [format "%s y %.3f" [$inst getName] [um $origin_y]] }
    set missed 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        incr pin_count
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - [lindex $m4_rows 0]) % [lindex $m4_rows 1]
            || ![crosses_track [$box xMin] [$box xMax] $m3_columns]
            || ![crosses_track [$box xMin] [$box xMax] $m5_columns]} { incr missed }
    }
    if {$missed} { lappend off_track "[$inst getName] ($missed pins)" }
}
judge [expr {![llength $off_grid]}] "SRAM origins on the $macro_grid_y um grid in y ([llength $off_grid] off[examples $off_grid])"
judge [expr {![llength $off_track] && $pin_count > 0}] \
    "SRAM signal pins on M4 tracks and crossed by M3 and M5 tracks ($pin_count pins, [llength $off_track] SRAMs off[examples $off_track])"

# Signal layers
set low [[[ord::get_db_tech] findLayer $signal_layer_min] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $low || $level > $high} { lappend outside "[$bterm getName] [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
        set layer [[ord::get_db_tech] findLayer [lindex $shape 0]]
        set level [$layer getRoutingLevel]
        if {$level > 0 && ($level < $low || $level > $high)} { lappend outside "[$net getName] [$layer getName]"; break }
    }
}
judge [expr {![llength $outside] && $signal_layer_min eq "M2" && $signal_layer_max eq "M7"}] \
    "signal pins and wires on $signal_layer_min to $signal_layer_max ([llength $outside] outside[examples $outside])"

# Utilization outside macros, halos and the keep-out
if {$stage eq "floorplan"} {
    set cell_area 0
    set blocked [list $keepout]
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lassign [box_of [$inst getBBox]] left bottom right top
            lappend blocked [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    # area of the blocked boxes within the core, counted once where they overlap
    lassign $core core_left core_bottom core_right core_top
    set xs [list $core_left $core_right]
    set ys [list $core_bottom $core_top]
    foreach box $blocked {
        foreach x [list [lindex $box 0] [lindex $box 2]] { if {$x > $core_left && $x < $core_right} { lappend xs $x } }
        foreach y [list [lindex $box 1] [lindex $box 3]] { if {$y > $core_bottom && $y < $core_top} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set blocked_area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $blocked {
                if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
                    set blocked_area [expr {$blocked_area + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    set free [expr {double($core_right - $core_left) * ($core_top - $core_bottom) - $blocked_area}]
    set utilization [expr {$cell_area / $free}]
    judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "utilization %.1f%% outside macros, halos and keep-out (cells %.0f um2, free %.0f um2)" \
            [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

# Scan chains
# From a chain net, through buffers and inverters that repair put in, to the next scan input or the
# chain's output port.
proc next_stage {net out} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        if {[$out getNet] eq $net} { return end }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return $inst }
            if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

if {$stage eq "placed"} {
    set chained 0
    set broken {}
    set expected [expr {$core_chain_count + $ring_chain_count}]
    for {set chain 0} {$chain < $expected} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out [$block findBTerm "scan_out\[$chain\]"]
        set length 0
        while {1} {
            set next [next_stage $net $out]
            if {$next eq "end"} break
            if {$next eq "" || $length > 100000} { lappend broken $chain; break }
            incr length
            set net [[$next findITerm QN] getNet]
        }
        incr chained $length
        puts [format "  chain %2d: %d flops" $chain $length]
    }
    set flops 0
    set plain 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} { incr flops } elseif {[regexp {^(DFF|DHL|DLL)} $name]} { incr plain }
    }
    judge [expr {![llength $broken] && $chained == $flops && $plain == 0}] \
        "$expected scan chains hold all $flops flops ($chained chained, $plain unscanned, [llength $broken] broken[examples $broken])"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
