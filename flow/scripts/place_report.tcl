# placed timing at the slow corner, and the DEF that the open tools read

read_db 3_place.odb
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_sdc 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt

write_def 3_place.def
