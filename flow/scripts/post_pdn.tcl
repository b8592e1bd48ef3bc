source $::env(FLOORPLAN_TCL)

if { [dict get $::floorplan level] == "top" } {
  source $::env(FLOW_SCRIPTS)/partition_straps.tcl
}
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl

# a supply net in more than one piece stops the run here
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every supply stripe of a turned SRAM must reach its strap through a via
set block [ord::get_db_block]
set missing 0
foreach band $::turned_bands {
  lassign $band inst_name net_name low high centre
  set box [[$block findInst $inst_name] getBBox]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      set layers {}
      foreach cut [$via getBoxes] {
        if { [$cut getTechLayer] != "NULL" } {
          lappend layers [[$cut getTechLayer] getName]
        }
      }
      if { "Metal4" ni $layers || "Metal5" ni $layers } {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if { $y > $low && $y < $high && $x > [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
    if { $found } {
      break
    }
  }
  if { !$found } {
    puts "pdn: $net_name stripe of $inst_name at [expr {$low / double([$block getDbUnitsPerMicron])}] um has no via to its strap"
    incr missing
  }
}
if { $missing > 0 } {
  utl::error FLW 953 "pdn: $missing supply stripes of turned SRAMs have no via"
}
puts "pdn: [llength $::turned_bands] stripes of turned SRAMs each joined to a Metal5 strap"
