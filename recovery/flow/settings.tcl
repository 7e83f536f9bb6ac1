# Layout settings of release 1.2: the compact engine's, with build folders of its own

source compact/flow/settings.tcl
set place_db build/compact/flow/place.odb
set build_dir build/recovery/flow

# Scan chains are stitched again at the clock tree in bands of this much clock arrival at FF (ps)
set scan_band_width 5.0

# Options of the hold repair that only some layout tools take; a tool's own hook file sets them
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} { source $::env(LAYOUT_HOOKS) }
