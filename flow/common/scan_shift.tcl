read_db $::env(STLF_DB)
write_verilog $::env(STLF_NETLIST)
