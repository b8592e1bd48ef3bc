set options [dict merge {blackboxes {} libs {}} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set_thread_count 4

# libraries, slow corner first for the time unit, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib [dict get $options libs] {
  read_liberty $lib
}

# cells the platform bars, and the clock gate without test enable
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_dfrbp_2}

# sources
foreach module [dict get $options blackboxes] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options files]

# registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# instantiated clock gates stay, even where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out/stages
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
