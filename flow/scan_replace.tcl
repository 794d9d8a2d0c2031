# Canopus-ATS scan flop replacement

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict create]
foreach {plain scan} $scan_swap {
    dict set scan_masters $plain [$db findMaster $scan]
}

# Return the port that clocks a register or macro, through clock gates and clock buffers.
proc clock_port {inst} {
    set clock_pin "NULL"
    foreach pin {CLK clk rclk} {
        set clock_pin [$inst findITerm $pin]
        if {$clock_pin ne "NULL"} break
    }
    if {$clock_pin eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set net "NULL"
        foreach pin {CLK A} {
            set input [$source findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return ""
}

proc is_storage {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}
}

# Return the clocks of the registers and macros in the logic cone ahead of a pin, or "wide" for a cone of over limit cells.
proc cone_clocks {iterm limit} {
    set clocks {}
    set seen [dict create]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} continue
        dict set seen [$source getName] 1
        if {[dict size $seen] > $limit} {
            return wide
        }
        if {[is_storage $source]} {
            lappend clocks [clock_port $source]
            continue
        }
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
                lappend nets [$input getNet]
            }
        }
    }
    return [lsort -unique $clocks]
}

# find registers that may take a scan flop
# A register whose data cone holds registers of the other clock and none of its own is a synchronizer's first stage.
# It keeps its plain flop, since it may go metastable. Words held across the crossing, such as the applied configuration,
# also read their own clock's registers and are scanned. Reset synchronizers use flops with an asynchronous clear,
# which have no scan twin.
set swaps {}
set first_stages {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flop_count
    }
    if {![dict exists $scan_masters $master]} continue
    set own [clock_port $inst]
    set clocks [cone_clocks [$inst findITerm D] 64]
    if {$clocks ne "wide" && [llength $clocks] && $own ni $clocks} {
        lappend first_stages [$inst getName]
        continue
    }
    lappend swaps $inst
}
puts "scan_replace: $flop_count flops, [llength $swaps] to swap, [llength $first_stages] synchronizer first stages kept"
foreach name [lsort $first_stages] {
    puts "scan_replace: kept $name"
}

# swap flops
# The scan twin has extra pins, so each flop is made anew under its own name and wired like the old one.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $swaps {
    set name [$inst getName]
    set master [dict get $scan_masters [[$inst getMaster] getName]]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
}
global_connect
puts "scan_replace: [llength $swaps] flops replaced, scan enable on [llength [$scan_enable getITerms]] pins"

write_db $build_dir/4_scan_replace.odb
