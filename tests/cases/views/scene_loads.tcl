# Constraints of two modes in one session, smallest case

set case_dir [file dirname [file normalize [info script]]]
set out_dir $::env(CASE_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {asap7sc7p5t_SEQ_LVT_SS_nldm_220123 asap7sc7p5t_INVBUF_LVT_SS_nldm_211120}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog $case_dir/tiny.v
link_design tiny

# two modes that differ only in the output's load and input delay
file mkdir $out_dir
foreach {name load delay} {light 10 100 heavy 50 300} {
    set channel [open $out_dir/$name.sdc w]
    puts $channel "create_clock -name clk -period 1000 \[get_ports clk\]"
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel "set_input_delay $delay -clock clk \[get_ports din\]"
    puts $channel "set_output_delay 100 -clock clk \[get_ports dout\]"
    puts $channel "set_load $load \[get_ports dout\]"
    close $channel
}

# time each mode alone, in a session of its own, or both as scenes
set how $::env(CASE_HOW)
if {$how eq "alone"} {
    set name $::env(CASE_MODE)
    read_sdc $out_dir/$name.sdc
    set from [get_property [lindex [find_timing_paths -to r1/D] 0] slack]
    set to [get_property [lindex [find_timing_paths -to dout] 0] slack]
    puts [format "scene_loads: alone %s to r1/D %.2f to dout %.2f" $name $from $to]
    exit
}
foreach name {light heavy} {
    read_sdc -mode $name $out_dir/$name.sdc
    if {$how eq "interleaved"} {
        define_scene ${name}_scene -mode $name -liberty $libraries
    }
}
if {$how eq "scenes"} {
    foreach name {light heavy} {
        define_scene ${name}_scene -mode $name -liberty $libraries
    }
}
# Each path's slack is taken before the next search, which frees the path.
proc slack_to {scene pin} {
    set path [lindex [find_timing_paths -scenes $scene -to $pin] 0]
    expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}
}
foreach name {light heavy} {
    set from [slack_to ${name}_scene r1/D]
    set to [slack_to ${name}_scene dout]
    puts "scene_loads: $how $name to r1/D $from to dout $to"
}
