# clock cells off the Metal4 straps
#
# A trunk pin under a Metal4 supply strap has no room for its via to Metal4,
# and the router then runs a Metal3 jog of a few microns out from under the
# strap. Each such cell is moved off the strap by the fewest whole sites that
# clear all of its trunk pins and land it in free sites of its own row, on
# the row's site grid, off the placement blockages and a site away from any
# other cell. It is firm while the cells are legalized,
# since legalization otherwise tends to put it back. A cell with no such room
# nearby is moved off the strap all the same and left to legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
set ::trunk_site $site
set clearance [expr {round(0.48 * $dbu)}]

set ::metal4_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "Metal4" || [$box getDY] <= [$box getDX] } {
        continue
      }
      lappend ::metal4_straps [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
    }
  }
}

# A wide pin, such as the output of an sg13g2_inv_16, spans more than the
# gap between two straps, so it counts as under a strap only when less than a
# site of it is left clear.
proc under_strap { boxes shift } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set covered 0
    foreach strap $::metal4_straps {
      lassign $strap sx1 sy1 sx2 sy2
      if { $x1 + $shift < $sx2 && $x2 + $shift > $sx1 && $y1 < $sy2 && $y2 > $sy1 } {
        incr covered [expr {min($x2 + $shift, $sx2) - max($x1 + $shift, $sx1)}]
      }
    }
    if { $covered > 0 && $x2 - $x1 - $covered < $::trunk_site } {
      return 1
    }
  }
  return 0
}

set pins [dict create]
foreach name $::clock_trunks {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] != "CORE" || [$inst isFixed] } {
      continue
    }
    set box [$iterm getBBox]
    dict lappend pins [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cells and rows by the y of their lower edge
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set ::blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# with TRUNK_ACCESS_DISPLACE, a cell with no free site may also land on
# ordinary cells, which legalization then moves aside; only fixed, firm and
# spare cells and blockages keep it out
proc clear_at { inst shift } {
  set site $::trunk_site
  set box [$inst getBBox]
  if { ![dict exists $::rows [$box yMin]] || ![dict exists $::occupied [$box yMin]] } {
    return 0
  }
  set x1 [expr {[$box xMin] + $shift}]
  set x2 [expr {[$box xMax] + $shift}]
  set inside 0
  foreach row [dict get $::rows [$box yMin]] {
    lassign $row row_x1 row_x2
    if { $x1 >= $row_x1 && $x2 <= $row_x2 && ($x1 - $row_x1) % $site == 0 } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  foreach blockage $::blockages {
    lassign $blockage bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && [$box yMin] < $by2 && [$box yMax] > $by1 } {
      return 0
    }
  }
  foreach other [dict get $::occupied [$box yMin]] {
    lassign $other other_x1 other_x2 other_name
    if { $other_name == [$inst getName] || $x1 - 2 * $site >= $other_x2 || $x2 + 2 * $site <= $other_x1 } {
      continue
    }
    set other_inst [[ord::get_db_block] findInst $other_name]
    if { [string match spare_* $other_name] || [$other_inst isFixed] || [$other_inst getPlacementStatus] == "FIRM" } {
      return 0
    }
  }
  return 1
}

proc free_at { inst shift } {
  set site $::trunk_site
  set box [$inst getBBox]
  if { ![dict exists $::rows [$box yMin]] || ![dict exists $::occupied [$box yMin]] } {
    return 0
  }
  set x1 [expr {[$box xMin] + $shift}]
  set x2 [expr {[$box xMax] + $shift}]
  set inside 0
  foreach row [dict get $::rows [$box yMin]] {
    lassign $row row_x1 row_x2
    if { $x1 >= $row_x1 && $x2 <= $row_x2 && ($x1 - $row_x1) % $site == 0 } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  foreach blockage $::blockages {
    lassign $blockage bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && [$box yMin] < $by2 && [$box yMax] > $by1 } {
      return 0
    }
  }
  # spares are fixed and may be padded, so legalization can't open the gap later
  foreach other [dict get $::occupied [$box yMin]] {
    lassign $other other_x1 other_x2 other_name
    set gap [expr {[string match spare_* $other_name] ? 2 * $site : $site}]
    if { $other_name != [$inst getName] && $x1 - $gap < $other_x2 && $x2 + $gap > $other_x1 } {
      return 0
    }
  }
  return 1
}

# a moved cell is firm and takes its new sites in its row
proc firm_at { inst shift } {
  set name [$inst getName]
  set y_row [[$inst getBBox] yMin]
  set kept {}
  foreach other [dict get $::occupied $y_row] {
    if { [lindex $other 2] != $name } {
      lappend kept $other
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
  lappend ::firm $inst
  set box [$inst getBBox]
  lappend kept [list [$box xMin] [$box xMax] $name]
  dict set ::occupied $y_row $kept
}

# sites tried on either side, 12 unless TRUNK_ACCESS_SITES says more
set reach [expr {[info exists ::env(TRUNK_ACCESS_SITES)] ? $::env(TRUNK_ACCESS_SITES) : 12}]
set search {}
for {set step 1} {$step <= $reach} {incr step} {
  lappend search $step [expr {-$step}]
}
set moved 0
set displaced 0
set stuck 0
set ::firm {}
dict for {name boxes} $pins {
  if { ![under_strap $boxes 0] } {
    continue
  }
  set inst [$block findInst $name]
  set done 0
  foreach steps $search {
    set shift [expr {$steps * $site}]
    if { [under_strap $boxes $shift] || ![free_at $inst $shift] } {
      continue
    }
    firm_at $inst $shift
    incr moved
    set done 1
    break
  }
  if { $done } {
    continue
  }
  if { [info exists ::env(TRUNK_ACCESS_DISPLACE)] && $::env(TRUNK_ACCESS_DISPLACE) == 1 } {
    foreach steps $search {
      set shift [expr {$steps * $site}]
      if { [under_strap $boxes $shift] || ![clear_at $inst $shift] } {
        continue
      }
      firm_at $inst $shift
      incr displaced
      set done 1
      break
    }
  }
  if { $done } {
    continue
  }
  foreach steps {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    if { ![under_strap $boxes [expr {$steps * $site}]] } {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $steps * $site}] $y
      incr stuck
      break
    }
  }
}
puts "trunk access: $moved clock cells moved off the Metal4 straps into free sites, $displaced onto ordinary cells, $stuck left to legalization"
