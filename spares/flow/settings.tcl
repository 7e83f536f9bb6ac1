# Layout settings of release 1.3: release 1.2's, with spare cells and build folders of its own

source recovery/flow/settings.tcl
set build_dir build/spares/flow
if {[info exists ::env(SPARES_FLOW)]} { set build_dir $::env(SPARES_FLOW) }
set spare_db $build_dir/spares.odb

# Scan order at the clock tree: "bands" of scan_band_width, or a "walk" between leaves whose hops
# need no hold buffer up to scan_hop_limit um, within scan_hop_allowance ps of later clock
set scan_order walk
set scan_hop_allowance 5.0
set scan_hop_limit 15.0
foreach name {scan_order scan_band_width scan_hop_allowance scan_hop_limit} {
    if {[info exists ::env([string toupper $name])]} { set $name $::env([string toupper $name]) }
}

# Spare modules
# One module for each square of the grid that holds enough rows. The mix covers the fixes that a
# metal-only change of this engine most likely needs, in the register flavour of the logic.
set spare_mix {INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 BUFx4 1 SDFHx1 2}
set spare_flavor R
set spare_pitch 12.96
set spare_min_rows 0.20
set spare_clearance 6.0

proc spare_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { incr count }
    }
    return $count
}
