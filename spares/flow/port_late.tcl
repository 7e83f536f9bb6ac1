# Late port registers, sourced by spares/flow/cts.tcl after the early ones are delayed
#
# The tree can leave a leaf's port registers late at SS where its trunk branch arrives late: with
# the mended netlist, completion and ingress port registers by the west edge came out up to 45 ps
# past the mean on routed wires. Each leaf's port registers more than 12 ps past the mean at SS get
# a buffer of their own, hung like an SRAM's on the trunk net within reach that brings the group's
# worst register nearest the mean, at SS and FF alike. A BUFx4, then a BUFx8, is tried on taps
# within 60 um, and where neither brings the group within 12 ps, a BUFx8 or BUFx12f on taps within
# 120 um, which a whole leaf of port registers by the west edge needs. Where no tap does better
# than the leaf, the buffer is taken out again.
#
# Each buffer stands beside the driver of the net that it hangs on, since its wire to the
# registers, up to 120 um, would otherwise slow every branch beneath that net. A buffer that
# drives port registers alone, a delay buffer of the early ones or one from this step, and leaves
# one of them more than 12 ps from the mean either way, at SS or FF, is hung on another tap in the
# same way, or stays where it is. The step runs again on the new arrivals, three times at most.
# Any other late port register (behind a clock gate; none in this netlist) is counted and left.
#
# Uses from cts.tcl: block, dbu, trunk, port_registers, clock_arrival, register_mean, tap_candidates

set port_late_target 12.0
set port_late_reach 60.0
set port_late_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set port_late_far_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_late_path_delay 40.0
set port_late_candidates 10
set port_late_passes 3

set trunk_nets [dict create]
foreach item $trunk { dict set trunk_nets [[lindex $item 1] getName] 1 }

# Worst distance from the mean over a group's clock pins, at SS and at FF (whose mean is
# ::port_late_ff_mean)
proc group_error {pins mean} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([clock_arrival $pin func_ss] - $mean), \
            abs([clock_arrival $pin func_ff] - $::port_late_ff_mean))}]
    }
    return $worst
}

# The signed distance from the mean of a group's pin farthest from it at SS
proc group_shift {pins mean} {
    set shift 0.0
    foreach pin $pins {
        set offset [expr {[clock_arrival $pin func_ss] - $mean}]
        if {abs($offset) > abs($shift)} { set shift $offset }
    }
    return $shift
}

# A buffer hung on a tap stands beside the tap's driver, so that its long wire to the registers
# loads the buffer and not the trunk, whose branches beneath the tap would slow with it. On its
# first net (a tap given without a place) it stays where it was, at x y.
proc place_at_tap {buffer tap x y} {
    if {[llength $tap] >= 4} {
        lassign $tap net arrival x y
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
}

set port_late_kept {}
set index 0
for {set pass 1} {$pass <= $port_late_passes} {incr pass} {
    set mean [register_mean clk func_ss]
    set ::port_late_ff_mean [register_mean clk func_ff]
    set ss_taps {}
    foreach item $trunk {
        lassign $item inst net
        set arrival [clock_arrival [$inst getName]/Y func_ss]
        if {$arrival eq ""} continue
        set box [$inst getBBox]
        lappend ss_taps [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Late registers on leaves of the tree, and buffers of port registers off the mean
    set late_leaves [dict create]
    set late_cells [dict create]
    set own_buffers [dict create]
    set late_other 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set name [get_full_name [get_property $pin instance]]
        if {![dict exists $port_registers $name]} continue
        set arrival [clock_arrival $pin func_ss]
        if {$arrival eq ""} continue
        set offset [expr {$arrival - $mean}]
        set ff_offset [expr {[clock_arrival $pin func_ff] - $::port_late_ff_mean}]
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        set driver [[$leaf getFirstOutput] getInst]
        if {[string match port_clock_* [$driver getName]] || [string match port_late_* [$driver getName]]} {
            if {max(abs($offset), abs($ff_offset)) > $port_late_target} { dict set own_buffers [$driver getName] 1 }
        } elseif {$offset > $port_late_target} {
            if {[dict exists $trunk_nets [$leaf getName]]} {
                dict lappend late_leaves [$leaf getName] [get_full_name $pin]
                dict lappend late_cells [$leaf getName] $name
            } else {
                incr late_other
            }
        }
    }
    puts [format "cts: pass %d, mean %.1f ps at SS: late port registers on %d leaves, %d buffers of port registers off the mean, %d other late port registers left" \
        $pass $mean [dict size $late_leaves] [dict size $own_buffers] $late_other]
    if {![dict size $late_leaves] && ![dict size $own_buffers]} break

    set late_count 0
    set late_kept_count 0
    dict for {leaf_name pins} $late_leaves {
        incr late_count [llength $pins]
        set before [group_error $pins $mean]
        set leaf [$block findNet $leaf_name]
        set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
        set cells [lmap name [dict get $late_cells $leaf_name] { $block findInst $name }]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $cells {
            lassign [$cell getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $cells]}]
        set y [expr {$sum_y / [llength $cells]}]
        set buffer [insert_buffer -buffer_cell [lindex $port_late_buffers 0] -load_pins $pins \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name port_late_$index -net_name port_late_$index]
        set buffer [$block findInst [get_full_name $buffer]]
        set input [$buffer findITerm A]
        set best [list $before "" ""]
        foreach {reach masters} [list $port_late_reach $port_late_buffers [expr {2 * $port_late_reach}] $port_late_far_buffers] {
            if {[lindex $best 0] <= $port_late_target} break
            set candidates [concat [list [list $parent]] [tap_candidates $ss_taps $x $y [expr {$reach * $dbu}] \
                [expr {$mean - $port_late_path_delay}] $port_late_candidates]]
            foreach master_name $masters {
                if {[lindex $best 0] <= $port_late_target} break
                $buffer swapMaster [[ord::get_db] findMaster $master_name]
                foreach tap $candidates {
                    place_at_tap $buffer $tap $x $y
                    $input disconnect
                    $input connect [lindex $tap 0]
                    estimate_parasitics -placement
                    set error [group_error $pins $mean]
                    if {$error < [lindex $best 0]} { set best [list $error $master_name $tap] }
                }
            }
        }
        if {[lindex $best 1] eq ""} {
            # No tap beats the leaf: the registers go back to it
            set output [[$buffer findITerm Y] getNet]
            foreach cell $cells {
                set clock_pin [$cell findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $leaf
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            puts [format "cts: %d late port registers on %s, worst %.1f ps from the mean, left on the leaf" \
                [llength $pins] $leaf_name $before]
        } else {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            place_at_tap $buffer [lindex $best 2] $x $y
            $input disconnect
            $input connect [lindex $best 2 0]
            lappend port_late_kept [$buffer getName]
            incr late_kept_count [llength $pins]
            puts [format "cts: %d late port registers on %s, worst %.1f ps from the mean, now %.1f with %s" \
                [llength $pins] $leaf_name $before [lindex $best 0] [lindex $best 1]]
        }
        incr index
    }
    estimate_parasitics -placement

    set moved 0
    dict for {buffer_name unused} $own_buffers {
        set buffer [$block findInst $buffer_name]
        $buffer setDoNotTouch 0
        set input [$buffer findITerm A]
        set original [$input getNet]
        set pins {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        }
        set before [group_error $pins $mean]
        lassign [$buffer getLocation] x y
        set want [expr {[clock_arrival $buffer_name/A func_ss] - [group_shift $pins $mean]}]
        set best [list $before [list $original]]
        foreach tap [tap_candidates $ss_taps $x $y [expr {$port_late_reach * $dbu}] $want $port_late_candidates] {
            place_at_tap $buffer $tap $x $y
            $input disconnect
            $input connect [lindex $tap 0]
            estimate_parasitics -placement
            set error [group_error $pins $mean]
            if {$error < [lindex $best 0]} { set best [list $error $tap] }
        }
        place_at_tap $buffer [lindex $best 1] $x $y
        $input disconnect
        $input connect [lindex $best 1 0]
        $buffer setDoNotTouch 1
        estimate_parasitics -placement
        if {[lindex $best 1 0] ne $original} { incr moved }
        puts [format "cts: buffer %s over %d port registers, worst %.1f ps from the mean, now %.1f" \
            $buffer_name [llength $pins] $before [lindex $best 0]]
    }
    puts [format "cts: pass %d: %d late port registers on %d leaves, %d given buffers of their own; %d of %d buffers of port registers hung on other trunk nets" \
        $pass $late_count [dict size $late_leaves] $late_kept_count $moved [dict size $own_buffers]]
}
if {[llength $port_late_kept]} { set_dont_touch $port_late_kept }
