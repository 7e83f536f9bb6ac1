# Hold account, repair probe: does the hold repair buffer scan hops that the timer says meet the
# margin? Reads the compact clock-tree database and takes the hold buffers off two sets of hops
# written by scripts/hold_account.py: HOLD_PROBE_MET, hops that meet the margin at FF and SS without
# them, and HOLD_PROBE_NEEDED, hops that miss it without them. It reports each set's hold slack,
# runs the clock-tree stage's hold repair with its margin, and counts the buffers that the repair
# puts back on each set. HOLD_PROBE_SETS says which sets lose their buffers: met, or met and
# needed. The database is only read; nothing is written back.
#
# Environment: HOLD_SETTINGS, HOLD_DB, HOLD_PROBE_MET, HOLD_PROBE_NEEDED, HOLD_PROBE_SETS,
# HOLD_OUT (folder of probe_SETS.txt)

source $::env(HOLD_SETTINGS)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
read_db $::env(HOLD_DB)
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

proc read_set {path} {
    set handle [open $path]
    set hops {}
    set buffers {}
    foreach line [split [string trim [read $handle]] \n] {
        set names [lassign $line pin]
        lappend hops $pin
        lappend buffers {*}$names
    }
    close $handle
    if {![llength $hops] || ![llength $buffers]} { error "no hop in $path" }
    foreach name $buffers {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} { error "no instance $name" }
    }
    list $hops $buffers
}

set sets [dict create]
dict set sets met [read_set $::env(HOLD_PROBE_MET)]
dict set sets needed [read_set $::env(HOLD_PROBE_NEEDED)]
set stripped $::env(HOLD_PROBE_SETS)

proc hop_slacks {hops} {
    set values {}
    foreach pin $hops {
        set worst 1e9
        foreach scene {shift_ff shift_ss} {
            set path [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $scene]
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend values $worst
    }
    return $values
}

proc summary {values} {
    set sorted [lsort -real $values]
    format "min %.1f median %.1f ps, %d under 5 ps" [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
        [llength [lmap v $values { if {$v < 5} { set v } else continue }]]
}

# Hold buffers between a hop's launching flop and its scan input
proc hop_buffers {pin} {
    set inst [[ord::get_db_block] findInst [regsub {/SI$} $pin ""]]
    set net [[$inst findITerm SI] getNet]
    set count 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set source [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
        if {[regexp {^hold[0-9]+$} [$source getName]]} { incr count }
        set net [[$source findITerm A] getNet]
    }
    return $count
}

set out [open $out_dir/probe_[join $stripped _].txt w]
set removed {}
foreach name $stripped {
    lassign [dict get $sets $name] hops buffers
    puts $out "$name: [llength $hops] hops, [llength $buffers] hold buffers; with them: [summary [hop_slacks $hops]]"
    lappend removed {*}$buffers
}
remove_buffers {*}$removed
estimate_parasitics -placement
dict for {name item} $sets {
    lassign $item hops buffers
    puts $out "$name, before the repair: [summary [hop_slacks $hops]]"
}

set instances [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
puts $out "repair added [expr {[llength [$block getInsts]] - $instances}] buffers"
estimate_parasitics -placement
dict for {name item} $sets {
    lassign $item hops buffers
    set again 0
    set buffered 0
    foreach pin $hops {
        set count [hop_buffers $pin]
        incr again $count
        if {$count} { incr buffered }
    }
    puts $out "$name, after the repair: $again hold buffers on $buffered of [llength $hops] hops; [summary [hop_slacks $hops]]"
}
close $out
puts "hold_repair_probe: done"
