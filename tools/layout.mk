# clock tree options of laypnr, for both levels
# Its tree builder spends skew on timing unless -max_skew bounds it. The
# clusters stay within the kit's fanout limit of 8, and the edges at the
# registers are aimed at 0.2 ns at the slow corner to keep the typical slew
# under the 150 ps that sign-off allows. No non-default rule is given, since
# the trunks share Metal4 and Metal5 with the grid and the reserved tracks.
CTS_SKEW ?= 0.2
export CTS_ARGS = -sink_clustering_size 8 -max_skew $(CTS_SKEW) -max_slew 0.2 -apply_ndr none

# settings that laypnr keeps in the database, sourced before the clock tree
export ENGINE_SETTINGS_TCL = $(PROJECT_DIR)/tools/layout_settings.tcl

# layers of the clock trunks that the flow lists
export TRUNK_ROUTING_TCL = $(PROJECT_DIR)/tools/trunk_routing.tcl
