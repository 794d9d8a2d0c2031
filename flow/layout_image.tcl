# Canopus-ATS layout picture

source flow/settings.tcl

# read layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/final/$top.def

# draw cells, macros and signal wires without fill and supply nets
set options {}
foreach {control visible} {Nets/Power false Nets/Ground false Instances/Physical/* false} {
    lappend options -display_option [list $control $visible]
}
set image_dir [expr {[info exists ::env(IMAGE_DIR)] ? $::env(IMAGE_DIR) : "doc/images"}]
save_image -resolution 0.25 {*}$options $image_dir/layout.png
