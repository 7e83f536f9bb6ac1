# Holds a layout database or DEF of kvu_engine to its SLVT, keep-out and clock tree targets

# TARGETS_SETTINGS names a later layout's settings, with their kit and extraction rules
if {[info exists ::env(TARGETS_SETTINGS)]} { source $::env(TARGETS_SETTINGS) } else { source flow/settings.tcl }

set db_file $::env(TARGETS_DB)
if {[file extension $db_file] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $db_file
} else {
    read_db $db_file
}
puts "check_targets: $db_file"

set block [ord::get_db_block]
set failures 0
proc judge {ok text} {
    global failures
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; incr failures }
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Threshold flavours
# Counted over the cells with a function, as synthesis and placement report them: SRAMs, taps,
# fill and decaps of every flavour aside.
set slvt_limit 0.32
set physical_cells [lmap master [concat $tap_master $fill_masters] { regsub {_ASAP7_75t_R$} $master "" }]
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> cell flavour]} {
        if {$cell ni $physical_cells} { dict incr counts $flavour }
    } else {
        dict incr counts other
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
judge [expr {$total > 0 && $share <= $slvt_limit}] [format "SLVT %.1f%% of %d instances, at most %.0f%% (LVT %d, RVT %d, SLVT %d, other %d)" \
    [expr {100 * $share}] $total [expr {100 * $slvt_limit}] \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]]

# Keep-out
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set side [expr {round($keepout_fraction * ($die_top - $die_bottom))}]
set keepout [list [expr {$die_right - $side}] [expr {$die_top - $side}] $die_right $die_top]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
judge [expr {![llength $intruders]}] "no cell or SRAM in the keep-out ([llength $intruders] found[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}])"

set routed_nets 0
set blocked {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer_name $layers {
                if {$layer_name in $keepout_blocked_layers && [overlaps [box_of $box] $keepout]} {
                    lappend blocked "[$net getName] $layer_name"
                    break
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![overlaps [box_of $shape] $keepout]} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer_name $layers {
            if {$layer_name in $keepout_blocked_layers} {
                lappend blocked "[$net getName] $layer_name"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in $keepout_blocked_layers && [overlaps [box_of $box] $keepout]} {
                lappend blocked "[$bterm getName] $layer_name"
            }
        }
    }
}
judge [expr {![llength $blocked]}] "no M1 to M5 shape in the keep-out, $routed_nets routed nets ([llength $blocked] found[expr {[llength $blocked] ? ": [join [lrange $blocked 0 4] {, }]" : ""}])"

# Clock tree
# A built tree leaves no register or SRAM clock pin on the net of its clock port.
set untreed {}
foreach clock_port {clk ring_clk} {
    set sinks 0
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]])} { incr sinks }
    }
    if {$sinks} { lappend untreed "$clock_port ($sinks sinks on the port net)" }
}
judge [expr {![llength $untreed]}] "clock trees built on clk and ring_clk[expr {[llength $untreed] ? ", missing on [join $untreed {, }]" : ""}]"

if {[llength $untreed]} {
    judge 0 "clock latency and port register skew not measured without a tree"
} else {
    set ::clock_tree_built 1
    source flow/scenes.tcl

    # Routed wires are extracted, earlier stages estimated from placement
    if {$routed_nets} {
        extract_parasitics -for_timing -ext_model_file $rcx_rules
    } else {
        estimate_parasitics -placement
    }

    # Clock arrival at a register's clock pin, midway between early and late
    proc clock_arrival {pin scene clock} {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
        expr {($early + $late) / 2}
    }

    # Registers on port paths: the first ones behind the data inputs and the last ones before the outputs
    set data_inputs [lmap port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in {clk ring_clk scan_en}} continue
        set port
    }]
    set port_registers [dict create]
    foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set port_registers [get_full_name $cell] 1
    }

    # Registers that the tree balances: rising-edge flops, SRAMs and clock gates aside
    # A port register may lie 5% of the period or 30 ps from the mean arrival. We take the smaller,
    # which is 30 ps for both clocks, because the rule does not say which one binds.
    foreach clock {clk ring_clk} {
        set period [get_property [get_clocks $clock] period]
        set skew_limit [expr {min(0.05 * $period, 30.0)}]
        set pins {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property [get_property $cell liberty_cell] name] in $macro_masters || [get_property $cell is_clock_gate]} continue
            lappend pins $pin [dict exists $port_registers [get_full_name $cell]]
        }
        foreach scene {func_ss func_ff} {
            set arrivals {}
            set port_arrivals {}
            foreach {pin on_port} $pins {
                set arrival [clock_arrival $pin $scene $clock]
                if {$arrival eq ""} continue
                lappend arrivals $arrival
                if {$on_port} { lappend port_arrivals [list $arrival [get_full_name $pin]] }
            }
            if {![llength $arrivals] || ![llength $port_arrivals]} {
                judge 0 "$clock $scene: no clock arrival found on [expr {[llength $pins] / 2}] registers"
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set sorted [lsort -real $arrivals]
            puts [format "  %-8s %s insertion delay min %.1f mean %.1f max %.1f ps over %d registers" $clock $scene \
                [lindex $sorted 0] $mean [lindex $sorted end] [llength $arrivals]]
            set port_sorted [lsort -real -index 0 $port_arrivals]
            lassign [lindex $port_sorted 0] earliest earliest_pin
            lassign [lindex $port_sorted end] latest latest_pin
            if {$latest - $mean >= $mean - $earliest} {
                set worst [expr {$latest - $mean}]
                set worst_pin $latest_pin
            } else {
                set worst [expr {$mean - $earliest}]
                set worst_pin $earliest_pin
            }
            judge [expr {$worst <= $skew_limit}] [format "%s %s: %d port registers from %.1f to %.1f ps, at most %.1f ps from the mean %.1f, limit %.1f (%s)" \
                $clock $scene [llength $port_arrivals] $earliest $latest $worst $mean $skew_limit $worst_pin]
        }
    }
}

if {$failures} {
    puts "check_targets: $failures failed"
    exit 1
}
puts "check_targets: all passed"
exit 0
