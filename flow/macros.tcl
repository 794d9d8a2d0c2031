# Macro masters of a netlist

# Return the macro masters that a Verilog netlist instantiates, largest first. A master is a macro when the kit
# has a LEF of its own that makes it a block, and each macro needs its Liberty in the kit too.
proc netlist_macros {netlist platform_dir} {
    if {![file readable $netlist]} {
        error "netlist_macros: no netlist $netlist"
    }
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set types [dict create]
    foreach {line type} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(} $text] {
        dict set types $type 1
    }

    # keep the blocks of the kit
    set areas {}
    foreach type [dict keys $types] {
        set lef $platform_dir/lef/$type.lef
        if {![file exists $lef]} {
            continue
        }
        set channel [open $lef]
        set text [read $channel]
        close $channel
        if {![regexp "\\nMACRO $type\\s.*?\\n\\s*CLASS BLOCK\\s*;" $text]
            || ![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
            continue
        }
        if {![file exists $platform_dir/lib/NLDM/$type.lib]} {
            error "netlist_macros: $type, a block in $netlist, has no Liberty in $platform_dir/lib/NLDM"
        }
        lappend areas [list $type [expr {$width * $height}]]
    }
    if {![llength $areas]} {
        error "netlist_macros: $netlist instantiates no macro"
    }
    return [lmap entry [lsort -real -decreasing -index 1 [lsort -index 0 $areas]] { lindex $entry 0 }]
}
