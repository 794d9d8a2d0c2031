# Canopus-ATS timing ECO, functional mode

set ::clock_tree_built 1
set stage_input 9_route.odb
source flow/load_stage.tcl
source flow/eco_edit.tcl

# time the routed layout
# The port budgets count from a register that the constraints pick by its clock arrival, which the stage's
# first reading took without parasitics. The loads want the parasitics read again after them.
set spef $build_dir/9_route.spef
read_spef $spef
read_sdc $sdc_file
read_spef $spef
slack_summary "eco: routed"
with_output_to_variable electrical_report {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all {VIOLATED} $electrical_report]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, load and fanout violations" $setup $hold $electrical]

# stop if nothing needs mending
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0} {
    puts "eco: nothing to mend"
    write_stage 10_eco
    exit 0
}

set before [begin_edit]

# Return the worst slack of the paths into or out of pins at one corner.
proc worst_slack_at {side scene direction pins} {
    set paths [find_timing_paths -$direction $pins -path_delay $side -corner $scene -group_path_count 1]
    if {![llength $paths]} {
        return inf
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Return a macro's input hold at FF, input setup at SS and output hold at FF, through one of its clock pins.
proc macro_slacks {inst clock_pin} {
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    return [list [worst_slack_at min fast to $inputs] [worst_slack_at max slow to $inputs] \
        [worst_slack_at min fast from $clock_pin]]
}

# lead macros again on the routed wires
# The clock tree stage sets each macro's lead from estimated wires. Routed wires shorten a short write-data path
# and its gated launch branch by a few ps more than the macro's own clock, so inputs that met the margin there can
# miss it here, hundreds at once on a wide macro. A macro whose inputs miss takes the lead that they need from the
# size of its clock buffer or a tap nearer the root, so that they need no hold buffer. Its input setup and output
# hold keep their margins, and of the choices that meet the hold margin, the one with the least lead is kept.
set lead_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set lead_levels 3
set lead_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![get_property $pin is_clock] || [$iterm getNet] eq "NULL"} continue
        set pin_name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        lassign [macro_slacks $cell $pin] input_hold input_setup output_hold
        if {$input_hold >= $eco_hold_margin} continue

        # find the macro's clock buffer and its tap
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set tap [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        if {![string match clk_macro* [$buffer getName]] || ![string match clk_macro_tap* [$tap getName]]} {
            error "eco: $pin_name is not clocked through a macro buffer and its tap"
        }
        set tap_input [$tap findITerm A]
        set original_net [$tap_input getNet]
        set original_cell [[$buffer getMaster] getName]

        # collect the tap's net and the buffered levels above it, short of the feeder
        set levels [list $original_net]
        set net $original_net
        while {[llength $levels] < $lead_levels} {
            set driver [[$net getFirstOutput] getInst]
            set driver_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
            if {![get_property $driver_cell is_buffer]} break
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL" || [$net isDoNotTouch]} break
            lappend levels $net
        }

        # try every level and buffer size
        set best [list $original_net $original_cell $input_hold $input_setup $output_hold]
        foreach level $levels {
            $tap_input disconnect
            $tap_input connect $level
            foreach lead_cell $lead_buffers {
                replace_cell [$buffer getName] $lead_cell
                lassign [macro_slacks $cell $pin] hold setup out_hold
                if {$setup < $eco_setup_margin || $out_hold < $eco_hold_margin} continue
                set best_hold [lindex $best 2]
                set meets [expr {$hold >= $eco_hold_margin}]
                set best_meets [expr {$best_hold >= $eco_hold_margin}]
                if {($meets && (!$best_meets || $hold < $best_hold)) || (!$meets && !$best_meets && $hold > $best_hold + 0.1)} {
                    set best [list $level $lead_cell $hold $setup $out_hold]
                }
            }
        }
        lassign $best level lead_cell hold setup out_hold
        $tap_input disconnect
        $tap_input connect $level
        replace_cell [$buffer getName] $lead_cell
        if {$level ne $original_net} {
            lappend lead_nets [$original_net getName] [$level getName]
        }
        puts [format "eco: %s inputs hold %.1f ps at FF; with %s on %s, %.1f ps, setup %.1f ps at SS, outputs hold %.1f ps" \
            $pin_name $input_hold $lead_cell [$level getName] $hold $setup $out_hold]
    }
}

# repair slew, setup and hold
repair_design
set setup_margin $eco_setup_margin
repair_setup_and_hold eco $eco_hold_margin
finish_edit 10_eco $before [lsort -unique $lead_nets]
slack_summary "eco: mended, new wires estimated"
write_stage 10_eco
