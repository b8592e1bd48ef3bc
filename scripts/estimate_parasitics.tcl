# netlist and estimated parasitics of a placed level, for checks run before routing
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog $::env(CHECK_NETLIST)
