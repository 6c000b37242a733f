read_db $::env(LAYOUT_DB)

# Fill cells hold no logic, and the kit models them at one threshold only.
write_verilog -remove_cells {FILLER*} $::env(LAYOUT_NETLIST)
