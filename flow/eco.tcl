# Canopus-ATS timing ECO, functional mode

set ::clock_tree_built 1
set stage_input 9_route.odb
source flow/load_stage.tcl
source flow/eco_edit.tcl

# time the routed layout
# The port budgets count from a register that the constraints pick by its clock arrival, which the stage's
# first reading took without parasitics. The loads want the parasitics read again after them.
set spef $build_dir/9_route.spef
read_spef $spef
read_sdc $sdc_file
read_spef $spef
slack_summary "eco: routed"
with_output_to_variable electrical_report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all {VIOLATED} $electrical_report]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, load and fanout violations" $setup $hold $electrical]

# stop if nothing needs mending
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0} {
    puts "eco: nothing to mend"
    write_stage 10_eco
    exit 0
}

# repair slew, setup and hold
set before [begin_edit]
repair_design
set setup_margin $eco_setup_margin
repair_setup_and_hold eco $eco_hold_margin
finish_edit 10_eco $before
slack_summary "eco: mended, new wires estimated"
write_stage 10_eco
