# padding by master
#
# One site is kept free on each side of every cell with five or more signal
# pins and of every cell with a setup check (flops, latches and clock
# gates). The masters come from the loaded libraries, so no list of names
# needs keeping.

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] != "CORE" } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
        incr signals
      }
    }
    set sequential 0
    set cell [sta::find_liberty_cell [$master getName]]
    if { $cell != "" && $cell != "NULL" } {
      foreach arcs [$cell timing_arc_sets] {
        if { [$arcs role] == "setup" } {
          set sequential 1
          break
        }
      }
    }
    if { $signals >= 5 || $sequential } {
      lappend padded [$master getName]
    }
  }
}

set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site each side of [llength $padded] masters"
