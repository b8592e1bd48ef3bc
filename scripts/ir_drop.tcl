set out $::env(CHECK_OUT)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# No library, constraints or parasitics are read. With a library loaded the
# solver adds the timing engine's own default-activity power to the table's,
# which gave about six times the workload's current.

# every instance draws its power on the workload, as the sign-off run's power
# table gives it; an instance of the table that the layout lacks, or one of
# the layout that the table lacks, stops the analysis
set block [ord::get_db_block]
set table [open $::env(CHECK_POWER_FILE)]
set total 0.0
set given [dict create]
set missing {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name power
  # the table drops the escapes in front of brackets that the DEF keeps
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  dict set given [$inst getName] 1
  set total [expr {$total + $power}]
}
close $table
if {[llength $missing] > 0} {
  puts "Error: [llength $missing] instances of the power table are not in the layout: [lrange $missing 0 4]"
  exit 1
}
set unpowered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![dict exists $given [$inst getName]]} {
    lappend unpowered [$inst getName]
  }
}
puts "INSTANCES [dict size $given] UNPOWERED [llength $unpowered] [lrange $unpowered 0 4]"
puts "POWER $total"

# The chip lands TopMetal2 on the top's straps, so the top is fed from the
# solver's TopMetal2 strap pattern rather than along the whole of its pins.
if {$::env(CHECK_FEED) eq "STRAPS"} {
  set_pdnsim_source_settings -strap_track_pitch $::env(CHECK_STRAP_TRACKS)
  foreach name {VDD VSS} {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(CHECK_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -source_type $::env(CHECK_FEED) -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.current.csv
}

# supply shapes, for the current density of each segment
set shapes [open $out/shapes.csv w]
puts $shapes "net,kind,layer,xmin,ymin,xmax,ymax,value"
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set rect [lmap value $rect {expr {$value * $scale}}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cuts 0
        set layer ""
        if {[$via hasParams]} {
          set params [$via getViaParams]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          set layer [[$params getCutLayer] getName]
        } else {
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} {
              incr cuts
              set layer [[$shape getTechLayer] getName]
            }
          }
        }
        puts $shapes "$name,via,$layer,[join $rect ,],$cuts"
      } else {
        set width [expr {min([$box getDX], [$box getDY]) * $scale}]
        puts $shapes "$name,wire,[[$box getTechLayer] getName],[join $rect ,],$width"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * $scale}}]
      set width [expr {min([$box dx], [$box dy]) * $scale}]
      puts $shapes "$name,pin,[$layer getName],[join $rect ,],$width"
    }
  }
}
close $shapes
