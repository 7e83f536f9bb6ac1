# Layout picture of the placed block (openroad, with QT_QPA_PLATFORM=offscreen)

source compact/flow/settings.tcl

set def_file $build_dir/place.def
set image_file $build_dir/kvu_engine.png
if {[info exists ::env(IMAGE_DEF)]} { set def_file $::env(IMAGE_DEF) }
if {[info exists ::env(IMAGE_FILE)]} { set image_file $::env(IMAGE_FILE) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# The mesh would hide the cells, so only the lower layers are drawn.
set options {}
foreach layer {M6 M7 M8 M9 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options [file normalize $image_file]
