# wire capacitance of every signal net as the global routes estimate it, for
# comparison with the nets that sign-off extracts once they are routed
if { [info exists ::env(GRT_GUIDES)] } {
  read_guides $::env(GRT_GUIDES)
}
estimate_parasitics -global_routing
set corner [sta::cmd_corner]
set table [open $::env(REPORTS_DIR)/grt_estimates.tsv w]
puts $table "net\twire_pf"
set written 0
foreach db_net [[ord::get_db_block] getNets] {
  if { [$db_net getSigType] != "SIGNAL" } {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  if { $net == "NULL" || $net == "" } {
    utl::error FLW 961 "grt estimates: no timing net for [$db_net getName]"
  }
  puts $table [format "%s\t%.6f" [$db_net getName] [expr {[$net wire_capacitance $corner max] * 1e12}]]
  incr written
}
close $table
puts "grt estimates: $written nets"
