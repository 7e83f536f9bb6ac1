# Synthesis of one unit of kvu_engine alone, with the settings of synth.tcl
# Words: output folder, unit path (top for the top level's own logic), then the RTL files
# AREA_UNITS lists every unit as path=module, with /NAME=VALUE for each parameter

set out_dir [lindex $argv 0]
set unit [lindex $argv 1]
set sources [lrange $argv 2 end]
source flow/settings.tcl
file mkdir $out_dir

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# Unit table
set units [dict create]
foreach item $::env(AREA_UNITS) {
    set fields [split $item /]
    lassign [split [lindex $fields 0] =] path module
    dict set units $path [list $module [lrange $fields 1 end]]
}
if {![dict exists $units $unit]} { error "unit $unit is not in AREA_UNITS" }
lassign [dict get $units $unit] module parameters

# Units directly below this one are left as black boxes, so each is counted once
set children {}
dict for {path entry} $units {
    if {$path eq "top" || $path eq $unit} continue
    set parent [expr {[string first . $path] < 0 ? "top" : [join [lrange [split $path .] 0 end-1] .]}]
    if {$parent eq $unit} { lappend children [lindex $entry 0] }
}

# Libraries, as in synth.tcl
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

# Design
set options {}
foreach parameter $parameters { lappend options -parameter $parameter }
foreach child $children { lappend options -blackbox $child }
read_rtl -top $module {*}$options {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} { set_dont_touch $gates }

# Constraints
# The clocks, margins and derates come from the functional SDC. A unit's ports are inner nets of
# the block, so each port leaves 30% of its unit's clock period to the far side. A path straight
# through a unit then keeps 40% of the period.
set ports {}
foreach port [get_ports *] { lappend ports [get_full_name $port] }
set handle [open $sdc_func]
set sdc_lines [split [read $handle] \n]
close $handle

set clocks [dict create]
set kept {}
foreach line $sdc_lines {
    if {[regexp {^create_clock .*-period\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> period port]} {
        if {$port in $ports} {
            dict set clocks $port $period
            lappend kept $line
        }
    } elseif {[regexp {^(set_clock_uncertainty|set_timing_derate) } $line]} {
        lappend kept $line
    }
}
if {![dict size $clocks]} { error "unit $unit has no clock port of $sdc_func" }
set clock [expr {[dict exists $clocks clk] ? "clk" : [lindex [dict keys $clocks] 0]}]
set budget [expr {[dict get $clocks $clock] * 0.3}]

set handle [open $out_dir/unit.sdc w]
puts $handle [join $kept \n]
foreach port $ports {
    if {[dict exists $clocks $port]} continue
    set direction [get_property [get_ports $port] direction]
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $handle "$command -clock $clock $budget \[get_ports {$port}\]"
}
close $handle
read_sdc $out_dir/unit.sdc

synthesize

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
