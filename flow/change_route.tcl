# Canopus-ATS change order: routing

set ::clock_tree_built 1
set stage_input 11_final.odb
source flow/load_stage.tcl
set change_dir $::env(CHANGE_BUILD)
set gates_file $::env(CHANGE_GATES)
file mkdir $change_dir/final
set report_dir $change_dir/reports
file mkdir $report_dir

# set routing layers as the base did
# M8 and M9 hold the grid alone, and the change may not touch them.
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# connect the spares
# Cells stay where they are, with fill, so only wires and vias change.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source flow/change_connect.tcl
write_db $change_dir/12_change_connect.odb
if {[llength [$block getInsts]] != $cells_before} {
    error "change_route: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# take up the wires of every changed net
set listing [open $change_dir/nets_changed.txt]
set rerouted 0
while {[gets $listing name] >= 0} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
close $listing
puts "change_route: $rerouted wires taken up"

# route the change
global_route -end_incremental -congestion_report_file $report_dir/13_congestion.rpt
detailed_route -output_drc $report_dir/13_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $report_dir/13_antenna.rpt]
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "change_route: $markers design rule markers, $antennas antenna violations"

# write the layout
set physical_cells {}
foreach flavour {L SL} {
    foreach name {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_cells ${name}_ASAP7_75t_$flavour
    }
}
# The final database takes the base's final name, which the checks of a routed layout read.
write_db $change_dir/11_final.odb
write_def $change_dir/final/$top.def
write_verilog -remove_cells $physical_cells $change_dir/final/$top.v
