# ECO edits on a routed layout

# Open an edit, and return each cell's master and place.
# Fill comes out so that new cells find room, and goes back before routing.
proc begin_edit {} {
    global block
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    return $before
}

# Legalize new and resized cells, fill the rows, and route the nets of every cell that changed, and any other
# nets named. Cells that kept their master are locked, so routed neighbours stay where they are.
proc finish_edit {stage before {nets {}}} {
    global block report_dir
    set locked {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend touched $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            lappend touched $inst
        }
    }
    puts "$stage: [llength $touched] cells new, resized or moved"

    # take up the wires of touched cells
    set rerouted [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        dict set rerouted $name 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "$stage: [dict size $rerouted] nets to route again"

    # fill the rows again
    set fill_cells {}
    foreach flavour {L SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${name}_ASAP7_75t_$flavour
        }
    }
    filler_placement -prefix FILLER_ $fill_cells
    global_connect

    # route the edit
    global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set antennas [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
    puts "$stage: $antennas antenna violations"
}

# Write the stage's database, and the DEF that extraction reads.
proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
