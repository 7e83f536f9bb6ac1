# Floorplan: outline, keep-out, SRAMs, pins, rows and taps

source compact/flow/settings.tcl
file mkdir $build_dir

# Inputs
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $synth_dir/$design.v
link_design $design
read_sdc $sdc_func
source $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
set macro_halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Outline
# The die is a 3:2 rectangle whose free core area (outside macros, halos and the keep-out) holds the
# cells at the target utilization. Solve for the height by bisection, then snap to rows and sites.
# The slot rows and the lower staging SRAM stand within a grid step of the core edge, so their
# outer halo lies outside the rows and is not taken from the free area.
lassign [master_size $slot_master] slot_width slot_height
lassign [master_size $wide_master] wide_width wide_height
set outer_halo_area [expr {(16 * ($slot_width + 2 * $macro_halo) + ($wide_width + 2 * $macro_halo)) * $macro_halo}]

proc free_area {height} {
    global aspect_ratio core_margin keepout_fraction macro_halo_area outer_halo_area
    set width [expr {$aspect_ratio * $height}]
    set keepout [expr {max(0.0, $keepout_fraction * $height - $core_margin)}]
    expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $keepout * $keepout - $macro_halo_area + $outer_halo_area}
}
set needed [expr {$cell_area / $target_utilization}]
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[free_area $middle] < $needed} { set low $middle } else { set high $middle }
}
set core_height [snap_up [expr {$high - 2 * $core_margin}] $row_height]

# The north slots stand on the SRAM grid just below the core top. Rows are added until the gap
# above them is under a halo, or a strip of rows too thin for real logic is left over them.
proc grid_gap {core_height} {
    global core_margin slot_height macro_grid_y
    set top [expr {$core_margin + $core_height - $slot_height}]
    expr {$top - [snap_down $top $macro_grid_y]}
}
while {[grid_gap $core_height] >= $macro_halo} {
    set core_height [expr {$core_height + $row_height}]
}
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [snap_up [expr {$aspect_ratio * $die_height - 2 * $core_margin}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_file

puts [format "outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2 (%.1f with halos)" \
    $die_width $die_height $cell_area $macro_area $macro_halo_area]

# Keep-out
# The northeast square holds the die's process and temperature monitor. It gets a hard placement
# blockage and obstructions on M1 to M5, which also keep the power grid's rails and straps out.
set keepout_side [expr {$keepout_fraction * $die_height}]
set keepout_left [snap_down [expr {$die_width - $keepout_side}] $site_width]
set keepout_bottom [snap_down [expr {$die_height - $keepout_side}] $row_height]
set keepout_box [lmap value [list $keepout_left $keepout_bottom $die_width $die_height] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $keepout_blocked_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}

# SRAMs, found by master and instance name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}
# Track lines of a layer across one axis, as origin and step in database units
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

# x span of the pin column of a placed SRAM; every signal pin shares it
proc pin_column {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        return [list [$box xMin] [$box xMax]]
    }
}

# An SRAM goes on the site grid in x and on the SRAM grid in y, inside the core. Its pins are M4
# bars on one edge, which the grid in y puts on M4 tracks. In x it is then moved by up to eight
# sites until the pin column also crosses an M3 and an M5 track, so that pins can be reached by a
# via as well as along M4.
proc put_macro {inst x y orientation} {
    global site_width macro_grid_y core_left core_bottom core_top dbu
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {round($y / $macro_grid_y) * $macro_grid_y}]
    while {$y < $core_bottom - 1e-6} { set y [expr {$y + $macro_grid_y}] }
    while {$y + $height > $core_top + 1e-6} { set y [expr {$y - $macro_grid_y}] }
    set x [expr {$core_left + [snap_down [expr {$x - $core_left}] $site_width]}]

    set vertical [list [track_lines M3 x] [track_lines M5 x]]
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set shifted [expr {$x + $step * $site_width}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $shifted $y] -orientation $orientation -exact
        lassign [pin_column $inst] low high
        if {[crosses_track $low $high [lindex $vertical 0]] && [crosses_track $low $high [lindex $vertical 1]]} break
    }
    $inst setPlacementStatus FIRM
}

set slots [dict create]
foreach inst [macros_of $slot_master] {
    if {![regexp {u_slot_w([01])_p([0-7])} [$inst getName] -> way position]} {
        error "slot SRAM [$inst getName] has no way and position in its name"
    }
    dict set slots $position $way $inst
}
if {[dict size $slots] != 8} { error "expected 8 slot positions, found [dict size $slots]" }
set tags [macros_of $tag_master]
set wide [macros_of $wide_master]
set retry [lsearch -all -inline -glob -nocase [lmap inst $wide { $inst getName }] *retry*]
if {[llength $tags] != 2 || [llength $wide] != 3 || [llength $retry] != 1} {
    error "expected 2 tag SRAMs and 3 wide SRAMs with one retry queue among them"
}
set staging {}
foreach inst $wide {
    if {[$inst getName] eq $retry} { set retry_inst $inst } else { lappend staging $inst }
}

lassign [master_size $tag_master] tag_width tag_height

# East band: value staging SRAMs stacked below the keep-out, pins facing the AXI logic at the east edge
set staging_x [expr {$core_right - $east_logic - $wide_width}]
set staging_y $core_bottom
foreach inst $staging {
    put_macro $inst $staging_x $staging_y MY
    set staging_y [snap_up [expr {[[$inst getBBox] yMax] / double($dbu) + 2 * $macro_halo + 1.0}] $macro_grid_y]
}
if {$staging_y - $macro_halo > $keepout_bottom} { error "staging SRAMs reach the keep-out" }

# Slot pairs along the south and north edges, way 0 mirrored so that both face the compare channel.
# Neighbouring pairs share their halos, so no sliver of rows is left between them, and the rest of
# the width goes to the west band.
set pair_width [expr {2 * $slot_width + $compare_channel}]
set pair_pitch [expr {$pair_width + 2 * $macro_halo}]
set row_right [expr {min($staging_x, $keepout_left) - 2 * $macro_halo}]
set row_left [expr {$row_right - 4 * $pair_width - 3 * 2 * $macro_halo}]
if {$row_left - $core_left < $west_logic} { error [format "slot rows do not fit: west band %.2f um" [expr {$row_left - $core_left}]] }
dict for {position ways} $slots {
    set column [expr {$position % 4}]
    set x [expr {$row_left + $column * $pair_pitch}]
    set y [expr {$position < 4 ? $core_bottom : $core_top - $slot_height}]
    put_macro [dict get $ways 0] $x $y MY
    put_macro [dict get $ways 1] [expr {$x + $slot_width + $compare_channel}] $y R0
}

# Middle band: the tag SRAMs face each other at the centre, the retry queue sits at the west end
set band_bottom [expr {$core_bottom + $slot_height + $macro_halo}]
set band_top [expr {$core_top - $slot_height - $macro_halo}]
set tag_x [expr {($row_left + $row_right) / 2 - $tag_width - $tag_channel / 2}]
set tag_y [expr {($band_bottom + $band_top - $tag_height) / 2}]
put_macro [lindex $tags 0] $tag_x $tag_y MY
put_macro [lindex $tags 1] [expr {$tag_x + $tag_width + $tag_channel}] $tag_y R0

# The slot buses of the middle band turn round the corners of the tag pair. On the compact die the
# band is 11 um lower than release 1.0's, and the global route after repair kept gcells by the
# south-east corner of the east tag SRAM a track over, so the global placement keeps strips above
# and below the pair free. The blockages are soft, since the taps stand in them.
set west_box [[lindex $tags 0] getBBox]
set east_box [[lindex $tags 1] getBBox]
set tag_left [expr {[$west_box xMin] / double($dbu) - $macro_halo - 3.0}]
set tag_right [expr {[$east_box xMax] / double($dbu) + $macro_halo + 3.0}]
set tag_bottom [expr {[$west_box yMin] / double($dbu) - $macro_halo}]
set tag_top [expr {[$west_box yMax] / double($dbu) + $macro_halo}]
foreach {low high} [list [expr {$tag_bottom - 4.0}] $tag_bottom $tag_top [expr {$tag_top + 4.0}]] {
    set strip [odb::dbBlockage_create $block {*}[lmap value [list $tag_left $low $tag_right $high] { expr {round($value * $dbu)} }]]
    $strip setSoft
}
put_macro $retry_inst [expr {$core_left + $west_logic}] [expr {($band_bottom + $band_top - $wide_height) / 2}] MY

# Rows and taps
# Rows are cut around the halos, and end one site short of the keep-out's west edge. The row just
# below the keep-out ends there too, because its upper rail would otherwise run into the blocked
# metal. Rails that end right at the edge break the M2 end-of-line keep-out (25 nm) at the corner of
# the obstruction, hence the spare site. Taps go every
# tap_distance in a checkerboard, which leaves every cell within half that distance of a tap along
# each well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set keepout_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= [lindex $keepout_box 1] && [$box xMax] > [lindex $keepout_box 0]} { lappend keepout_rows $row }
}
foreach row $keepout_rows {
    set box [$row getBBox]
    set name [$row getName]
    set site_count [expr {([lindex $keepout_box 0] - [$box xMin]) / [[$row getSite] getWidth] - 1}]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site_object [$row getSite]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$site_count > 0} {
        odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $site_count $spacing
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each edge keeps the release's pins in the release's order. A pin keeps its relative place along
# its span, moved to the nearest free track of its layer and at least two tracks past the pin before.
# The span is scaled short of its end by half a micron, which the steps to free tracks can use up.
set east_top [expr {$keepout_bottom - 1.0}]
set spans [dict create \
    west [list 0.0 [lindex $release_die 1] 0.0 $die_height] \
    south [list 0.0 [lindex $release_die 0] 0.0 $die_width] \
    east [list $core_margin $release_east_top $core_bottom $east_top]]
set handle [open $pin_order_file]
set last_edge ""
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge layer_name pin_name old_place
    lassign [dict get $spans $edge] old_low old_high new_low new_high
    set place [expr {$new_low + ($old_place - $old_low) * ($new_high - 0.5 - $new_low) / ($old_high - $old_low)}]
    lassign [track_lines $layer_name [expr {$edge eq "south" ? "x" : "y"}]] origin step
    set track [expr {round(($place * $dbu - $origin) / double($step))}]
    if {$edge eq $last_edge && $track < $last_track + 2} { set track [expr {$last_track + 2}] }
    set place [expr {($origin + $track * $step) / double($dbu)}]
    if {$place > $new_high + 1e-6} { error "pin $pin_name at $place um runs past the end of the $edge span ($new_high um)" }
    switch $edge {
        west { set location [list 0.042 $place]; set size {0.084 0.024} }
        east { set location [list [expr {$die_width - 0.042}] $place]; set size {0.084 0.024} }
        south { set location [list $place 0.042]; set size {0.024 0.084} }
    }
    place_pin -pin_name $pin_name -layer $layer_name -location $location -pin_size $size
    set last_edge $edge
    set last_track $track
}
close $handle

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
