# Timing model derates, the models under a wrapper

set case_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)
set derated $::env(CASE_DERATED)
read_liberty $out_dir/tiny_$derated.lib
set channel [open $out_dir/wrap.v w]
puts $channel "module wrap (clk, din, dout);\n  input clk;\n  input din;\n  output dout;\n  tiny u (.clk(clk), .din(din), .dout(dout));\nendmodule"
close $channel
read_verilog $out_dir/wrap.v

# time the model with the flat case's constraints
link_design wrap
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 100 -clock clk [get_ports dout]
set_load 10 [all_outputs]
foreach delay {max min} {
    set from [get_property [lindex [find_timing_paths -path_delay $delay -from din] 0] slack]
    set to [get_property [lindex [find_timing_paths -path_delay $delay -to dout] 0] slack]
    puts [format "model_derates: model derated=%d %s from din %.2f to dout %.2f" $derated $delay $from $to]
}
