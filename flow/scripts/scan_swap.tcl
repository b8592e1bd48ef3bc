# replace every flop with its scan twin and tie its scan enable to scan_en
#
# The kit's scan flops have more pins than the plain ones, so each flop is
# rebuilt under its own name rather than swapped in place. The clock gates
# stay as they are. Scan data inputs are left open until the chains are
# stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $twins $master] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# Exceptions that named a replaced flop lost it with the old instance, so
# the constraints are read again to bind them to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
