# core clock at the shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the top passes its reset port straight through, held inactive
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# a load of 0.055 pF is 300 um of routing at 0.173 fF/um and one sg13g2_buf_4 input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.055 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# spine interface, with the func budgets
set spine_inputs [get_ports {smp_* cfg_* str_* map_rd map_addr* map_release scan_en test_mode}]
set_input_delay {*}$core -max 3.5 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs

set spine_outputs [get_ports {map_ready map_rdata* map_rvalid map_overrun}]
set_output_delay {*}$core -max 3.5 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

# reset, held inactive while shifting
set_input_delay {*}$core -max 4.5 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# scan chains
# The tester and the chip's pads take 16 ns of the 40 ns cycle at the top's scan
# ports. Up to 3.4 mm of buffered route across the top adds 4 ns, so 20 ns lie
# outside the partition on each side.
set_input_delay {*}$core -max 20.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 20.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
