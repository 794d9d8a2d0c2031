# Change order paths

# read the settings
source flow/settings.tcl
set corner $::env(CHANGE_CORNER)
set layout $::env(CHANGE_LAYOUT)
set parasitics $::env(CHANGE_SPEF)
set used_list $::env(CHANGE_USED)
set output $::env(CHANGE_OUTPUT)

proc fail {message} {
    puts "change_paths: FAIL: $message"
    exit 1
}

if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
foreach path [list $layout $parasitics $used_list] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# load the corner
puts "change_paths: $corner corner, $layout"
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
read_spef $parasitics

# read the spares that the change uses
set outputs {}
set list [open $used_list]
while {[gets $list line] >= 0} {
    if {[string match #* $line] || [llength $line] < 2} continue
    set name [lindex $line 0]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        fail "no cell $name in the layout"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend outputs $pin
    }
}
close $list
if {![llength $outputs]} {
    fail "no output pin among the spares of $used_list"
}
puts "change_paths: [llength $outputs] outputs of the change's spares"

# check that every output carries a path
# A spare that the change left off its nets has none.
set pathless {}
foreach pin $outputs {
    if {![llength [find_timing_paths -through $pin -path_delay max -group_path_count 1]]} {
        lappend pathless [get_full_name $pin]
    }
}
if {[llength $pathless]} {
    fail "no max path through [llength $pathless] spare outputs, such as [lrange $pathless 0 2]"
}

# time every path through them
set report [open $output w]
set worst [dict create]
foreach side {max min} {
    set paths [find_timing_paths -through $outputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        fail "no $side path through the change's spares"
    }
    set slacks [lsort -real [lmap path $paths { expr {[$path slack] * 1e12} }]]
    dict set worst $side [lindex $slacks 0]
    puts $report "# $side paths through the change's spares at $corner: [llength $paths] ends"
    foreach path $paths {
        puts $report [format "%s %.1f ps %s" $side [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
}
close $report
report_checks -through $outputs -path_delay max -format full_clock_expanded > [file rootname $output]_setup.txt
report_checks -through $outputs -path_delay min -format full_clock_expanded > [file rootname $output]_hold.txt
puts [format "change_paths: worst setup %.1f ps and worst hold %.1f ps at %s through the change's spares" \
    [dict get $worst max] [dict get $worst min] $corner]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
    puts "change_paths: FAIL"
    exit 1
}
puts "change_paths: PASS"
