source [file join [file dirname [info script]] flat_design.tcl]

set margin $::env(CHECK_MARGIN)
set paths $::env(CHECK_PATHS)
file delete $paths

# register to register, both levels
# Paths from and to the top's ports are shown but not judged here. Their
# budgets count from the mean clock arrival at the top's registers, and a flat
# session averages over the partitions' registers too.
set starts [all_registers -clock_pins]
set ends [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach {check delay} {setup max hold min} {
  result "$check worst with ports" [format %.3f [expr {[sta::worst_slack_cmd $delay] * 1e9}]] "info" 1
  report_checks -path_delay $delay -fields {slew capacitance} -digits 3 >> $paths
  set found [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    result "$check worst" "none" ">= $margin" 0
    continue
  }
  set slack [expr {[[lindex $found 0] slack] * 1e9}]
  result "$check worst" [format %.3f $slack] ">= $margin" [expr {$slack >= $margin}]
  report_checks -from $starts -to $ends -path_delay $delay -group_path_count 1 -sort_by_slack \
    -fields {slew capacitance} -digits 3 >> $paths
}

# paths across each partition's edge, the clock pin aside
# Hierarchical pins carry no slack, so each side is judged at the first leaf
# pins past the edge: the loads inside for an input, the loads outside for an
# output. Every path through those pins crosses the edge.
foreach partition $partitions {
  set sides [dict create into {} out_of {}]
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    if {$name eq "$partition/core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet $name]
      set side into
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set side out_of
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        dict lappend sides $side $load
      }
    }
  }
  dict for {side loads} $sides {
    result "$side $partition pins" [llength $loads] "> 0" [expr {[llength $loads] > 0}]
    foreach {check delay property} {setup max slack_max hold min slack_min} {
      set worst ""
      foreach load $loads {
        set slack [get_property $load $property]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack $load]
        }
      }
      if {$worst eq ""} {
        result "$check $side $partition" "none" ">= $margin" 0
        continue
      }
      lassign $worst slack load
      result "$check $side $partition" [format %.3f $slack] ">= $margin" [expr {$slack >= $margin}]
      report_checks -through $load -path_delay $delay -fields {slew capacitance} -digits 3 >> $paths
    }
  }
}
