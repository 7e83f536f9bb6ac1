# Stitch: a first global placement, then scan chains by location, one clock domain each

source compact/flow/settings.tcl
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First placement
# The chains only need the flops' rough places, so a plain global placement serves.
global_placement -density $placement_density

# Clock domains
# Walk each flop's clock back through clock gates, buffers and inverters to its port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# A flop whose D comes straight from a port or from a flop of the other clock is the first stage of
# a synchronizer. No chain may end on one, so these are kept off the chain ends.
proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDFH* $master_name]} {
            return [list flop $inst]
        } else {
            return {}
        }
    }
    return {}
}

set flops [dict create clk {} ring_clk {}]
set first_stages {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} { error "[$inst getName] has no clock from clk or ring_clk" }
    dict lappend flops $port $inst
    dict set domain_of $inst $port
}
foreach {port insts} $flops {
    foreach inst $insts {
        set source [data_source [[$inst findITerm D] getNet]]
        if {[lindex $source 0] eq "port" && [lindex $source 1] ni {rst_n ring_rst_n}} continue
        if {[lindex $source 0] eq "flop" && [dict get $domain_of [lindex $source 1]] eq $port} continue
        if {[llength $source]} { lappend first_stages $inst }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain order
# The core flops are cut into vertical strips of equal count, one a chain, taken west to east in
# the order of the chains' scan_in pins. Each chain runs north along the west half of its strip and
# back south along the east half, so both its ends lie near the south edge.
proc serpentine {insts} {
    set placed [lmap inst $insts { list $inst {*}[location $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap item [concat $up $down] { lindex $item 0 }
}
proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    $box xMin
}

set core_chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_chains [list $chain [port_x "scan_in\[$chain\]"]]
}
set core_chains [lmap item [lsort -integer -index 1 $core_chains] { lindex $item 0 }]
set core_flops [lmap item [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst {*}[location $inst] }]] { lindex $item 0 }]
set chains [dict create]
set total [llength $core_flops]
for {set strip 0} {$strip < $core_chain_count} {incr strip} {
    set first [expr {$strip * $total / $core_chain_count}]
    set last [expr {($strip + 1) * $total / $core_chain_count - 1}]
    dict set chains [lindex $core_chains $strip] [serpentine [lrange $core_flops $first $last]]
}
dict set chains $core_chain_count [serpentine [dict get $flops ring_clk]]

# Stitching
# The kit's scan flop has only QN, so the shifted data are inverted at every stage.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set handle [open $build_dir/scan_chains.txt w]
dict for {chain insts} $chains {
    # keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $insts] - 1}]
    while {$end > 0 && [lindex $insts $end] in $first_stages} { incr end -1 }
    set insts [concat [lrange $insts 0 $end-1] [lrange $insts $end+1 end] [list [lindex $insts $end]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL; take the port off its tie cell and onto the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[$tied getBTermCount] == 0} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[$tied getITermCount] == 0} { odb::dbNet_destroy $tied }
    }
    puts $handle [format "%2d %-8s %6d %s %s" $chain [dict get $domain_of [lindex $insts 0]] [llength $insts] \
        [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
close $handle
puts "scan: [dict size $chains] chains, [llength $first_stages] synchronizer first stages kept off the ends"

write_db $build_dir/stitch.odb
