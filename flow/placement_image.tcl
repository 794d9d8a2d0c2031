# Canopus-ATS placement picture

source flow/settings.tcl

# read layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/7_repair.def

# draw cells, macros and blockages without wires
set options {}
foreach {control visible} {Nets/* false Layers/* false Instances/Physical/* false Blockages/* true} {
    lappend options -display_option [list $control $visible]
}
save_image -resolution 0.25 {*}$options doc/images/placement.png
