# Synthesis of the compact kvu_engine with gatesyn, on the updated kit
# Words: output folder, then the RTL files

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source compact/flow/settings.tcl
file mkdir $out_dir

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set entries 32
if {[info exists ::env(INFLIGHT_ENTRIES)]} { set entries $::env(INFLIGHT_ENTRIES) }
set_thread_count $threads

# Libraries, SS corner; the SRAMs come last because the first file sets the units
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs

# Design
read_rtl -top $design -parameter INFLIGHT_ENTRIES=$entries {*}$sources

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The clock gates are instantiated and must survive even where an enable looks constant
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

read_sdc -read_dir /opt/signoff $sdc_func

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/$design.v

# Threshold mix
set count [dict create L 0 R 0 SL 0]
foreach line [split [read [set handle [open $out_dir/cells.txt]]] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> number flavor]} {
        dict incr count $flavor $number
    }
}
close $handle
set total 0
foreach number [dict values $count] { incr total $number }
set handle [open $out_dir/vt.txt w]
dict for {flavor number} $count {
    puts $handle [format "%-3s %7d %5.1f%%" $flavor $number [expr {100.0 * $number / max($total, 1)}]]
}
close $handle
