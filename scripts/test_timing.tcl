# Test timing of the hand-off netlist

# read the settings
# TEST_TIMING_MEASUREMENT is scan_enable (scan_en into every SE pin of the scan flops and clock gates, with any
# SE case values of the constraints released) or capture (the cross-clock paths with both clocks on one capture edge). One corner a session, as
# sign-off times them. TEST_TIMING_HOLD_FLOOR is the sign-off hold floor in ps. The table goes to
# TEST_TIMING_OUTPUT/MEASUREMENT_CORNER.txt.
set top canopus_ats
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
    puts "test_timing: FAIL: $message"
    exit 1
}

# Run a read or link command and fail on its error.
proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] [lindex $args end]: $message"
    }
}

foreach name {MEASUREMENT CORNER NETLIST SPEF SDC OUTPUT HOLD_FLOOR} {
    if {![info exists ::env(TEST_TIMING_$name)]} {
        fail "TEST_TIMING_$name is not set"
    }
}
set measurement $::env(TEST_TIMING_MEASUREMENT)
set corner [string toupper $::env(TEST_TIMING_CORNER)]
set netlist $::env(TEST_TIMING_NETLIST)
set spef $::env(TEST_TIMING_SPEF)
set sdc_file $::env(TEST_TIMING_SDC)
set output_dir $::env(TEST_TIMING_OUTPUT)
set hold_floor $::env(TEST_TIMING_HOLD_FLOOR)
if {$measurement ni {scan_enable capture} || $corner ni {SS TT FF}} {
    fail "unknown measurement $measurement or corner $corner"
}
if {![string is double -strict $hold_floor]} {
    fail "hold floor '$hold_floor' is not a number of ps"
}
foreach file [list $netlist $spef $sdc_file] {
    if {![file readable $file]} {
        fail "no $file"
    }
}
file mkdir $output_dir
set table_path [file join $output_dir [string tolower ${measurement}_$corner].txt]
file delete $table_path
puts "test_timing: $measurement at $corner, [file tail $netlist], constraints [file tail $sdc_file]"

# find the SRAMs that the netlist instantiates
source flow/macros.tcl
if {[catch {netlist_macros $netlist $::env(FLOW_HOME)/platforms/asap7} sram_masters]} {
    fail $sram_masters
}

# read the libraries, the netlist and its parasitics
# The SRAMs have a typical view only, which every corner reads.
foreach flavour {LVT SLVT} {
    foreach pattern [list SEQ_${flavour}_${corner}_nldm_220123.lib INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz AO_${flavour}_${corner}_nldm_211120.lib.gz \
            OA_${flavour}_${corner}_nldm_211120.lib.gz] {
        run read_liberty $lib_dir/asap7sc7p5t_$pattern
    }
}
foreach master $sram_masters {
    run read_liberty $lib_dir/$master.lib
}
run read_verilog $netlist
run link_design $top
set ::clock_tree_built 1
set SIGNOFF_MODE shift
run read_sdc $sdc_file
run read_spef $spef
puts "test_timing: linked [llength [get_cells *]] instances, shift mode"

# time the design
# The timer crashes on a pin's arrival before it has timed the design once.
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Tell whether a timing value is a number that the timer reached.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Return {pin {slack check}} for the worst path to each end that find_timing_paths finds.
# The check is setup or hold for a register's own check, and max or min delay for a path under set_max_delay or
# set_min_delay. Each path's figures are read before the next search, which frees the paths.
proc worst_ends {args} {
    if {[catch {find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1} ends]} {
        fail "find_timing_paths [join $args]: $ends"
    }
    set found {}
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![finite $slack]} {
            fail "slack '$slack' at $pin ([join $args])"
        }
        if {[$end is_path_delay]} {
            set check "[$end min_max] delay"
        } elseif {[$end is_check]} {
            set check [$end check_role]
        } else {
            fail "a path to $pin is neither a register check nor a path delay ([join $args])"
        }
        if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
            dict set found $pin [list $slack $check]
        }
    }
    return $found
}

# Return the slack of an entry of worst_ends, none for no entry.
proc slack_of {entry} {
    expr {$entry eq "" ? "none" : [lindex $entry 0]}
}

# Format a slack for a table, rounded to 0.01 ps. Judgements use the slack as read.
proc ps {slack} {
    if {$slack eq "none"} {
        return none
    }
    format %.2f $slack
}

# Return the clock of a register as the timer sees it at its clock pin, unclocked where none arrives.
proc register_clock {cell} {
    set clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [lsort -unique [lmap clock [get_property $clock_pins clocks] { get_full_name $clock }]]
    expr {[llength $clocks] ? [join $clocks +] : "unclocked"}
}

# Sort {name setup hold} rows by the slack in one column, rows without a check last.
proc worst_rows {rows column count} {
    set timed [lsort -real -index $column [lsearch -all -inline -not -index $column $rows none]]
    lrange [concat $timed [lsearch -all -inline -index $column $rows none]] 0 [expr {$count - 1}]
}

proc write_table {lines} {
    set channel [open $::table_path w]
    puts $channel [join $lines \n]
    close $channel
}

if {$measurement eq "scan_enable"} {
    # find the scan flops
    set scan_cells [get_cells -quiet * -filter "ref_name =~ SDFH*"]
    if {![llength $scan_cells]} {
        fail "no scan flop (SDFH*) in $netlist"
    }
    set se_pins [get_pins -of_objects $scan_cells -filter "lib_pin_name == SE"]
    if {[llength $se_pins] != [llength $scan_cells]} {
        fail "[llength $scan_cells] scan flops, but [llength $se_pins] SE pins"
    }
    set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
    set gate_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
    if {![llength $gates] || [llength $gate_pins] != [llength $gates]} {
        fail "[llength $gates] clock gates (ICG*), but [llength $gate_pins] test enable pins"
    }
    puts "test_timing: [llength $se_pins] scan flop SE pins and [llength $gate_pins] clock gate test enables"
    set se_pins [concat $se_pins $gate_pins]
    set held 0
    foreach pin $se_pins {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            incr held
        }
    }
    puts "test_timing: [llength $se_pins] SE pins, $held held at 1 by the constraints"

    # release the SE pins
    # Test mode stays held at its port, as in shift mode. A port still held would keep every SE pin constant,
    # which the judgement below reports as pins without a check.
    run unset_case_analysis $se_pins
    set test_mode [sta::pin_sim_logic_value [sta::get_port_pin [get_ports test_mode]]]
    set scan_enable [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
    if {$test_mode ne "1"} {
        fail "test_mode is '$test_mode' at its port, not held at 1"
    }
    puts "test_timing: SE case values released, test_mode $test_mode and scan_en $scan_enable at the ports"

    # time every SE pin
    set setup [worst_ends -to $se_pins -path_delay max]
    set hold [worst_ends -to $se_pins -path_delay min]
    puts "test_timing: [dict size $setup] SE pins with a setup or max delay check, [dict size $hold] with a hold check"

    # read the arrivals of scan enable
    set earliest {}
    set latest {}
    foreach pin $se_pins {
        foreach property {arrival_min_rise arrival_min_fall} {
            set value [get_property $pin $property]
            if {[finite $value] && ($earliest eq "" || $value < [lindex $earliest 0])} {
                set earliest [list $value [get_full_name $pin]]
            }
        }
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {[finite $value] && ($latest eq "" || $value > [lindex $latest 0])} {
                set latest [list $value [get_full_name $pin]]
            }
        }
    }
    # A held port gives no arrival, which the judgement below counts as a miss.
    set port_pin [sta::get_port_pin [get_ports scan_en]]
    set port_early [get_property $port_pin arrival_min_rise]
    set port_late [get_property $port_pin arrival_max_rise]
    if {$earliest eq "" || $latest eq "" || ![finite $port_early] || ![finite $port_late]} {
        set arrival_line "scan_en from its port to the SE pins: no arrival"
    } else {
        set arrival_line [format "scan_en from its port to the SE pins: earliest %.2f ps at %s, latest %.2f ps at %s" \
            [expr {[lindex $earliest 0] - $port_early}] [lindex $earliest 1] \
            [expr {[lindex $latest 0] - $port_late}] [lindex $latest 1]]
    }
    puts "test_timing: $arrival_line"

    # group the pins by the clock of their flop
    set rows {}
    set clock_pins [dict create]
    foreach pin $se_pins {
        set name [get_full_name $pin]
        set clock [register_clock [get_cells -of_objects $pin]]
        set setup_entry [expr {[dict exists $setup $name] ? [dict get $setup $name] : ""}]
        set hold_entry [expr {[dict exists $hold $name] ? [dict get $hold $name] : ""}]
        lappend rows [list $name $clock [slack_of $setup_entry] [slack_of $hold_entry]]
        dict lappend clock_pins $clock $name
        foreach {side entry} [list setup $setup_entry hold $hold_entry] {
            dict set checks $clock $side [lindex $entry 1] 1
        }
    }

    # summary by clock
    set lines [list "scan_en to the SE pins in shift mode, SE case values released, test_mode held at 1, $corner" \
        "netlist $netlist" "constraints $sdc_file" \
        "SE pins held at 1 by the constraints before the release: $held of [llength $se_pins]" $arrival_line "" \
        [format "%-9s %8s  %-12s %12s  %-12s %12s  %9s" clock "SE pins" "setup check" "setup (ps)" \
            "hold check" "hold (ps)" "no hold"]]
    set misses {}
    if {$scan_enable in {0 1}} {
        lappend misses "scan_en is held at $scan_enable at its port, so no SE pin can switch"
    } elseif {[string match "*no arrival" $arrival_line]} {
        lappend misses "scan_en reaches no SE pin with an arrival"
    }
    foreach clock [lsort [dict keys $clock_pins]] {
        set clock_rows [lsearch -all -inline -index 1 $rows $clock]
        set worst_setup [lindex [worst_rows $clock_rows 2 1] 0]
        set worst_hold [lindex [worst_rows $clock_rows 3 1] 0]
        set untimed_setup [llength [lsearch -all -index 2 $clock_rows none]]
        set untimed_hold [llength [lsearch -all -index 3 $clock_rows none]]
        set kinds {}
        foreach side {setup hold} {
            set names [lsort [lsearch -all -inline -not [dict keys [dict get $checks $clock $side]] {}]]
            lappend kinds [expr {[llength $names] ? [join $names /] : "none"}]
        }
        lappend lines [format "%-9s %8d  %-12s %12s  %-12s %12s  %9d" $clock [llength $clock_rows] [lindex $kinds 0] \
            [ps [lindex $worst_setup 2]] [lindex $kinds 1] [ps [lindex $worst_hold 3]] $untimed_hold]
        set progress "test_timing: $clock: [llength $clock_rows] SE pins"
        foreach {kind row column} [list [lindex $kinds 0] $worst_setup 2 [lindex $kinds 1] $worst_hold 3] {
            append progress [expr {$kind eq "none" ? ", no check" : ", $kind [ps [lindex $row $column]] ps at [lindex $row 0]"}]
        }
        puts $progress

        # judge the clock's pins
        if {$clock eq "unclocked" || [string match *+* $clock]} {
            lappend misses "$clock: [llength $clock_rows] SE pins on flops without exactly one clock"
        }
        if {$untimed_setup} {
            lappend misses "$clock: $untimed_setup SE pins with no setup or max delay check"
        } elseif {[lindex $worst_setup 2] < 0} {
            lappend misses "$clock: worst setup [ps [lindex $worst_setup 2]] ps at [lindex $worst_setup 0]"
        }
        if {$untimed_hold} {
            lappend misses "$clock: $untimed_hold SE pins with no hold check"
        }
        if {[lindex $worst_hold 3] ne "none" && [lindex $worst_hold 3] < $hold_floor} {
            lappend misses "$clock: worst hold [ps [lindex $worst_hold 3]] ps at [lindex $worst_hold 0],\
                under the [format %.2f $hold_floor] ps floor"
        }
    }

    # worst pins
    foreach {title column} {hold 3 setup 2} {
        lappend lines "" "worst 5 SE pins by $title" [format "%-60s %-9s %12s %12s" pin clock "setup (ps)" "hold (ps)"]
        foreach row [worst_rows $rows $column 5] {
            lassign $row name clock setup_slack hold_slack
            lappend lines [format "%-60s %-9s %12s %12s" $name $clock [ps $setup_slack] [ps $hold_slack]]
        }
    }
    lappend lines "" "A max delay check is a set_max_delay between the clocks, which takes the place of the flop's setup" \
        "check. A pin counted under no hold has no hold check at all."
    lappend lines "" "misses, hold floor [format %.2f $hold_floor] ps"
    if {[llength $misses]} {
        lappend lines {*}$misses
    } else {
        lappend lines none
    }
    write_table $lines
    foreach miss $misses {
        puts "test_timing: FAIL: scan_enable at $corner: $miss"
    }
    if {[llength $misses]} {
        set count [expr {[llength $misses] == 1 ? "1 miss" : "[llength $misses] misses"}]
        puts "test_timing: scan_enable at $corner: FAIL, $count, table in $table_path"
        exit 1
    }
    puts "test_timing: scan_enable at $corner: PASS, table in $table_path"
    exit 0
}

# count the cross-clock hold checks of the constraints as written
set directions {{ring_clk core_clk} {core_clk ring_clk}}
foreach direction $directions {
    lassign $direction launch capture
    set written($direction) [dict size [worst_ends -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min]]
}

# put both clocks on one capture edge
# Unsetting the exceptions between the clocks (reset_path in other timers) drops the constraints' max delays and
# false hold paths, so the timer checks each crossing against the common edge of the two clocks, as when both are
# pulsed together.
foreach direction $directions {
    lassign $direction launch capture
    run unset_path_exceptions -from [get_clocks $launch] -to [get_clocks $capture]
}
puts "test_timing: cross-clock exceptions reset in both directions"

# time every end of a cross-clock path
set rows {}
set lines [list "capture with ring_clk and core_clk on one edge in shift mode, cross-clock exceptions reset, $corner" \
    "netlist $netlist" "constraints $sdc_file" "" \
    [format "%-22s %9s  %16s  %12s %12s  %8s" direction endpoints "holds as written" "setup (ps)" "hold (ps)" misses]]
set total_misses 0
foreach direction $directions {
    lassign $direction launch capture
    set setup [worst_ends -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max]
    set hold [worst_ends -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min]
    set ends [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
    if {![llength $ends]} {
        fail "no path from $launch to $capture"
    }
    dict for {name entry} [dict merge $setup $hold] {
        if {[string match "* delay" [lindex $entry 1]]} {
            fail "$launch to $capture: the [lindex $entry 1] at $name outlived the reset"
        }
    }
    set direction_rows {}
    foreach name $ends {
        set setup_slack [slack_of [expr {[dict exists $setup $name] ? [dict get $setup $name] : ""}]]
        set hold_slack [slack_of [expr {[dict exists $hold $name] ? [dict get $hold $name] : ""}]]
        set miss [expr {($setup_slack ne "none" && $setup_slack < 0) || ($hold_slack ne "none" && $hold_slack < $hold_floor)}]
        lappend direction_rows [list $name $setup_slack $hold_slack [expr {$miss ? "miss" : ""}]]
    }
    set misses [llength [lsearch -all -index 3 $direction_rows miss]]
    incr total_misses $misses
    lappend lines [format "%-22s %9d  %16d  %12s %12s  %8d" "$launch to $capture" [llength $ends] $written($direction) \
        [ps [lindex [worst_rows $direction_rows 1 1] 0 1]] [ps [lindex [worst_rows $direction_rows 2 1] 0 2]] $misses]
    puts "test_timing: $launch to $capture: [llength $ends] endpoints, $misses miss, worst hold\
        [ps [lindex [worst_rows $direction_rows 2 1] 0 2]] ps"
    foreach row [worst_rows $direction_rows 2 [llength $direction_rows]] {
        lappend rows [list "$launch to $capture" {*}$row]
    }
}

# endpoints
lappend lines "" "Holds as written counts the endpoints that the constraints as written give a cross-clock hold check."
lappend lines "" "misses: setup under 0 or hold under the [format %.2f $hold_floor] ps floor"
set header [format "%-22s %-70s %12s %12s" direction endpoint "setup (ps)" "hold (ps)"]
lappend lines $header
foreach row [lsearch -all -inline -index 4 $rows miss] {
    lassign $row direction name setup_slack hold_slack
    lappend lines [format "%-22s %-70s %12s %12s" $direction $name [ps $setup_slack] [ps $hold_slack]]
}
lappend lines "" "every endpoint" $header
foreach row $rows {
    lassign $row direction name setup_slack hold_slack
    lappend lines [format "%-22s %-70s %12s %12s" $direction $name [ps $setup_slack] [ps $hold_slack]]
}
write_table $lines
puts "test_timing: capture at $corner: measured, $total_misses endpoints miss with one capture edge, table in $table_path"
