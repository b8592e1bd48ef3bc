# place the SRAMs, and at the top the partitions, where the floorplan put them
#
# Instances are found by master, sorted by name and given the places of
# their role in order. Each SRAM gets a halo that is wider on its pin side,
# written as the instance's halo and as a placement blockage, clipped to the
# core.

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu { value } {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc instances_of { block master } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc place_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# partitions
if { [dict exists $::floorplan instances] } {
  set partitions [instances_of $block [dict get $::floorplan partition]]
  if { [llength $partitions] != [dict size [dict get $::floorplan instances]] } {
    utl::error FLW 911 "macro place: found [llength $partitions] partitions, the floorplan has [dict size [dict get $::floorplan instances]]"
  }
  foreach inst $partitions {
    lassign [dict get $::floorplan instances [$inst getName]] x y orient
    place_at $inst $x $y $orient
  }
}

# srams
# the pins lie on the LEF's south edge, which each orientation turns
set pin_side [dict create R0 S MY S MX N R180 N R90 E MXR90 E R270 W MYR90 W]
set halo_pin [to_dbu [dict get $::floorplan halo_pin]]
set halo_side [to_dbu [dict get $::floorplan halo_side]]
dict for {role spec} [dict get $::floorplan macros] {
  set insts [instances_of $block [dict get $spec master]]
  set places [dict get $spec places]
  if { [llength $insts] != [llength $places] } {
    utl::error FLW 912 "macro place: found [llength $insts] of [dict get $spec master] for $role, the floorplan has [llength $places]"
  }
  foreach inst $insts place $places {
    lassign $place x y orient
    place_at $inst $x $y $orient

    set halo [dict create W $halo_side S $halo_side E $halo_side N $halo_side]
    dict set halo [dict get $pin_side $orient] $halo_pin
    odb::dbBox_create $inst [dict get $halo W] [dict get $halo S] [dict get $halo E] [dict get $halo N]

    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - [dict get $halo W], [$core xMin])}]
    set y1 [expr {max([$box yMin] - [dict get $halo S], [$core yMin])}]
    set x2 [expr {min([$box xMax] + [dict get $halo E], [$core xMax])}]
    set y2 [expr {min([$box yMax] + [dict get $halo N], [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts "macro place: [$inst getName] ($role) at $x $y $orient"
  }
}
