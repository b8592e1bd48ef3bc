# hold repair on the routed database
#
# Sign-off extracts the fast corner with less wire capacitance than the flow's
# own parasitics, which leaves hold paths into the SRAMs up to 0.035 ns worse
# there than in the final report. The routed level is loaded with its own
# parasitics, hold is repaired to ECO_HOLD_MARGIN, and only the new and
# changed nets are routed again. Every cell that was placed before stays
# where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]

# pins of every net before the repair
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set before [net_pins $block]
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

source $::env(FLOW_SCRIPTS)/route_setup.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed are routed again
set rerouted 0
set after [net_pins $block]
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] != $pins } {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets with changed pins routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
