# clocks, mutually asynchronous
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name samp_clk -period 24.437 [get_ports samp_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set samp [at_mean_arrival samp_clk]
set reg [at_mean_arrival reg_clk]

# Hold margin on the input ports, for the flow only
# The ports' early budgets count from the mean clock arrival, so an input path
# gets no credit for the clock path it shares with its capturing register. The
# project's flat timing also reads the kit's input capacitance ranges on the
# clock tree, which put the capturing clock up to 0.15 ns later than the
# top's sign-off does; run 016 left scan_in[2] at -0.013 ns there and the
# integration trial's reg_addr[5] at -0.038 ns, with +0.09 to +0.11 ns at
# sign-off. The flow therefore pads every input's hold path by 0.1 ns more
# than the sign-off modes ask, which covers both misses by 0.06 ns or more;
# the smallest setup slack from an input (rec_ready, +1.26 ns in run 016)
# covers the delay. A margin of 0.15 ns took the top's cell area to 56.0%
# of its free core, over the utilization band.
set input_hold_margin 0.10

# sample bus
set_input_delay {*}$samp -max 10.0 [get_ports {samp_valid samp_data*}]
set_input_delay {*}$samp -min -$input_hold_margin [get_ports {samp_valid samp_data*}]

# register port
set_input_delay {*}$reg -max 16.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min -$input_hold_margin [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 16.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata*}]

# records
set_output_delay {*}$core -max 3.9 [get_ports {rec_valid rec_last rec_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_valid rec_last rec_data*}]
set_input_delay {*}$core -max 4.3 [get_ports rec_ready]
set_input_delay {*}$core -min -$input_hold_margin [get_ports rec_ready]

# scan chains
# Their shift budget is timed in the shift mode only. Here the ports are bounded
# for setup, whichever clock a chain has. The input's hold is kept against its
# chain's clock, as the shift mode times it, so that the repair pads the path
# into each chain's first flop: left out, that path kept -0.064 ns at the fast
# corner in flat timing.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
set chain_clocks {core core core samp samp reg}
for {set chain 0} {$chain < 38} {incr chain} {
  set budget [set [expr {$chain < 6 ? [lindex $chain_clocks $chain] : "core"}]]
  set_input_delay {*}$budget -min -$input_hold_margin [get_ports [format {scan_in[%d]} $chain]]
}
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
# no hold relation with any clock
set_false_path -hold -to [get_ports scan_out*]

# test controls
# scan_en and test_mode stay free here, so that shift paths get hold repair. They
# reach all three domains and change only while the clocks are held, so they
# are bounded like the reset ports.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# no hold relation with any clock
set_false_path -hold -from [get_ports {scan_en test_mode}]

# resets
# Each reset port is asynchronous. Assertion clears its domain at once and
# release is retimed by the domain's synchronizer, so only a bound applies.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n samp_rst_n reg_rst_n}]
# no hold relation with any clock
set_false_path -hold -from [get_ports {core_rst_n samp_rst_n reg_rst_n}]

# crossings
# Every path between two of the clocks ends in a synchronizer or is held still by
# one. Each is bounded to 8 ns, under one core period, from the launching clock
# pin, so that Gray pointer bits arrive within one read or write cycle of each
# other and held data settles before its synchronized qualifier.

# samp_clk to core_clk: the fifo write pointer, its words, the overflow flag and
# the sample reset
set samp_to_core [get_cells {u_input_fifo.write_gray* u_input_fifo.g_word*.word* u_input_fifo.overflow_samp* u_samp_reset_sync.stage*}]
set_max_delay 8.0 -ignore_clock_latency -from $samp_to_core -to [get_clocks core_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from $samp_to_core -to [get_clocks core_clk]

# core_clk to samp_clk: the fifo read pointer and the core reset
set core_to_samp [get_cells {u_input_fifo.read_gray* u_core_reset_sync.stage*}]
set_max_delay 8.0 -ignore_clock_latency -from $core_to_samp -to [get_clocks samp_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from $core_to_samp -to [get_clocks samp_clk]

# reg_clk to core_clk: the request level, the access fields, which have no
# reset and hold still from the request until the acknowledge falls, and the
# register reset
set reg_to_core [get_cells {u_reg_port.request* u_reg_port.access_* u_reg_reset_sync.stage*}]
set_max_delay 8.0 -ignore_clock_latency -from $reg_to_core -to [get_clocks core_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from $reg_to_core -to [get_clocks core_clk]

# core_clk to reg_clk: the acknowledge level, the read data, which has no
# reset and holds still from the access until the next request, and the core
# reset
set core_to_reg [get_cells {u_reg_port.acknowledge* u_registers.read_data* u_core_reset_sync.stage*}]
set_max_delay 8.0 -ignore_clock_latency -from $core_to_reg -to [get_clocks reg_clk]
# no hold relation between unrelated clocks
set_false_path -hold -from $core_to_reg -to [get_clocks reg_clk]
