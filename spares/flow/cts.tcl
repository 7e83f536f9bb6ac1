# Clock tree: register tree from the clk pin, SRAM clocks hung early on its trunk, repair

source spares/flow/settings.tcl
read_db $spare_db
source flow/scenes.tcl

# The platform prices clock wires at 51 ohm/um. Trunks run on M4 to M7, mostly M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would put the 21 SRAMs on a macro tree of their own and balance it against the
# registers. Their clock pins come off the net here and are hung on the finished trunk below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# Register tree
# BUFx12f drives the trunk from the south pin across the 280 um die in six to eight levels, and
# BUFx4 to BUFx8 drive the leaves. LVT buffers keep the insertion delay, and so the 5% derate on
# the unshared part of the tree, small. Leaves drive 20 registers at most within 25 um, which keeps
# the register clock slew near 50 ps at SS and under the 60 ps limit at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -max_slew 50 -max_skew 40
report_cts -out_file $build_dir/reports/cts_tree.txt

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Clock arrivals at the registers of a clock, SRAMs and clock gates aside
proc register_arrivals {clock scene} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_clock_gate]} continue
        if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} continue
        set arrival [clock_arrival $pin $scene]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    return $arrivals
}

proc register_mean {clock scene} {
    set arrivals [register_arrivals $clock $scene]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Ungated trunk of clk: every net reached from the port through buffers alone
set trunk {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend trunk [list $inst $output]
        lappend pending $output
    }
}

# SRAM clocks
# The SRAM views are typical only, so their 50 ps hold stands at FF, where a flop's clock-to-output is
# about 30 ps. Each SRAM gets a buffer of its own on the trunk net whose arrival puts its pin about
# 40 ps at FF ahead of the registers' mean, instead of hold buffers on each of its inputs.
set sram_lead 40.0
set sram_reach 100.0
set sram_buffer BUFx4_ASAP7_75t_L
set target [expr {[register_mean clk func_ff] - $sram_lead}]

set taps {}
foreach item $trunk {
    lassign $item inst net
    set arrival [clock_arrival [$inst getName]/Y func_ff]
    if {$arrival eq ""} continue
    set box [$inst getBBox]
    lappend taps [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Taps within reach of a pin, nearest in arrival to what the pin wants first
proc tap_candidates {taps x y reach want count} {
    set found {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
        lappend found [list [expr {abs($arrival - $want)}] $tap]
    }
    lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] { lindex $item 1 }
}

# Tries each tap on a buffer's input and keeps the one that brings the pin nearest the target
proc best_tap {buffer pin_name candidates target} {
    set input [$buffer findITerm A]
    set best ""
    foreach tap $candidates {
        $input disconnect
        $input connect [lindex $tap 0]
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $pin_name func_ff] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $tap] }
    }
    $input disconnect
    $input connect [lindex $best 1 0]
    return [lindex $best 0]
}

# Each SRAM gets a buffer beside its clock pin. Its 25 fF clock pin and the wire from the tap add
# 40 to 60 ps at FF, so four taps near that much ahead of the target are tried and the best kept.
# The SRAM loads move the registers' mean by a few ps. An SRAM left over 8 ps off the new target
# tries taps twice as far away, which the northeast pair needs because the keep-out leaves no early
# trunk beside it.
set sram_path_delay 45.0
set sram_buffers {}
set index 0
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near [tap_candidates $taps $x $y [expr {$sram_reach * $dbu}] [expr {$target - $sram_path_delay}] 4]
    set far [tap_candidates $taps $x $y [expr {2 * $sram_reach * $dbu}] [expr {$target - $sram_path_delay}] 4]
    if {![llength $near]} { error "no trunk net within $sram_reach um of [[$iterm getInst] getName]" }
    $iterm connect [lindex $near 0 0]
    set pin_name "[[$iterm getInst] getName]/clk"
    set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [list $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index]
    lappend sram_buffers [list $pin_name [$block findInst [get_full_name $buffer]] $near $far]
    incr index
}
foreach item $sram_buffers {
    lassign $item pin_name buffer near
    best_tap $buffer $pin_name $near $target
}

set target [expr {[register_mean clk func_ff] - $sram_lead}]
foreach item $sram_buffers {
    lassign $item pin_name buffer near far
    if {abs([clock_arrival $pin_name func_ff] - $target) > 8.0} {
        best_tap $buffer $pin_name [concat $near $far] $target
    }
}

# The northeast SRAMs still came out about 20 ps ahead instead of 40 after the far taps, because
# every early trunk net lies beyond the keep-out. An SRAM left over 8 ps late gets a larger buffer,
# which drives a long wire from an earlier tap three times the reach away, and the buffer and tap
# with the best arrival are kept.
set strong_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set target [expr {[register_mean clk func_ff] - $sram_lead}]
foreach item $sram_buffers {
    lassign $item pin_name buffer near far
    set arrival [clock_arrival $pin_name func_ff]
    if {$arrival - $target <= 8.0} continue
    set box [[[$block findInst [string range $pin_name 0 end-4]] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distant [tap_candidates $taps $x $y [expr {3 * $sram_reach * $dbu}] [expr {$target - 2 * $sram_path_delay}] 6]
    set best [list [expr {abs($arrival - $target)}] [[$buffer getMaster] getName] [[$buffer findITerm A] getNet]]
    foreach master_name $strong_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        set error [best_tap $buffer $pin_name [concat $far $distant] $target]
        if {$error < [lindex $best 0]} {
            set best [list $error $master_name [[$buffer findITerm A] getNet]]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 2]
    puts [format "cts: %s now %.1f ps off the target with %s" $pin_name [lindex $best 0] [lindex $best 1]]
}
estimate_parasitics -placement
set_dont_touch [lmap item $sram_buffers { [lindex $item 1] getName }]

# Scan chains again, in bands of clock arrival, before hold repair
# This comes ahead of the port registers, because it picks new chain heads behind the scan inputs,
# which are port registers too.
source spares/flow/restitch.tcl
estimate_parasitics -placement

# Port registers
# Port budgets count from the registers' mean clock arrival, and a register on a port path may lie
# at most 30 ps from it. The tree left the AXI write-port registers by the east edge up to 32 ps
# early at SS, so each leaf's registers that are over 12 ps early get a buffer of their own. With
# 20 ps, one register still ended 29 ps early on extracted wires.
set port_skew_target 12.0
set port_clock_buffer BUFx4_ASAP7_75t_L
set data_inputs [lmap port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk ring_clk scan_en rst_n ring_rst_n}} continue
    set port
}]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
set mean [register_mean clk func_ss]
set early_leaves [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {![dict exists $port_registers $name]} continue
    set arrival [clock_arrival $pin func_ss]
    if {$arrival eq "" || $mean - $arrival <= $port_skew_target} continue
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend early_leaves [$leaf getName] [get_full_name $pin]
}
set port_clock_buffers {}
set index 0
dict for {leaf pins} $early_leaves {
    lappend port_clock_buffers [get_full_name [insert_buffer -buffer_cell $port_clock_buffer -load_pins $pins \
        -buffer_name port_clock_$index -net_name port_clock_$index]]
    incr index
}
estimate_parasitics -placement
puts [format "cts: %d early port registers on %d leaves delayed, register mean %.1f ps at SS" \
    [llength [concat {*}[dict values $early_leaves]]] [dict size $early_leaves] $mean]
if {[llength $port_clock_buffers]} { set_dont_touch $port_clock_buffers }

# Late port registers
# CTS_PORT_CHECKPOINT names a database written here, from which the step can be studied alone
if {[info exists ::env(CTS_PORT_CHECKPOINT)]} { write_db $::env(CTS_PORT_CHECKPOINT) }
source spares/flow/port_late.tcl

# Port registers after both adjustments, at SS and FF
foreach scene {func_ss func_ff} {
    set scene_mean [register_mean clk $scene]
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![dict exists $port_registers [get_full_name [get_property $pin instance]]]} continue
        set arrival [clock_arrival $pin $scene]
        if {$arrival eq ""} continue
        if {abs($arrival - $scene_mean) > $worst} {
            set worst [expr {abs($arrival - $scene_mean)}]
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "cts: %s port registers at most %.1f ps from the mean %.1f (%s)" $scene $worst $scene_mean $worst_pin]
}


# Repair
# Setup first, then hold in all four scenes. Shift mode turns the scan inputs on, so its short
# flop-to-flop hops get hold buffers here too. The 5 ps of hold margin covers the difference between
# these estimates and the extracted routes.
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin

# Scan hops between leaves that miss the hold margin before the repair, at FF or SS
proc hops_in_need {pins margin} {
    set count 0
    foreach pin $pins {
        foreach scene {shift_ff shift_ss} {
            set path [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $scene]
            if {[get_property $path slack] < $margin} {
                incr count
                break
            }
        }
    }
    return $count
}
set hops_in_need [hops_in_need $leaf_hops $hold_margin]

set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/cts.odb

# Reports
set report_dir $build_dir/reports
set handle [open $report_dir/cts_summary.txt w]
puts $handle "hold buffers $hold_buffers"
puts $handle "spares [spare_count]"
puts $handle [format "scan hops between leaves %d, in need of hold buffers %d, chain wire %.1f mm" \
    [llength $leaf_hops] $hops_in_need $chain_wire]
puts $handle "instances [llength [$block getInsts]]"
puts $handle [scene_slacks]
foreach clock {clk ring_clk} {
    foreach scene {func_ss func_ff} {
        set arrivals [lsort -real [register_arrivals $clock $scene]]
        puts $handle [format "%-8s %s register latency min %.1f mean %.1f max %.1f spread %.1f ps" $clock $scene \
            [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
foreach scene {func_ss func_ff} {
    set mean [register_mean clk $scene]
    puts $handle [format "%s clk register mean latency %.1f ps" $scene $mean]
    foreach item $sram_buffers {
        set pin_name [lindex $item 0]
        set arrival [clock_arrival $pin_name $scene]
        puts $handle [format "  %-50s %6.1f  lead %5.1f" $pin_name $arrival [expr {$mean - $arrival}]]
    }
}
close $handle

set sram_inputs {}
foreach iterm $sram_clock_pins {
    lappend sram_inputs {*}[get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"]
}
report_checks -path_delay min -to $sram_inputs -scenes {func_ff shift_ff} -group_path_count 21 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/cts_sram_hold.txt
report_checks -path_delay min -to $sram_inputs -scenes func_ff -digits 1 -format full_clock_expanded >> $report_dir/cts_sram_hold.txt
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.txt
report_clock_latency -digits 1 > $report_dir/cts_latency.txt
report_checks -path_delay max -scenes func_ss -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
