# Canopus-ATS worst paths by class

set stage_input $::env(CLASSES_LAYOUT)
set parasitics $::env(CLASSES_PARASITICS)
set output $::env(CLASSES_OUTPUT)
set count [expr {[info exists ::env(CLASSES_COUNT)] ? $::env(CLASSES_COUNT) : 20}]
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
}
source flow/load_stage.tcl

# time the stage as the flow does
# Placement has ideal clocks and placement estimates, global route propagated clocks and its own estimates,
# and a routed stage its extracted SPEF.
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $parasitics
        read_sdc $sdc_file
        read_spef $parasitics
    }
}
slack_summary "classes: $stage_input"

# sort ends into classes
# A path takes the first class that matches: ports, then SRAM outputs and inputs, then the lanes'
# adder and multipliers and the balancer, by its end and then by its start, and the rest.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
proc on_macro {pin} {
    global macro_names
    foreach name $macro_names {
        if {[string first "$name/" $pin] == 0} {
            return 1
        }
    }
    return 0
}
proc path_class {start end} {
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return ports
    }
    if {[on_macro $start]} {
        return sram_out
    }
    if {[on_macro $end]} {
        return sram_in
    }
    foreach pin [list $end $start] {
        if {[string match {*u_lane.u_merge.*} $pin]} {
            return lane_adder
        }
        if {[string match {*u_lane.u_weight.*} $pin] || [string match {*u_lane.u_scale.*} $pin]} {
            return lane_multiplier
        }
        if {[string match {*u_balancer.*} $pin]} {
            return balancer
        }
    }
    return other
}

# list the worst ends of each class at SS
set classes {ports sram_out sram_in lane_adder lane_multiplier balancer other}
foreach class $classes {
    dict set kept $class {}
}
set ends 0
foreach path [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    dict lappend kept [path_class $start $end] [list [expr {[$path slack] * 1e12}] $end $start]
    incr ends
}
if {$ends == 0} {
    error "classes: no timed end"
}
foreach class $classes {
    dict set kept $class [lrange [lsort -real -index 0 [dict get $kept $class]] 0 [expr {$count - 1}]]
}

# write the table and a line a class
set file [open $output w]
puts $file "class\trank\tslack_ps\tend\tstart"
foreach class $classes {
    set slacks {}
    set rank 0
    foreach entry [dict get $kept $class] {
        lassign $entry slack end start
        incr rank
        lappend slacks $slack
        puts $file [format "%s\t%d\t%.1f\t%s\t%s" $class $rank $slack $end $start]
    }
    if {[llength $slacks]} {
        set mean [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]
        puts [format "classes: %-16s worst %7.1f ps, %2dth %7.1f ps, mean %7.1f ps, from %s to %s" $class \
            [lindex $slacks 0] [llength $slacks] [lindex $slacks end] $mean \
            [lindex [dict get $kept $class] 0 2] [lindex [dict get $kept $class] 0 1]]
    } else {
        puts [format "classes: %-16s no end among the %d worst" $class $ends]
    }
}
close $file
puts "classes: $ends ends read, table in $output"
