# ==============================================================================
# placed.tcl    Netlist of a placed level for the cone search
# ==============================================================================

read_db $::env(ECO2_PLACED)/6_place.odb
write_verilog $::env(ECO2_PLACED)/place.v
