# timing repair behind the tree
#
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the level's own constraints are read again
# before the repair. The flow's copy of the SDC has lost that link.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# later clocks at chosen sinks
#
# The tree clocks macro pins early: the SRAMs by about 0.15 ns against the
# partition's flops, and at the top the partitions, whose models give their
# latest insertion, against the top's flops. One buffer in front of each of
# these pins moves them toward the mean of the level, and the pins in
# CLOCK_DELAY_TWICE get CLOCK_DELAY_MORE more (one unless set), which keeps
# the skew through both levels within the specification's limit.
if { [info exists ::env(CLOCK_DELAY_PINS)] } {
  set delayed 0
  set more {}
  if { [info exists ::env(CLOCK_DELAY_TWICE)] } {
    set count [expr {[info exists ::env(CLOCK_DELAY_MORE)] ? $::env(CLOCK_DELAY_MORE) : 1}]
    for {set k 0} {$k < $count} {incr k} {
      lappend more {*}[get_pins $::env(CLOCK_DELAY_TWICE)]
    }
  }
  foreach pin [concat [get_pins $::env(CLOCK_DELAY_PINS)] $more] {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pin \
      -buffer_name clock_delay -net_name clock_delay]
    set_dont_touch $buffer
    incr delayed
  }
  puts "clock delays: $delayed buffers of $::env(CLOCK_DELAY_CELL) in front of sinks"
}

source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
estimate_parasitics -placement

# The tree builder moves clock gates next to their registers, which at the top
# left a gate's enable net 450 um long and over the slew limit after routing,
# so design rules are repaired again there before timing.
if { [info exists ::env(TREE_REPAIR_DESIGN)] && $::env(TREE_REPAIR_DESIGN) } {
  repair_design_helper
}
repair_timing_helper
source $::env(FLOW_SCRIPTS)/trunk_access.tcl
detailed_placement
foreach inst $::firm {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_clock_skew
