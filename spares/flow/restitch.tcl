# Scan chains stitched again once the clock tree stands, in bands of clock arrival or in a walk
# between near leaves (sourced by spares/flow/cts.tcl, which defines clock_arrival)
#
# A hop needs hold buffers where its capture leaf is clocked later than its launch leaf by about
# the launching flop's clock-to-output or more. Each chain takes a strip of whole leaves as before,
# and runs through them from the latest band of clock arrival at FF to the earliest, so that a hop
# between leaves mostly captures earlier than it launches. Within a band the leaves run in a
# serpentine of 20 um columns.

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Clock port of a flop: back from its clock pin through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# First stage of a synchronizer: D straight from a reset port, or from a flop of the other clock.
# Data ports are timed against their clock and start no synchronizer.
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] in {rst_n ring_rst_n}}] }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
            return [expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}]
        }
        if {![is_buffer $source]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock and by leaf
set leaves(clk) {}
set leaves(ring_clk) {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set port [clock_port $leaf]
    if {![info exists leaves($port)]} { error "[$inst getName] has no clock from clk or ring_clk" }
    dict set domain_of $inst $port
    dict lappend leaves($port) $leaf $inst
}

# Leaf records {flops x y}, x and y the mean of the flops' centres
proc leaf_records {groups} {
    set records {}
    dict for {leaf insts} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $insts]
        lappend records [list $insts [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $records
}

# Flops of a strip of leaves: north along its west half, south along its east half, each leaf's
# flops in the direction of travel
proc serpentine {records} {
    set records [lsort -integer -index 1 $records]
    set half [expr {[llength $records] / 2}]
    set order {}
    foreach part [list [lrange $records 0 [expr {$half - 1}]] [lrange $records $half end]] direction {-increasing -decreasing} {
        foreach record [lsort -integer $direction -index 2 $part] {
            set placed [lmap inst [lindex $record 0] { list $inst {*}[centre $inst] }]
            lappend order {*}[lmap item [lsort -integer $direction -index 2 $placed] { lindex $item 0 }]
        }
    }
    return $order
}

proc port_x {name} {
    [[[ord::get_db_block] findBTerm $name] getBBox] xMin
}

# Core chains take strips of leaves west to east, in the order of their scan_in pins. A leaf goes
# to the strip that holds the middle of its flops, so strips differ by up to a leaf.
set core_chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_chains [list $chain [port_x "scan_in\[$chain\]"]]
}
set core_chains [lmap item [lsort -integer -index 1 $core_chains] { lindex $item 0 }]
set records [lsort -integer -index 1 [leaf_records $leaves(clk)]]
set total [tcl::mathop::+ {*}[lmap record $records { llength [lindex $record 0] }]]
set strips [lrepeat $core_chain_count {}]
set counted 0
foreach record $records {
    set size [llength [lindex $record 0]]
    set strip [expr {min($core_chain_count - 1, int(($counted + $size / 2.0) * $core_chain_count / $total))}]
    lset strips $strip [concat [lindex $strips $strip] [list $record]]
    incr counted $size
}
# Bands of clock arrival
# A leaf's arrival is its latest flop's at FF, midway between early and late.
proc leaf_arrival {insts} {
    set latest ""
    foreach inst $insts {
        set arrival [clock_arrival "[$inst getName]/CLK" func_ff]
        if {$arrival eq ""} { error "no clock arrival at [$inst getName]/CLK" }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# The chain's first and last flops are port registers, which must stay near the registers' mean
# clock, so the chain starts and ends on the two leaves nearest the mean and runs from the latest
# band to the earliest in between.
proc banded {records width mean} {
    set top ""
    set timed {}
    foreach record $records {
        set arrival [leaf_arrival [lindex $record 0]]
        lappend timed [list {*}$record $arrival [expr {abs($arrival - $mean)}]]
        if {$top eq "" || $arrival > $top} { set top $arrival }
    }
    set nearest [lsort -real -index 4 $timed]
    set head [lindex $nearest 0]
    set tail [lindex $nearest 1]
    set bands [dict create]
    foreach record $timed {
        if {$record eq $head || $record eq $tail} continue
        dict lappend bands [expr {int(($top - [lindex $record 3]) / $width)}] $record
    }
    set order [columns [list $head]]
    foreach band [lsort -integer [dict keys $bands]] {
        lappend order {*}[columns [dict get $bands $band]]
    }
    if {$tail ne ""} { lappend order {*}[columns [list $tail]] }
    return $order
}

# Flops of a band: leaves in columns of 20 um west to east, north and south in turn, each leaf's
# flops in the direction of travel
proc columns {records} {
    set strip [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set columns [dict create]
    foreach record $records {
        dict lappend columns [expr {[lindex $record 1] / $strip}] $record
    }
    set order {}
    set index 0
    foreach column [lsort -integer [dict keys $columns]] {
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach record [lsort -integer $direction -index 2 [dict get $columns $column]] {
            set placed [lmap inst [lindex $record 0] { list $inst {*}[centre $inst] }]
            lappend order {*}[lmap item [lsort -integer $direction -index 2 $placed] { lindex $item 0 }]
        }
        incr index
    }
    return $order
}

# Leaves in a walk to the nearest leaf whose flops are clocked no later than the current leaf's
# plus the allowance, so that the hop needs no hold buffer. The search for such a leaf starts at
# the hop limit and doubles twice. Where none is found, the walk takes the least late leaf within
# the limit, or the nearest if none is that near, and the hop gets hold buffers. Within a leaf the
# flops run from the one nearest the last flop, each to its nearest. The head is the leaf nearest
# the mean, and the three next nearest are kept for the end, where they are walked to in turn, so
# the chain still ends near the mean without a hop back across the strip.
proc walk {records mean allowance limit} {
    set timed {}
    foreach record $records {
        set arrival [leaf_arrival [lindex $record 0]]
        lappend timed [list {*}$record $arrival [expr {abs($arrival - $mean)}]]
    }
    set nearest [lsort -real -index 4 $timed]
    set head [lindex $nearest 0]
    set tails [lrange $nearest 1 3]
    set left [lmap record $timed { if {$record eq $head || $record in $tails} continue; set record }]
    set limit [expr {$limit * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set order {}
    set here [lrange $head 1 2]
    set current $head
    while {1} {
        lappend order {*}[nearest_flops [lindex $current 0] here]
        if {![llength $left]} break
        set pick ""
        foreach reach [list $limit [expr {2 * $limit}] [expr {4 * $limit}]] {
            set best ""
            set index 0
            foreach record $left {
                set distance [expr {abs([lindex $record 1] - [lindex $here 0]) + abs([lindex $record 2] - [lindex $here 1])}]
                if {[lindex $record 3] <= [lindex $current 3] + $allowance && $distance <= $reach} {
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
                }
                incr index
            }
            if {$best ne ""} {
                set pick [lindex $best 1]
                break
            }
        }
        if {$pick eq ""} {
            set late ""
            set near ""
            set index 0
            foreach record $left {
                set distance [expr {abs([lindex $record 1] - [lindex $here 0]) + abs([lindex $record 2] - [lindex $here 1])}]
                if {$distance <= $limit && ($late eq "" || [lindex $record 3] < [lindex $late 0])} { set late [list [lindex $record 3] $index] }
                if {$near eq "" || $distance < [lindex $near 0]} { set near [list $distance $index] }
                incr index
            }
            set pick [lindex [expr {$late ne "" ? $late : $near}] 1]
        }
        set current [lindex $left $pick]
        set left [lreplace $left $pick $pick]
    }
    while {[llength $tails]} {
        set best ""
        set index 0
        foreach record $tails {
            set distance [expr {abs([lindex $record 1] - [lindex $here 0]) + abs([lindex $record 2] - [lindex $here 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
            incr index
        }
        set current [lindex $tails [lindex $best 1]]
        set tails [lreplace $tails [lindex $best 1] [lindex $best 1]]
        lappend order {*}[nearest_flops [lindex $current 0] here]
    }
    return $order
}

# Flops of one leaf, each to the nearest, from the one nearest the point in the caller's variable,
# which is left at the last flop
proc nearest_flops {insts point_name} {
    upvar $point_name point
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set order {}
    while {[llength $placed]} {
        set best ""
        set index 0
        foreach item $placed {
            set distance [expr {abs([lindex $item 1] - [lindex $point 0]) + abs([lindex $item 2] - [lindex $point 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
            incr index
        }
        set item [lindex $placed [lindex $best 1]]
        set placed [lreplace $placed [lindex $best 1] [lindex $best 1]]
        lappend order [lindex $item 0]
        set point [lrange $item 1 2]
    }
    return $order
}

set mean [register_mean clk func_ff]
set chains [dict create]
foreach chain $core_chains strip $strips {
    if {$scan_order eq "walk"} {
        dict set chains $chain [walk $strip $mean $scan_hop_allowance $scan_hop_limit]
    } else {
        dict set chains $chain [banded $strip $scan_band_width $mean]
    }
}
dict set chains $core_chain_count [serpentine [leaf_records $leaves(ring_clk)]]

# Unstitch
# Every scan input comes off its net. A chain keeps the net behind its scan_in port buffer and the
# input behind which its scan_out port is driven. Buffers left without loads, which earlier repair
# put on the old hops, are removed.
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}
proc chain_tail {chain} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$port getNet]]
    if {$driver ne "" && [is_buffer [$driver getInst]]} { return [[$driver getInst] findITerm A] }
    return $port
}

set heads [dict create]
set tails [dict create]
dict for {chain insts} $chains {
    dict set heads $chain [chain_head $chain]
    dict set tails $chain [chain_tail $chain]
}

set loose {}
dict for {inst domain} $domain_of {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} { lappend loose $net }
}
dict for {chain tail} $tails {
    set net [$tail getNet]
    $tail disconnect
    if {$net ne "NULL"} { lappend loose $net }
}

set removed 0
proc has_loads {net} {
    if {[$net getBTermCount]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    return 0
}
while {[llength $loose]} {
    set loose [lassign $loose net]
    if {[has_loads $net] || $net in [dict values $heads]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {![$net getITermCount]} { odb::dbNet_destroy $net }
    incr removed
    if {$input ne "NULL"} { lappend loose $input }
}

# Stitch
# No chain may end on a synchronizer's first stage, so the last flop that is not one is moved to
# the end.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set handle [open $build_dir/scan_chains_cts.txt w]
set crossings 0
set chain_wire 0
set leaf_hops {}
dict for {chain insts} $chains {
    set end [expr {[llength $insts] - 1}]
    while {$end > 0 && [first_stage [lindex $insts $end] $domain_of]} { incr end -1 }
    set insts [concat [lrange $insts 0 $end-1] [lrange $insts $end+1 end] [list [lindex $insts $end]]]

    set previous [dict get $heads $chain]
    set previous_leaf ""
    set previous_inst ""
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr crossings
            lappend leaf_hops "[$inst getName]/SI"
        }
        if {$previous_inst ne ""} {
            lassign [centre $previous_inst] x0 y0
            lassign [centre $inst] x1 y1
            incr chain_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous_leaf $leaf
        set previous_inst $inst
    }
    [dict get $tails $chain] connect $previous
    puts $handle [format "%2d %-8s %6d %s %s" $chain [dict get $domain_of [lindex $insts 0]] [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $handle
set chain_wire [expr {double($chain_wire) / [$block getDbUnitsPerMicron] / 1000}]
puts [format "restitch: %d chains (%s), bands of %.0f ps, %d hops between leaves, %.1f mm of chain wire, %d buffers of old hops removed" \
    [dict size $chains] $scan_order $scan_band_width $crossings $chain_wire $removed]
