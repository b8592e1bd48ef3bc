# hold repair on the routed database
#
# Sign-off extracts the fast corner with less wire capacitance than the flow's
# own parasitics, which leaves hold paths into the SRAMs up to 0.035 ns worse
# there than in the final report. The routed level is loaded with its own
# parasitics, hold is repaired to ECO_HOLD_MARGIN, and only the new and
# changed nets and those of the cells that legalization moved are routed
# again.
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
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Legalization keeps the padding of every cell, so it may move a neighbour
# of a new buffer as well.
source $::env(FLOW_SCRIPTS)/route_setup.tcl
global_route -start_incremental

# design rules on the extracted parasitics, to the level's margins
# The clock nets keep their tree and their layers.
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  set clock_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend clock_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $clock_nets
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  unset_dont_touch $clock_nets
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement

# nets whose pins changed or moved are routed again
set touched [dict create]
dict for {name pins} [net_pins $block] {
  if { [dict exists $before $name] && [dict get $before $name] != $pins } {
    dict set touched $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $locations $name] || [dict get $locations $name] == [$inst getLocation] } {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $moved cells moved, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# trunk jogs
#
# Where another net has taken a trunk pin's way up to Metal4, the router gives
# the trunk a jog on Metal2 and Metal3, which the rule report counts. The trunk
# and the nets in its way are routed again, first in place, then once more
# with the cell moved to the nearest place whose column holds no other trunk.
set trunk_list $::env(RESULTS_DIR)/trunk_nets.txt
set stream [open $trunk_list w]
puts $stream [join $::clock_trunks "\n"]
close $stream
set jog_def $::env(RESULTS_DIR)/trunk_jogs.def
set jog_lists $::env(RESULTS_DIR)/trunk_jogs.tcl
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
foreach mode {{} --move} {
  write_def $jog_def
  puts [exec $::env(DEF_READER) -python -exit $::env(FLOW_SCRIPTS)/trunk_jogs.py --lef {*}$lefs \
    --def $jog_def --trunks $trunk_list {*}$mode --out $jog_lists 2>@1]
  source $jog_lists
  if { [llength $::trunk_reroute] == 0 } {
    break
  }
  global_route -start_incremental
  set nets $::trunk_reroute
  foreach move $::trunk_moves {
    lassign $move name dx
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
