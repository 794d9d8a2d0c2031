# Clocked registers and timed scan inputs

# read the settings
# One mode and corner a session, as sign-off times them. CLOCKED_CHAINS is the chain list that scan stitching
# wrote, and CLOCKED_OUTPUT the table of counts. With CLOCKED_PATHS set, the worst paths into scan inputs are
# written there.
set top canopus_ats
set mode $::env(CLOCKED_MODE)
set corner [string toupper $::env(CLOCKED_CORNER)]
set netlist $::env(CLOCKED_NETLIST)
set spef $::env(CLOCKED_SPEF)
set sdc_file $::env(CLOCKED_SDC)
set chains_file $::env(CLOCKED_CHAINS)
set output $::env(CLOCKED_OUTPUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
    puts "clocked_registers: FAIL: $message"
    exit 1
}

# Run a read or link command and fail on its error.
proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        fail "[lindex $args 0] [lindex $args end]: $message"
    }
}

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    fail "unknown mode $mode or corner $corner"
}
puts "clocked_registers: $mode mode at $corner, constraints [file tail $sdc_file]"

# find the SRAMs that the netlist instantiates
source flow/macros.tcl
if {[catch {netlist_macros $netlist $::env(FLOW_HOME)/platforms/asap7} sram_masters]} {
    fail $sram_masters
}

# read the libraries, the layout's netlist and its parasitics
# The SRAMs have a typical view only, which every corner reads.
foreach flavour {LVT SLVT} {
    foreach pattern [list SEQ_${flavour}_${corner}_nldm_220123.lib INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz AO_${flavour}_${corner}_nldm_211120.lib.gz \
            OA_${flavour}_${corner}_nldm_211120.lib.gz] {
        run read_liberty $lib_dir/asap7sc7p5t_$pattern
    }
}
foreach master $sram_masters {
    run read_liberty $lib_dir/$master.lib
}
run read_verilog $netlist
run link_design $top
set ::clock_tree_built 1
set SIGNOFF_MODE $mode
run read_sdc $sdc_file
run read_spef $spef
puts "clocked_registers: linked [llength [get_cells *]] instances"

# time the design
# The timer crashes on a pin's arrival before it has timed the design once.
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# read the chains
set chain_of [dict create]
set chain_clock [dict create]
set channel [open $chains_file]
set chain ""
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> chain clock length]} {
        dict set chain_clock $chain $clock
        continue
    }
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {$chain eq ""} {
        fail "$chains_file: a flop before the first chain: $line"
    }
    dict set chain_of [string map {\\ {}} [string trim $line]] $chain
}
close $channel
if {![dict size $chain_of]} {
    fail "$chains_file lists no flop"
}

# Tell whether a timing value is a number that the timer reached.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# find the registers behind each clock gate
# The walk goes from each gate's output through buffers and inverters of the tree.
set gated [dict create]
set gates [get_cells * -filter "ref_name =~ ICG*"]
foreach gate $gates {
    set queue [list [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                dict set gated [get_full_name [get_cells -of_objects $load]] [get_full_name $gate]
                continue
            }
            set cell [get_cells -of_objects $load]
            set library_cell [get_lib_cells -of_objects $cell]
            if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                lappend queue [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
}
puts "clocked_registers: [dict size $gated] registers behind [llength $gates] clock gates"

# count clocked registers
# A register is clocked when the clock reaches its clock pin with an arrival. The clock it belongs to is
# the one whose tree it hangs on, which the timer knows even where it passes no edge.
set counts [dict create]
set unclocked {}
set registers 0
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    if {[llength $clocks] != 1} {
        fail "$cell is on [llength $clocks] clocks"
    }
    set domain [lindex $clocks 0]
    set branch [expr {[dict exists $gated $cell] ? "gated" : "ungated"}]
    set arrival [get_property $pin arrival_max_rise]
    set clocked [finite $arrival]
    dict incr counts "$domain $branch registers"
    dict incr counts "$domain $branch clocked" $clocked
    if {!$clocked} {
        lappend unclocked $cell
    }
    if {[dict exists $chain_of $cell]} {
        dict incr counts "chain [dict get $chain_of $cell] clocked" $clocked
    }
    incr registers
}
puts "clocked_registers: [expr {$registers - [llength $unclocked]}] of $registers registers clocked"

# check the values held at the gates and scan flops
# A gate whose enable or test enable is held at 1 passes no clock edge in the timer. In shift mode scan enable
# is a timed input, so no SE pin may be held either.
set held_gates {}
foreach gate $gates {
    foreach pin_name {ENA SE} {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == $pin_name"]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held_gates [get_full_name $pin]
        }
    }
}
set selected 0
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        incr selected
    }
}
set test_mode [sta::pin_sim_logic_value [sta::get_port_pin [get_ports test_mode]]]
set scan_enable [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
puts "clocked_registers: test_mode $test_mode, scan_en $scan_enable at the ports, $selected scan flops with SE held at 1,\
    [llength $held_gates] gate pins held at 1"

# count scan inputs that are timed ends
set scan_cells [get_cells * -filter "ref_name =~ SDFH*"]
set untimed {}
set scan_inputs {}
foreach cell $scan_cells {
    set name [get_full_name $cell]
    if {![dict exists $chain_of $name]} {
        fail "scan flop $name is on no chain"
    }
    set chain [dict get $chain_of $name]
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set timed [expr {[finite $setup] && [finite $hold]}]
    dict incr counts "chain $chain flops"
    dict incr counts "chain $chain timed" $timed
    if {$timed} {
        lappend scan_inputs [list $pin $setup $hold]
    } else {
        lappend untimed $name
    }
}
if {[llength $scan_cells] != [dict size $chain_of]} {
    fail "[llength $scan_cells] scan flops, but the chains list [dict size $chain_of]"
}
puts "clocked_registers: [llength $scan_inputs] of [llength $scan_cells] scan inputs timed"

# count buffers on scan paths alone
# A buffer counts where every load it drives, through other such buffers, is a scan input.
set scan_only [dict create]
set changed 1
set candidates [dict create]
foreach entry $scan_inputs {
    set pin [lindex $entry 0]
    while 1 {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        dict set candidates [get_full_name $cell] $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}
while {$changed} {
    set changed 0
    dict for {name cell} $candidates {
        if {[dict exists $scan_only $name]} continue
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
            -filter "direction == input"]
        set only 1
        foreach load $loads {
            set load_cell [get_cells -of_objects $load]
            if {[get_property $load lib_pin_name] eq "SI" && [string match SDFH* [get_property $load_cell ref_name]]} continue
            if {[dict exists $scan_only [get_full_name $load_cell]]} continue
            set only 0
            break
        }
        if {$only} {
            dict set scan_only $name 1
            set changed 1
        }
    }
}

# write the table
set channel [open $output w]
puts $channel "item,count"
puts $channel "registers,$registers"
puts $channel "clocked,[expr {$registers - [llength $unclocked]}]"
puts $channel "clock_gates,[llength $gates]"
foreach key [lsort -dictionary [dict keys $counts]] {
    puts $channel "[string map {{ } _} $key],[dict get $counts $key]"
}
puts $channel "gate_pins_held_at_1,[llength $held_gates]"
puts $channel "scan_enables_held_at_1,$selected"
puts $channel "scan_inputs,[llength $scan_cells]"
puts $channel "scan_inputs_timed,[llength $scan_inputs]"
puts $channel "scan_path_buffers,[dict size $scan_only]"
if {[llength $scan_inputs]} {
    set worst_setup [tcl::mathfunc::min {*}[lmap entry $scan_inputs { lindex $entry 1 }]]
    set worst_hold [tcl::mathfunc::min {*}[lmap entry $scan_inputs { lindex $entry 2 }]]
    puts $channel [format "scan_input_setup_ps,%.2f" $worst_setup]
    puts $channel [format "scan_input_hold_ps,%.2f" $worst_hold]
}
close $channel
puts "clocked_registers: [dict size $scan_only] buffers on scan paths alone; table in $output"

# write the worst paths into scan inputs
if {[info exists ::env(CLOCKED_PATHS)] && [llength $scan_inputs]} {
    set pins [lmap entry $scan_inputs { lindex $entry 0 }]
    with_output_to_variable text {
        report_checks -path_delay max -to $pins -group_path_count 3 -format full_clock_expanded
        report_checks -path_delay min -to $pins -group_path_count 3 -format full_clock_expanded
    }
    set channel [open $::env(CLOCKED_PATHS) w]
    puts $channel $text
    close $channel
}

# judge
# Every register must be clocked in both modes, through gates that no constant holds at 1. In shift mode every
# scan input must be a timed end, and scan enable must switch at every SE pin, so that its own timing is checked.
set misses {}
if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] registers unclocked, such as [lrange $unclocked 0 2]"
}
if {[llength $held_gates]} {
    lappend misses "[llength $held_gates] clock gate pins held at 1, such as [lrange $held_gates 0 2]"
}
if {$mode eq "shift" && [llength $untimed]} {
    lappend misses "[llength $untimed] scan inputs untimed, such as [lrange $untimed 0 2]"
}
if {$mode eq "shift" && $selected} {
    lappend misses "$selected scan flops with SE held at 1"
}
if {$mode eq "shift" && $scan_enable in {0 1}} {
    lappend misses "scan_en held at $scan_enable at its port"
}
if {[llength $misses]} {
    fail "$mode at $corner: [join $misses {; }]"
}
puts "clocked_registers: PASS: $mode at $corner"
