# Timing model derates, smallest case

# read the case
set case_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog $case_dir/tiny.v
link_design tiny

# constrain it
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 100 -clock clk [get_ports dout]
set_load 10 [all_outputs]

# time it flat and write a model, without and with 5% derates
file mkdir $out_dir
foreach derated {0 1} {
    if {$derated} {
        set_timing_derate -early 0.95
        set_timing_derate -late 1.05
    }
    foreach delay {max min} {
        set from [get_property [lindex [find_timing_paths -path_delay $delay -from din] 0] slack]
        set to [get_property [lindex [find_timing_paths -path_delay $delay -to dout] 0] slack]
        puts [format "model_derates: flat derated=%d %s from din %.2f to dout %.2f" $derated $delay $from $to]
    }
    write_timing_model -library_name tiny_$derated $out_dir/tiny_$derated.lib
}
