# Logical netlist of a database
read_db $::env(CHECK_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUTPUT)
