# Canopus-ATS hand-off constraints

# read the settings
# These sessions run in the sign-off timer, whose own choice of reference register the written
# port budgets then name.
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corner_name [string tolower $corner]
set view_dir $build_dir/views
set output_dir [expr {[info exists ::env(VIEW_OUTPUT_DIR)] ? $::env(VIEW_OUTPUT_DIR) : $view_dir}]

# read one corner
foreach lib [concat $lvt_libs $slvt_libs] {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $view_dir/$top.v
link_design $top
set written_sdc $view_dir/${top}_${mode}_$corner_name.sdc

# write the constraints of one mode at this corner
# The port budgets count from the register nearest the mean clock arrival at this corner. One file
# for the three corners, with the register nearest the mean at all of them, was 2.4 ps off at TT in
# func mode and 11.4 ps off at FF in shift mode.
if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "constraints"} {
    set ::clock_tree_built 1
    set SIGNOFF_MODE $mode
    read_sdc $sdc_file
    read_spef $view_dir/${top}_$corner_name.spef
    file mkdir $output_dir
    write_sdc -digits 4 $output_dir/[file tail $written_sdc]
    puts "views: $mode constraints at $corner written"
    exit
}

# read them back for the model's constraints
read_sdc $written_sdc
read_spef $view_dir/${top}_$corner_name.spef

# time the corner in full first
# Reading a reference pin's arrival ahead of a full update crashed the timer.
report_worst_slack -max -digits 3

# write the model's constraints
# The model has no register to refer a budget to, so each port delay that names a reference pin
# takes that pin's arrival (late for -max, early for -min), and each bound from a reset port ends at
# the outputs a reference arrival sooner and at its synchronizer's clock sooner by that clock's
# insertion delay (see below). Commands on cells and pins inside the tile are left out.
set source_channel [open $written_sdc]
set text [string map [list "\\\n" ""] [read $source_channel]]
close $source_channel
set lines {}
set references {}
set reset_bounds {}
set crossing_bounds {}
set input_clocks {}
foreach line [split $text \n] {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> command direction value options pin port]} {
        set side [expr {[regexp -- {-max} $options] ? "max" : "min"}]
        regexp {get_clocks \{([^\}]+)\}} $options -> clock
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        dict set references $clock $side $arrival
        if {$direction eq "output"} {
            dict set outputs $clock $port 1
        } else {
            dict set input_clocks $port $clock 1
        }
        set shift [expr {$direction eq "input" ? $arrival : -$arrival}]
        lappend lines [format "%s %.4f %s \[get_ports {%s}\]" $command [expr {$value + $shift}] $options $port]
    } elseif {[regexp {reference_pin|get_pins|get_cells|get_lib_cells|get_nets} $line]} {
        continue
    } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+-from (\[get_ports \{[^\}]+\}\]|\[list (?:\s*\[get_ports \{[^\}]+\}\])+\]) (\S+)$} \
            $line -> from value]} {
        # Both resets share one line where their bounds are equal, as at the shift period.
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            lappend reset_bounds $port $value
        }
        lappend lines $line
    } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+-from \[get_clocks \{([^\}]+)\}\]\s+-to \[get_clocks \{([^\}]+)\}\] (\S+)$} \
            $line -> launch capture value]} {
        lappend crossing_bounds $launch $capture $value
        lappend lines $line
    } elseif {[regexp {^set_max_delay .*get_ports} $line]} {
        error "views_sdc: port bound not understood: $line"
    } else {
        lappend lines $line
    }
}
foreach {port value} $reset_bounds {
    dict for {clock sides} $references {
        lappend lines [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.4f" \
            $port [join [dict keys [dict get $outputs $clock]]] [expr {$value - [dict get $sides max]}]]
    }
}

# bound each reset into its synchronizers
# The model's recovery arc takes off the tile's own clock insertion delay, which -ignore_clock_latency
# cannot drop at the top, so the bound to the synchronizer's clock is that much shorter: the early
# arrival (a recovery check takes the capture clock early) at the worst synchronizer's clock pin, less
# the arrival at the clock port's loads, which is the top's driving cell that the model lacks.
set synchronizers {}
foreach {port value} $reset_bounds {
    foreach clock [all_clocks] {
        set async_pins [all_registers -clock $clock -async_pins]
        if {![llength $async_pins]} continue
        set path [lindex [find_timing_paths -from [get_ports $port] -to $async_pins -path_delay max \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} continue
        set register [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -of_objects $register -filter is_register_clock]
        set source [lindex [get_property $clock sources] 0]
        set loads [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
        if {[llength $clock_pin] != 1 || ![llength $loads]} {
            error "views_sdc: no clock pin of [get_full_name $register] or no load of [get_full_name $source]"
        }
        set driver [tcl::mathfunc::min {*}[lmap load $loads { get_property $load arrival_min_rise }]]
        set insertion [expr {[get_property $clock_pin arrival_min_rise] - $driver}]
        dict set synchronizers $port [get_name $clock] [list [get_full_name $clock_pin] $insertion $driver]
        lappend lines [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_clocks {%s}\] %.4f" \
            $port [get_name $clock] [expr {$value - $insertion}]]
        puts [format "views: %s bounded into %s less %.3f ps at %s" $port [get_name $clock] $insertion \
            [get_full_name $clock_pin]]
    }
    if {![dict exists $synchronizers $port]} {
        error "views_sdc: the bound from $port reaches no asynchronous register pin"
    }
}

# bound each port's budget into the other clock's registers
# A port with a budget against both clocks reaches each clock's registers under the other's budget
# too, where the crossing's bound drops the capture clock's latency. The model's setup arc has
# already taken off the insertion delay of each capturing register, so its worst register need not
# be the netlist's. The model's bound is therefore shorter by the least slack plus insertion over
# the registers less the least slack, with each insertion taken early and less the clock port's
# driver, as for the resets. The bound names the port as a through point, since a launch clock and
# a port can't both be its start.
set crossings {}
foreach {launch capture value} $crossing_bounds {
    set source [lindex [get_property [get_clocks $capture] sources] 0]
    set loads [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
    if {![llength $loads]} {
        error "views_sdc: no load of [get_full_name $source]"
    }
    set driver [tcl::mathfunc::min {*}[lmap load $loads { get_property $load arrival_min_rise }]]
    dict for {port clocks} $input_clocks {
        if {![dict exists $clocks $launch] || ![dict exists $clocks $capture]
                || [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} continue
        # Reading a pin's arrival frees the paths found, so their slacks are read first.
        set ends {}
        set count [expr {[llength [all_registers]] + [llength [all_outputs]] + 1}]
        foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks $capture] -path_delay max \
                -group_path_count $count -endpoint_path_count 1] {
            set start_clock [get_property $path startpoint_clock]
            set endpoint [get_property $path endpoint]
            if {$start_clock eq "NULL" || [get_name $start_clock] ne $launch || [get_property $endpoint is_port]} continue
            lappend ends [get_full_name $endpoint] [get_property $path slack]
        }
        set netlist_worst {}
        set model_worst {}
        foreach {endpoint slack} $ends {
            set clock_pin [lmap pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "direction == input"] {
                if {![sta::is_clock $pin]} continue
                set pin
            }]
            if {[llength $clock_pin] != 1} {
                error "views_sdc: no clock pin at $endpoint"
            }
            set insertion [expr {[get_property $clock_pin arrival_min_rise] - $driver}]
            if {$netlist_worst eq "" || $slack < [lindex $netlist_worst 0]} {
                set netlist_worst [list $slack $endpoint]
            }
            if {$model_worst eq "" || $slack + $insertion < [lindex $model_worst 0]} {
                set model_worst [list [expr {$slack + $insertion}] $endpoint $insertion]
            }
        }
        if {$netlist_worst eq ""} {
            error "views_sdc: $port reaches no register of $capture from its $launch budget"
        }
        set shorter [expr {[lindex $model_worst 0] - [lindex $netlist_worst 0]}]
        dict set crossings $port $launch $capture [list $shorter [lindex $netlist_worst 1] {*}[lrange $model_worst 1 2] $driver]
        lappend lines [format "set_max_delay -ignore_clock_latency -from \[get_clocks {%s}\] -through \[get_ports {%s}\] -to \[get_clocks {%s}\] %.4f" \
            $launch $port $capture [expr {$value - $shorter}]]
        puts [format "views: %s from %s bounded into %s less %.3f ps, worst at %s, with insertion at %s" $port $launch \
            $capture $shorter [lindex $netlist_worst 1] [lindex $model_worst 1]]
    }
}

set model_name [expr {$mode eq "func" ? "${top}_model_$corner_name" : "${top}_model_${mode}_$corner_name"}]
set channel [open $output_dir/$model_name.sdc w]
puts $channel "# Constraints of the $top $mode timing model at $corner, for a top that holds one instance"
puts $channel "# Written by flow/views_sdc.tcl from [file tail $written_sdc]."
dict for {clock sides} $references {
    puts $channel [format "# reference arrival of %s: early %.3f ps, late %.3f ps" $clock \
        [dict get $sides min] [dict get $sides max]]
}
dict for {port clocks} $synchronizers {
    dict for {clock found} $clocks {
        lassign $found pin insertion driver
        puts $channel [format "# insertion delay of %s at %s for %s: early %.3f ps, after %.3f ps of the port's driver" \
            $clock $pin $port $insertion $driver]
    }
}
dict for {port launches} $crossings {
    dict for {launch captures} $launches {
        dict for {capture found} $captures {
            lassign $found shorter netlist_pin model_pin insertion driver
            puts $channel [format "# %s from %s into %s: %.3f ps shorter, worst at %s, with insertion at %s (early %.3f ps, after %.3f ps of the port's driver)" \
                $port $launch $capture $shorter $netlist_pin $model_pin $insertion $driver]
        }
    }
}
puts $channel [join $lines \n]
close $channel
puts "views: $mode model constraints at $corner written"
