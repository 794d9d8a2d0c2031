# Canopus-ATS timing constraints

# select mode
if {![info exists SIGNOFF_MODE]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set SIGNOFF_MODE $::env(SIGNOFF_MODE)
    } else {
        set SIGNOFF_MODE func
    }
}
if {$SIGNOFF_MODE ni {func shift}} {
    error "canopus_ats.sdc: unknown mode $SIGNOFF_MODE"
}

# select speed grade
# The 900 MHz part is the default. The 1 GHz grade is the same design, built and signed off at its own period.
if {![info exists GRADE]} {
    if {[info exists ::env(GRADE)]} {
        set GRADE $::env(GRADE)
    } else {
        set GRADE 900
    }
}
set grade_periods {900 1111 1000 1000}
if {![dict exists $grade_periods $GRADE]} {
    error "canopus_ats.sdc: unknown speed grade $GRADE"
}

# core clock (ps, as the cell library)
if {$SIGNOFF_MODE eq "shift"} {
    set core_period 10000
} else {
    set core_period [dict get $grade_periods $GRADE]
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# hold the test pins
# Functional mode holds both test ports low, so the flops take their functional data and the clock gates follow
# their enables. Shift mode holds test_mode high, which opens the AND gates at the 17 scan_out ports and, with
# scan_en, the clock gates' test enable. Scan enable itself is timed in shift mode (see the scan ports below), so
# every SE pin and test enable has setup and hold against the clock of its flop or gate, and every register
# behind a gate stays clocked.
if {$SIGNOFF_MODE eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$SIGNOFF_MODE eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%. Their library cells are those of
# the design's memory instances, so the derate covers exactly the SRAMs of each part.
set sram_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory==1" *]]
if {[llength $sram_cells] == 0} {
    error "canopus_ats.sdc: no SRAM instance to derate"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets from the mean clock arrival
# A layout session that times several corners at once may define port_reference to pick the register itself.
# Sign-off times one corner a session and takes the register nearest the mean there.
source /opt/signoff/sdc.tcl
if {[info commands port_reference] ne ""} {
    set core_outside [port_reference core_clk]
    set ring_outside [port_reference ring_clk]
} else {
    set core_outside [at_mean_arrival core_clk]
    set ring_outside [at_mean_arrival ring_clk]
}

# work items
set_input_delay {*}$core_outside -max 555 [get_ports {wi_valid wi_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {wi_valid wi_data[*]}]
set_output_delay {*}$core_outside -max 555 [get_ports {wi_ready wi_long_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {wi_ready wi_long_ready}]

# tile descriptors and credits
set_input_delay {*}$core_outside -max 444 [get_ports {td_ready td_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {td_ready td_credit[*]}]
set_output_delay {*}$core_outside -max 444 [get_ports {td_valid td_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {td_valid td_data[*]}]

# returned rows
set_input_delay {*}$core_outside -max 444 [get_ports {pr_valid pr_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pr_valid pr_data[*]}]
set_output_delay {*}$core_outside -max 444 [get_ports pr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pr_ready]

# merged rows
set_input_delay {*}$core_outside -max 444 [get_ports mo_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mo_ready]
set_output_delay {*}$core_outside -max 444 [get_ports {mo_valid mo_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {mo_valid mo_data[*]}]

# configuration ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports take a fifth of the period. Chains 0 to 15 shift on the core clock and chain 16 on the ring clock, so
# scan enable has a budget against each. Its paths to the other clock's flops fall under the crossings' bounds below.
set core_test [expr {$core_period / 5}]
set ring_test [expr {$ring_period / 5}]
set_input_delay {*}$core_outside -max $core_test [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -max $ring_test -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_test [get_ports {scan_in[*]} -filter "name !~ *16*"]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]} -filter "name !~ *16*"]
set_output_delay {*}$core_outside -max $core_test [get_ports {scan_out[*]} -filter "name !~ *16*"]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]} -filter "name !~ *16*"]
set_input_delay {*}$ring_outside -max $ring_test [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max $ring_test [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# The core reset is asserted asynchronously, so it is bounded to one core period in place of a port budget. That covers
# the clear of the reset synchronizer and the reset gates on the ready and valid outputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# The core reset's assertion has no hold check, since it is asynchronous to both clocks.
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset is asserted asynchronously, so it is bounded to one ring period in place of a port budget.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The ring reset's assertion has no hold check, since it is asynchronous to both clocks.
set_false_path -hold -from [get_ports ring_rst_n]

# Every path from the ring clock to the core clock enters a synchronizer (apply and BIST toggles, the status answer,
# ring reset) or is a staged configuration word, held still until the synchronized apply strobe loads it. Each is
# bounded to one core period without the tree's latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Paths from the ring clock to the core clock are asynchronous crossings, so they have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Every path from the core clock to the ring clock is the status toggle into a synchronizer, or the status word that the
# core holds still until the ring has answered the toggle. Each is bounded to one core period without the tree's
# latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Paths from the core clock to the ring clock are asynchronous crossings, so they have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
