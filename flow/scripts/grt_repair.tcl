# design rules and wire length once more after the last timing repair at
# global routing
#
# The stage repairs design rules and then timing. The timing repair at the top
# rebuffered the register port's output nets with an sg13g2_inv_4 1.07 mm from
# an sg13g2_inv_1 beside the pins, and sign-off read those nets up to 0.31 ns
# over the 1 ns slew limit at its maximum RC (run 005). In the crowded arm the
# router takes such a net east in short runs of Metal5 with Metal4 jogs: one of
# 1.19 mm came out in 91 resistor segments, 4.04 kohm and 0.34 pF in sign-off's
# extraction, against 0.19 pF and a slew of 0.35 ns in the global routes'
# estimate. An estimate can't foresee the jogs, so no slew margin finds these
# nets; a limit on unbuffered wire length does. At the arm's 3.4 ohm and
# 0.29 fF per um, 600 um from an inv_4 gives about 0.5 ns of slew. The limit
# is GRT_MAX_WIRE_LENGTH; the clock nets are held, and the nets of new and
# moved cells are routed again.
if { [info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN) } {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      lappend clock_nets [get_nets [$net getName]]
    }
  }
  estimate_parasitics -global_routing
  puts "design rules after the timing repair, before:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set_dont_touch $clock_nets
  set margins {}
  foreach {name option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
    if { [info exists ::env($name)] && $::env($name) != "" } {
      lappend margins $option $::env($name)
    }
  }
  repair_design -verbose {*}$margins -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
  unset_dont_touch $clock_nets
  # the tree's cells stay where the tree and the trunk hook put them
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  global_route -start_incremental
  source $::env(FLOW_SCRIPTS)/padding.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  estimate_parasitics -global_routing
  puts "design rules after the timing repair, after:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max
  report_worst_slack -min
  write_guides $::env(RESULTS_DIR)/route.guide
}

source $::env(FLOW_SCRIPTS)/grt_estimates.tcl
