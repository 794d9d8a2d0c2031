# Canopus-ATS floorplan

source flow/settings.tcl
set_thread_count $threads

# read libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
foreach lib [concat $lvt_libs $sram_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# make die, core and rows
lassign $die_area die_lx die_ly die_ux die_uy
set core_area [list [expr {$die_lx + $core_margin}] [expr {$die_ly + $core_margin}] \
    [expr {$die_ux - $core_margin}] [expr {$die_uy - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# find macros by their wrapper's instance
# Instances sort by index, and a low half before its high half, because the low bits of each bus lie further west.
set block [ord::get_db_block]
proc macros_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [string map {\\ {}} [$inst getName]]]} {
            set key [string map {_low _0 _high _1} [$inst getName]]
            lappend found [list $key $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}
set row_macros [macros_of $block {gen_row\[\d+\]\.u_row_ram\.u_macro}]
set queue_macros [macros_of $block {u_queue_ram_(low|high)\.u_macro}]
set tile_macros [macros_of $block {u_tile_ram\.u_macro}]
set slot_macros [macros_of $block {u_slot_ram\.u_macro}]
set macro_count 0
foreach inst [$block getInsts] {
    incr macro_count [[$inst getMaster] isBlock]
}
set counts [list [llength $row_macros] [llength $queue_macros] [llength $tile_macros] [llength $slot_macros]]
if {$counts eq {8 2 1 1} && $macro_count == 12} {
    set row_layout pairs
} elseif {$counts eq {4 2 1 1} && $macro_count == 8} {
    set row_layout wide
} else {
    error "floorplan: expected 8 or 4 partial-row, 2 work-queue, 1 tile-queue and 1 slot-state macro, found\
        [join $counts {, }] of $macro_count macros"
}
proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[$master getDb] getDbuPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size [lindex $row_macros 0]] row_width row_height
lassign [master_size [lindex $queue_macros 0]] queue_width queue_height
lassign [master_size [lindex $tile_macros 0]] tile_width tile_height
lassign [master_size [lindex $slot_macros 0]] slot_width slot_height
lassign $core_area core_lx core_ly core_ux core_uy
set base_y [expr {$core_ly + $macro_halo}]
set channel_blockages {}

# place work queue and tile queue south-west
# The SRAM pins sit on the left edge, so the west macro of each pair is mirrored (MY) to face its pins into the shared channel.
set queue_low_x [expr {$core_lx + $macro_halo}]
set queue_high_x [expr {$queue_low_x + $queue_width + $pin_channel}]
place_macro -macro_name [[lindex $queue_macros 0] getName] -location [list $queue_low_x $base_y] -orientation MY
place_macro -macro_name [[lindex $queue_macros 1] getName] -location [list $queue_high_x $base_y] -orientation R0
set tile_x [expr {$queue_low_x + $queue_width - $tile_width}]
set tile_y [expr {$base_y + $queue_height + 2 * $macro_halo}]
place_macro -macro_name [[lindex $tile_macros 0] getName] -location [list $tile_x $tile_y] -orientation MY
lappend channel_blockages [list [expr {$queue_low_x + $queue_width}] $base_y $queue_high_x [expr {$tile_y + $tile_height}]]

# place partial-row macros along the south edge
set rows_lx [expr {$queue_high_x + $queue_width + 2 * $macro_halo}]
set rows_ux [expr {$core_ux - $macro_halo}]
if {$row_layout eq "pairs"} {
    # place pairs, mirrored to share a channel
    # Pairs follow the lane order, and the spare width goes into equal gaps between them.
    set pair_width [expr {2 * $row_width + $pin_channel}]
    set pair_gap [expr {($rows_ux - $rows_lx - 4 * $pair_width) / 3.0}]
    if {$pair_gap < 2 * $macro_halo} {
        error "floorplan: the partial-row pairs do not fit the core ($pair_gap um between pairs)"
    }
    set pair_x {}
    for {set pair 0} {$pair < 4} {incr pair} {
        set west_x [expr {$rows_lx + $pair * ($pair_width + $pair_gap)}]
        set east_x [expr {$west_x + $row_width + $pin_channel}]
        lappend pair_x $west_x
        place_macro -macro_name [[lindex $row_macros [expr {2 * $pair}]] getName] -location [list $west_x $base_y] -orientation MY
        place_macro -macro_name [[lindex $row_macros [expr {2 * $pair + 1}]] getName] -location [list $east_x $base_y] -orientation R0
        lappend channel_blockages [list [expr {$west_x + $row_width}] $base_y $east_x [expr {$base_y + $row_height}]]
    }

    # place slot state between the two lane halves
    set slot_x [expr {[lindex $pair_x 2] - $pair_gap / 2.0 - $slot_width / 2.0}]
} else {
    # place wide macros in lane order, each with a channel of its own on its west side
    # A wide macro has 523 pins on its edge, as many as a pair of 256x128 macros, so it takes a whole channel.
    set unit_width [expr {$pin_channel + $row_width}]
    set unit_gap [expr {($rows_ux - $rows_lx - 4 * $unit_width) / 3.0}]
    if {$unit_gap < 2 * $macro_halo} {
        error "floorplan: the wide partial-row macros do not fit the core ($unit_gap um between them)"
    }
    set channel_x {}
    for {set unit 0} {$unit < 4} {incr unit} {
        set x [expr {$rows_lx + $unit * ($unit_width + $unit_gap)}]
        lappend channel_x $x
        place_macro -macro_name [[lindex $row_macros $unit] getName] -location [list [expr {$x + $pin_channel}] $base_y] \
            -orientation R0
        lappend channel_blockages [list $x $base_y [expr {$x + $pin_channel}] [expr {$base_y + $row_height}]]
    }

    # place slot state west of channel 2
    # The gap between units 1 and 2 is narrower than the slot-state macro, so the macro stands over the pinless
    # east part of wide macro 1 and keeps channel 2 free up to the lane band.
    set slot_x [expr {[lindex $channel_x 2] - $macro_halo - $slot_width}]
}
set slot_y [expr {$base_y + $row_height + 2 * $macro_halo}]
place_macro -macro_name [[lindex $slot_macros 0] getName] -location [list $slot_x $slot_y] -orientation R0
lappend channel_blockages [list [expr {$slot_x - $pin_channel / 2.0}] $slot_y $slot_x [expr {$slot_y + $slot_height}]]

# fix macros
foreach inst [concat $row_macros $queue_macros $tile_macros $slot_macros] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-18s %-3s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# keep logic out of pin channels
# Soft blockages keep global placement out, and still let repair put hold and slew buffers next to the pins.
set dbu [[ord::get_db] getDbuPerMicron]
foreach box $channel_blockages {
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    $blockage setSoft
}
puts "floorplan: [llength $channel_blockages] soft blockages in pin channels"

# cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_floorplan.odb
