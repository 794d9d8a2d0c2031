# Port slack against the worst path, smallest case

set case_dir [file dirname [file normalize [info script]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set without [expr {[info exists ::env(CASE_WITHOUT)] ? $::env(CASE_WITHOUT) : "nothing"}]
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog $case_dir/crpr_tags.v
link_design crpr_tags

# constraints of the tile, one ingredient left out at a time
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
if {$without ne "derates"} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}
set reference [expr {$without eq "reference" ? {} : {-reference_pin capture/CLK}}]
set_input_delay 100 -clock clk [get_ports din]
set_output_delay 555 -max -clock clk {*}$reference [get_ports dout]
set_output_delay 0 -min -clock clk {*}$reference [get_ports dout]
set_load 10 [all_outputs]
if {$without ne "max_delay"} {
    set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
}
if {$without ne "false_path"} {
    set_false_path -hold -from [get_ports rst_n]
}
if {$without eq "crpr"} {
    set sta_crpr_enabled 0
}

# setup slack at dout, three ways
set worst {}
foreach path [find_timing_paths -to dout -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [get_property $path startpoint]]
    }
}
set property [get_property [get_ports dout] slack_max]
with_output_to_variable text {report_slack dout}
if {![regexp -line {^\s*\(clk \^\) r \S+:(\S+) f \S+:(\S+)$} $text -> rise fall]} {
    puts "crpr_tags: FAIL: unparsed report_slack: $text"
    exit 1
}
set reported [expr {min($rise, $fall)}]
puts [format "crpr_tags: without %-10s worst path %.2f from %s, report_slack %.2f (%+.2f), pin property %.2f" \
    $without $worst $start $reported [expr {$reported - $worst}] $property]
