source [file join [file dirname [info script]] flat_design.tcl]

# every flop and SRAM clock pin that core_clk reaches, clock gates aside
set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
set arrivals {}
set macros 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "no arrival: [get_full_name $pin]"
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macros
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
result "sinks with an arrival" $count "[llength $sinks]" [expr {$count > 0 && $count == [llength $sinks]}]
result "SRAM clock pins" $macros "19" [expr {$macros == 19}]

# each partition is in the core domain alone, its spare flops aside, which are tied off
foreach partition {u_point0 u_point1 u_point2 u_point3} {
  set pins [lmap pin [all_registers -clock_pins -edge_triggered] {get_full_name $pin}]
  set all [expr {[llength [lsearch -all $pins $partition/*]] - [llength [lsearch -all $pins $partition/spare_*]]}]
  set reached [llength [lsearch -all [lmap item $arrivals {lindex $item 1}] $partition/*]]
  result "$partition sinks" $reached "$all" [expr {$reached > 0 && $reached == $all}]
}

set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set limit $::env(CHECK_INSERTION)
result "insertion min" [format %.3f $earliest] "info" 1
result "insertion max" [format %.3f $latest] "<= $limit" [expr {$latest <= $limit}]
set skew [expr {$latest - $earliest}]
result "skew" [format %.3f $skew] "<= $::env(CHECK_SKEW)" [expr {$skew <= $::env(CHECK_SKEW)}]

# the latest late arrival against the earliest early one, with both derates
set early {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_min_rise]
  if {[string is double -strict $arrival]} {
    lappend early $arrival
  }
}
set early [lsort -real $early]
result "skew, late against early" [format %.3f [expr {$latest - [lindex $early 0]}]] "info" 1

# the other clocks, for the integration notes
foreach clock {samp_clk reg_clk} {
  set others {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend others $arrival
    }
  }
  if {[llength $others] == 0} {
    result "$clock sinks" 0 "> 0" 0
    continue
  }
  set others [lsort -real $others]
  result "$clock insertion min" [format %.3f [lindex $others 0]] "info" 1
  result "$clock insertion max" [format %.3f [lindex $others end]] "info" 1
}

foreach item [lrange $arrivals end-4 end] {
  puts [format "latest  %.3f %s" {*}$item]
}
foreach item [lrange $arrivals 0 4] {
  puts [format "earliest %.3f %s" {*}$item]
}
set out [open $::env(CHECK_SINKS) w]
foreach item $arrivals {
  puts $out [format "%.4f %s" {*}$item]
}
close $out
