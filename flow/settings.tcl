# Layout settings of kvu_engine, by stage

set design kvu_engine
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir build/flow

# Kit
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t

set vt_flavors {LVT RVT SLVT}

proc kit_libs {corner} {
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
    set files {}
    foreach vt $::vt_flavors {
        dict for {group date} $dates {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
set slow_libs [kit_libs SS]
set typical_libs [kit_libs TT]
set fast_libs [kit_libs FF]

set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SRAMs (typical view only, used at every corner)
set slot_master fakeram_256x64
set tag_master fakeram7_256x34
set wide_master fakeram7_64x256
set macro_masters [list $slot_master $tag_master $wide_master]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Cells kept out of synthesis and repair: fractional drives, the scan flops (swapped in later),
# flops without a scan twin, falling-edge and asynchronous flops, latches and spare clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tap_master TAPCELL_ASAP7_75t_R
set fill_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Constraints
set sdc_func $root_dir/constraints/kvu_engine_func.sdc
set sdc_shift $root_dir/constraints/kvu_engine_shift.sdc

# Floorplan
set aspect_ratio 1.5
set target_utilization 0.52
set utilization_tolerance 0.02
set core_margin 1.08
set keepout_fraction 0.2
set macro_halo 1.0

# Gap between the SRAMs of a slot pair. It holds the 128 read-data flops, the fingerprint compare
# and their hold buffers at about 60% density. The floorplan may widen or narrow it by a few sites to
# put the pins on tracks.
set compare_channel 7.02

# The tag pair's channel also carries the slot buses that cross the middle band between the north
# and south rows, which overflowed the horizontal layers at 7.02 um.
set tag_channel 10.8

# SRAM origins sit on a grid of 2.16 um in y, the least common multiple of the 0.27 um rows and the
# 0.048 um M4 tracks, so that every SRAM pin lies on an M4 track.
set macro_grid_y 2.16

# Logic strips between the core edge and the SRAMs: AXI port logic east of the staging SRAMs, and at
# least this much for ingress and completion west of the slot rows. The east strip takes both the
# staging SRAMs' pins and the AXI pins, and at 12 um it ran at up to 136% of the router's room.
set east_logic 16.0
set west_logic 12.0
set row_height 0.27
set site_width 0.054
set row_min_width 2.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {req_* cpl_*}
set east_pins {m_axi_*}
set south_pins {ring_* scan_* clk rst_n}

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7
set keepout_blocked_layers {M1 M2 M3 M4 M5}

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set mesh_strap_width 1.6
set mesh_strap_spacing 1.6
set mesh_strap_pitch 10.0
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set core_chain_count 16
set ring_chain_count 1

# Placement
set placement_density 0.64
set setup_margin 0
