# Layout settings of the compact engine: the release settings on the updated kit

source flow/settings.tcl
set build_dir build/compact/flow
set synth_dir build/compact/synth

# Updated kit
# The banned cells are never used by synthesis or any repair, and every corner takes the raised
# M2 to M4 capacitance, both in the estimated wires and in extraction.
source build/kit/banned_cells.tcl
set dont_use_cells [concat $dont_use_cells $banned_cells]
set rc_file build/kit/setRC.tcl
set rcx_rules build/kit/rcx_patterns.rules

# Pins keep the release's edge and order (compact/flow/pin_order.txt)
set pin_order_file compact/flow/pin_order.txt
set release_die {285.120 190.080}
set release_east_top 150.920
