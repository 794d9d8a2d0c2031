# Canopus-ATS change order: spare connection

# The routing stage sources this after its incremental routing has begun, with the base layout loaded.
source $gates_file

# index registers by their RTL names
# Synthesis appends the kind of flop after a dollar sign, and the layout escapes brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    dict set registers $name $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "change_connect: no register $name"
    }
    return [dict get $registers $name]
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# find the free spares by role
# The spare stage's list gives each spare flop's clock. Every spare is free in the base.
set spare_roles [dict create nand2 {NAND2x1 OAI21x1} nor2 {NOR2x1 AOI21x1} inv INVx1 xnor2 XNOR2x1 xor2 XOR2x1 \
    aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 buffer BUFx2 strong_buffer BUFx4]
set free [dict create]
set spare_list [open $build_dir/spares.txt]
while {[gets $spare_list line] >= 0} {
    if {[llength $line] != 3 || [string match #* $line]} continue
    lassign $line name master clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change_connect: spare $name is not in the layout"
    }
    set kind [lindex [split $master _] 0][expr {$clock eq "none" ? "" : [string map {_clk {}} $clock]}]
    dict lappend free $kind $inst
}
close $spare_list
puts "change_connect: [tcl::mathop::+ {*}[lmap {kind insts} $free { llength $insts }]] spares of [dict size $free] kinds"

# read the entries' pins
# Anchor nets are read before any rewire, so D:NAME always means the data net as built.
set anchor_nets [dict create]
set anchor_places [dict create]
proc anchor {reference} {
    global anchor_nets anchor_places
    if {[dict exists $anchor_nets $reference]} {
        return [dict get $anchor_nets $reference]
    }
    lassign [split $reference :] kind name
    set inst [register $name]
    set pin [expr {$kind eq "Q" ? "QN" : "D"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change_connect: $reference has no net"
    }
    dict set anchor_nets $reference $net
    dict set anchor_places $reference [location $inst]
    return $net
}
set patch_outputs [dict create]
foreach entry $patch_entries {
    set kind [lindex $entry 0]
    switch -- $kind {
        gate {
            set inputs [lrange $entry 3 end]
            dict set patch_outputs [lindex $entry 2] $entry
        }
        flop {
            set inputs [list [lindex $entry 3]]
            dict set patch_outputs [lindex $entry 2]_n $entry
        }
        rewire {
            set inputs [list [lindex $entry 3]]
            anchor D:[lindex $entry 1]
        }
        default {
            error "change_connect: unknown entry $entry"
        }
    }
    foreach input $inputs {
        if {[string match ?:* $input]} {
            anchor $input
        }
    }
}

# Return the spare kinds that can serve an entry, in order of preference.
proc kinds_for {entry} {
    global spare_roles
    if {[lindex $entry 0] eq "flop"} {
        if {[string match spare_* [lindex $entry 1]]} {
            return [lindex $entry 1]
        }
        switch -- [lindex $entry 1] {
            core_scan { return SDFHx1core }
            ring_scan { return SDFHx1ring }
            ring_first { return DFFHQNx1ring }
            core_first { return DFFHQNx1core }
        }
        error "change_connect: unknown flop role in $entry"
    }
    return [dict get $spare_roles [lindex $entry 1]]
}

# Return the places of an entry's other ends: the drivers of its inputs and the loads of its output.
proc ends_of {entry assigned} {
    global anchor_places patch_entries
    set kind [lindex $entry 0]
    set output [expr {$kind eq "flop" ? "[lindex $entry 2]_n" : [lindex $entry 2]}]
    set inputs [expr {$kind eq "gate" ? [lrange $entry 3 end] : [list [lindex $entry 3]]}]
    if {$kind eq "rewire"} {
        set output ""
    }
    set places {}
    foreach input $inputs {
        if {[dict exists $anchor_places $input]} {
            lappend places [dict get $anchor_places $input]
        } elseif {[dict exists $assigned $input]} {
            lappend places [location [dict get $assigned $input]]
        }
    }
    foreach other $patch_entries {
        set other_inputs [expr {[lindex $other 0] eq "gate" ? [lrange $other 3 end] : [list [lindex $other 3]]}]
        if {$output eq "" || $output ni $other_inputs} continue
        if {[lindex $other 0] eq "rewire"} {
            lappend places [dict get $anchor_places D:[lindex $other 1]]
        } else {
            set other_output [expr {[lindex $other 0] eq "flop" ? "[lindex $other 2]_n" : [lindex $other 2]}]
            if {[dict exists $assigned $other_output]} {
                lappend places [location [dict get $assigned $other_output]]
            }
        }
    }
    return $places
}

# Choose spares, nearest first to the centre of each entry's other ends.
# The first pass sees only inputs placed before; the second sees every end and chooses again.
proc choose_spares {assigned} {
    global patch_entries free block
    set pool $free
    set chosen [dict create]
    foreach entry $patch_entries {
        if {[lindex $entry 0] eq "rewire"} continue
        set output [expr {[lindex $entry 0] eq "flop" ? "[lindex $entry 2]_n" : [lindex $entry 2]}]
        set places [ends_of $entry [dict merge $assigned $chosen]]
        if {[llength $places] == 0} {
            error "change_connect: $output has no placed end"
        }
        set x [expr {[tcl::mathop::+ 0.0 {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[tcl::mathop::+ 0.0 {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        set best ""
        set best_distance 1e9
        foreach kind [kinds_for $entry] {
            if {[string match spare_* $kind]} {
                set best [$block findInst $kind]
                if {$best eq "NULL" || [lsearch -exact [concat {*}[dict values $pool]] $best] < 0} {
                    error "change_connect: spare $kind is not free"
                }
                set best_kind [lindex [dict keys [dict filter $pool script {kind insts} { expr {[lsearch -exact $insts $best] >= 0} }]] 0]
                break
            }
            if {![dict exists $pool $kind]} continue
            foreach inst [dict get $pool $kind] {
                lassign [location $inst] sx sy
                # An OAI21 or AOI21 in place of a plain gate counts 5 um further, so plain gates go first.
                set distance [expr {abs($sx - $x) + abs($sy - $y) + ($kind ne [lindex [kinds_for $entry] 0] ? 5.0 : 0.0)}]
                if {$distance < $best_distance} {
                    set best $inst
                    set best_kind $kind
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "change_connect: no free spare for $output"
        }
        dict set pool $best_kind [lsearch -all -inline -not -exact [dict get $pool $best_kind] $best]
        dict set chosen $output $best
    }
    return $chosen
}
set assigned [choose_spares [dict create]]
set assigned [choose_spares $assigned]
set assigned [choose_spares $assigned]

# make the patch nets
# A scan spare's output already feeds the next scan input, so that net carries the new loads too.
set patch_nets [dict create]
dict for {output inst} $assigned {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    set output_pin [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Y"}]]
    if {[$output_pin getNet] ne "NULL"} {
        dict set patch_nets $output [$output_pin getNet]
    } else {
        set net [odb::dbNet_create $block change_$output]
        $output_pin connect $net
        dict set patch_nets $output $net
    }
}
proc net_of {input} {
    global patch_nets anchor_nets
    if {[dict exists $anchor_nets $input]} {
        return [dict get $anchor_nets $input]
    }
    if {[dict exists $patch_nets $input]} {
        return [dict get $patch_nets $input]
    }
    error "change_connect: no net $input"
}

# free each chosen spare from its tie and wire it
# Input pins take the entry's inputs in the order that the kind lists them; a NAND or NOR made from an
# OAI21 or AOI21 puts its first input on both A1 and A2.
set pin_order [dict create NAND2x1 {A B} NOR2x1 {A B} INVx1 A XNOR2x1 {A B} XOR2x1 {A B} AOI21x1 {A1 A2 B} \
    OAI21x1 {A1 A2 B} AO22x1 {A1 A2 B1 B2} BUFx2 A BUFx4 A]
set touched_nets [dict create]
set report [open $change_dir/spares_used.txt w]
puts $report "# spare master output inputs"
foreach entry $patch_entries {
    if {[lindex $entry 0] eq "rewire"} {
        lassign $entry kind name pin new
        set iterm [[register $name] findITerm $pin]
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [net_of $new]
        puts "change_connect: $name/$pin now on [[net_of $new] getName]"
        continue
    }
    set output [expr {[lindex $entry 0] eq "flop" ? "[lindex $entry 2]_n" : [lindex $entry 2]}]
    set inst [dict get $assigned $output]
    set master [lindex [split [[$inst getMaster] getName] _] 0]
    if {[lindex $entry 0] eq "flop"} {
        set iterm [$inst findITerm D]
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [net_of [lindex $entry 3]]
        puts $report "[$inst getName] [[$inst getMaster] getName] $output [lindex $entry 3]"
        continue
    }
    set inputs [lrange $entry 3 end]
    set pins [dict get $pin_order $master]
    if {[llength $pins] == [llength $inputs] + 1} {
        set inputs [list [lindex $inputs 0] {*}$inputs]
    }
    if {[llength $pins] != [llength $inputs]} {
        error "change_connect: $master takes [llength $pins] inputs, $output has [llength $inputs]"
    }
    foreach pin $pins input $inputs {
        set iterm [$inst findITerm $pin]
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [net_of $input]
        dict set touched_nets [[net_of $input] getName] 1
    }
    puts $report "[$inst getName] [[$inst getMaster] getName] $output $inputs"
}
close $report
dict for {output net} $patch_nets {
    dict set touched_nets [$net getName] 1
}

# list the nets whose wires change
set listing [open $change_dir/nets_changed.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $listing $name
    }
}
close $listing
puts "change_connect: [dict size $assigned] spares used, [dict size $touched_nets] nets to route"
