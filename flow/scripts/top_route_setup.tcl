source $::env(FLOW_SCRIPTS)/route_setup.tcl

# The spine's channels beside the SRAMs carry the copies' readout buses
# sideways and round the readout SRAM, so Metal2 and Metal3 are derated less
# than in the partition.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25

source $::env(FLOW_SCRIPTS)/partition_antennas.tcl
