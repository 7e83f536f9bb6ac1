# Clock leaf nets of a database: count, half-perimeter of their pins and routed length
# (CLOCK_DB names the database)

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nets 0
set span 0
set routed 0
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![string match clkbuf_leaf* $driver]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    incr span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr routed [$wire getLength] }
    incr nets
}
if {!$nets} { error "no clock leaf nets in $::env(CLOCK_DB)" }
puts [format "clock_leaf_wire: %s leaf nets %d, half-perimeter %.1f mm, routed %.1f mm" $::env(CLOCK_DB) $nets \
    [expr {double($span) / $dbu / 1000}] [expr {double($routed) / $dbu / 1000}]]
