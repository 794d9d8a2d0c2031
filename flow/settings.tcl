# Canopus-ATS layout settings

# paths
set top canopus_ats
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
} else {
    set build_dir build/flow
}
set sdc_file constraints/canopus_ats.sdc
set netlist $build_dir/synth/$top.v
set threads 8

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set lib_dir $platform_dir/lib/NLDM
set lvt_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set slvt_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* SDF* ICG* *_ASAP7_75t_SL}

# SRAMs that the netlist instantiates
source flow/macros.tcl
set sram_masters [netlist_macros $netlist $platform_dir]
set sram_libs [lmap master $sram_masters { string cat $lib_dir/$master.lib }]

# floorplan
# The compact part keeps the width, so the north pins stand where they are, and takes 22 rows off the height.
if {[info exists ::env(OUTLINE)]} {
    set outline $::env(OUTLINE)
} else {
    set outline standard
}
switch -- $outline {
    standard {
        set die_height 164.7
    }
    compact {
        set die_height 158.76
    }
    default {
        error "settings: unknown outline $outline"
    }
}
set die_area [list 0 0 262.4 $die_height]
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.0
set pin_channel 12.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set pin_order_file flow/pin_order.txt
set north_pin_layer M5
set west_pin_layer M4
set north_split 0.34

# placement
set place_density 0.60
set utilization_limit 0.65

# scan
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set core_chains 16
set ring_chains 1
set chain_balance 0.05
set scan_out_gate AND2x2_ASAP7_75t_L

# scan enable tree
# Leaves of up to 48 SE pins (about 50 fF with their wire) and branches of up to 16 leaves give
# 256 leaves and 16 branches, three levels to every pin.
set scan_enable_leaf_fanout 48
set scan_enable_leaf_cell BUFx4_ASAP7_75t_L
set scan_enable_branch_fanout 16
set scan_enable_branch_cell BUFx8_ASAP7_75t_L
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_L

# spares
# The mix, the share and the spread are derived in the specification's spare-cell section. The kit has no
# multiplexer cell, so AO22 with a spare inverter on the select serves as the 2:1 select.
set spare_gates {
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    INVx1_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    XNOR2x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_core_flops {scan SDFHx1_ASAP7_75t_L core_clk}
set spare_ring_flops {
    scan_0 SDFHx1_ASAP7_75t_L ring_clk
    scan_1 SDFHx1_ASAP7_75t_L ring_clk
    first_0 DFFHQNx1_ASAP7_75t_L ring_clk
    first_1 DFFHQNx1_ASAP7_75t_L ring_clk
    core_scan SDFHx1_ASAP7_75t_L core_clk
    core_first_0 DFFHQNx1_ASAP7_75t_L core_clk
    core_first_1 DFFHQNx1_ASAP7_75t_L core_clk
}
set spare_pitch {36.0 27.0}
set spare_row_width 5.3
set spare_clearance 4.0
# The second grid covers the boxes that the middle 80% of each unit's registers took at the spares' freeze
# (release 1.3, 900 MHz), so that each layout puts its spares on the same points. Boxes drawn from each new
# placement moved with synthesis, and the balancer's took three groups more.
set spare_dense_units {
    balancer u_dispatch.u_balancer.* {20.2 58.8 45.3 138.8}
    queue u_dispatch.u_queue.* {12.0 81.2 27.0 102.5}
    ring u_ring.* {1.5 98.4 16.3 108.4}
}

# speed grade, in MHz
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 900
}

# repair
# Setup targets and hold margins by stage, derived in the specification's clocking section from each grade's
# floors (5% of the period of setup at SS, 6.0 ps of hold at FF), the 1 ps that the router's timing may stand
# from sign-off's, and the worst change of an end from each stage's wires to the routed layout's.
set slvt_share 0.28
switch -- $grade {
    900 {
        set cts_setup_margin 82
        set route_setup_margin 60
        set eco_setup_margin 58
    }
    1000 {
        set cts_setup_margin 75
        set route_setup_margin 52
        set eco_setup_margin 52
    }
    default {
        error "settings: unknown speed grade $grade"
    }
}
set tree_hold_margin 0
set eco_hold_margin 8

# settings of the layout tool's own, named by the make include
# The timer's come in here, the repair's once a design is loaded.
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}
proc repair_settings {} {
    if {[info exists ::env(REPAIR_SETTINGS)]} {
        uplevel #0 [list source $::env(REPAIR_SETTINGS)]
    }
}
