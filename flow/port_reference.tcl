# Canopus-ATS reference register of the port budgets

# Return the delay options that count a clock's port budgets from one register, in a session that times several
# corners at once.
# Sign-off times one corner a session and counts the budgets from the register nearest the mean arrival there.
# Registers near the mean differ by 2.5 ps in their spread from early to late arrival, so the one register that is
# nearest the mean at both corners read some input and output budgets 1.2 ps more optimistically than sign-off did.
# This picks the register whose early arrival lies least after, and whose late arrival least before, those of every
# register near the mean at each corner. Before the tree, or with one corner, it takes the stock choice.
proc port_reference {clock} {
    if {[info commands sta::scenes] eq "" || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [at_mean_arrival $clock]
    }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] < 2} {
        return [at_mean_arrival $clock]
    }
    set near_ps 0.25

    # read each register's early and late arrival
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set times {}
        foreach scene $scenes {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "port_reference: no arrival of $clock at [get_full_name $pin] at $scene"
            }
            lappend times $early $late
        }
        dict set arrivals $pin $times
    }
    if {![dict size $arrivals]} {
        return [at_mean_arrival $clock]
    }

    # bound the registers near the mean at each corner
    set bounds {}
    foreach scene $scenes index [lsearch -all $scenes *] {
        set total 0.0
        dict for {pin times} $arrivals {
            set total [expr {$total + ([lindex $times [expr {2 * $index}]] + [lindex $times [expr {2 * $index + 1}]]) / 2}]
        }
        set mean [expr {$total / [dict size $arrivals]}]
        set first_early inf
        set last_late -inf
        dict for {pin times} $arrivals {
            lassign [lrange $times [expr {2 * $index}] [expr {2 * $index + 1}]] early late
            if {abs(($early + $late) / 2 - $mean) <= $near_ps} {
                set first_early [expr {min($first_early, $early)}]
                set last_late [expr {max($last_late, $late)}]
            }
        }
        lappend bounds $first_early $last_late
    }

    # pick the register that stands least inside those bounds
    set best ""
    set best_gap inf
    dict for {pin times} $arrivals {
        set gap -inf
        foreach {early late} $times {first_early last_late} $bounds {
            set gap [expr {max($gap, $early - $first_early, $last_late - $late)}]
        }
        if {$gap < $best_gap || ($gap == $best_gap && [get_full_name $pin] < [get_full_name $best])} {
            set best $pin
            set best_gap $gap
        }
    }
    puts [format "port_reference: %s from %s, %.2f ps inside the arrivals of the registers near the mean" \
        $clock [get_full_name $best] $best_gap]
    return [list -clock $clock -reference_pin $best]
}
