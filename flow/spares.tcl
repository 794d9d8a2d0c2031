# Canopus-ATS spare cells

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/5_place.odb
foreach lib [concat $lvt_libs $sram_libs] {
    read_liberty $lib
}
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$db getDbuPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# find macro keep-outs
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
        [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
        [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
        [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
}

# add the partial-row macros' pin channels
# A channel of its own beside each wide macro is wider than the macros' keep-outs cover, and a group there would
# stand among the SRAM pins where the hold buffers go. The other channels lie within the keep-outs already.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {gen_row*} [$inst getName]]} continue
    set macro [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set touching [expr {abs([$box xMax] - [$macro xMin]) <= $dbu / 10 || abs([$box xMin] - [$macro xMax]) <= $dbu / 10}]
        if {![$blockage isSoft] || !$touching || [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

proc is_free {x y} {
    global macro_boxes core_lx core_ly core_ux core_uy spare_row_width
    if {$x < $core_lx + 1.0 || $y < $core_ly + 1.0 || $x + $spare_row_width > $core_ux - 1.0 || $y > $core_uy - 1.0} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $spare_row_width > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Return the box that holds the middle 80% of a unit's registers, in each axis.
proc register_box {pattern} {
    global block dbu
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    if {[llength $xs] < 10} {
        error "spares: only [llength $xs] registers match $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.1 * ([llength $xs] - 1))}]
    set high [expr {int(0.9 * ([llength $xs] - 1))}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# lay the regular grid
# Each point is a group's west end, and points that would land on a macro or its pins' room are dropped.
lassign $spare_pitch pitch_x pitch_y
set points {}
for {set y [expr {$core_ly + $pitch_y / 2.0}]} {$y < $core_uy} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$core_lx + $pitch_x / 2.0 - $spare_row_width / 2.0}]} {$x < $core_ux} {set x [expr {$x + $pitch_x}]} {
        if {[is_free $x $y]} {
            lappend points [list $x $y grid]
        }
    }
}
set grid_groups [llength $points]

# add groups where late changes are likeliest
# Each such unit takes the points of a grid of half the pitch, offset from the first grid by a quarter pitch, that
# lie over the middle of its registers. The grid is fixed to the core, so units placed a little apart in the two
# grades take the same points.
foreach {unit pattern box} $spare_dense_units {
    lassign $box x0 y0 x1 y1
    set added 0
    for {set y [expr {$core_ly + $pitch_y / 4.0}]} {$y < $core_uy} {set y [expr {$y + $pitch_y / 2.0}]} {
        for {set centre [expr {$core_lx + $pitch_x / 4.0}]} {$centre < $core_ux} {set centre [expr {$centre + $pitch_x / 2.0}]} {
            if {$centre < $x0 || $centre > $x1 || $y < $y0 || $y > $y1} continue
            set x [expr {$centre - $spare_row_width / 2.0}]
            if {![is_free $x $y]} continue
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) < $pitch_x / 4.0 && abs([lindex $point 1] - $y) < $pitch_y / 4.0} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            lappend points [list $x $y $unit]
            incr added
        }
    }
    puts [format "spares: %s registers lie in %.1f %.1f %.1f %.1f, the frozen box is %.1f %.1f %.1f %.1f, %d groups added" \
        $unit {*}[register_box $pattern] $x0 $y0 $x1 $y1 $added]
}

# Return the unit whose registers are most numerous within a radius of a point.
set unit_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(u_merge\.g_lane)} $name]} {
        set unit lanes
    } elseif {[regexp {^u_merge\.u_store} $name]} {
        set unit store
    } elseif {[regexp {^u_merge\.u_scalar} $name]} {
        set unit scalar
    } elseif {[regexp {^u_merge} $name]} {
        set unit merge
    } elseif {[regexp {^u_dispatch\.u_(\w+)} $name -> unit]} {
    } elseif {[regexp {^u_(ring|bist)} $name -> unit]} {
    } else {
        set unit other
    }
    lassign [$inst getLocation] x y
    lappend unit_registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
}
proc region_of {x y} {
    global unit_registers
    set counts [dict create]
    foreach entry $unit_registers {
        lassign $entry rx ry unit
        if {abs($rx - $x) < 15.0 && abs($ry - $y) < 15.0} {
            dict incr counts $unit
        }
    }
    set best none
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# Make a spare at a place in a group's row, and return it.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc make_spare {name master_name x y} {
    global block db dbu
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie every input of a spare to a net, leave its outputs open, and return the inputs tied.
proc tie_inputs {inst net {skip {}}} {
    set tied 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in $skip} continue
        $iterm connect $net
        incr tied
    }
    return $tied
}

# find the clock roots and the scan enable
set clock_nets [dict create]
foreach clock {core_clk ring_clk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Make a group's tie, gates and flops in one row from a point, and print it.
set report [open $build_dir/spares.txt w]
puts $report "# group region x y, then its cells: name master clock"
proc make_group {prefix x y region flops} {
    global block spare_gates spare_tie row_height clock_nets scan_enable report dont_touch_cells dont_touch_nets
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend dont_touch_nets $tie_net
    set cells {}
    set at $x
    set tie [make_spare ${prefix}_tielo $spare_tie $at $y]
    [$tie findITerm L] connect $tie_net
    lappend cells [list $tie none]
    set at [expr {$at + [[$tie getMaster] getWidth] / 1000.0}]
    foreach {master count} $spare_gates {
        set kind [string tolower [lindex [split $master _] 0]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [make_spare ${prefix}_${kind}_$copy $master $at $y]
            tie_inputs $inst $tie_net
            lappend cells [list $inst none]
            set at [expr {$at + [[$inst getMaster] getWidth] / 1000.0}]
        }
    }
    set row_y [expr {$y + $row_height}]
    set at $x
    foreach {role master clock} $flops {
        set inst [make_spare ${prefix}_${role} $master $at $row_y]
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        if {[$inst findITerm SE] ne "NULL"} {
            [$inst findITerm SE] connect $scan_enable
            tie_inputs $inst $tie_net {CLK SE SI}
        } else {
            tie_inputs $inst $tie_net {CLK}
        }
        lappend cells [list $inst $clock]
        set at [expr {$at + [[$inst getMaster] getWidth] / 1000.0}]
    }
    puts $report [format "group %s %s %.2f %.2f" $prefix $region $x $y]
    foreach entry $cells {
        lassign $entry inst clock
        puts $report "  [$inst getName] [[$inst getMaster] getName] $clock"
        if {$clock eq "none"} {
            lappend dont_touch_cells $inst
        }
    }
    return [llength $cells]
}

# make the groups
# Groups in the ring's region take the ring clock's flops, and core first stages for the crossings back.
set ring_box [register_box u_ring.*]
set ring_x [expr {([lindex $ring_box 0] + [lindex $ring_box 2]) / 2.0}]
set ring_y [expr {([lindex $ring_box 1] + [lindex $ring_box 3]) / 2.0}]
set dont_touch_cells {}
set dont_touch_nets {}
set total 0
set index 0
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
foreach point $points {
    lassign $point x y origin
    set region [region_of [expr {$x + $spare_row_width / 2.0}] $y]
    incr total [make_group [format "spare_%02d" $index] $x $y $region $spare_core_flops]
    incr index
}
lassign [list [expr {$ring_x - $spare_row_width / 2.0}] $ring_y] x y
for {set step 0} {![is_free $x $y]} {incr step} {
    if {$step > 40} {
        error "spares: no free place for the ring's group near $ring_x $ring_y"
    }
    set x [expr {$x + 1.0}]
}
incr total [make_group spare_ring $x $y ring $spare_ring_flops]
incr index
close $report

# keep spares out of repair
# Gates and ties are dont_touch, so repair can neither size, buffer nor remove them. Flops stay free, because
# the tree builder and the stitching must connect their clock and scan pins; their data inputs are tied.
foreach inst $dont_touch_cells {
    $inst setDoNotTouch 1
}
foreach net $dont_touch_nets {
    $net setDoNotTouch 1
}
global_connect

# count the spares
set area 0.0
set cells_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells_total
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "spares: %d groups (%d on the grid), %d cells, %.1f um2, %.2f%% of %d cells" \
    $index $grid_groups $total $area [expr {100.0 * $total / $cells_total}] $cells_total]

write_db $build_dir/5_spares.odb
