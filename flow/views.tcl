# Canopus-ATS hand-off views

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner_name [string tolower $corner]
set view_dir $build_dir/views
set spef $view_dir/${top}_$corner_name.spef
set model_dir [expr {[info exists ::env(VIEW_MODEL_DIR)] ? $::env(VIEW_MODEL_DIR) : $view_dir}]
file mkdir $view_dir $model_dir

# read one corner
# Each corner has a session of its own, since with several loaded the fast view takes the slow
# clock-to-output.
foreach lib [concat $lvt_libs $slvt_libs] {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/11_final.odb

# take the final parasitics
# The kit has one set of extraction rules, so every corner's SPEF is the final one.
if {$kind eq "model" && $mode eq "func" && $model_dir eq $view_dir} {
    file copy -force $build_dir/final/$top.spef $spef
}
read_spef $spef
set ::clock_tree_built 1

# write the timing model of one mode
# Its constraints have no set_driving_cell, which would count the clock port's driver into every
# arc. The parasitics are read again after them, since loads that they set are timed wrongly until
# then. The func model keeps its release name, and the shift model's name carries the mode.
if {$kind eq "model"} {
    set SIGNOFF_MODE $mode
    read_sdc $::env(VIEW_SDC)
    read_spef $spef
    set model_name [expr {$mode eq "func" ? "${top}_$corner_name" : "${top}_${mode}_$corner_name"}]
    write_timing_model -library_name $model_name $model_dir/$model_name.lib
    puts "views: $mode timing model at $corner written"
    exit
}

# write the abstract and netlist
if {$kind eq "netlist"} {
    set physical_cells {}
    foreach flavour {L SL} {
        foreach name {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend physical_cells ${name}_ASAP7_75t_$flavour
        }
    }
    write_abstract_lef $view_dir/$top.lef
    write_verilog -remove_cells $physical_cells $view_dir/$top.v
    puts "views: abstract and netlist written"
}
