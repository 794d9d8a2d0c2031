# Canopus-ATS synthesis

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top canopus_ats
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
} else {
    set_thread_count 8
}
file mkdir $out_dir

# read LVT cells at SS, then the SRAM views
# The first file sets the units (ps, fF); the SRAM views are in ns and pF.
foreach name {
    SEQ_LVT_SS_nldm_220123.lib
    INVBUF_LVT_SS_nldm_220122.lib.gz
    SIMPLE_LVT_SS_nldm_211120.lib.gz
    AO_LVT_SS_nldm_211120.lib.gz
    OA_LVT_SS_nldm_211120.lib.gz
} {
    read_liberty $lib_dir/asap7sc7p5t_$name
}
# SYNTH_SRAMS lists the SRAM masters that the part's RTL instantiates, largest first.
if {![info exists ::env(SYNTH_SRAMS)] || [llength $::env(SYNTH_SRAMS)] == 0} {
    error "synth: SYNTH_SRAMS names no SRAM master of the RTL"
}
foreach macro $::env(SYNTH_SRAMS) {
    read_liberty $lib_dir/$macro.lib
}

# read the trial settings
# SYNTH_GOAL is balanced or area, SYNTH_POWER a weight of power over area (0 for none), SYNTH_FRACTIONAL 1
# frees the fractional-drive cells (x1p*, xp*), and SYNTH_PERIOD (ps) replaces the constraints' clocks with one
# period, with their exceptions. Their defaults are the release's.
set goal [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : "balanced"}]
set power [expr {[info exists ::env(SYNTH_POWER)] ? $::env(SYNTH_POWER) : 0}]
set fractional [expr {[info exists ::env(SYNTH_FRACTIONAL)] ? $::env(SYNTH_FRACTIONAL) : 1}]
set period [expr {[info exists ::env(SYNTH_PERIOD)] ? $::env(SYNTH_PERIOD) : ""}]
puts "synth: goal $goal, power weight $power, fractional-drive cells [expr {$fractional ? "free" : "barred"}],\
    period [expr {$period eq "" ? "of the constraints" : "$period ps"}]"

# bar cells
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which layout swaps for SDFH.
# Scan flops come only from layout. The fractional-drive cells are free from release 1.4: they took the
# standard cells from 24.94 to 22.83 mW in the virus window, and routed without a marker.
set barred {DFFHQx4* DFFLQ* DHLx* DLLx* SDF*}
if {!$fractional} {
    set barred [concat {*x1p*_ASAP7* *xp*_ASAP7*} $barred]
}
set_dont_use $barred

# keep register names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read RTL
# SYNTH_DEFINES holds the Verilog defines that select a part's organization, such as CANOPUS_WIDE_MEMORY.
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}]
set rtl_options {}
foreach define $defines {
    lappend rtl_options -define $define
}
puts "synth: SRAMs $::env(SYNTH_SRAMS), defines [expr {[llength $defines] ? $defines : "none"}]"
read_rtl -top $top {*}$rtl_options {*}$sources
link_design $top

# read constraints
read_sdc -read_dir /opt/signoff $sdc_file

# synthesize, keeping the inner stages for the equivalence check
set options {}
if {$goal ne "balanced"} {
    lappend options -goal $goal
}
if {$power != 0} {
    lappend options -power $power
}
if {$period ne ""} {
    lappend options -period $period
}
synthesize {*}$options -stages $out_dir/stages

# write netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
