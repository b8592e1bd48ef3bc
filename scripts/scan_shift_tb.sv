`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, DEPTH and the LENGTH and INVERTED tables, traced from the netlists
  `include "chains.svh"

  localparam int PATTERN = 96;
  localparam real PERIOD_NS = 40.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  always #(PERIOD_NS / 2) clock = ~clock;

`ifdef PARTITION
  `POINT_DESIGN dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .smp_valid     (1'b0),
    .smp_direct    (4'd0),
    .smp_reflected (4'd0),
    .smp_sub       (1'b0),
    .smp_epoch     (1'b0),
    .smp_int       (1'b0),
    .smp_final     (1'b0),
    .cfg_enable    (1'b0),
    .cfg_scale     (4'd0),
    .cfg_length    (10'd0),
    .cfg_tag       (64'd0),
    .str_load      (1'b0),
    .str_word      (64'd0),
    .map_ready     (),
    .map_rd        (1'b0),
    .map_addr      (10'd0),
    .map_rdata     (),
    .map_rvalid    (),
    .map_release   (1'b0),
    .map_overrun   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // the tester runs the three clocks in phase while shifting
  `TOP_DESIGN dut (
    .samp_clk   (clock),
    .samp_rst_n (1'b1),
    .samp_valid (1'b0),
    .samp_data  (32'd0),
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .rec_valid  (),
    .rec_ready  (1'b0),
    .rec_data   (),
    .rec_last   (),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // alternating bits, then a walking one in zeros and a walking zero in ones
  function automatic logic pattern_bit(int position);
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position < 32)
      return position[0];
    if (position < 64)
      return position == 48;
    return position != 80;
  endfunction

  // each chain gets the pattern a cycle after the one before, so crossed chains show
  function automatic logic chain_input(int chain, int cycle);
    return pattern_bit(cycle - chain);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < DEPTH + PATTERN + CHAINS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (chain_input(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = chain_input(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d %0d %0d %0d", chain, LENGTH[chain], mismatches[chain], first_mismatch[chain]);
    $display("SHIFTED %0d", DEPTH + PATTERN + CHAINS);
    $finish;
  end

endmodule
