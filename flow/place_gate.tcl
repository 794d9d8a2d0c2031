# Canopus-ATS placement gate

source flow/settings.tcl
set_thread_count $threads
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "place_gate: FAIL $message"
}

# read the placed database and timing views
puts "place_gate: reading $build_dir/7_repair.odb"
read_db $build_dir/7_repair.odb
foreach lib [concat $lvt_libs $slvt_libs $sram_libs] {
    read_liberty $lib
}
set lib_names [lmap lib [get_libs *] { get_name $lib }]
set block [ord::get_db_block]

# check constraints in each mode
# Every warning while the SDC is read counts, because a pattern that matches nothing is only a warning and would
# leave its ports untimed.
foreach mode {func shift} {
    puts "place_gate: reading $sdc_file in mode $mode"
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    tee -variable sdc_log "read_sdc $sdc_file"
    set warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR).*$} $sdc_log]
    if {[llength $warnings] > 0} {
        fail "mode $mode: [llength $warnings] warnings while reading $sdc_file, first: [lindex $warnings 0]"
    }
    define_scene ${mode}_ss -mode $mode -liberty $lib_names
    set_scene ${mode}_ss

    puts "place_gate: looking for unconstrained endpoints in mode $mode"
    tee -variable setup_log "check_setup -unconstrained_endpoints -verbose"
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup_log -> count]} {
        fail "mode $mode: $count unconstrained endpoints"
    }
}

# check cell placement
puts "place_gate: checking placement"
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# check macros
# The placement check holds macros to the die alone, so the core, the grid and overlaps are checked here.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "place_gate: checking [llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid != 0} {
            fail "macro $name is off the manufacturing grid of $grid"
            break
        }
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# check the power grid
# A warning fails too, since a grid joined only through macro pins passes the check with one.
set report_dir $build_dir/reports
file mkdir $report_dir
foreach net {VDD VSS} {
    puts "place_gate: checking the grid of $net"
    set report $report_dir/place_gate_$net.rpt
    file delete $report
    set status [catch {tee -quiet -variable grid_log "check_power_grid -net $net -error_file $report"} message]
    set warnings [regexp -all -line -inline {^\[WARNING.*$} $grid_log]
    if {$status != 0} {
        fail "check_power_grid $net: $message, [llength $warnings] warnings, faults in $report"
    } elseif {[llength $warnings] > 0} {
        fail "check_power_grid $net: [llength $warnings] warnings, first: [lindex $warnings 0]"
    } else {
        puts "place_gate: [string trim $grid_log]"
    }
}

# check supply pins
puts "place_gate: checking the supply pins of [llength [$block getInsts]] instances"
set faults 0
foreach inst [$block getInsts] {
    set supplies {}
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        lappend supplies $type
        set net [$pin getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr faults
            if {$faults <= 10} {
                fail "[$inst getName]/[[$pin getMTerm] getName] is not on $expected"
            }
        }
    }
    if {"POWER" ni $supplies || "GROUND" ni $supplies} {
        incr faults
        if {$faults <= 10} {
            fail "[$inst getName] ([[$inst getMaster] getName]) lacks a power or ground pin"
        }
    }
}
if {$faults > 10} {
    fail "[expr {$faults - 10}] further supply faults"
}

if {[llength $failures] > 0} {
    error "place_gate: [llength $failures] checks failed"
}
puts "place_gate: passed"
