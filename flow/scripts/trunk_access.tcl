# clock cells off the Metal4 straps
#
# A trunk pin under a Metal4 supply strap has no room for its via to Metal4,
# and the router then runs a Metal3 jog of a few microns out from under the
# strap. Each such cell is moved off the strap by the fewest whole sites that
# clear all of its trunk pins, and is made firm, so that legalization moves
# its neighbours rather than putting it back.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.48 * $dbu)}]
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

proc under_strap { boxes shift } {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach strap $::metal4_straps {
      lassign $strap sx1 sy1 sx2 sy2
      if { $x1 + $shift < $sx2 && $x2 + $shift > $sx1 && $y1 < $sy2 && $y2 > $sy1 } {
        return 1
      }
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

set moved 0
dict for {name boxes} $pins {
  if { ![under_strap $boxes 0] } {
    continue
  }
  foreach steps {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    if { ![under_strap $boxes [expr {$steps * $site}]] } {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $steps * $site}] $y
      $inst setPlacementStatus FIRM
      incr moved
      break
    }
  }
}
puts "trunk access: $moved clock cells moved off the Metal4 straps"
