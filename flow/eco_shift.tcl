# Canopus-ATS timing ECO, shift mode

set ::clock_tree_built 1
set stage_input 10_eco.odb
source flow/load_stage.tcl
source flow/eco_edit.tcl

# time shift mode on the functional ECO's parasitics
# A session switches mode once, so shift mode has an ECO of its own after the functional one.
switch_mode shift [list read_spef $build_dir/10_eco.spef]
slack_summary "eco shift: routed"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/10_eco_shift_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/10_eco_shift_hold.txt

# stop if nothing needs mending
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $eco_hold_margin} {
    puts "eco shift: nothing to mend"
    write_stage 10_eco_shift
    exit 0
}

# repair hold, and setup only where it misses
set before [begin_edit]
repair_setup_and_hold "eco shift" $eco_hold_margin 1
finish_edit 10_eco_shift $before
slack_summary "eco shift: mended, new wires estimated"
write_stage 10_eco_shift
