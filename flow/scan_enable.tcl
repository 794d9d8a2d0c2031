# Canopus-ATS scan enable tree

# Scan enable reaches 10,241 SE pins and the clock gates' test enable. Left to repair, it became a chain of
# up to 14 buffers, and the pins nearest the port met hold in shift by under 1 ps at FF. The tree here has
# the same depth to every pin: leaf buffers over groups of nearby pins, branch buffers over groups of
# leaves, and one trunk buffer at the centroid of the branches. Its delay lies in the levels that every pin
# shares, so the earliest pin is as late as the rest and hold is met without a buffer at any pin.

# collect the loads with their places
# Placement leaves the net whole, so every load must be an SE pin or the clock gates' AND.
set scan_enable_net [get_nets scan_en]
set scan_enable_loads {}
foreach pin [get_pins -of_objects $scan_enable_net -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {!([string match SDFH* $cell] && [get_property $pin lib_pin_name] eq "SE") && ![string match AND2* $cell]} {
        error "scan_enable: scan_en drives [get_full_name $pin] of $cell, not an SE pin or the test enable's AND"
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend scan_enable_loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "scan_enable: [llength $scan_enable_loads] loads on scan_en"

# Split {pin x y} entries at the median of their wider side until each group holds at most limit entries.
proc split_groups {entries limit} {
    if {[llength $entries] <= $limit} {
        return [list $entries]
    }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]
}

# Buffer each group at its centroid, and return {input_pin x y} of the new buffers.
proc buffer_groups {groups cell name} {
    set inputs {}
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap entry $group { lindex $entry 0 }] \
            -location [list $x $y] -buffer_name $name -net_name $name]
        lappend inputs [list [get_pins [get_full_name $buffer]/A] $x $y]
    }
    return $inputs
}

# build the levels
set leaf_groups [split_groups $scan_enable_loads $scan_enable_leaf_fanout]
set leaf_inputs [buffer_groups $leaf_groups $scan_enable_leaf_cell scan_enable_leaf]
set branch_groups [split_groups $leaf_inputs $scan_enable_branch_fanout]
set branch_inputs [buffer_groups $branch_groups $scan_enable_branch_cell scan_enable_branch]
set trunk_inputs [buffer_groups [list $branch_inputs] $scan_enable_trunk_cell scan_enable_trunk]
set sizes [lmap group $leaf_groups { llength $group }]
puts [format "scan_enable: %d leaves of %d to %d pins, %d branches, one trunk buffer at %.1f %.1f" \
    [llength $leaf_groups] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [llength $branch_groups] \
    [lindex $trunk_inputs 0 1] [lindex $trunk_inputs 0 2]]

# keep the tree
# Repair would otherwise buffer its nets again. The port's own net stays free for the port buffer.
set scan_enable_nets {}
foreach inst [$block getInsts] {
    if {![string match scan_enable_* [$inst getName]]} continue
    lappend scan_enable_nets [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch [get_nets $scan_enable_nets]
puts "scan_enable: [llength $scan_enable_nets] tree nets kept"
