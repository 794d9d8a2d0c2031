# Canopus-ATS change order picture

source flow/settings.tcl

# read layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHANGE_IMAGE_DEF)

# draw the die alone, so that the spare map can mark the patch's cells on it
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set options {}
foreach {control visible} {Nets/Power false Nets/Ground false Instances/Physical/* false} {
    lappend options -display_option [list $control $visible]
}
save_image -area $area -resolution 0.25 {*}$options $::env(CHANGE_IMAGE_OUT)
