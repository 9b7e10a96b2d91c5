# DATABASE=ODB NETLIST=V openroad -no_init -exit tests/scan/write_netlist.tcl
read_db $::env(DATABASE)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
