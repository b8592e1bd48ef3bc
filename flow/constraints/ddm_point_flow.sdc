# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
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

# drivers and loads
# a load of 0.055 pF is 300 um of routing at 0.173 fF/um and one sg13g2_buf_4 input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.055 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# spine interface
# Every port but the reset is registered on both sides. 3.5 ns of the period is
# left outside: a spine register up to 1 mm from the pin needs about 0.35 ns
# clock to output (or 0.4 ns of setup), 0.75 ns of buffered wire and 0.7 ns of
# skew at the slow corner, so the top keeps about 1.5 ns in hand and the
# partition has 4.9 ns between pin and register. scan_en and test_mode are timed
# here rather than held, so that shift paths get hold repair.
set spine_inputs [get_ports {smp_* cfg_* str_* map_rd map_addr* map_release scan_en test_mode}]
set_input_delay {*}$core -max 3.5 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs

set spine_outputs [get_ports {map_ready map_rdata* map_rvalid map_overrun}]
set_output_delay {*}$core -max 3.5 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

# reset from the top's core reset synchronizer
# One synchronizer serves all four partitions, from up to 3 mm of buffered wire
# (about 2.2 ns) away, so the reset gets 4.5 ns outside and 3.9 ns for its tree
# inside.
set_input_delay {*}$core -max 4.5 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# scan chains
set_input_delay {*}$core -max 3.5 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
