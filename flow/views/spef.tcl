# Parasitics of the routed block

source flow/settings.tcl
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_DB)

# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -for_timing -ext_model_file $::env(VIEW_RCX)
write_spef $view_dir/$design.spef
