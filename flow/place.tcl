# Canopus-ATS global placement

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/4_scan_replace.odb
repair_settings

# read timing views and constraints
foreach lib [concat $lvt_libs $sram_libs] {
    read_liberty $lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# place
global_placement -timing_driven -routability_driven -density $place_density
report_design_area

write_db $build_dir/5_place.odb
