# Netlist of a layout database, in full and as the copy for the equivalence check

source flow/settings.tcl

set db_file $build_dir/place.odb
if {[info exists ::env(NETLIST_DB)]} { set db_file $::env(NETLIST_DB) }
set full_file $::env(NETLIST_FULL)
set equiv_file $::env(NETLIST_EQUIV)

read_db $db_file

# Taps and fill have no function and no timing view. A finished database has fill of every flavour.
set physical_cells [list $tap_master]
foreach master $fill_masters {
    foreach flavor {L R SL} { lappend physical_cells [regsub {_R$} $master _$flavor] }
}
write_verilog -remove_cells $physical_cells $full_file

# Scan outputs
# The RTL ties scan_out low, while the stitched chains drive it from their last flops. The ports go
# from this copy only, and their nets stay as plain wires.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
set chains [expr {$core_chain_count + $ring_chain_count}]
if {$removed != $chains} { error "expected $chains scan outputs, found $removed" }
write_verilog -remove_cells $physical_cells $equiv_file
puts "netlist: $removed scan outputs left out of $equiv_file"
