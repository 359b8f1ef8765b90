# Netlist of a database, without power and physical-only cells
read_db $::env(CHECK_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUTPUT)
