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

# keep scan enable whole
# Timing-driven placement would buffer it for the functional mode, where it is held. Repair builds its tree,
# and the spares and the stitching join it first.
set_dont_touch [get_nets scan_en]

# place
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets scan_en]
report_design_area

write_db $build_dir/5_place.odb
