# pin ranges of each level from the floorplan
#
# The partition's pins all lie on its hub edge, at the end beside the arm,
# with core_clk and core_rst_n nearest the arm so that the four copies' clock
# pins stand around the branch point. The top keeps the sample bus at the
# arm's west mouth, scan at the hub's south end and everything else at the
# arm's east mouth, where the pins take every free Metal3 and Metal5 track.

source $::env(FLOORPLAN_TCL)

set pins [dict get $::floorplan pins]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]

proc port_names { patterns exclude } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if { [lsearch -exact $exclude $name] < 0 && [lsearch -exact $names $name] < 0 } {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

if { [dict get $::floorplan level] == "point" } {
  place_pin -pin_name core_clk -layer Metal3 -location [list $die_x [dict get $pins clock]] -force_to_die_boundary
  place_pin -pin_name core_rst_n -layer Metal3 -location [list $die_x [dict get $pins reset]] -force_to_die_boundary
  set rest [port_names * {core_clk core_rst_n}]
  lassign [dict get $pins range] low high
  set_io_pin_constraint -pin_names $rest -region right:$low-$high
  puts "pins: [llength $rest] on the right edge from $low to $high um"
  return
}

# sample bus and scan through the pin placer
set west [port_names [dict get $pins west_groups] {}]
set south [port_names [dict get $pins south_groups] $west]
lassign [dict get $pins west] low high
set_io_pin_constraint -pin_names $west -region left:$low-$high
lassign [dict get $pins south] low high
set_io_pin_constraint -pin_names $south -region bottom:$low-$high

# east mouth, one pin a free track
#
# Metal5 loses every fourth track to the chip and the tracks under the
# grid's Metal5 straps, whose centres lie 7.56 um and then every 15.12 um up
# the die, 0.96 um wide.
set east [port_names * [concat $west $south]]
set track 0.42
set reserved 1.68
lassign [dict get $pins east] low high
set slots {}
for {set k [expr {int(ceil($low / $track - 1e-6))}]} {$k * $track <= $high + 1e-6} {incr k} {
  set y [expr {$k * $track}]
  lappend slots [list $y Metal3]
  if { $k % 4 == 0 } {
    continue
  }
  set strap [expr {fmod($y - 7.56 + 1000 * 15.12, 15.12)}]
  if { $strap < 0.9 || $strap > 15.12 - 0.9 } {
    continue
  }
  lappend slots [list $y Metal5]
}
if { [llength $east] > [llength $slots] } {
  utl::error FLW 941 "pins: [llength $east] east pins for [llength $slots] free tracks at the arm's mouth"
}

# ports in name order take the slots from south to north, so that each bus
# stays together and its two layers interleave
set slots [lsort -real -index 0 $slots]
set step [expr {double([llength $slots]) / [llength $east]}]
set index 0
foreach name $east {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  place_pin -pin_name $name -layer $layer -location [list $die_x $y] -pin_size {0.72 0.2} -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] west, [llength $south] south, [llength $east] east on [llength $slots] free tracks"
