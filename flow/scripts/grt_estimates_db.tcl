# the global routes' estimate of a saved database, from its guides
read_db $::env(GRT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_sdc [file rootname $::env(GRT_DB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/grt_estimates.tcl
