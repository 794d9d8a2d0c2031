# Canopus-ATS scan stitching

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/5_spares.odb
foreach lib [concat $lvt_libs $sram_libs] {
    read_liberty $lib
}
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$db getDbuPerMicron]

# sort scan flops by clock
set scan_flops [dict create]
foreach clock {core_clk ring_clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    dict set scan_flops $clock $flops
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set sorted [expr {[llength [dict get $scan_flops core_clk]] + [llength [dict get $scan_flops ring_clk]]}]
if {$sorted != $scan_total} {
    error "scan_stitch: $scan_total scan flops, but $sorted are clocked by core_clk or ring_clk alone"
}

# Split a list of {x y inst} into count parts of equal size, after sorting on one coordinate.
proc split_even {items index count} {
    set items [lsort -real -index $index $items]
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# Order one region's flops in bands of rows, each band run the other way from the last.
proc band_order {items band_height} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 1] / $band_height)}] $item
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set run [lsort -real -index 0 [dict get $bands $band]]
        if {!$forward} {
            set run [lreverse $run]
        }
        lappend order {*}$run
        set forward [expr {!$forward}]
    }
    return [lmap item $order { lindex $item 2 }]
}

# Order one region's flops branch by branch of the clock, each branch in bands, and the branches in bands of their
# centres. A hop between the branches of two clock gates shares little of the clock's path, so the derates leave
# it short of hold at FF. Stitched by location alone, such hops took 1,634 of the 1,684 hold buffers between
# chained flops.
proc branch_order {items band_height} {
    set branches [dict create]
    foreach item $items {
        set net [[[lindex $item 2] findITerm CLK] getNet]
        dict lappend branches [$net getName] $item
    }
    set centres {}
    dict for {name members} $branches {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        lappend centres [list $x $y $name]
    }
    set order {}
    foreach name [band_order $centres $band_height] {
        lappend order {*}[band_order [dict get $branches $name] $band_height]
    }
    return $order
}

proc locations {insts} {
    lmap inst $insts {
        lassign [$inst getLocation] x y
        list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $inst
    }
}

# cut core flops into regions, one a chain
# Four columns of equal count, each cut into rows of equal count, keep every chain local.
set columns [expr {int(sqrt($core_chains))}]
set rows [expr {$core_chains / $columns}]
set chains {}
foreach column [split_even [locations [dict get $scan_flops core_clk]] 0 $columns] {
    foreach region [split_even $column 1 $rows] {
        lappend chains [branch_order $region 5.0]
    }
}
lappend chains [branch_order [locations [dict get $scan_flops ring_clk]] 5.0]

# Return the net on an output pin, made if the pin drives nothing yet.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# stitch chains
set test_net [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $scan_out_gate]
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
    set clock [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # gate scan out with test mode
    # The interface drives scan_out low in functional mode, so the last flop reaches the port through an AND with test_mode.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $port connect $port_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $port_net
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # remove the tie that drove the port
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads [lmap iterm [$old_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }

    puts $report "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts [format "scan_stitch: chain %2d on %s, %d flops" $index $clock [llength $chain]]
    incr index
}
close $report
global_connect

write_db $build_dir/6_scan_stitch.odb
