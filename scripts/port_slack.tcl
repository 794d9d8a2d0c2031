# Port slack of one hand-off view

# read the settings
# VIEW_PART is model (the Liberty model of VIEW_MODE under a one-instance wrapper), written (the netlist
# with its SPEF and the written constraints) or source (the netlist with its SPEF and the source constraints).
# VIEW_CORNER is ss, tt, ff or all, which loads the view at the three corners into one session.
# The written and model constraints are those of VIEW_SDC_CORNER, by default the corner timed, and SS for all
# three. VIEW_OUTPUT names the table, with CORNER in place of the corner. VIEW_CLOCK_ROWS lists the
# rows PORT@CLOCK and PORT@LAUNCH>CAPTURE that the table adds after the ports.
set top canopus_ats
set part $::env(VIEW_PART)
set corner [string tolower $::env(VIEW_CORNER)]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $::env(VIEW_DIR)
set output $::env(VIEW_OUTPUT)
set clock_rows [expr {[info exists ::env(VIEW_CLOCK_ROWS)] ? $::env(VIEW_CLOCK_ROWS) : {}}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
    puts "port_slack: FAIL: $message"
    exit 1
}

# Run a read or link command and fail on its error.
proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] [lindex $args end]: $message"
    }
}

if {$part ni {model written source} || $corner ni {ss tt ff all} || $mode ni {func shift}} {
    fail "unknown part $part, corner $corner or mode $mode"
}
if {$part eq "source" && $corner eq "all"} {
    fail "the source constraints choose their reference at one corner a session"
}
if {[string first CORNER $output] < 0} {
    fail "$output has no CORNER"
}
set corners [expr {$corner eq "all" ? {ss tt ff} : [list $corner]}]
set sdc_corner [expr {[info exists ::env(VIEW_SDC_CORNER)] ? $::env(VIEW_SDC_CORNER) : [lindex $corners 0]}]
set model_name [expr {$mode eq "func" ? $top : "${top}_$mode"}]
set model_sdc_name [expr {$mode eq "func" ? "${top}_model" : "${top}_model_$mode"}]
puts "port_slack: $part view, $mode mode, corners [string toupper $corners]"

# find the SRAMs that the view's netlist instantiates
source flow/macros.tcl
if {[catch {netlist_macros $view_dir/$top.v $::env(FLOW_HOME)/platforms/asap7} sram_masters]} {
    fail $sram_masters
}

# Read the cell libraries of a corner. The SRAMs have a typical view only, which every corner reads.
proc read_cells {corner} {
    global lib_dir sram_masters corner_option
    set corner_name [string toupper $corner]
    foreach flavour {LVT SLVT} {
        foreach pattern [list SEQ_${flavour}_${corner_name}_nldm_220123.lib INVBUF_${flavour}_${corner_name}_nldm_220122.lib.gz \
                SIMPLE_${flavour}_${corner_name}_nldm_211120.lib.gz AO_${flavour}_${corner_name}_nldm_211120.lib.gz \
                OA_${flavour}_${corner_name}_nldm_211120.lib.gz] {
            run read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$pattern
        }
    }
    foreach master $sram_masters {
        run read_liberty {*}$corner_option $lib_dir/$master.lib
    }
    puts "port_slack: read 10 cell libraries and [llength $sram_masters] typical SRAM libraries at $corner"
}

# read the libraries of each corner
if {[llength $corners] > 1} {
    run define_corners {*}$corners
}
foreach name $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    read_cells $name
    if {$part eq "model"} {
        run read_liberty {*}$corner_option $view_dir/${model_name}_$name.lib
    }
}

if {$part eq "model"} {
    # wrap the model in a top of its own
    set cell [get_lib_cells ${model_name}_[lindex $corners 0]/$top]
    set scalars {}
    set buses {}
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bus_directions $base $direction
        } elseif {![$port is_bus]} {
            dict set scalars $name $direction
        }
    }
    set names [concat [dict keys $scalars] [dict keys $buses]]
    set channel [file tempfile wrapper_path view_top.v]
    puts $channel "module view_top ([join $names {, }]);"
    dict for {name direction} $scalars {
        puts $channel "    $direction $name;"
    }
    dict for {name indices} $buses {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        puts $channel "    [dict get $bus_directions $name] $range $name;"
    }
    puts $channel "    $top u_tile ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    run read_verilog $wrapper_path
    file delete $wrapper_path
    run link_design view_top
    puts "port_slack: linked view_top with one $top model"
} else {
    run read_verilog $view_dir/$top.v
    run link_design $top
    puts "port_slack: linked $top.v, [llength [get_cells *]] instances"
}

# read the constraints and parasitics
if {$part eq "model"} {
    set sdc_file $view_dir/${model_sdc_name}_$sdc_corner.sdc
} elseif {$part eq "written"} {
    set sdc_file $view_dir/${top}_${mode}_$sdc_corner.sdc
} else {
    set sdc_file $::env(VIEW_SOURCE_SDC)
    set ::clock_tree_built 1
    set SIGNOFF_MODE $mode
}
run read_sdc $sdc_file
if {$part ne "model"} {
    foreach name $corners {
        if {[llength $corners] > 1} {
            run read_spef -corner $name $view_dir/${top}_$name.spef
        } else {
            run read_spef $view_dir/${top}_$name.spef
        }
    }
}
puts "port_slack: read [file tail $sdc_file]"

# Return the worst slack of the paths that find_timing_paths finds, none where it finds none.
# With launch clocks, only paths to a pin inside the design launched by one of them count, NULL
# standing for a path launched by no clock.
# Each path's slack is read before the next search, which frees the path.
proc worst_slack {port launches args} {
    if {[catch {find_timing_paths {*}$args} paths]} {
        fail "find_timing_paths [join $args]: $paths"
    }
    set worst {}
    foreach path $paths {
        if {[llength $launches]} {
            set launch [get_property $path startpoint_clock]
            if {$launch ne "NULL"} {
                set launch [get_name $launch]
            }
            if {[get_property [get_property $path endpoint] is_port] || $launch ni $launches} {
                continue
            }
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) >= 1e20} {
            fail "slack '$slack' on a path of $port ([join $args])"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

# Return the setup and hold slack of the worst paths to an output or from an input, in one scene.
# Don't use report_slack here. With CRPR on, a port that two launch clock pins reach keeps an
# arrival for each, and report_slack gives the larger setup slack of the two, so it can read more
# than the worst path. The port's slack property covers every scene of the session.
proc port_slack {port scene} {
    set direction [get_property [get_ports $port] direction]
    set ends {}
    if {$direction in {output inout}} {
        lappend ends -to
    }
    if {$direction in {input inout}} {
        lappend ends -from
    }
    if {![llength $ends]} {
        fail "$port has direction '$direction'"
    }
    set options [expr {[llength $::corners] > 1 ? [list -scenes $scene] : {}}]
    set slacks {}
    foreach delay {max min} {
        set worst none
        foreach end $ends {
            set slack [worst_slack $port {} {*}$options $end [get_ports $port] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
                set worst $slack
            }
        }
        lappend slacks $worst
    }
    return $slacks
}

# Return the setup and hold slack of a port's checks at the registers of one clock, in one scene,
# from the budgets of the launch clocks given.
# Output ports come first at most once each, so one path more than there are outputs reaches a
# register. The crossings' bounds put the other clock's paths in the path delay group, so they
# hide none of this clock's own, and a crossing row finds its paths in that group alone.
proc clock_slack {port launches clock scene} {
    set options [expr {[llength $::corners] > 1 ? [list -scenes $scene] : {}}]
    set count [expr {[llength [all_outputs]] + 1}]
    set slacks {}
    foreach delay {max min} {
        lappend slacks [worst_slack $port $launches {*}$options -from [get_ports $port] -to [get_clocks $clock] \
            -path_delay $delay -group_path_count $count -endpoint_path_count 1]
    }
    return $slacks
}

# slack at each port
# A port's slack is that of its worst path. Clock sources have none, and a port that the mode
# holds constant is marked held.
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
foreach name $corners {
    set path [string map [list CORNER $name] $output]
    set channel [open $path w]
    puts $channel "port,setup,hold"
    set count 0
    set timed 0
    foreach port $ports {
        if {[sta::is_clock_src [sta::get_port_pin [get_ports $port]]]} continue
        incr count
        if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} {
            puts $channel "$port,held,held"
            continue
        }
        set slacks [port_slack $port $name]
        if {$slacks ne {none none}} {
            incr timed
        }
        puts $channel "$port,[join $slacks ,]"
    }

    # slack at each port's registers of one clock
    # A row PORT@CLOCK takes the port's own budget against that clock, or none, and a row
    # PORT@LAUNCH>CAPTURE the budget against LAUNCH alone into the registers of CAPTURE.
    foreach row $clock_rows {
        if {[regexp {^([^@>]+)@([^@>\s]+)>([^@>\s]+)$} $row -> port launch clock]} {
            set launches [list $launch]
        } elseif {[regexp {^([^@>]+)@([^@>\s]+)$} $row -> port clock]} {
            set launches [list $clock NULL]
        } else {
            fail "no port and clock in the row $row"
        }
        if {![llength [get_ports -quiet $port]] || ![llength [get_clocks -quiet $clock]]
                || ![llength [get_clocks -quiet [lindex $launches 0]]]} {
            fail "no port and clock in the row $row"
        }
        if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} {
            fail "$port is held in $mode mode, so $row has no check"
        }
        set slacks [clock_slack $port $launches $clock $name]
        puts $channel "$row,[join $slacks ,]"
        puts "port_slack: $row at $name, setup [lindex $slacks 0], hold [lindex $slacks 1]"
    }
    close $channel
    puts "port_slack: $count ports at $name, $timed with a timed path, written to $path"
}
