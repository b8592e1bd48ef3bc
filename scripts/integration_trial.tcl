set_thread_count $::env(TRIAL_THREADS)
set out $::env(TRIAL_OUT)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_CELL_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)
read_liberty $::env(TRIAL_STD_LIB)
read_liberty $::env(TRIAL_BLOCK_LIB)
read_verilog $out/ddm_chip.v
link_design ddm_chip

# die, block and pins as the setup file gives them from the block's LEF
source $out/setup.tcl
initialize_floorplan -die_area $die_area -core_area $die_area -site CoreSite
place_inst -name u_block -origin $block_origin -orientation R0 -status FIRM
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
foreach pin $die_pins {
  lassign $pin name layer location size
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# TopMetal2 grid onto the block's TopMetal1 supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
define_pdn_grid -name block -macro -instances u_block -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# routing
source $::env(TRIAL_RC)
set_routing_layers -signal Metal2-Metal5
# Every chip net runs straight, so its guide comes from the setup rather than
# from the global router, which takes the block's Metal5 openings of 0.62 um
# for blocked and sends the nets around the block. The global route only
# sets up the grid that the guides are read into.
global_route -infinite_cap
read_guides $out/route.guide
estimate_parasitics -global_routing

# timing of the port paths and the chip nets
read_sdc $out/ddm_chip.sdc
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 3 \
  > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 3 \
  > $out/timing_hold.rpt
report_checks -unconstrained -from [get_ports track_*_west] -to [get_ports track_*_east] \
  -fields {slew cap input_pins} -digits 3 > $out/timing_tracks.rpt
puts "trial: setup slack [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "trial: hold slack [sta::format_time [sta::worst_slack_cmd min] 3]"
puts "trial: setup tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
check_setup -verbose -unconstrained_endpoints

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 20 -verbose 0
set violations 0
if { [file exists $out/route_drc.rpt] } {
  set report [open $out/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "trial: router violations $violations"

# supply vias onto the block's pins
foreach name {VDD VSS} {
  set vias 0
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if { [[$via getTopLayer] getName] == "TopMetal2" } {
        incr vias
      }
    }
  }
  puts "trial: $name TopVia2 $vias"
}

write_def $out/ddm_chip.def
write_db $out/ddm_chip.odb
puts "trial: layout written"
