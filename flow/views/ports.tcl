# Port paths of the routed block in one mode at one corner, for comparing constraints

source flow/settings.tcl
source flow/views/port_table.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# The place-and-route tool reads the database. OpenROAD cannot, so it links the view's netlist.
if {[info exists ::env(VIEW_NETLIST)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
} else {
    read_db $::env(VIEW_DB)
}
foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
source $::env(VIEW_RC)
read_spef $view_dir/$design.spef

# The project's constraints propagate clocks and count ports from the registers only behind the
# tree, which the flow tells them by this flag. The hand-off SDC must stand alone.
if {[info exists ::env(VIEW_TREE_FLAG)]} { set ::clock_tree_built 1 }
read_sdc $::env(VIEW_SDC)

write_port_table $::env(VIEW_TABLE)
