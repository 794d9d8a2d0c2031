# Stage loading

source flow/settings.tcl
set_thread_count $threads

# Read timing views at SS and FF
# The SRAMs have a typical view only, which serves both corners.
define_corners slow fast
foreach lib [concat $lvt_libs $slvt_libs] {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

read_db $build_dir/$stage_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells *_SL]
set report_dir $build_dir/reports
file mkdir $report_dir

# Print worst and total slack on one line
proc slack_summary {stage} {
    set figures {}
    foreach {side option} {setup -max hold -min} {
        with_output_to_variable worst { report_worst_slack $option -digits 1 }
        with_output_to_variable total { report_tns $option -digits 1 }
        lappend figures "$side WNS [lindex $worst end] TNS [lindex $total end]"
    }
    puts "$stage: [join $figures {, }] ps"
}
