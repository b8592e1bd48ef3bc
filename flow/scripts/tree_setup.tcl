source $::env(FLOW_SCRIPTS)/padding.tcl

# trunks on Metal4 and Metal5
#
# The clock range covers every clock net that reaches no register or macro
# clock pin, from the root to the last buffer level. Leaf nets route with the
# signals. The tree's estimates price the trunks on these layers.
set_routing_layers -signal Metal2-$::env(SIGNAL_TOP_LAYER) -clock Metal4-Metal5

if { [info exists ::env(ENGINE_SETTINGS_TCL)] } {
  source $::env(ENGINE_SETTINGS_TCL)
}
