# Hold account: what a database's timer says about its registers' clocks, its hold buffers and its
# scan hops, written for scripts/hold_account.py. Nothing in the database is changed.
#
# Environment:
#   HOLD_SETTINGS  the layout settings of the database (flow/settings.tcl or compact/flow/settings.tcl)
#   HOLD_DB        the database (a clock-tree or a final database)
#   HOLD_WIRES     estimate (placement estimate, the clock-tree stage's view), global (a global route
#                  with the layer adjustments of HOLD_ROUTE_SCRIPT, the route stage's repair view) or
#                  extract (the routes, with the settings' extraction rules, as the finish stage
#                  extracts them)
#   HOLD_OUT       folder for the files written here

source $::env(HOLD_SETTINGS)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
read_db $::env(HOLD_DB)
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
switch -- $::env(HOLD_WIRES) {
    estimate { estimate_parasitics -placement }
    global {
        set handle [open $::env(HOLD_ROUTE_SCRIPT)]
        set adjusted 0
        foreach line [split [read $handle] \n] {
            if {[regexp {^set_global_routing_layer_adjustment \S+ [0-9.]+$} $line]} { eval $line; incr adjusted }
        }
        close $handle
        if {!$adjusted} { error "no layer adjustment in $::env(HOLD_ROUTE_SCRIPT)" }
        global_route -congestion_iterations 100 -allow_congestion
        estimate_parasitics -global_routing
    }
    extract { extract_parasitics -for_timing -ext_model_file $rcx_rules }
    default { error "HOLD_WIRES must be estimate, global or extract" }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_verilog $out_dir/netlist.v

# Clock arrival at a pin in one scene, early and late, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    list $early $late
}

# Registers and SRAMs: centre, clock net and clock arrival at FF (the SS paths carry their own)
set handle [open $out_dir/clock_pins.tsv w]
puts $handle "instance\tmaster\tx_um\ty_um\tclock_net\tearly_ps\tlate_ps"
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name clk
    } elseif {[string match SDFH* [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set arrival [clock_arrival [get_pins "[$inst getName]/$pin_name"] func_ff]
    if {![llength $arrival]} { incr missing; set arrival {- -} }
    puts $handle [join [list [$inst getName] [$master getName] [format %.3f $x] [format %.3f $y] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}] {*}$arrival] \t]
}
close $handle
if {$missing} { puts "hold_dump: $missing clock pins without an arrival" }

# Worst hold path at FF and at SS into every data input of a register or an SRAM and every output, in
# functional mode, and into every scan input in shift mode
proc hold_report {pins scene file} {
    set count [expr {[llength $pins] + 10}]
    report_checks -path_delay min -to $pins -scenes $scene -group_path_count $count -endpoint_path_count 1 \
        -format full_clock -digits 1 > $file
    # A closing line, so that a reader can tell a whole report from a cut one
    set handle [open $file a]
    puts $handle "end of report"
    close $handle
}
set data_pins {}
set scan_pins {}
set holds 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr holds }
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "clk" && [$iterm getNet] ne "NULL"} {
                lappend data_pins "[$inst getName]/$pin"
            }
        }
    } elseif {[string match SDFH* [$master getName]]} {
        lappend data_pins "[$inst getName]/D"
        lappend scan_pins "[$inst getName]/SI"
    }
}
hold_report [concat [get_pins $data_pins] [all_outputs]] func_ff $out_dir/hold_func_ff.txt
hold_report [concat [get_pins $data_pins] [all_outputs]] func_ss $out_dir/hold_func_ss.txt
hold_report [get_pins $scan_pins] shift_ff $out_dir/hold_scan_ff.txt
hold_report [get_pins $scan_pins] shift_ss $out_dir/hold_scan_ss.txt

set handle [open $out_dir/summary.txt w]
puts $handle "database $::env(HOLD_DB)"
puts $handle "wires $::env(HOLD_WIRES)"
puts $handle "hold buffers $holds"
puts $handle "data inputs [llength $data_pins] outputs [llength [all_outputs]]"
puts $handle "scan inputs [llength $scan_pins]"
puts $handle [scene_slacks]
close $handle
puts "hold_dump: done"
