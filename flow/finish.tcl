# Canopus-ATS finishing

set ::clock_tree_built 1
set stage_input 10_eco_shift.odb
source flow/load_stage.tcl
set final_dir $build_dir/final
file mkdir $final_dir

# fill any gap left
# The rows were filled ahead of detailed routing. Only plain filler cells go in here, because decap
# cells carry M1 shapes that the router has not seen.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# check the layout
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/11_antenna.rpt]
drt::check_drc -output_file $report_dir/11_drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "finish: $markers design rule markers, $antennas antenna violations"

# count cells by role
set roles [dict create fill 0 taps 0 macros 0 clock 0 hold 0 logic 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        dict incr roles macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict incr roles fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr roles taps
    } elseif {[regexp {^(clkbuf|clk_feeder|clk_macro)} $name]} {
        dict incr roles clock
    } elseif {[string match hold* $name]} {
        dict incr roles hold
    } else {
        dict incr roles logic
    }
}
puts "finish: [join [lmap {role count} $roles { string cat "$count $role" }] {, }]"

# write the layout
set physical_cells {}
foreach flavour {L SL} {
    foreach name {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_cells ${name}_ASAP7_75t_$flavour
    }
}
write_db $build_dir/11_final.odb
write_def $final_dir/$top.def
write_verilog -remove_cells $physical_cells $final_dir/$top.v
report_design_area
