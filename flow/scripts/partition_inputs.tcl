# a branch of its own for every partition input on a wide net of the top
#
# The top's core reset reaches the top's own flops and the four partitions
# alike. Buffered for fanout alone, the partition pins end up at the far
# leaves of a tree some 25 buffers deep, and the partition's own reset tree
# then leaves too little of the 8 ns bound. A buffer at the driver takes the
# partition pins onto a net of their own, which the repair then buffers
# along its own route. Clock nets keep their tree.

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set partition [dict get $::floorplan partition]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_name [get_nets -of_objects $source]]
  }
}

set branches 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [lsearch -exact $clock_nets [$net getName]] >= 0 } {
    continue
  }
  set into {}
  set others 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] == $partition } {
      lappend into [get_pins -of_objects [get_nets [$net getName]] -filter "full_name == [$iterm getName]"]
    } else {
      incr others
    }
  }
  if { [llength $into] == 0 || $others < 8 } {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $into \
    -buffer_name partition_branch -net_name partition_branch]
  set_dont_touch $buffer

  # left unplaced for the global placer, so that the grid check does not
  # find it off the rows
  [$block findInst [get_full_name $buffer]] setPlacementStatus NONE
  incr branches
}
puts "partition inputs: $branches shared nets given a branch of their own"
