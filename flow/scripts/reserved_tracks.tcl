# keep every fourth Metal5 track empty for the chip's own routes
#
# The reserved tracks lie at y = k * 1.68 um from the die origin at both
# levels. Partition origins sit on that period and the partition height is
# a multiple of 15.12 um, so the mirrored south row lands on the same tracks.
# The blockages go in after the grid, whose Metal5 straps are built to miss
# them; any supply shape that still touches a reserved track stops the run.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer Metal5]
set dbu [$block getDbUnitsPerMicron]
set period [expr {round(1.68 * $dbu)}]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]

set count 0
for {set y 0} {$y <= [$die yMax]} {incr y $period} {
  set low [expr {max($y - $half_width, [$die yMin])}]
  set high [expr {min($y + $half_width, [$die yMax])}]
  odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
  incr count
}

# supply shapes on Metal5, via pads included
set crossing 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set names {}
        foreach shape [$via getBoxes] {
          if { [$shape getTechLayer] != "NULL" } {
            lappend names [[$shape getTechLayer] getName]
          }
        }
        if { [lsearch -exact $names Metal5] < 0 } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] != "Metal5" } {
        continue
      }
      set k [expr {int(ceil(double([$box yMin] - $half_width) / $period))}]
      if { $k * $period - $half_width < [$box yMax] } {
        incr crossing
        if { $crossing <= 5 } {
          puts "reserved tracks: [$net getName] shape from ([$box xMin] [$box yMin]) to ([$box xMax] [$box yMax]) on a reserved track"
        }
      }
    }
  }
}
puts "reserved tracks: $count Metal5 blockages at a [expr {double($period) / $dbu}] um period, $crossing supply shapes on them"
if { $crossing > 0 } {
  utl::error FLW 921 "reserved tracks: $crossing supply shapes lie on reserved Metal5 tracks"
}
