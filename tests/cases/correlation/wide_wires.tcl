# Wide wires in the extraction

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/final/$top.def
set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# find the nets on the feeder's wide rule
set feeders {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_feeder"} {
        lappend feeders [$net getName]
    }
}
if {![llength $feeders]} {
    error "wide_wires: no net on the feeder rule"
}
foreach layer {M5 M6 M7} {
    puts [format "wide_wires: %s least width %.3f um, feeder rule %.3f um" $layer \
        [expr {[[$tech findLayer $layer] getWidth] / 1000.0}] [expr {[[[$block findNonDefaultRule clock_feeder] getLayerRule [$tech findLayer $layer]] getWidth] / 1000.0}]]
}

# extract with and without the wide rule
proc net_ohms {spef name} {
    set found 0
    set total 0.0
    set in_net 0
    set in_res 0
    set names [dict create]
    foreach line [split [read [set file [open $spef]]] \n] {
        if {[regexp {^\*(\d+) (\S+)$} $line -> key value]} {
            dict set names *$key $value
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set in_net [expr {[dict exists $names $key] ? [dict get $names $key] eq $name : $key eq $name}]
            set in_res 0
        } elseif {$in_net && $line eq "*RES"} {
            set in_res 1
        } elseif {$in_net && [string match "\*END*" $line]} {
            set in_net 0
            set found 1
        } elseif {$in_res && [llength $line] == 4} {
            set total [expr {$total + [lindex $line 3]}]
        }
    }
    close $file
    if {!$found} {
        error "wide_wires: $name is not in $spef"
    }
    return $total
}
set out $::env(CASE_OUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/wide.spef
foreach name $feeders {
    [$block findNet $name] setNonDefaultRule NULL
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/least.spef
foreach name $feeders {
    puts [format "wide_wires: %s extracted %.1f ohm on the wide rule, %.1f ohm at the least width" \
        $name [net_ohms $out/wide.spef $name] [net_ohms $out/least.spef $name]]
}
