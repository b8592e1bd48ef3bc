# the routed netlist with supply connections and every physical cell
read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
