# Canopus-ATS endpoints in the router's timer

set ::clock_tree_built 1
set stage_input $::env(ENDPOINTS_LAYOUT)
set SIGNOFF_MODE $::env(ENDPOINTS_MODE)
source flow/load_stage.tcl
set spef $::env(ENDPOINTS_SPEF)
set output $::env(ENDPOINTS_OUTPUT)

# time the layout as the ECO does
read_spef $spef
read_sdc $sdc_file
read_spef $spef
slack_summary "endpoints: $SIGNOFF_MODE"
set out [open $output w]
puts $out "mode\t$SIGNOFF_MODE"
puts $out "spef\t$spef"

# write each end's slack
# One path per end, the worst of each corner, as sign-off lists them.
foreach {corner side} {slow max fast min} {
    set ends 0
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
        set slack [format %.6f [expr {[$end slack] * 1e9}]]
        set pin [get_full_name [$end pin]]
        set start [get_full_name [get_property $end startpoint]]
        puts $out "slack\t$corner\t$side\t[$end check_role]\t$slack\t$pin\t$start"
        incr ends
    }
    puts "endpoints: $ends $side ends at $corner"
}

# write clock arrivals at registers and macros
# The arrival is midway between the early and the late one, as the port budgets take it.
set sinks 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        foreach clock {core_clk ring_clk} {
            set head "($clock ^) r "
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "endpoints: no arrival read at $name"
            }
            puts $out "sink\t$corner\t$clock\t$name\t[format %.6f [expr {($early + $late) / 2 / 1000.0}]]"
            incr sinks
        }
    }
}
puts "endpoints: $sinks clock arrivals"

# write each cell's master
foreach inst [$block getInsts] {
    puts $out "cell\t[$inst getName]\t[[$inst getMaster] getName]"
}
puts $out "end"
close $out
puts "endpoints: wrote $output"
