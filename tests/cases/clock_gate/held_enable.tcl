# A clock gate with an enable held by case analysis, smallest case

set case_dir [file dirname [file normalize [info script]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
read_verilog $case_dir/gated.v
link_design gated
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {din enable test_enable}]
set_output_delay 100 -clock clk [get_ports dout]

# time the register under each held value
# The last word of each entry is what the timer was seen to do, so a change in the timer shows as a failure.
set misses 0
foreach {name port value expected} {
    "SE held 1" test_enable 1 unclocked
    "ENA held 1" enable 1 unclocked
    "SE held 0" test_enable 0 clocked
    "both free" {} {} clocked
} {
    if {$port ne ""} {
        set_case_analysis $value [get_ports $port]
    }
    # Paths are found first, since the timer crashes on a pin's arrival before it has timed the design.
    set paths [llength [find_timing_paths -to [get_pins r1/D]]]
    set arrival [get_property [get_pins r1/CLK] arrival_max_rise]
    set clocked [expr {[string is double -strict $arrival] && abs($arrival) < 1e20 ? "clocked" : "unclocked"}]
    with_output_to_variable text { check_setup -verbose }
    set listed [lmap line [split $text \n] { if {![regexp {^\s+(\S+)$} $line -> object]} continue; set object }]
    puts [format "held_enable: %-10s r1 %-9s paths to r1/D %d, check_setup lists {%s}" \
        $name $clocked $paths [join $listed { }]]
    if {$clocked ne $expected} {
        puts "held_enable: FAIL: $name was seen $expected and is now $clocked"
        incr misses
    }
    if {$port ne ""} {
        unset_case_analysis [get_ports $port]
    }
}
if {$misses} {
    exit 1
}
puts "held_enable: the timer passes no clock edge through a gate whose SE or ENA is held at 1"
