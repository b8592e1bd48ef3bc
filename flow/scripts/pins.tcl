# pin ranges of each level from the floorplan
#
# The partition's pins all lie on its spine edge between the dump SRAMs,
# with inputs from the west end of the spine on the west half and readout
# and scan on the east half. core_clk is fixed at the middle, so that every
# copy's clock pin faces the branch point, and core_rst_n beside it, which
# halves the longest branch of the reset tree. The top keeps the sample bus
# on its west edge and everything else on its east edge, inside the spine.

source $::env(FLOORPLAN_TCL)

set pins [dict get $::floorplan pins]
set placed {}
set vertical_layer Metal4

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
  return $names
}

if { [dict get $::floorplan level] == "point" } {
  set middle [dict get $pins clock]
  place_pin -pin_name core_clk -layer $vertical_layer -location [list $middle 0] -force_to_die_boundary
  place_pin -pin_name core_rst_n -layer $vertical_layer -location [list [expr {$middle + 4.8}] 0] -force_to_die_boundary
  lappend placed core_clk core_rst_n
  set west_edge bottom
  set east_edge bottom
} else {
  set west_edge left
  set east_edge right
}

set west [port_names [dict get $pins west_groups] $placed]
set taken [concat $placed $west]
set east [port_names [dict get $pins east_groups] $taken]
set taken [concat $taken $east]
set rest [port_names * $taken]
set east [concat $east $rest]

lassign [dict get $pins west] low high
set_io_pin_constraint -pin_names $west -region $west_edge:$low-$high
lassign [dict get $pins east] low high
set_io_pin_constraint -pin_names $east -region $east_edge:$low-$high
puts "pins: [llength $west] on the $west_edge range [dict get $pins west], [llength $east] on the $east_edge range [dict get $pins east]"
