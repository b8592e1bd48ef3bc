source $::env(FLOORPLAN_TCL)

if { [dict get $::floorplan level] == "top" } {
  source $::env(FLOW_SCRIPTS)/partition_straps.tcl
}
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl

# a supply net in more than one piece stops the run here
foreach net {VDD VSS} {
  check_power_grid -net $net
}
