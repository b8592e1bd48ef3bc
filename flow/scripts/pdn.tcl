# supply grid of both levels
#
# Metal1 rails climb to Metal4 straps and never to Metal5, because three
# rails in four sit on or beside a reserved Metal5 track. Metal4 joins the
# Metal5 straps, which lie only in the middle of the free bands (centre
# 0.84 um above a reserved track, 0.96 um wide), and those join the TopMetal1
# straps that are the block's supply pins. The SRAMs' Metal4 supply pins are
# crossed by the same Metal5 straps. TopMetal2 is left to the chip.

source $::env(FLOORPLAN_TCL)

set core [dict get $::floorplan core]
lassign $core core_x core_y
set pitch [dict get $::floorplan strap_pitch]
set first [dict get $::floorplan strap_offset]

set top_width 2.2
set m4_width 1.2
set m4_pitch $pitch

# The top's channels are narrower than half the strap pitch, so its Metal4
# straps repeat four times as often to give the rows of every channel both nets.
if { [dict get $::floorplan level] == "top" } {
  set m4_pitch [expr {$pitch / 4}]
}

set m5_width 0.96
set m5_pitch 30.24
set m5_first 7.56

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# offsets count from the core corner to a strap's centre
proc centre_offset { centre origin pitch } {
  set offset [expr {$centre - $origin}]
  while { $offset < 0 } {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {round(fmod($offset, $pitch) * 1000) / 1000.0}]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $m4_pitch \
  -offset [centre_offset $first $core_x $m4_pitch] -spacing [expr {$m4_pitch / 2 - $m4_width}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset [centre_offset $m5_first $core_y $m5_pitch] -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $pitch \
  -offset [centre_offset $first $core_x $pitch] -spacing [expr {$pitch / 2 - $top_width}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# straps for rows that the pitch misses
#
# A row cut short by macros, such as the column beside a turned SRAM, takes
# its supply only from TopMetal1 straps that cross it, since its Metal5
# straps end at the macros. Where the regular pitch gives such a row only
# one net, a strap of the other net is added over the row, as far from the
# regular straps as the row allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_spacing 3.5
set added [dict create]
foreach row [$block getRows] {
  set x1 [expr {[[$row getBBox] xMin] / double($dbu)}]
  set x2 [expr {[[$row getBBox] xMax] / double($dbu)}]
  foreach net {VDD VSS} phase [list 0 [expr {$pitch / 2}]] {
    set k [expr {int(ceil(($x1 + $top_width / 2 - $first - $phase) / $pitch))}]
    set found [expr {$first + $phase + $k * $pitch <= $x2 - $top_width / 2}]
    foreach key [dict keys $added] {
      lassign $key other x
      if { $other == $net && $x > $x1 && $x < $x2 } {
        set found 1
      }
    }
    if { $found } {
      continue
    }
    set regular {}
    set k [expr {int(floor(($x1 - $first) / ($pitch / 2))) - 1}]
    while { $first + $k * $pitch / 2 <= $x2 + $pitch } {
      lappend regular [expr {$first + $k * $pitch / 2}]
      incr k
    }
    set candidates [list [expr {$x1 + $top_width / 2}] [expr {$x2 - $top_width / 2}]]
    foreach a [lrange $regular 0 end-1] b [lrange $regular 1 end] {
      set middle [expr {($a + $b) / 2}]
      if { $middle > $x1 + $top_width / 2 && $middle < $x2 - $top_width / 2 } {
        lappend candidates $middle
      }
    }
    set best {}
    set best_gap -1
    foreach candidate $candidates {
      set gap 1e9
      foreach position $regular {
        set gap [expr {min($gap, abs($candidate - $position) - $top_width)}]
      }
      if { $gap > $best_gap } {
        set best $candidate
        set best_gap $gap
      }
    }
    if { $best_gap < $top_spacing } {
      utl::error FLW 954 "pdn: the row [$row getName] from $x1 to $x2 um has no room for a $net strap"
    }
    dict set added [list $net [expr {round($best * 100) / 100.0}]] 1
  }
}
dict for {key value} $added {
  lassign $key net x
  add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -nets $net \
    -pitch [expr {[[$block getDieArea] dx] / double($dbu)}] -offset [expr {$x - $core_x}] -extend_to_boundary
  puts "pdn: a $net strap at x = $x um for rows that the pitch misses"
}

# srams: a grid each, so that its Metal5 straps keep the die's phase
#
# The grid's halo is kept at 2 um, well inside the placement halo, so that the
# core's Metal4 straps reach every rail that the cut rows leave beside a macro.
set ::turned_bands {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match RM_IHPSG13_* [$master getName]] } {
    continue
  }
  set name sram_[$inst getName]
  set box [$inst getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  define_pdn_grid -macro -name $name -instances "^[string map {. \\.} [$inst getName]]\$" \
    -voltage_domains CORE -starts_with POWER -grid_over_boundary -halo 2
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}

  set orient [$inst getOrient]
  if { $orient in {R0 MX MY R180} } {
    add_pdn_stripe -grid $name -layer Metal5 -width $m5_width -pitch $m5_pitch \
      -offset [centre_offset $m5_first $y $m5_pitch] -spacing [expr {$m5_pitch / 2 - $m5_width}]
    continue
  }
  if { $orient ni {R90 R270} } {
    utl::error FLW 951 "pdn: [$inst getName] is placed $orient"
  }

  # Turned, the SRAM's Metal4 supply stripes run along the Metal5 straps, so
  # each stripe gets a strap of its own in the free band between two reserved
  # tracks that lies wholly inside it.
  set bands [dict create]
  foreach pin {VDD! VDDARRAY! VSS!} {
    set net [expr {$pin == "VSS!" ? "VSS" : "VDD"}]
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] != "Metal4" } {
          continue
        }
        if { $orient == "R90" } {
          set low [expr {[$box yMin] + [$shape xMin]}]
          set high [expr {[$box yMin] + [$shape xMax]}]
        } else {
          set low [expr {[$box yMin] + [$master getWidth] - [$shape xMax]}]
          set high [expr {[$box yMin] + [$master getWidth] - [$shape xMin]}]
        }
        dict set bands "$low $high" $net
      }
    }
  }
  set period [expr {round(1.68 * $dbu)}]
  set half [expr {round($m5_width * $dbu / 2)}]
  set margin 0
  dict for {band net} $bands {
    lassign $band low high
    set centre [expr {(int(ceil(double($low + $half + $margin - $period / 2) / $period)) * $period) + $period / 2}]
    if { $centre + $half + $margin > $high } {
      utl::error FLW 952 "pdn: the $net stripe of [$inst getName] from [expr {$low / double($dbu)}] um has no free band for a strap"
    }
    add_pdn_stripe -grid $name -layer Metal5 -width $m5_width -nets $net -number_of_straps 1 \
      -pitch [expr {[$box dy] / double($dbu)}] -offset [expr {($centre - [$box yMin]) / double($dbu)}]
    lappend ::turned_bands [list [$inst getName] $net $low $high $centre]
  }
  puts "pdn: [$inst getName] turned $orient, [dict size $bands] supply stripes, one Metal5 strap each"
}
