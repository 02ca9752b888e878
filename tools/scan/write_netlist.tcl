read_db $::env(SCAN_DB)

# Taps, fill and decap carry no signal.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
