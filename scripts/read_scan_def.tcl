# Scan DEF read-back

source flow/settings.tcl

set layout_def $::env(SCAN_LAYOUT)
set scan_def $::env(SCAN_DEF)
set table_file $::env(SCAN_TABLE)
set chain_list [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]

proc fail {message} {
    puts "read_scan_def: FAIL: $message"
    exit 1
}

# read the chain table
# Each row of the [chains] section is: chain scan_in scan_out clock edge length.
set table [dict create]
set section ""
set file [open $table_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\[(.*)\]$} $line -> section]} {
        continue
    }
    if {$section ne "chains" || ![regexp {^\d} $line]} {
        continue
    }
    if {[llength $line] != 6} {
        fail "$table_file: cannot read '$line'"
    }
    lassign $line index scan_in scan_out clock edge length
    dict set table chain_$index [list $scan_in $scan_out ${clock}_$edge $length]
}
close $file
if {[dict size $table] == 0} {
    fail "$table_file: no chain table"
}

# read the flow's chain list, for the order
set order [dict create]
if {$chain_list ne ""} {
    set file [open $chain_list]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> index]} {
            set name chain_$index
            dict set order $name {}
        } elseif {[llength $line] == 1 && ![string match #* $line]} {
            dict lappend order $name [string trim $line]
        }
    }
    close $file
}

# read the layout, then the scan DEF over it
# The incremental read stops at the first instance or pin that the layout lacks (ODB-0421).
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $layout_def
if {[catch {read_def -incremental $scan_def} message]} {
    fail "$scan_def does not read over $layout_def: $message"
}
puts "read_scan_def: read $scan_def over $layout_def"

# compare the chains with the table
set block [ord::get_db_block]
set chains [[$block getDft] getScanChains]
if {[llength $chains] != [dict size $table]} {
    fail "[llength $chains] chains read, the table has [dict size $table]"
}
set total 0
foreach chain $chains {
    set name [$chain getName]
    if {![dict exists $table $name]} {
        fail "chain $name is not in the table"
    }
    lassign [dict get $table $name] scan_in scan_out partition length
    set partitions [$chain getScanPartitions]
    if {[llength $partitions] != 1 || [[lindex $partitions 0] getName] ne $partition} {
        fail "$name: partitions [lmap item $partitions { $item getName }], the table gives $partition"
    }
    set names {}
    foreach list [[lindex $partitions 0] getScanLists] {
        foreach scan_inst [$list getScanInsts] {
            set inst [$scan_inst getInst]
            foreach pin {SI QN} {
                if {[$inst findITerm $pin] eq "NULL"} {
                    fail "$name: [$inst getName] has no pin $pin"
                }
            }
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $length} {
        fail "$name: [llength $names] cells read, the table gives $length"
    }
    if {[dict exists $order $name]} {
        set expected [dict get $order $name]
        for {set position 0} {$position < [llength $expected]} {incr position} {
            if {[lindex $names $position] ne [lindex $expected $position]} {
                fail "$name: position $position holds [lindex $names $position], the chain list [lindex $expected $position]"
            }
        }
        if {[llength $names] != [llength $expected]} {
            fail "$name: [llength $names] cells read, the chain list has [llength $expected]"
        }
    } elseif {$chain_list ne ""} {
        fail "$name is not in $chain_list"
    }
    incr total $length
    puts [format "read_scan_def: %-9s %-16s %4d cells, %s to %s" $name $partition $length $scan_in $scan_out]
}
puts "read_scan_def: [llength $chains] chains, $total cells, each found in the layout with SI and QN"
puts "read_scan_def: PASS"
