# Canopus-ATS timing constraints, release 1.3.2

# Kept from commit 596816c as a bad input of make test-timing and make clocked-registers.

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
# The layout's repair from the clock tree on times the functional mode, then switches the session to shift mode and
# repairs that. The functional mode keeps the scan inputs' checks, so scan paths get hold repair in both.
if {$SIGNOFF_MODE eq "func"} {
    # Scan enable and test mode are low in functional mode, where the flops take their functional data and the clock
    # gates follow their enables.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$SIGNOFF_MODE eq "shift"} {
    # Test mode is high in shift mode. Its only load is the clock gates' test enable, through an AND with scan enable.
    set_case_analysis 1 [get_ports test_mode]

    set scan_cells [get_cells -quiet * -filter "ref_name =~ SDFH*"]
    if {[llength $scan_cells]} {
        # Scan enable is high in shift mode. It is held at the scan flops' SE pins and not at the port, since there it
        # would also hold the clock gates' test enable high, and the timer passes no clock edge through a gate whose
        # test enable or enable is held high. Every register behind a gate would go untimed. Before scan insertion
        # there is no scan flop to hold.
        set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "lib_pin_name == SE"]
    }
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

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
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

# Scan ports take a fifth of the period. Chains 0 to 15 shift on the core clock and chain 16 on the ring clock.
set core_test [expr {$core_period / 5}]
set ring_test [expr {$ring_period / 5}]
set_input_delay {*}$core_outside -max $core_test [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test [get_ports {scan_in[*]} -filter "name !~ *16*"]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]} -filter "name !~ *16*"]
set_output_delay {*}$core_outside -max $core_test [get_ports {scan_out[*]} -filter "name !~ *16*"]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]} -filter "name !~ *16*"]
set_input_delay {*}$ring_outside -max $ring_test [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max $ring_test [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# The core reset is asserted asynchronously, so it is bounded to one core period in place of a port budget. That covers
# the clear of the reset synchronizer, the reset gates on the ready and valid outputs and the bypass in test mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]

# The core reset's assertion has no hold check, since it is asynchronous to both clocks.
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset is asserted asynchronously, so it is bounded to one ring period in place of a port budget.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The ring reset's assertion has no hold check, since it is asynchronous to both clocks.
set_false_path -hold -from [get_ports ring_rst_n]

# Every path from the ring clock to the core clock enters a synchronizer (apply and BIST toggles, ring reset) or is a
# staged configuration word, held still until the synchronized apply strobe loads it. Each is bounded to one core period
# without the tree's latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Paths from the ring clock to the core clock are asynchronous crossings, so they have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Every path from the core clock to the ring clock is a status or BIST-fail level into a synchronizer, held until the
# next start or core reset. Each is bounded to one core period without the tree's latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Paths from the core clock to the ring clock are asynchronous crossings, so they have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
