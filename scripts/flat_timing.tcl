source [file join [file dirname [info script]] flat_design.tcl]

set margin $::env(CHECK_MARGIN)
set paths $::env(CHECK_PATHS)
file delete $paths

proc judge {name delay margin paths args} {
  set found [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    result $name "none" ">= $margin" 0
    return
  }
  set slack [expr {[[lindex $found 0] slack] * 1e9}]
  result $name [format %.3f $slack] ">= $margin" [expr {$slack >= $margin}]
  report_checks {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack \
    -fields {slew capacitance} -digits 3 >> $paths
}

# register to register, from the inputs, to the outputs, and every path
set starts [all_registers -clock_pins]
set ends [concat [all_registers -data_pins] [all_registers -async_pins]]
foreach {check delay} {setup max hold min} {
  judge "$check register to register" $delay $margin $paths -from $starts -to $ends
  judge "$check from inputs" $delay $margin $paths -from [all_inputs -no_clocks]
  judge "$check to outputs" $delay $margin $paths -to [all_outputs]
  set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  result "$check every path" [format %.3f $slack] ">= $margin" [expr {$slack >= $margin}]
  report_checks -path_delay $delay -fields {slew capacitance} -digits 3 >> $paths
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
