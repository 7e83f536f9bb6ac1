# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh, SRAM straps

source compact/flow/settings.tcl

read_db $build_dir/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The keep-out's obstructions on M1 to M5 cut the rails and the M5 straps there, so only M6 and
# the mesh above cross it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The grid generator cannot join M6 to the mesh with stacked vias alone, so narrow M7 straps under
# the M9 straps carry the connection. They take about a tenth of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
    -spacing [expr {$mesh_strap_width + $mesh_strap_spacing - $m7_strap_width}] \
    -pitch $mesh_strap_pitch -offset [expr {2.0 + ($mesh_strap_width - $m7_strap_width) / 2}]

# The default via arrays from M6 up break the cut spacing rules, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM supply pins are horizontal M4 bars, so M5 straps over each macro join them to the M6 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect

write_db $build_dir/pdn.odb

# Feed points for the static drop analysis
# Each rail has a bump over the block every bump_pitch in both directions, VSS staggered half a pitch
# from VDD. Its current enters the M9 straps of that rail under the bump's pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(ceil($die_width / $bump_pitch))}]
set rows [expr {int(ceil($die_height / $bump_pitch))}]
set pitch_x [expr {$die_width / $columns}]
set pitch_y [expr {$die_height / $rows}]

set handle [open $build_dir/power_sources.toml w]
puts $handle "\[power\]"
foreach net_name {VDD VSS} phase {0.25 0.75} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set bump_x [expr {($column + $phase) * $pitch_x}]
            set bump_y [expr {($row + $phase) * $pitch_y}]
            foreach strap $straps {
                lassign $strap x bottom top
                if {abs($x - $bump_x) > $bump_pad / 2} continue
                foreach offset {-6.0 0.0 6.0} {
                    set y [expr {$bump_y + $offset}]
                    if {$y > $bottom && $y < $top} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
                }
            }
        }
    }
    if {![llength $points]} { error "no M9 strap of $net_name under a bump" }
    puts $handle "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $handle
