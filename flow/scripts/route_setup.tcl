source $::env(FLOW_SCRIPTS)/padding.tcl

# layer adjustments and ranges, as at the floorplan
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if { $::env(SIGNAL_TOP_LAYER) == "TopMetal1" } {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
set_routing_layers -signal Metal2-$::env(SIGNAL_TOP_LAYER) -clock Metal4-Metal5

source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
