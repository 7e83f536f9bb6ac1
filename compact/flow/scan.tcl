# Scan: every flop becomes its scan twin, with SE on scan_en; the chains are stitched after placement

source compact/flow/settings.tcl
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan flops have other pins than the plain ones, so each flop is rebuilt as a new
# instance under its old name instead of swapping the master.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> base flavor]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^SDFH} $master_name]} { lappend plain [$inst getName] }
        continue
    }
    if {![dict exists $scan_flop_map $base]} { lappend plain [$inst getName]; continue }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped"

global_connect
write_db $build_dir/scan.odb
