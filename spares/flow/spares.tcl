# Spare cells: one module of gates, flops and tie cells in each square of a regular grid over the
# free rows, placed into the placed database before the clock tree

source spares/flow/settings.tcl
read_db $place_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free rows
# A point is free where a row holds it and no placement blockage lies within spare_clearance. The
# keep-out is a hard blockage, and the soft ones keep the channel mouths by the tag SRAMs clear of
# logic. The legalizer spreads a module over up to 5 um and ignores soft blockages, hence the
# distance.
set rows [lmap row [$block getRows] { $row getBBox }]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set blockage_distance [expr {round($spare_clearance * $dbu)}]

proc inside {box x y {margin 0}} {
    expr {$x >= [$box xMin] - $margin && $x < [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin}
}

proc free_point {x y} {
    foreach box $::blockages { if {[inside $box $x $y $::blockage_distance]} { return 0 } }
    foreach box $::rows { if {[inside $box $x $y]} { return 1 } }
    return 0
}

# Row area of a square, and the free point in it nearest its centre, sampled on rows every site
proc square_point {x0 y0 side} {
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set cx [expr {$x0 + $side / 2}]
    set cy [expr {$y0 + $side / 2}]
    set area 0
    set best ""
    foreach box $::rows {
        if {[$box yMin] < $y0 || [$box yMax] > $y0 + $side} continue
        set left [expr {max([$box xMin], $x0)}]
        set right [expr {min([$box xMax], $x0 + $side)}]
        if {$right <= $left} continue
        incr area [expr {($right - $left) * ([$box yMax] - [$box yMin])}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x $left} {$x < $right} {incr x [expr {4 * $site}]} {
            if {![free_point $x $y]} continue
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
    }
    list $area {*}[lrange $best 1 2]
}

# Modules
set core [$block getCoreArea]
set side [expr {round($spare_pitch * $dbu)}]
set tie_zero [$db findMaster TIELOx1_ASAP7_75t_$spare_flavor]
set tie_one [$db findMaster TIEHIx1_ASAP7_75t_$spare_flavor]
set spares {}
set modules 0
for {set column 0} {[$core xMin] + $column * $side < [$core xMax]} {incr column} {
    for {set row 0} {[$core yMin] + $row * $side < [$core yMax]} {incr row} {
        set x0 [expr {[$core xMin] + $column * $side}]
        set y0 [expr {[$core yMin] + $row * $side}]
        lassign [square_point $x0 $y0 $side] area x y
        if {$x eq "" || $area < $spare_min_rows * $side * $side} continue
        set prefix [format "spare_c%02d_r%02d" $column $row]

        set zero [odb::dbNet_create $block ${prefix}_zero]
        set cells {}
        foreach {kind master} [list tielo $tie_zero tiehi $tie_one] {
            lappend cells [odb::dbInst_create $block $master ${prefix}_$kind]
        }
        [[lindex $cells 0] findITerm L] connect $zero
        foreach {name count} $spare_mix {
            set master [$db findMaster ${name}_ASAP7_75t_$spare_flavor]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $name]_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$inst findITerm [$mterm getName]] connect $zero
                    }
                }
                lappend cells $inst
            }
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        $zero setDoNotTouch 1
        lappend spares {*}$cells
        incr modules
    }
}
global_connect

# Legalize the spares alone: every other cell is locked where the placement left it
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $spares {
    set box [$inst getBBox]
    foreach blockage $blockages {
        if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] && [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
            error "[$inst getName] lies in a placement blockage"
        }
    }
}

# Spares stay where they are and as they are through every later repair and legalization. Flops
# are left free of dont_touch, which the tree builder refuses; their clock pins are tied low.
set area 0.0
foreach inst $spares {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} { $inst setDoNotTouch 1 }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

write_db $spare_db

set report_dir $build_dir/reports
set handle [open $report_dir/spares_summary.txt w]
puts $handle [format "spares %d in %d modules, %.1f um2, pitch %.2f um" [llength $spares] $modules $area $spare_pitch]
close $handle
puts [format "spares: %d cells in %d modules, %.1f um2" [llength $spares] $modules $area]
