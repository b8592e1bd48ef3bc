# two's complement sample code, in metal alone
#
# The magnitude bit of each 2-bit part of both beams is taken through a
# spare exclusive-or gate with its sign bit on its way into the sample input
# register, which reads the sign-magnitude code b1 (b1 ^ b0) from the two's complement code b1 b0.
# Only the spares' pins change, and only the nets on them are routed again;
# no cell is added, moved or resized, and the fill stays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc register { block name } {
  foreach inst [$block getInsts] {
    if { [plain_name $inst] == "${name}\$_DFF_PN0_" } {
      return $inst
    }
  }
  utl::error FLW 941 "eco: no register $name"
}

# magnitude bit, then the sign bit of its part
set parts {
  sample_direct[2] sample_direct[3]
  sample_direct[0] sample_direct[1]
  sample_reflected[2] sample_reflected[3]
  sample_reflected[0] sample_reflected[1]
}

source $::env(FLOW_SCRIPTS)/route_setup.tcl
global_route -start_incremental

set used {}
set touched [dict create]
foreach {magnitude sign} $parts {
  set flop [register $block $magnitude]
  set data [[$flop findITerm D] getNet]
  set sign_net [[[register $block $sign] findITerm D] getNet]
  lassign [$flop getLocation] flop_x flop_y

  # nearest free spare
  set spare ""
  set best 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "sg13g2_xor2_1" || ![string match spare_* [$inst getName]]
         || [lsearch -exact $used [$inst getName]] >= 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if { $spare == "" || $distance < $best } {
      set spare $inst
      set best $distance
    }
  }
  if { $spare == "" } {
    utl::error FLW 942 "eco: no spare exclusive-or gate left for $magnitude"
  }

  # the fine spare grid's pitch bounds the added delay
  if { $best > $::env(ECO_SPARE_REACH) * [$block getDbUnitsPerMicron] } {
    utl::error FLW 943 "eco: the nearest spare for $magnitude, [$spare getName], lies beyond $::env(ECO_SPARE_REACH) um"
  }
  lappend used [$spare getName]

  # rewire
  $spare setDoNotTouch 0
  foreach pin {A B} {
    set tie [[$spare findITerm $pin] getNet]
    $tie setDoNotTouch 0
    [$spare findITerm $pin] disconnect
    $tie setDoNotTouch 1
    dict set touched [$tie getName] 1
  }
  set net [odb::dbNet_create $block "eco_twos_[string map {[ _ ] {}} $magnitude]"]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
  [$spare findITerm X] connect $net
  [$spare findITerm A] connect $data
  [$spare findITerm B] connect $sign_net
  $spare setDoNotTouch 1
  foreach changed [list $net $data $sign_net] {
    dict set touched [$changed getName] 1
  }
  puts [format "eco: %s through %s at %.1f um" $magnitude [$spare getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# routes of the touched nets only
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $used] spares used, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_twos_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_twos_antennas.log
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
