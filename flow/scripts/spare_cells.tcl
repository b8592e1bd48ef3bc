# spare cells, placed before global placement
#
# Clusters of spare gates and one spare scan flop stand on a grid of
# SPARE_PITCH over the regions of SPARE_AREA (fractions of the core: x1 y1
# x2 y2 ..., the whole core by default), and on a grid of half that pitch
# inside the regions of SPARE_DENSE, where grid points of both fall
# within half a fine step of each other only once. Each
# cluster fills two neighbouring rows near its grid point. Every input is
# tied low by a tie cell of the cluster, at most SPARE_TIE_FANOUT inputs a
# tie, and every output is left open. Spares are fixed in place and held
# from every repair, resize and removal; the scan stitch leaves them out.

source $::env(FLOW_SCRIPTS)/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# cluster mix, one list a row
set spare_rows {
  {sg13g2_sdfrbpq_1 sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_tielo sg13g2_tielo}
  {sg13g2_mux2_1 sg13g2_a22oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_nand2_1
   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_tielo sg13g2_tielo sg13g2_tielo}
}

# padded masters keep one free site on each side, as padding.tcl sets them
proc spare_padded { master } {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
      incr signals
    }
  }
  return [expr {$signals >= 5 || [string match *dfr* [$master getName]]}]
}

proc spare_width { names site } {
  set width 0
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    incr width [$master getWidth]
    if { [spare_padded $master] } {
      incr width [expr {2 * $site}]
    }
  }
  return $width
}

# free spans of a row, between blockages and placed instances
proc spare_free_spans { block row } {
  set box [$row getBBox]
  set taken {}
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if { [$b xMax] > [$box xMin] && [$b xMin] < [$box xMax] && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax] } {
      lappend taken [list [$b xMin] [$b xMax]]
    }
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set b [$inst getBBox]
    if { [$b xMax] > [$box xMin] && [$b xMin] < [$box xMax] && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax] } {
      set pad [expr {[spare_padded [$inst getMaster]] ? [$row getSpacing] : 0}]
      lappend taken [list [expr {[$b xMin] - $pad}] [expr {[$b xMax] + $pad}]]
    }
  }
  set spans {}
  set start [$box xMin]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval x1 x2
    if { $x1 > $start } {
      lappend spans [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if { $start < [$box xMax] } {
    lappend spans [list $start [$box xMax]]
  }
  return $spans
}

# place one row of a cluster in the free span nearest to x, on the site grid,
# if that lies within reach
proc spare_place_row { block row names x reach prefix } {
  set site [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set width [spare_width $names $site]
  set best ""
  set best_distance 0
  foreach span [spare_free_spans $block $row] {
    lassign $span x1 x2
    set x1 [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
    if { $x2 - $x1 < $width } {
      continue
    }
    set start [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
    set start [expr {$origin + (($start - $origin) / $site) * $site}]
    if { $start < $x1 } {
      incr start $site
    }
    set distance [expr {abs($start + $width / 2 - $x)}]
    if { $best == "" || $distance < $best_distance } {
      set best $start
      set best_distance $distance
    }
  }
  if { $best == "" || $best_distance > $reach } {
    return {}
  }
  set insts {}
  set cursor $best
  set y [lindex [$row getOrigin] 1]
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    set pad [expr {[spare_padded $master] ? $site : 0}]
    incr cursor $pad
    set kind [expr {$name == "sg13g2_tielo" ? "tie" : [string range $name 7 end]}]
    set count [llength [lsearch -all -glob $insts "${prefix}_${kind}_*"]]
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$count"]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    lappend insts [$inst getName]
    incr cursor [expr {[$master getWidth] + $pad}]
  }
  return $insts
}

# tie every input of a cluster row to its own tie cells
proc spare_tie { block names } {
  set ties {}
  set inputs {}
  foreach name $names {
    set inst [$block findInst $name]
    if { [[$inst getMaster] getName] == "sg13g2_tielo" } {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
  }
  if { [llength $inputs] > [llength $ties] * $::env(SPARE_TIE_FANOUT) } {
    utl::error FLW 931 "spare cells: [llength $inputs] inputs for [llength $ties] tie cells"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $index [expr {$index + $::env(SPARE_TIE_FANOUT) - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index $::env(SPARE_TIE_FANOUT)
  }
  foreach name $names {
    [$block findInst $name] setDoNotTouch 1
  }
}

# grid points, coarse over the core and fine inside the dense regions
proc spare_grid { core regions step points } {
  foreach {fx1 fy1 fx2 fy2} $regions {
    set x1 [expr {round([$core xMin] + $fx1 * [$core dx])}]
    set y1 [expr {round([$core yMin] + $fy1 * [$core dy])}]
    set x2 [expr {round([$core xMin] + $fx2 * [$core dx])}]
    set y2 [expr {round([$core yMin] + $fy2 * [$core dy])}]
    set columns [expr {max(1, round(double($x2 - $x1) / $step))}]
    set lines [expr {max(1, round(double($y2 - $y1) / $step))}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$x1 + round(($i + 0.5) * ($x2 - $x1) / $columns)}]
        set y [expr {$y1 + round(($j + 0.5) * ($y2 - $y1) / $lines)}]
        set near 0
        foreach point $points {
          if { abs([lindex $point 0] - $x) < $step / 2 && abs([lindex $point 1] - $y) < $step / 2 } {
            set near 1
            break
          }
        }
        if { !$near } {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

set regions [expr {[info exists ::env(SPARE_AREA)] ? $::env(SPARE_AREA) : {0 0 1 1}}]
set dense [expr {[info exists ::env(SPARE_DENSE)] ? $::env(SPARE_DENSE) : {}}]
set points [spare_grid $core $regions $pitch {}]
set points [spare_grid $core $dense [expr {$pitch / 2}] $points]

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]

# clusters: the nearest pair of neighbouring rows within a quarter pitch that fits both halves
set reach [expr {$pitch / 4}]
set clusters 0
set skipped 0
foreach point $points {
  lassign $point x y
  set placed 0
  foreach pair [lsort -real -index 0 [lmap item $rows { list [expr {abs([lindex $item 0] - $y)}] [lindex $item 1] }]] {
    lassign $pair distance lower
    if { $distance > $reach } {
      break
    }
    set lower_box [$lower getBBox]
    set prefix [format "spare_c%02d" $clusters]
    foreach item $rows {
      lassign $item row_y upper
      set upper_box [$upper getBBox]
      if { $row_y != [$lower_box yMax] || [$upper_box xMax] <= [$lower_box xMin] || [$upper_box xMin] >= [$lower_box xMax] } {
        continue
      }
      set first [spare_place_row $block $lower [lindex $spare_rows 0] $x $reach "${prefix}a"]
      if { $first == {} } {
        break
      }
      set second [spare_place_row $block $upper [lindex $spare_rows 1] $x $reach "${prefix}b"]
      if { $second == {} } {
        foreach name $first {
          odb::dbInst_destroy [$block findInst $name]
        }
        continue
      }
      spare_tie $block $first
      spare_tie $block $second
      incr clusters
      set placed 1
      break
    }
    if { $placed } {
      break
    }
  }
  if { !$placed } {
    incr skipped
  }
}
global_connect

# count by master
set counts [dict create]
set area 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts "spare cells: $clusters clusters, [llength $points] grid points, $skipped without room"
dict for {name count} $counts {
  puts [format "spare cells: %-20s %4d" $name $count]
}
puts [format "spare cells: %.1f um2" $area]
