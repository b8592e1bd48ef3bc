# antenna diodes at the partition edges
#
# A long top wire into one of the partition's inputs, or from one of its
# outputs to a gate of the top, can break the antenna rule in the layout while
# the checks pass, since those count the partition's side from its abstract. An sg13g2_antennanp is placed
# beside each partition input pin and beside each gate of the top that a
# partition output drives, and legalized with the other cells.

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set partition [dict get $::floorplan partition]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

proc add_diode { block diode net x y } {
  set name "partition_diode_[incr ::partition_diodes]"
  set inst [odb::dbInst_create $block $diode $name]
  # a held net, such as a reset tree's branch, takes no new pin
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::partition_diodes 0
set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $partition } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" } {
      continue
    }
    # beside the pin, on the partition's edge that it lies on
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
    if { [$pin xMax] >= [$box xMax] } {
      set x [$box xMax]
    } elseif { [$pin xMin] <= [$box xMin] } {
      set x [expr {[$box xMin] - [$diode getWidth]}]
    } elseif { [$pin yMin] <= [$box yMin] } {
      set y [expr {[$box yMin] - $row_height}]
    } else {
      set y [$box yMax]
    }
    if { [$iterm isInputSignal] } {
      add_diode $block $diode $net $x $y
      incr inputs
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { [$load isOutputSignal] || [[$gate getMaster] getType] != "CORE" } {
        continue
      }
      lassign [$gate getLocation] gate_x gate_y
      add_diode $block $diode $net [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
      incr gates
    }
  }
}

global_connect
detailed_placement
check_placement
puts "partition antennas: $inputs diodes at partition inputs, $gates at gates that partitions drive"
