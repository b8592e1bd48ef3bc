# stitch the scan chains by location after the first global placement
#
# Flops are split by clock and each clock gets its share of the chains.
# Within a clock the flops are cut into chains of equal count, either as
# vertical strips, each a serpentine over bands of two rows, or along a
# Hilbert curve over the die, which keeps each chain on a compact patch
# whatever the shape of the free area (SCAN_ORDER = hilbert). No chain may end on the first stage of
# a synchronizer, so the last flop that is not one is moved to the end of
# the chain.

set block [ord::get_db_block]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "strips"}]
set band [expr {round(2 * 3.78 * [$block getDbUnitsPerMicron])}]
set end_exclude [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : {*stage\[0\]*}}]

proc clock_of { inst } {
  set pin [get_pins -quiet [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    return "none"
  }
  return [get_name [lindex $clocks 0]]
}

proc hilbert_index { x y } {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if { !$ry } {
      if { $rx } {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc hilbert_order { insts die } {
  set scale [expr {max([$die dx], [$die dy]) / 1023.0}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$die xMin]) / $scale)}]
    set row [expr {int(($y - [$die yMin]) / $scale)}]
    lappend keyed [list [hilbert_index $column $row] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# vertical strips of equal count, each a serpentine over bands of two rows
proc strip_order { insts count band } {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set size [llength $by_x]
  set ordered {}
  for {set i 0} {$i < $count} {incr i} {
    set strip {}
    foreach item [lrange $by_x [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]] {
      lappend strip [lindex $item 1]
    }
    set ordered [concat $ordered [serpentine $strip $band]]
  }
  return $ordered
}

# patterns are split on spaces, not read as a list, which would take the
# backslashes of \[ away and leave a bracket expression
proc excluded_end { inst patterns } {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern [split $patterns] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] == "NULL" || [$inst findITerm SCD] == "NULL" || [string match spare_* [$inst getName]] } {
    continue
  }
  dict lappend domains [clock_of $inst] $inst
}
set total 0
dict for {clock insts} $domains {
  incr total [llength $insts]
}
if { $total == 0 } {
  utl::error FLW 902 "scan stitch: no scan flops"
}

# chains per clock: one each, then each further chain to the clock whose
# chains are longest, which keeps the longest chain as short as it can be
set shares [dict create]
dict for {clock insts} $domains {
  dict set shares $clock 1
}
set given [dict size $domains]
if { $given > $chains } {
  utl::error FLW 903 "scan stitch: [dict size $domains] clocks need more than $chains chains"
}
while { $given < $chains } {
  set best ""
  set best_load 0
  dict for {clock insts} $domains {
    set load [expr {[llength $insts] / double([dict get $shares $clock])}]
    if { $load > $best_load } {
      set best $clock
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}

# cut each clock's curve into chains, clock by clock in the order the
# constraints create them, which the shift constraints rely on
set clock_order {}
foreach clock [all_clocks] {
  if { [dict exists $domains [get_name $clock]] } {
    lappend clock_order [get_name $clock]
  }
}
dict for {clock insts} $domains {
  if { [lsearch -exact $clock_order $clock] < 0 } {
    lappend clock_order $clock
  }
}
set chain_lists {}
foreach clock $clock_order {
  set count [dict get $shares $clock]
  if { $order == "hilbert" } {
    set curve [hilbert_order [dict get $domains $clock] [$block getDieArea]]
  } else {
    set curve [strip_order [dict get $domains $clock] $count $band]
  }
  set size [llength $curve]
  for {set i 0} {$i < $count} {incr i} {
    set ordered [lrange $curve [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
    set index [expr {[llength $ordered] - 1}]
    while { $index > 0 && [excluded_end [lindex $ordered $index] $end_exclude] } {
      incr index -1
    }
    if { $index < [llength $ordered] - 1 } {
      set tail [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $tail
    }
    lappend chain_lists [list $clock $ordered]
  }
}

# connect scan_in, the flops and scan_out of each chain
set report {}
set number 0
foreach entry $chain_lists {
  lassign $entry clock ordered
  set input [$block findBTerm "scan_in\[$number\]"]
  set output [$block findBTerm "scan_out\[$number\]"]
  if { $input == "NULL" || $output == "NULL" } {
    utl::error FLW 904 "scan stitch: scan_in\[$number\] or scan_out\[$number\] is missing"
  }
  set previous [$input getNet]
  foreach inst $ordered {
    set scd [$inst findITerm SCD]
    if { [$scd getNet] != "NULL" } {
      $scd disconnect
    }
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $previous
    }
  }

  # scan_out drops its tie and takes the last flop's output
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  lappend report "chain $number clock $clock flops [llength $ordered] last [[lindex $ordered end] getName]"
  incr number
}
foreach line $report {
  puts "scan stitch: $line"
}
