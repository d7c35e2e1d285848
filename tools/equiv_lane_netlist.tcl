# ==============================================================================
# equiv_lane_netlist.tcl    Placed lane netlist for the equivalence check
# ==============================================================================

read_db $::env(EQUIV_DATABASE)

# Scan outputs are taken off this copy, as off the reference, because the
# RTL ties them low and the layout drives them from the chains.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

write_verilog $::env(EQUIV_NETLIST)
