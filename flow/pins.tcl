# Canopus-ATS pin placement

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/1_floorplan.odb

# read pin order
set order_channel [open $pin_order_file]
set north_pins {}
set west_pins {}
while {[gets $order_channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge pin
    lappend ${edge}_pins $pin
}
close $order_channel

# check order against ports
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
set listed [lsort [concat $north_pins $west_pins]]
if {$ports ne $listed} {
    set missing [lmap port $ports { if {$port in $listed} continue; set port }]
    set unknown [lmap pin $listed { if {$pin in $ports} continue; set pin }]
    error "pins: $pin_order_file does not match the ports (missing: [lrange $missing 0 9], unknown: [lrange $unknown 0 9])"
}

# Spread pins evenly over a stretch of one edge, in file order.
proc spread_pins {pins layer edge from to} {
    lassign $::die_area die_lx die_ly die_ux die_uy
    set step [expr {($to - $from) / double([llength $pins])}]
    set position [expr {$from + $step / 2.0}]
    foreach pin $pins {
        if {$edge eq "north"} {
            set location [list $position $die_uy]
        } else {
            set location [list $die_lx $position]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# place north pins
# Work items and tile descriptors sit over the control third, returned and merged rows over the lanes.
lassign $die_area die_lx die_ly die_ux die_uy
set split [expr {$die_lx + $north_split * ($die_ux - $die_lx)}]
set first_row_pin [lsearch -glob $north_pins pr_*]
set edge_margin 2.0
spread_pins [lrange $north_pins 0 [expr {$first_row_pin - 1}]] $north_pin_layer north [expr {$die_lx + $edge_margin}] $split
spread_pins [lrange $north_pins $first_row_pin end] $north_pin_layer north $split [expr {$die_ux - $edge_margin}]
puts "pins: [llength $north_pins] on the north edge, split at $split um"

# place west pins
spread_pins $west_pins $west_pin_layer west [expr {$die_ly + $edge_margin}] [expr {$die_uy - $edge_margin}]
puts "pins: [llength $west_pins] on the west edge"

write_db $build_dir/2_pins.odb
