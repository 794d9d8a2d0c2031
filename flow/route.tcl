# Canopus-ATS routing

set ::clock_tree_built 1
set stage_input 8_cts.odb
source flow/load_stage.tcl

# set routing layers
# M1 holds the rails and the cell pins, so signal wires start on M2. M8 and M9 are the grid's alone.
# Clock trunks keep to M5 and above, where resistance per micron is lowest.
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# route globally
# Without -allow_congestion the router stops on any overflow left.
global_route -congestion_report_file $report_dir/9_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary "route: global route"

# repair slew and load on global routes
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# repair timing on global routes
set hold_margin $tree_hold_margin
set setup_margin $route_setup_margin
estimate_parasitics -global_routing
repair_setup_and_hold route $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_congestion_repaired.rpt
check_placement -verbose

# report global routes
estimate_parasitics -global_routing
report_clock_skew
slack_summary "route: repaired on global routes"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/9_global_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/9_global_hold.txt
set func_setup [sta::worst_slack -max]
set func_hold [sta::worst_slack -min]

# repair shift mode on global routes
switch_mode shift {estimate_parasitics -global_routing}
slack_summary "route: shift mode on global routes"
repair_setup_and_hold "route: shift mode" $hold_margin 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_congestion_shift.rpt
check_placement -verbose
estimate_parasitics -global_routing
slack_summary "route: shift mode repaired on global routes"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/9_global_shift_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/9_global_shift_hold.txt
write_db $build_dir/9_1_global.odb

# stop short of a far miss
# Detailed routing takes most of the run and repairs little, so it starts only within reach of the period.
set setup_floor -40
set hold_floor -10
set setup [expr {min($func_setup, [sta::worst_slack -max])}]
set hold [expr {min($func_hold, [sta::worst_slack -min])}]
if {$setup < $setup_floor || $hold < $hold_floor} {
    error "route: slack on global routes is below $setup_floor ps setup or $hold_floor ps hold, so detailed routing is left out"
}

# repair antennas
set antennas [check_antennas -report_file $report_dir/9_antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
    error "route: the kit has no diode cell, so antenna violations need other wiring"
}

# fill the rows
# Decap cells carry M1 shapes, so the rows are filled ahead of detailed routing. A gap takes fill of its
# neighbours' threshold, so both flavours are offered.
set fill_cells {}
foreach flavour {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_ $fill_cells
global_connect

# route in detail
detailed_route -output_drc $report_dir/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $report_dir/9_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# write the routed layout
# Parasitics are extracted from the DEF in a step of their own, with the extraction that sign-off uses.
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def
