# LEF abstract and netlists of the routed block

source flow/settings.tcl
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlist without physical cells
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regsub {_(L|R|SL)$} $name _R] in [concat $fill_masters $tap_master]} {
            lappend physical_cells $name
        }
    }
}
write_verilog -remove_cells $physical_cells $view_dir/$design.v

# Supply ports
# The block has no supply terminals, so the abstract would name every supply shape from M1 up a pin.
# Terminals on the M8 and M9 straps alone are made here, in memory only, so that the top joins the
# grid at its top straps and the lower supply metal stays among the obstructions.
set supply_layers {M8 M9}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set shapes 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $supply_layers} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            $bpin setPlacementStatus FIRM
            incr shapes
        }
    }
    if {!$shapes} { error "$net_name has no strap on $supply_layers" }
    puts "$net_name: $shapes straps on $supply_layers"
}

# Netlist with physical cells and supplies
write_verilog -include_pwr_gnd $view_dir/${design}_phys.v

# Abstract
write_abstract_lef $view_dir/$design.lef.tmp

# The abstract leaves out the block's own obstructions (the monitor keep-out on M1 to M5), so each
# one is added to the OBS section as written in the database.
set dbu [$block getDbUnitsPerMicron]
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions "    LAYER [[$box getTechLayer] getName] ;"
    lappend obstructions [format "     RECT  %g %g %g %g ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]]
}
set input [open $view_dir/$design.lef.tmp]
set text [read $input]
close $input
set at [string first "\n  OBS\n" $text]
if {$at < 0} { error "the abstract has no OBS section" }
set at [expr {$at + [string length "\n  OBS\n"]}]
set text [string cat [string range $text 0 $at-1] [join $obstructions \n] \n [string range $text $at end]]
set output [open $view_dir/$design.lef w]
puts -nonewline $output $text
close $output
file delete $view_dir/$design.lef.tmp

# Obstructions of the database, for the abstract's check
set output [open $view_dir/obstructions.txt w]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $output "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $output
