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

# pick the port budgets' reference register over both corners
source flow/port_reference.tcl

read_db $build_dir/$stage_input
set block [ord::get_db_block]
repair_settings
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

# Repair setup, then hold, and print the cells that each added.
# Setup repair may take SLVT cells. Hold repair keeps to LVT, since faster buffers would only add count, and takes
# the delay cells that placement bars for their pin access. The make include tells the repair to leave ends that
# meet the margin alone, since its own padding against crosstalk took thousands of buffers.
# With only_missed set, setup is repaired only where it misses: at the shift clock's 10 ns, setup repair on a met
# design gave back area and took out 79 buffers that the functional repair had put in.
proc repair_setup_and_hold {stage hold_margin {only_missed 0}} {
    global block setup_margin
    set hold_options [expr {[info exists ::env(REPAIR_HOLD_ARGS)] ? $::env(REPAIR_HOLD_ARGS) : {}}]
    set cells_before [llength [$block getInsts]]
    if {!$only_missed || [sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
    }
    set cells_setup [llength [$block getInsts]]
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    set_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set cells_hold [llength [$block getInsts]]
    puts "$stage: setup repair changed the cell count by [expr {$cells_setup - $cells_before}],\
        hold repair added [expr {$cells_hold - $cells_setup}]"
}

# Replace the loaded constraints with those of another mode, and give the timer its parasitics.
# The timer drops every setting of the mode before, wire values and parasitics included. The port budgets count
# from a register that the constraints pick by its clock arrival, so the parasitics come before the constraints,
# and again after them, since the loads that the constraints set want them anew. It can switch once a session.
proc switch_mode {mode parasitics} {
    global sdc_file platform_dir SIGNOFF_MODE
    set_mode $mode
    set SIGNOFF_MODE $mode
    source $platform_dir/setRC.tcl
    uplevel #0 $parasitics
    read_sdc $sdc_file
    uplevel #0 $parasitics
    puts "mode: $mode constraints from here on"
}
