# laypnr keeps the listed nets to these layers in global and detailed routing,
# apart from the way into each pin
set_net_routing -layers Metal4-Metal5 $::clock_trunks
