# Canopus-ATS hand-off check

source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set part [expr {[info exists ::env(HANDOFF_PART)] ? $::env(HANDOFF_PART) : "all"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "ss"}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]

proc fail {message} {
    puts "read_handoff: FAIL: $message"
    exit 1
}

# Run a read or link command and fail on its error.
proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] [lindex $args end]: $message"
    }
}

# Return the signal pins of the abstract with their directions.
proc abstract_ports {} {
    set ports {}
    foreach mterm [[[ord::get_db] findMaster $::top] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    return $ports
}

# Fail unless the abstract and a view have the same ports in the same directions.
proc compare_ports {view ports} {
    set abstract [abstract_ports]
    set mismatches {}
    foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $ports]]] {
        set expected [expr {[dict exists $abstract $name] ? [dict get $abstract $name] : "missing"}]
        set found [expr {[dict exists $ports $name] ? [dict get $ports $name] : "missing"}]
        if {$expected ne $found} {
            lappend mismatches "$name ($expected in the abstract, $found in the $view)"
        }
    }
    if {[llength $mismatches]} {
        fail "[llength $mismatches] ports differ, [join [lrange $mismatches 0 4] {, }]"
    }
    puts "read_handoff: [dict size $abstract] abstract pins match the $view"
}

# Print the worst path with its slack.
proc report_worst {delay args} {
    set check [dict get {max setup min hold} $delay]
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        fail "no $check path $args"
    }
    puts [format "read_handoff: %s %s %s %.1f ps, %s to %s" $::mode $::corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# check the files
set view_names [list $top.lef $top.v]
foreach name {ss tt ff} {
    lappend view_names ${top}_$name.lib ${top}_shift_$name.lib ${top}_$name.spef ${top}_func_$name.sdc \
        ${top}_shift_$name.sdc ${top}_model_$name.sdc ${top}_model_shift_$name.sdc
}
foreach name $view_names {
    if {![file readable $handoff_dir/$name]} {
        fail "missing $handoff_dir/$name"
    }
}

# run each part and corner in a session of its own
# A session with several corners times the model wrongly at every corner but the first read, so each corner is
# read alone.
if {$part eq "all"} {
    puts "read_handoff: $handoff_dir"
    foreach {part mode corner} {model func ss model func tt model func ff model shift ss model shift tt model shift ff
            netlist func ss netlist func tt netlist func ff} {
        set ::env(HANDOFF_PART) $part
        set ::env(HANDOFF_MODE) $mode
        set ::env(HANDOFF_CORNER) $corner
        if {[catch {exec openroad -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr}]} {
            fail "$part $mode at $corner"
        }
    }
    puts "read_handoff: PASS"
    exit
}
if {$part ni {model netlist} || $mode ni {func shift} || $corner ni {ss tt ff}} {
    fail "unknown part $part, mode $mode or corner $corner"
}
if {$part eq "netlist" && $mode ne "func"} {
    fail "the netlist is read under the func constraints"
}
puts "read_handoff: $part $mode at $corner"

# the func model and its constraints keep the names of earlier releases
set model_name [expr {$mode eq "func" ? $top : "${top}_$mode"}]
set model_sdc_name [expr {$mode eq "func" ? "${top}_model" : "${top}_model_$mode"}]

if {$part eq "model"} {
    # read the abstract and the timing model
    run read_lef $tech_lef
    foreach lef $cell_lefs {
        run read_lef $lef
    }
    run read_lef $handoff_dir/$top.lef
    foreach lib $lvt_libs {
        run read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
    }
    run read_liberty $handoff_dir/${model_name}_$corner.lib
    puts "read_handoff: read the tech and cell LEFs, $top.lef and ${model_name}_$corner.lib"

    # count pins and arcs
    set cell [get_lib_cells ${model_name}_$corner/$top]
    set ports {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {![$port is_bus]} {
            dict set ports [get_name $port] [get_property $port direction]
        }
    }
    set roles {}
    set arc_count 0
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        incr arc_count [llength [$arc_set timing_arcs]]
    }
    puts "read_handoff: model has [dict size $ports] pins, [llength [$cell timing_arc_sets]] arc sets,\
        $arc_count arcs ([join [lmap {role count} $roles { string cat "$count $role" }] {, }])"
    compare_ports model $ports

    # check the scan arcs of the shift model
    # Chains below core_chains shift on core_clk and the others on ring_clk. Scan enable reaches the
    # SE pins and clock gates' test enable of both, so it has setup and hold from each clock, and
    # test_mode is held, so it has no arc.
    if {$mode eq "shift"} {
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set from] ne "NULL"} {
                dict set arcs [get_name [$arc_set to]] [get_name [$arc_set from]] [$arc_set role] 1
                dict set arcs [get_name [$arc_set from]] from 1
            }
        }
        set missing {}
        set found 0
        dict for {name direction} $ports {
            if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> side chain]} {
                set clocks [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
                set roles [expr {$side eq "in" ? {setup hold} : {{Reg Clk to Q}}}]
            } elseif {$name eq "scan_en"} {
                set clocks {core_clk ring_clk}
                set roles {setup hold}
            } else {
                continue
            }
            foreach clock $clocks {
                foreach role $roles {
                    if {[dict exists $arcs $name $clock $role]} {
                        incr found
                    } else {
                        lappend missing "$role of $name from $clock"
                    }
                }
            }
        }
        if {[llength $missing]} {
            fail "the shift model lacks [llength $missing] scan arcs, [join [lrange $missing 0 4] {, }]"
        }
        if {[dict exists $arcs test_mode]} {
            fail "the shift model has an arc at test_mode, which shift mode holds"
        }
        puts "read_handoff: shift model has all $found scan arcs and none at test_mode"
    }

    # wrap the block in a top of its own
    set scalars {}
    set buses {}
    dict for {name direction} [abstract_ports] {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bus_directions $base $direction
        } else {
            dict set scalars $name $direction
        }
    }
    set names [concat [dict keys $scalars] [dict keys $buses]]
    set channel [file tempfile wrapper_path handoff_top.v]
    puts $channel "module handoff_top ([join $names {, }]);"
    dict for {name direction} $scalars {
        puts $channel "    $direction $name;"
    }
    dict for {name indices} $buses {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        puts $channel "    [dict get $bus_directions $name] $range $name;"
    }
    puts $channel "    $top u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    run read_verilog $wrapper_path
    file delete $wrapper_path
    run link_design handoff_top
    puts "read_handoff: linked handoff_top with one $top"

    # the model's own constraints
    run read_sdc $handoff_dir/${model_sdc_name}_$corner.sdc
    puts "read_handoff: read ${model_sdc_name}_$corner.sdc"
}

if {$part eq "netlist"} {
    # read the cells of the corner
    run read_lef $tech_lef
    foreach lef $cell_lefs {
        run read_lef $lef
    }
    foreach master $sram_masters {
        run read_lef $platform_dir/lef/$master.lef
    }
    set libs [lmap lib [concat $lvt_libs $slvt_libs] { string map [list _SS_ _[string toupper $corner]_] $lib }]
    foreach lib [concat $libs $sram_libs] {
        run read_liberty $lib
    }
    puts "read_handoff: read the tech, cell and SRAM LEFs, [llength $libs] cell libraries and\
        [llength $sram_libs] typical SRAM libraries"

    # read the netlist
    run read_verilog $handoff_dir/$top.v
    run link_design $top
    puts "read_handoff: linked $top.v, [llength [get_cells *]] instances, [llength [get_nets *]] nets"
    run read_lef $handoff_dir/$top.lef
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    compare_ports netlist $ports

    # read the constraints and parasitics
    run read_sdc $handoff_dir/${top}_func_$corner.sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            puts "read_handoff: [get_name $clock] is ideal in the written constraints, propagating it"
            set_propagated_clock $clock
        }
    }
    run read_spef $handoff_dir/${top}_$corner.spef
    puts "read_handoff: read ${top}_func_$corner.sdc and ${top}_$corner.spef"

    # check the annotation
    # A driver without loads has no wire to extract, so only drivers with a load count as missing.
    set driver_count [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] \
        + [llength [all_inputs]]}]
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated} $text]} {
        fail "no annotation report"
    }
    set missing {}
    set unloaded 0
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) partially} $line -> partial]} break
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set net [[get_pins $name] net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }
    set annotated [expr {$driver_count - [llength $missing] - $unloaded - $partial}]
    puts "read_handoff: parasitics on $annotated of $driver_count drivers,\
        none on [llength $missing] loaded and $unloaded unloaded ones, $partial partly"
    if {[llength $missing] || $partial} {
        fail "no parasitics on [llength $missing] loaded drivers ([join [lrange $missing 0 4] {, }]),\
            $partial partly"
    }
}

# report the timing
set probes [expr {$mode eq "func" ? {-from {wi_data[0]} -to {mo_data[0]}} \
    : {-from {scan_in[0]} -from {scan_in[16]} -from scan_en -to {scan_out[0]} -to {scan_out[16]}}}]
foreach delay {max min} {
    report_worst $delay
    foreach {side port} $probes {
        report_worst $delay $side $port
    }
}
puts "read_handoff: $part $mode at $corner PASS"
