# Netlist of a layout database
# PNR_DB names the database and PNR_NETLIST the Verilog written from it.
read_db $::env(PNR_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $::env(PNR_NETLIST)
