set partitions {u_point0 u_point1 u_point2 u_point3}

proc result {name value limit passed} {
  puts "RESULT $name|$value|$limit|[expr {$passed ? 1 : 0}]"
}

# both levels, the partition's netlist once for every copy
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_POINT_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

# each copy's own nets by path, the nets across its edge whole in the top's file
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_POINT_SPEF)
}
read_spef $::env(CHECK_TOP_SPEF)

# The port budgets count from the mean clock arrival once the tree is built.
# The top's sign-off takes that mean over the top's own registers, each copy
# being a macro there, so the copies' clock inputs are disabled while the
# constraints are read. The output loads are set after the parasitics, so the
# top's are read again to time them.
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
set copy_clocks {}
foreach partition $partitions {
  set found 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/core_clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend copy_clocks $pin
      incr found
    }
  }
  result "$partition clock inputs out of the mean" $found "> 0" [expr {$found > 0}]
}
set_disable_timing $copy_clocks
read_sdc $::env(CHECK_SDC)
unset_disable_timing $copy_clocks
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "reference [lindex [split $key ,] 0] [get_full_name $pin]"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(CHECK_TOP_SPEF)

# drivers without parasitics, outputs that drive nothing aside
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
}
result "unannotated drivers" [llength $missing] "0" [expr {[llength $missing] == 0}]
foreach name [lrange $missing 0 9] {
  puts "unannotated: $name"
}
