# Canopus-ATS clock tree

set stage_input 7_repair.odb
source flow/load_stage.tcl

# buffer ports that meet logic directly
# Sign-off wants a buffer at every port that switches, and timing repair removes buffers that it
# finds idle, so these are kept by dont_touch. Clock ports are left to the feeder and the trees.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {core_clk ring_clk}} continue
    # Only a kept port buffer counts, because repair may remove any other buffer later.
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match port_buffer* [[[lindex $iterms 0] getInst] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net]
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
detailed_placement
puts "cts: [llength $port_buffers] ports buffered"

# estimate clock wires on M5
set_wire_rc -clock -layer M5

# detach macro clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the registers,
# so their clock pins come off here and are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins detached"

# find the centroid of the core clock sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
}
set centroid_x [expr {$sum_x / $sinks / $dbu}]
set centroid_y [expr {$sum_y / $sinks / $dbu}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
puts [format "cts: %d core clock sinks, centroid at %.1f %.1f, port at %.1f %.1f" \
    $sinks $centroid_x $centroid_y $port_x $port_y]

# plan the feeder
# It runs along the west edge from the pin to the centroid's height, where the pin lies off it, and then
# east in the lane band above the partial-row macros.
set feeder_step 80.0
set feeder_inset 2.0
set start_x [expr {[$core xMin] / double($dbu) + $feeder_inset}]
set rise [expr {abs($centroid_y - $port_y)}]
set length [expr {$rise + $centroid_x - $start_x}]
set stages [expr {max(1, int(ceil($length / $feeder_step)))}]

# Return the point at a distance along the feeder.
proc feeder_point {distance} {
    global start_x port_y centroid_y rise
    if {$distance <= $rise} {
        set sign [expr {$centroid_y >= $port_y ? 1 : -1}]
        return [list $start_x [expr {$port_y + $sign * $distance}]]
    }
    return [list [expr {$start_x + $distance - $rise}] $centroid_y]
}

# Move a point the shortest way out of every macro and its halo.
proc clear_of_macros {x y} {
    global block dbu
    set halo 3.0
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu) - $halo}]
            set y0 [expr {[$box yMin] / double($dbu) - $halo}]
            set x1 [expr {[$box xMax] / double($dbu) + $halo}]
            set y1 [expr {[$box yMax] / double($dbu) + $halo}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
                [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
            set ranked [lsort -real -index 0 [lmap move $moves {
                list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
            }]]
            lassign [lindex $ranked 0] cost dx dy
            set x [expr {$x + $dx}]
            set y [expr {$y + $dy}]
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

# place the feeder buffers
# Each buffer goes in behind the one before, so the last drives every sink and is the tree's root.
set clock_buffer BUFx12f_ASAP7_75t_L
set feeder_cells {}
set root_net [[[$block findBTerm core_clk] getNet] getName]
for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [clear_of_macros {*}[feeder_point [expr {$length * $stage / $stages}]]] x y
    set buffer [get_full_name [insert_buffer -net $root_net -buffer_cell $clock_buffer \
        -location [list $x $y] -buffer_name clk_feeder -net_name clk_feeder]]
    lappend feeder_cells $buffer
    set root_net [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
    puts [format "cts: feeder buffer %s at %.1f %.1f" $buffer $x $y]
}
set feeder_nets [lmap name $feeder_cells { get_full_name [get_nets -of_objects [get_pins $name/A]] }]
detailed_placement

# keep the feeder
# The trees are built from its last net, and the feeder itself must not be buffered again.
foreach name $feeder_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $feeder_cells]
set_dont_touch [get_nets $feeder_nets]

# build the trees
# Options of the tree builder's own come from the make include.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $clock_buffer -apply_ndr none {*}$tree_options

# Return the nets reached from a net through buffers and inverters, each with its polarity. With
# gates set, the walk goes on through clock gates.
proc tree_nets {root {gates 0}} {
    global block
    set found [dict create $root 0]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set polarity [dict get $found $name]
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} continue
            set inverter [get_property $cell is_inverter]
            set gate [expr {$gates && [get_property $cell is_clock_gate]}]
            if {![get_property $cell is_buffer] && !$inverter && !$gate} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [[$output getNet] getName]
                if {[dict exists $found $next]} continue
                dict set found $next [expr {$polarity ^ $inverter}]
                lappend queue $next
            }
        }
    }
    return $found
}

# Tell whether a net clocks a flop, or with macros set, a flop or a macro.
proc drives_registers {net {macros 1}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![get_property $pin is_register_clock]} continue
        if {[[$inst getMaster] isBlock]} {
            if {$macros} {
                return 1
            }
            continue
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ![get_property $cell is_clock_gate]} {
            return 1
        }
    }
    return 0
}

# note each register's arrival on the balanced tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balanced_arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set balanced_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}

# Return a place by the driver of a net, clear of macros.
proc driver_place {name} {
    global block dbu
    set box [[[[$block findNet $name] getFirstOutput] getInst] getBBox]
    return [clear_of_macros [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]]
}

# hang macro clock pins on the register tree
# Each pin gets a buffer of its own, fed through a small tap buffer from its nearest register leaf or a net
# above it, so that neither the macro's 25 fF nor its wire loads the tree. Only the ungated tree with the
# clock's own polarity qualifies, since every macro sees every core edge.
set macro_buffers {}
set tap_buffer BUFx4f_ASAP7_75t_L

# With the tap, a macro on its leaf's own net can still come too early, so the weaker buffers stand among the
# lead's sizes too. They drive only the macro's pin.
set lead_buffers [concat BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L $tree_buffers]
foreach entry $macro_clock_pins {
    lassign $entry iterm original
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        set box [$inst getBBox]
        set pin_x [$box xMin]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set nets [tree_nets $original]
    set leaf ""
    set leaf_distance inf
    dict for {name polarity} $nets {
        set net [$block findNet $name]
        if {$polarity || ![drives_registers $net 0]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
        if {$distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    if {$leaf eq ""} {
        error "cts: no register leaf of $original for $pin_name"
    }

    # collect the leaf and up to five buffered levels above it, short of the feeder
    set levels [list [$leaf getName]]
    set net $leaf
    while {[llength $levels] < 6} {
        set driver [[$net getFirstOutput] getInst]
        set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} break
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || ![dict exists $nets [$net getName]]} break
        lappend levels [$net getName]
    }
    $iterm connect [$block findNet [lindex $levels 0]]
    set location [clear_of_macros [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]]
    set buffer [get_full_name [insert_buffer -load_pins [list $pin_name] -buffer_cell $clock_buffer \
        -location $location -buffer_name clk_macro -net_name clk_macro]]

    # isolate the macro's wire from the tree net
    # The buffer by the macro and its long wire loaded the net that it hangs on, which set the latest registers
    # at 1 GHz. A small buffer by that net's driver takes the wire instead.
    set tap [get_full_name [insert_buffer -load_pins [list $buffer/A] -buffer_cell $tap_buffer \
        -location [driver_place [lindex $levels 0]] -buffer_name clk_macro_tap -net_name clk_macro_tap]]
    lappend macro_buffers [list $buffer $pin_name [$leaf getName] $levels $tap]
}

# Move a macro's tap buffer beside the driver of the net that it hangs on.
proc place_tap {inst level} {
    global dbu
    lassign [driver_place $level] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Return the mean of the arrivals at pins.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Print each macro's lead over its leaf's registers, and return how many stand off their aim.
# Every lead is measured once all macros and restored drivers stand, since each moves the others a little.
# Up to six macros share a net, and some leads settle up to 20 ps off their aim.
set lead_tolerance 20.0
proc lead_misses {} {
    global macro_buffers macro_leads lead_tolerance
    set misses 0
    foreach entry $macro_buffers {
        lassign $entry buffer pin_name leaf levels
        set leaf_pins [get_pins -of_objects [get_nets $leaf] -filter "is_register_clock"]
        set lead [expr {[mean_arrival $leaf_pins] - [get_property [get_pins $pin_name] arrival_max_rise]}]
        set aim [dict get $macro_leads $pin_name]
        puts [format "cts: %s leads its leaf's registers by %.1f ps, aim %.1f ps" $pin_name $lead $aim]
        if {abs($lead - $aim) > $lead_tolerance} {
            incr misses
        }
    }
    return $misses
}

# Set each macro's arrival to its aim, and restore the branches that carry macros. Return the macros that
# stand off their aim.
# Each macro's buffer takes the level and size that come nearest to its aim. The restored drivers move the
# macros in turn, so both steps run again against the tree that the round before left, up to three rounds.
# With six macros on one net, one round left four of them over 20 ps off.
proc aim_macros {} {
    global block macro_buffers macro_leads tree_buffers lead_buffers balanced_arrivals
    foreach round {1 2 3} {
        set_propagated_clock [all_clocks]
        foreach entry $macro_buffers {
            lassign $entry buffer pin_name leaf levels tap
            estimate_parasitics -placement
            set leaf_pins [get_pins -of_objects [get_nets $leaf] -filter "is_register_clock"]
            set arrivals [lmap pin $leaf_pins { get_property $pin arrival_max_rise }]
            set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $macro_leads $pin_name]}]
            set tap_inst [$block findInst $tap]
            set input [$tap_inst findITerm A]
            set best {}
            set best_gap inf
            foreach level $levels {
                $input disconnect
                $input connect [$block findNet $level]
                place_tap $tap_inst $level
                estimate_parasitics -placement
                foreach cell $lead_buffers {
                    replace_cell $buffer $cell
                    set gap [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]
                    if {$gap < $best_gap} {
                        set best [list $level $cell]
                        set best_gap $gap
                    }
                }
            }
            lassign $best level cell
            $input disconnect
            $input connect [$block findNet $level]
            place_tap $tap_inst $level
            replace_cell $buffer $cell
            puts [format "cts: %s by %s (%s) on %s, %.1f ps from its aim of %.1f ps" \
                $pin_name $buffer $cell $level $best_gap $target]
        }

        # restore the branches that carry macros
        # A macro's tap buffer loads the tree net that it hangs on a little. Without the tap, the macro's
        # buffer and long wire left every register below that net up to 30 ps late. The net's driver takes the size that brings those registers nearest
        # to the arrivals that the tree builder gave them. Nets nearer the root go first, since a new size also
        # loads the net above.
        estimate_parasitics -placement
        set tap_nets {}
        foreach entry $macro_buffers {
            set name [get_full_name [get_nets -of_objects [get_pins [lindex $entry 4]/A]]]
            set driver [[[$block findNet $name] getFirstOutput] getInst]
            lappend tap_nets [list $name [get_property [get_pins [$driver getName]/A] arrival_max_rise]]
        }
        foreach tap [lsort -unique -real -index 1 $tap_nets] {
            set name [lindex $tap 0]
            set pins {}
            dict for {below polarity} [tree_nets $name 1] {
                foreach pin [get_pins -quiet -of_objects [get_nets $below] -filter "is_register_clock"] {
                    if {[dict exists $balanced_arrivals [get_full_name $pin]]} {
                        lappend pins $pin
                    }
                }
            }
            set driver [[[$block findNet $name] getFirstOutput] getInst]
            # A tap on the root leaves the feeder's last buffer as it is, since the feeder is kept.
            if {![llength $pins] || [$driver isDoNotTouch]} continue
            set driver_name [$driver getName]
            set original [[$driver getMaster] getName]
            set best $original
            set best_shift inf
            foreach cell $tree_buffers {
                replace_cell $driver_name $cell
                estimate_parasitics -placement
                set shifts [lmap pin $pins {
                    expr {[get_property $pin arrival_max_rise] - [dict get $balanced_arrivals [get_full_name $pin]]}
                }]
                set shift [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
                if {$cell eq $original} {
                    set original_shift $shift
                }
                if {abs($shift) < abs($best_shift)} {
                    set best $cell
                    set best_shift $shift
                }
            }
            replace_cell $driver_name $best
            puts [format "cts: %d registers below %s moved %+.1f ps, %+.1f ps with %s as %s" [llength $pins] \
                $name $original_shift $best_shift $driver_name $best]
        }
        estimate_parasitics -placement
        set misses [lead_misses]
        if {!$misses} {
            break
        }
    }
    return $misses
}

# Return the worst slack of the paths into or out of pins at one corner.
proc worst_slack_at {side scene direction pins} {
    set paths [find_timing_paths -$direction $pins -path_delay $side -corner $scene -group_path_count 1]
    if {![llength $paths]} {
        return inf
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Return the arrival at a pin at one corner, midway between early and late.
proc arrival_at {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "cts: no arrival at [get_full_name $pin] at $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# set each macro's arrival
# The SRAM inputs need about 50 ps of hold, so each macro is clocked ahead of its leaf's registers, first by
# 30 ps.
set macro_leads [dict create]
foreach entry $macro_buffers {
    dict set macro_leads [lindex $entry 1] 30.0
}
set lead_misses [aim_macros]

# lead each macro by what its own paths ask
# A lead takes the hold that its inputs miss at FF, to the ECO's margin, so that they need no buffer. It
# gives the same setup at SS on its inputs, and the same hold at FF on its outputs, so each keeps its stage's
# margin. A lead at SS is the one at FF times the ratio of the macro's arrivals at the two corners.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry buffer pin_name leaf levels
    set inst [get_cells -of_objects [get_pins $pin_name]]
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set input_hold [worst_slack_at min fast to $inputs]
    set input_setup [worst_slack_at max slow to $inputs]
    set output_hold [worst_slack_at min fast from [get_pins $pin_name]]
    set ratio [expr {[arrival_at [get_pins $pin_name] slow] / [arrival_at [get_pins $pin_name] fast]}]
    set needed [expr {max(0.0, $eco_hold_margin - $input_hold) * $ratio}]
    set room [expr {min(($input_setup - $cts_setup_margin), ($output_hold - $eco_hold_margin) * $ratio)}]
    set extra [expr {max(0.0, min($needed, $room))}]
    dict set macro_leads $pin_name [expr {[dict get $macro_leads $pin_name] + $extra}]
    puts [format "cts: %s inputs hold %.1f ps at FF, setup %.1f ps at SS, outputs hold %.1f ps at FF; %.1f ps more lead" \
        $pin_name $input_hold $input_setup $output_hold $extra]
}
set lead_misses [aim_macros]

# reach further up the tree for a macro off its aim
# Its levels stop five buffers above its leaf, and on a deep branch an added lead lies above them. Such a
# macro then takes every buffered level up to the feeder, and all macros are aimed again.
if {$lead_misses} {
    set extended {}
    foreach entry $macro_buffers {
        lassign $entry buffer pin_name leaf levels tap
        set leaf_pins [get_pins -of_objects [get_nets $leaf] -filter "is_register_clock"]
        set lead [expr {[mean_arrival $leaf_pins] - [get_property [get_pins $pin_name] arrival_max_rise]}]
        if {abs($lead - [dict get $macro_leads $pin_name]) > $lead_tolerance} {
            set net [$block findNet [lindex $levels end]]
            while 1 {
                set driver [[$net getFirstOutput] getInst]
                set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
                if {![get_property $cell is_buffer]} break
                set net [[$driver findITerm A] getNet]
                if {$net eq "NULL" || [$net isDoNotTouch]} break
                lappend levels [$net getName]
            }
            puts "cts: $pin_name aims again from [llength $levels] levels, up to [lindex $levels end]"
        }
        lappend extended [list $buffer $pin_name $leaf $levels $tap]
    }
    set macro_buffers $extended
    set lead_misses [aim_macros]
}

# settle for the lead that the tree can give
# A macro whose added lead lies beyond every level of the tree above it keeps the lead that it reached, never
# less than the first 30 ps, and hold repair buffers the inputs that then still miss.
if {$lead_misses} {
    foreach entry $macro_buffers {
        lassign $entry buffer pin_name leaf
        set leaf_pins [get_pins -of_objects [get_nets $leaf] -filter "is_register_clock"]
        set lead [expr {[mean_arrival $leaf_pins] - [get_property [get_pins $pin_name] arrival_max_rise]}]
        set aim [dict get $macro_leads $pin_name]
        if {$lead < $aim - $lead_tolerance && $aim > 30.0} {
            dict set macro_leads $pin_name [expr {max(30.0, $lead)}]
            puts [format "cts: %s keeps a lead of %.1f ps, short of its aim of %.1f ps" $pin_name $lead $aim]
        }
    }
    set lead_misses [lead_misses]
}
if {$lead_misses} {
    error "cts: $lead_misses macros stand over $lead_tolerance ps off the lead that they aim at"
}
detailed_placement

# give clock trunks double spacing, and the feeder wide wires too
# The kit's width tables have no double width, and the router draws such wires at the least width. The
# first legal step is five times the least width (0.12 um on M5, 0.16 um on M6 and M7). On the tree's
# trunks that step put 15 ps of skew back that the tree builder had balanced away, so only the feeder,
# which all sinks share, takes it.
create_ndr -name clock_feeder -width {M5 0.12 M6:M7 0.16} -spacing *2
create_ndr -name clock_trunk -spacing *2
foreach name $feeder_nets {
    assign_ndr -ndr clock_feeder -net $name
}
set trunk_nets 0
foreach clock_port {core_clk ring_clk} {
    dict for {name polarity} [tree_nets [[[$block findBTerm $clock_port] getNet] getName]] {
        if {$name in $feeder_nets || [drives_registers [$block findNet $name]]} continue
        assign_ndr -ndr clock_trunk -net $name
        incr trunk_nets
    }
}
puts "cts: [llength $feeder_nets] feeder nets on wide wires, $trunk_nets trunk nets at double spacing"

# time with the tree
# Port budgets count from the mean clock arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_clock_latency
slack_summary "cts: tree built"

# repair timing
set hold_margin $tree_hold_margin
set setup_margin $cts_setup_margin
repair_design
repair_setup_and_hold cts $hold_margin
detailed_placement

# report the stage
estimate_parasitics -placement
report_clock_skew
slack_summary "cts: repaired"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/8_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/8_cts_hold.txt
report_design_area

# repair shift mode
# The functional constraints time every register and scan input already, so this pass adds what shift mode
# alone times: scan enable into the clock gates, and the chains' ends at scan_out.
switch_mode shift {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
slack_summary "cts: shift mode"
repair_setup_and_hold "cts: shift mode" $hold_margin 1
detailed_placement
check_placement -verbose

# report the stage in shift mode
estimate_parasitics -placement
report_clock_skew
slack_summary "cts: shift mode repaired"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/8_cts_shift_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/8_cts_shift_hold.txt

write_db $build_dir/8_cts.odb
write_def $build_dir/8_cts.def
