# Canopus-ATS timing ECO

set ::clock_tree_built 1
set stage_input 9_route.odb
source flow/load_stage.tcl

# time the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_before.spef
read_spef $build_dir/10_eco_before.spef

# read the constraints again
# The port budgets count from a register that the constraints pick by its clock arrival, which the stage's
# first reading took without parasitics. The loads want the parasitics read again after them.
read_sdc $sdc_file
read_spef $build_dir/10_eco_before.spef
slack_summary "eco: routed"
with_output_to_variable electrical_report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all {VIOLATED} $electrical_report]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, load and fanout violations" $setup $hold $electrical]

# stop if nothing needs mending
# Hold is mended below a margin, since sign-off's extraction reads some paths a few ps worse. On the SRAM
# inputs the gap reached 4.4 ps (gen_row[5] wd_in[46] at FF: 6.3 ps here, 1.9 ps at sign-off), and sign-off
# must read at least 6 ps, so the margin is 11 ps. With 9 ps, sign-off read 5.95 ps on gen_row[2] wd_in[26].
set hold_margin 11

# Time shift mode on the layout's parasitics, and stop on a miss.
# The clock tree and routing stages repaired shift mode, while this stage mends the functional mode alone, so a
# shift path under the margin stops the flow here.
proc check_shift {spef} {
    global hold_margin report_dir build_dir
    switch_mode shift [list read_spef $spef]
    slack_summary "eco: shift mode"
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/10_eco_shift_setup.txt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/10_eco_shift_hold.txt
    if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $hold_margin} {
        file delete $build_dir/10_eco.odb
        error "eco: shift mode misses setup or the hold margin of $hold_margin ps"
    }
}

if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0} {
    puts "eco: nothing to mend"
    write_db $build_dir/10_eco.odb
    check_shift $build_dir/10_eco_before.spef
    exit 0
}

# open the edit
# Fill comes out so that new cells find room, and goes back before routing.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# repair slew, setup and hold
repair_design
repair_setup_and_hold eco $hold_margin

# legalize new and resized cells only
# Cells that kept their master are locked, so routed neighbours stay where they are.
set locked {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend touched $inst
    }
}
puts "eco: [llength $touched] cells new, resized or moved"

# reroute the nets of touched cells
set rerouted [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [dict size $rerouted] nets to route again"

# fill the rows again
set fill_cells {}
foreach flavour {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_ $fill_cells
global_connect

# route the edit
global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt
detailed_route -output_drc $report_dir/10_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $report_dir/10_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

write_db $build_dir/10_eco.odb

# report extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
read_spef $build_dir/10_eco.spef
slack_summary "eco: mended"
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_shift $build_dir/10_eco.spef
