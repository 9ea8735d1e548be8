read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* bondpad*} $::env(NETLIST_OUT)
