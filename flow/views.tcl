# Canopus-ATS hand-off views

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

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

# extract parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set corner_name [string tolower $corner]
write_spef $view_dir/${top}_$corner_name.spef
read_spef $view_dir/${top}_$corner_name.spef

# read the constraints of one mode
# The copy has no set_driving_cell, which would count the clock port's driver into every arc of the
# model. The parasitics are read again after it, since loads that it sets are timed wrongly until then.
set ::clock_tree_built 1
set SIGNOFF_MODE $mode
read_sdc $::env(VIEW_SDC)
read_spef $view_dir/${top}_$corner_name.spef

# write timing views of the functional mode
if {$mode eq "func"} {
    write_timing_model -library_name ${top}_$corner_name $view_dir/${top}_$corner_name.lib
    puts "views: $corner timing model written"
}

# write the SDC, abstract and netlist once
if {$corner eq "SS"} {
    write_sdc $view_dir/${top}_$mode.sdc
    puts "views: $mode constraints written"
}
if {$corner eq "SS" && $mode eq "func"} {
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
