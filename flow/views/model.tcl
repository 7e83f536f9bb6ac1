# Liberty model of the routed block at one corner, in functional mode

source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_DB)
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
source $::env(VIEW_RC)
read_spef $view_dir/$design.spef
# The hand-off constraints without drivers, which the top gives. scan_en is held low, so its pin
# gets no arcs.
read_sdc $view_dir/model_func.sdc

set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $view_dir/${design}_$suffix.lib
