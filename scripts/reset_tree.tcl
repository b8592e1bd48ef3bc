source [file join [file dirname [info script]] flat_design.tcl]

set margin $::env(CHECK_MARGIN)
set max_fanout $::env(CHECK_FANOUT)
set max_slew $::env(CHECK_SLEW)
set ::widest 0
set ::slowest 0

set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc is_buffer { cell } {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc output_pin { cell } {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# leaf loads of a net through buffers: {pin depth} for each, with the
# largest fanout and slew on the way in ::widest and ::slowest
proc loads { net depth } {
  set found {}
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ::widest [expr {max($::widest, [llength $pins])}]
  foreach pin $pins {
    if { [get_property $pin is_hierarchical] } {
      lappend found [list $pin $depth]
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] } {
      set ::slowest [expr {max($::slowest, $slew)}]
    }
    set cell [get_cells -of_objects $pin]
    if { [is_buffer $cell] } {
      lappend found {*}[loads [get_nets -of_objects [output_pin $cell]] [expr {$depth + 1}]]
    } else {
      lappend found [list $pin $depth]
    }
  }
  return $found
}

# a synchronizer's root is its output mux, reached through buffers from a stage
proc synchronizer_root { name } {
  set muxes {}
  foreach cell [get_cells -quiet $name.*] {
    if { ![dict exists $::registers [get_full_name $cell]] } {
      continue
    }
    foreach load [loads [get_nets -of_objects [output_pin $cell]] 0] {
      set pin [lindex $load 0]
      if { [get_property $pin is_hierarchical] } {
        continue
      }
      set load_cell [get_cells -of_objects $pin]
      if { ![dict exists $::registers [get_full_name $load_cell]] && [get_property $pin lib_pin_name] in {A0 A1} } {
        lappend muxes [output_pin $load_cell]
      }
    }
  }
  return [lsort -unique $muxes]
}

proc measure { tree net } {
  global async_pins margin max_fanout max_slew
  set ::widest 0
  set ::slowest 0
  set found [loads $net 0]
  set resets {}
  set partitions 0
  set others 0
  set depth 0
  foreach load $found {
    lassign $load pin level
    set depth [expr {max($depth, $level)}]
    if { [get_property $pin is_hierarchical] } {
      incr partitions
    } elseif { [dict exists $async_pins [get_full_name $pin]] } {
      lappend resets $pin
    } else {
      incr others
    }
  }
  result "$tree reset pins" [llength $resets] "> 0" [expr {[llength $resets] > 0}]
  result "$tree partition pins" $partitions "info" 1
  result "$tree other loads" $others "info" 1
  result "$tree depth" $depth "info" 1
  result "$tree largest fanout" $::widest "<= $max_fanout" [expr {$::widest <= $max_fanout}]
  result "$tree worst slew" [format %.3f $::slowest] "<= $max_slew" [expr {$::slowest <= $max_slew}]
  if { ![llength $resets] } {
    return
  }

  set recovery ""
  set removal ""
  set arrivals {}
  foreach pin $resets {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] || ![string is double -strict $arrival] } {
      puts "unconstrained: [get_full_name $pin]"
      continue
    }
    if { $recovery eq "" || $late < [lindex $recovery 0] } {
      set recovery [list $late [get_full_name $pin]]
    }
    if { $removal eq "" || $early < [lindex $removal 0] } {
      set removal [list $early [get_full_name $pin]]
    }
    lappend arrivals $arrival
  }
  if { $recovery eq "" } {
    result "$tree timed reset pins" 0 "> 0" 0
    return
  }
  result "$tree timed reset pins" [llength $arrivals] "[llength $resets]" [expr {[llength $arrivals] == [llength $resets]}]
  lassign $recovery slack pin
  result "$tree recovery" [format %.3f $slack] ">= $margin" [expr {$slack >= $margin}]
  puts "worst recovery $tree $pin"
  lassign $removal slack pin
  result "$tree removal" [format %.3f $slack] ">= $margin" [expr {$slack >= $margin}]
  puts "worst removal $tree $pin"
  set arrivals [lsort -real $arrivals]
  result "$tree arrival earliest" [format %.3f [lindex $arrivals 0]] "info" 1
  result "$tree arrival spread" [format %.3f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] "info" 1
}

# the top's synchronized resets
foreach name $::env(CHECK_SYNCHRONIZERS) {
  set roots [synchronizer_root $name]
  result "$name output muxes" [llength $roots] "1" [expr {[llength $roots] == 1}]
  if { [llength $roots] == 1 } {
    measure $name [get_nets -of_objects $roots]
  }
}

# each copy's core reset, from its own pin
foreach partition $partitions {
  set net [get_nets -quiet $partition/core_rst_n]
  result "$partition/core_rst_n found" [llength $net] "1" [expr {[llength $net] == 1}]
  if { [llength $net] == 1 } {
    measure $partition/core_rst_n $net
  }
}
