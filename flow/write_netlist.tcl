# Canopus-ATS netlist for the equivalence check

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/7_repair.odb
set block [ord::get_db_block]
set netlist_file $::env(EQUIV_NETLIST)

# drop the scan outputs
# They carry the chains, which the RTL does not have, so they come off this copy and off the reference alike.
set removed 0
foreach port [$block getBTerms] {
    if {[string match "scan_out\\\[*\\\]" [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
        incr removed
    }
}
set chains [expr {$core_chains + $ring_chains}]
if {$removed != $chains} {
    error "write_netlist: expected $chains scan outputs, found $removed"
}
puts "write_netlist: removed $removed scan outputs"

# write without tap cells
# Tap cells have no logic and no timing view, so the checker could not read them.
file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $tap_cell $netlist_file
puts "write_netlist: wrote $netlist_file"
