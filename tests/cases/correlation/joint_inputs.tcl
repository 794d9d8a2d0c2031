# Joint inputs case

# read one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/$lib
}
read_verilog tests/cases/correlation/joint_inputs.v
link_design joint_inputs
if {[info exists ::env(TIMER_SETTINGS)]} {
    source $::env(TIMER_SETTINGS)
}

# time the path through the gate whose inputs share a net
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set label [expr {[info exists ::env(CASE_LABEL)] ? $::env(CASE_LABEL) : "timer"}]
foreach {capture case} {same_capture "NAND, one net" split_capture "NAND, two nets" nor_capture "NOR, two nets"} {
    foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_pins $capture/D] -path_delay $side] 0]
        puts [format "joint_inputs: %s, %s into both inputs, %s slack %.2f ps" $label $case $side [expr {[$path slack] * 1e12}]]
    }
}
