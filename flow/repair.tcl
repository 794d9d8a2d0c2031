# Canopus-ATS placement repair

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/6_scan_stitch.odb
repair_settings

# read timing views and constraints
# SLVT views are read here only, so that repair alone can choose them.
foreach lib [concat $lvt_libs $slvt_libs $sram_libs] {
    read_liberty $lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [lsearch -all -inline -not $dont_use_cells *_SL]

# build the scan enable tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scan_enable.tcl

# repair slew, load and timing
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# count cells by threshold
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts SL]}]
set slvt_percent [expr {100.0 * [dict get $counts SL] / max(1, $logic_cells)}]
puts [format "repair: %d LVT and %d SLVT cells, %.1f%% SLVT (limit %.0f%%)" \
    [dict get $counts L] [dict get $counts SL] $slvt_percent [expr {100 * $slvt_share}]]

# report timing at SS
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/7_repair_setup.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/7_repair_setup_ends.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/7_repair_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_repair_electrical.txt

write_db $build_dir/7_repair.odb
write_def $build_dir/7_repair.def
write_verilog $build_dir/7_repair.v
