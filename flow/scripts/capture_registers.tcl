# capture registers at the SRAM pins
#
# The SRAMs' read data arrives 5 to 7 ns after the clock at the slow corner,
# so every register that takes an SRAM output into its D pin is moved after
# global placement just beyond the pin-side halo, beside its own pin.
# Buffers that the timing-driven placement put on those nets would then run
# the wire out and back, so they are taken out first. Detailed placement
# legalizes the rows.

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_pin [expr {round([dict get $::floorplan halo_pin] * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc is_repeater { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# a buffer whose loads are all flop inputs or buffers is joined into its input net
proc collapse { net } {
  global block
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isOutputSignal] || ![is_repeater $inst] } {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set plain 1
      foreach far [$output getITerms] {
        set far_inst [$far getInst]
        if { $far_inst == $inst } {
          continue
        }
        if { !([[$far getMTerm] getName] == "D" && [$far_inst findITerm CLK] != "NULL") && ![is_repeater $far_inst] } {
          set plain 0
        }
      }
      if { !$plain || [llength [$output getBTerms]] > 0 } {
        continue
      }
      set moving {}
      foreach far [$output getITerms] {
        if { [$far getInst] != $inst } {
          lappend moving $far
        }
      }
      odb::dbInst_destroy $inst
      foreach far $moving {
        $far disconnect
        $far connect $net
      }
      odb::dbNet_destroy $output
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}

set moved 0
set removed 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    incr removed [collapse $net]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if { [[$load getMTerm] getName] != "D" || [$flop findITerm CLK] == "NULL" } {
        continue
      }
      set width [[$flop getMaster] getWidth]

      # the pin's edge decides where the column or row of registers goes
      if { $pin_y - [$box yMin] < $halo_pin } {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$box yMin] - $halo_pin - $row_height}]
      } elseif { [$box yMax] - $pin_y < $halo_pin } {
        set x [expr {$pin_x - $width / 2}]
        set y [expr {[$box yMax] + $halo_pin}]
      } elseif { [$box xMax] - $pin_x < $halo_pin } {
        set x [expr {[$box xMax] + $halo_pin}]
        set y [expr {$pin_y - $row_height / 2}]
      } else {
        set x [expr {[$box xMin] - $halo_pin - $width}]
        set y [expr {$pin_y - $row_height / 2}]
      }
      $flop setLocation $x $y
      incr moved
    }
  }
}
puts "capture registers: $moved moved to their SRAM pins, $removed buffers taken off their nets"
