# carry the top's TopMetal1 straps over the partitions
#
# The grid builder stops the top's straps at each partition, whose copies
# sit on the same strap pitch and phase, the mirrored ones included. Each
# partition supply strap is overlaid by a top strap of its net running the
# full height of the die, which joins it to the arm's straps across the gap
# that the builder leaves and makes it a supply pin of the top.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]

set straps [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" || [string match RM_IHPSG13_* [$master getName]] } {
    continue
  }
  set origin_x [[$inst getBBox] xMin]
  set mirrored [expr {[lsearch -exact {MY R180} [$inst getOrient]] >= 0}]
  set width [$master getWidth]
  foreach net_name {VDD VSS} {
    set mterm [$master findMTerm $net_name]
    if { $mterm == "NULL" } {
      utl::error FLW 931 "partition straps: [$master getName] has no $net_name pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != $layer } {
          continue
        }
        if { $mirrored } {
          set x1 [expr {$origin_x + $width - [$box xMax]}]
          set x2 [expr {$origin_x + $width - [$box xMin]}]
        } else {
          set x1 [expr {$origin_x + [$box xMin]}]
          set x2 [expr {$origin_x + [$box xMax]}]
        }
        dict set straps "$net_name $x1 $x2" 1
      }
    }
  }
}

set count 0
foreach key [dict keys $straps] {
  lassign $key net_name x1 x2
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $layer $x1 [$die yMin] $x2 [$die yMax] STRIPE
  set bterm [$block findBTerm $net_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [$die yMin] $x2 [$die yMax]
  $bpin setPlacementStatus FIRM
  incr count
}
puts "partition straps: $count TopMetal1 straps over the partitions"
