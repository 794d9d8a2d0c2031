# Canopus-ATS power of a layout stage

source flow/settings.tcl
set layout $::env(POWER_LAYOUT)
set parasitics $::env(POWER_PARASITICS)
set activity $::env(POWER_ACTIVITY)
set output_dir $::env(POWER_OUTPUT)
file mkdir $output_dir

# read the typical corner, at which sign-off takes power
foreach lib [concat $lvt_libs $slvt_libs] {
    read_liberty [string map {_SS_ _TT_} $lib]
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/$layout
set block [ord::get_db_block]

# read wires and constraints
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
source $platform_dir/setRC.tcl
if {$parasitics in {placement global_routing}} {
    read_sdc $sdc_file
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
    read_sdc $sdc_file
    read_spef $parasitics
}

# annotate the workload's activity
# The file sets one density and duty for each pin and port of the final netlist that it simulated. Pins
# that it does not name, such as buffers that a later run placed anew, take activity propagated from it.
namespace eval ::so {}
set file [open $activity]
while {[gets $file line] >= 0} {
    if {[string match "set *" $line]} {
        eval $line
    }
}
close $file
if {![array exists ::so::activity]} {
    error "stage_power: $activity sets no activity"
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
}
puts [format "stage_power: %s, %d of %d pins annotated" $layout $annotated $pins]

# write each instance's power and the totals
with_output_to_variable summary { report_power -digits 6 }
with_output_to_variable table { report_power -instances [get_cells *] -digits 9 }
set totals [dict create]
foreach line [split $summary \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        dict set totals $group $watts
    }
}
if {![dict exists $totals Total] || ![dict exists $totals Macro]} {
    error "stage_power: no totals in the power report"
}
set out [open $output_dir/instances.tsv w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
foreach line [split $table \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} continue
    lassign $line internal switching leakage total name
    set name [string map {\\ {}} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "stage_power: no instance $name"
    }
    puts $out "$name\t[[$inst getMaster] getName]\t$internal\t$switching\t$leakage\t$total"
    incr rows
}
close $out
set report [open $output_dir/report.json w]
puts $report [format {{"figures": {"power_mw": %.9g, "macro_power_mw": %.9g}}} \
    [expr {[dict get $totals Total] * 1e3}] [expr {[dict get $totals Macro] * 1e3}]]
close $report
puts [format "stage_power: %d instances, %.3f mW, %.3f mW in the SRAMs" $rows \
    [expr {[dict get $totals Total] * 1e3}] [expr {[dict get $totals Macro] * 1e3}]]
