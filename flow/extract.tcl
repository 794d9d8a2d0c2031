# Canopus-ATS parasitic extraction

source flow/settings.tcl
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

# read the routed layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# give the cuts their resistance
# The technology LEF gives the cut layers none. These are the platform's values for its wire estimates, in ohms.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extract
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: wrote $spef_file"
