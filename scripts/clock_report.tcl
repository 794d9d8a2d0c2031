# Clock tree report

# read the settings
# CLOCK_SPEF=none times a layout without extraction on placement estimates, and CLOCK_SPEF=global on
# the global routes that the database holds.
source flow/settings.tcl
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$build_dir/11_final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final/$top.spef"}]
set output_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "build/backend"}]
set port_limit_share 0.05
set data_inputs {wi_* td_* pr_* mo_* ring_in_*}
set data_outputs {wi_* td_* pr_* mo_* ring_out_*}

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
foreach path [list $layout $parasitics] {
    if {$path ni {none global} && ![file exists $path]} {
        fail "missing $path"
    }
}

# load the corner
puts "clock_report: $corner corner, $layout"
set_thread_count $threads
foreach lib [concat $lvt_libs $slvt_libs] {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $sdc_file
if {$parasitics eq "none"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}

# Return the clock pins of flops clocked by a clock, without clock gates and macros.
proc flop_pins {clock} {
    global macro_names
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $macro_names [get_full_name $pin]]} continue
        if {[get_property [get_lib_cells -of_objects [$pin instance]] is_clock_gate]} continue
        lappend pins $pin
    }
    return $pins
}

# Return the arrival at a clock pin, midway between early and late.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# find macro clock pins
set macro_pins {}
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
            dict set macro_names [get_full_name $pin] 1
        }
    }
}

# find port registers
# A register counts if a data input reaches its data pins or it starts a path to a data output.
set port_pins [dict create]
foreach pin [get_pins -quiet [get_fanout -flat -endpoints_only -from [get_ports $data_inputs]]] {
    set inst [$pin instance]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"] {
        dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
}
foreach pin [get_pins -quiet [get_fanin -flat -startpoints_only -to [get_ports $data_outputs]]] {
    if {[get_property $pin is_register_clock]} {
        dict set port_pins [get_full_name $pin] $pin
    }
}
puts "clock_report: [dict size $port_pins] port registers"

# measure each clock
set misses 0
set lines [list "corner $corner"]
foreach clock {core_clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set pins [flop_pins $clock]
    if {![llength $pins]} {
        fail "$clock clocks no flop"
    }
    set arrivals [lmap pin $pins { arrival $pin }]
    set insertion [mean $arrivals]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set line [format "%s %d flops, insertion %.1f ps, skew %.1f ps (%.1f to %.1f)" $clock [llength $pins] \
        $insertion $skew [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    # macro clock pins against the flops' mean
    set macro_offsets {}
    foreach pin $macro_pins {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
            lappend macro_offsets [expr {[arrival $pin] - $insertion}]
        }
    }
    if {[llength $macro_offsets]} {
        append line [format ", macros %+.1f to %+.1f ps" \
            [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]
    }

    # port registers against their own mean and the flops' mean
    set clock_ports [lmap pin [dict values $port_pins] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} continue
        set pin
    }]
    if {[llength $clock_ports]} {
        set port_arrivals [lmap pin $clock_ports { arrival $pin }]
        set port_mean [mean $port_arrivals]
        set spread [tcl::mathfunc::max {*}[lmap value $port_arrivals { expr {abs($value - $port_mean)} }]]
        set offset [tcl::mathfunc::max {*}[lmap value $port_arrivals { expr {abs($value - $insertion)} }]]
        set limit [expr {$port_limit_share * $period}]
        append line [format ", %d port registers within %.1f ps of their mean and %.1f ps of the flops' mean (limit %.1f)" \
            [llength $clock_ports] $spread $offset $limit]
        if {$spread > $limit || $offset > $limit} {
            append line " MISS"
            incr misses
        }
    }
    puts "clock_report: $line"
    lappend lines $line
}

# write the figures
file mkdir $output_dir
set report [open $output_dir/clock_[string tolower $corner].txt w]
puts $report [join $lines "\n"]
close $report
if {$misses} {
    fail "$misses clocks with port registers beyond the limit"
}
puts "clock_report: PASS"
