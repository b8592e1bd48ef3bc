module ddm_point_lag_group #(
  parameter int COUNT = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  line_shift,
  input  logic [4:0]            line_in,
  output logic [4:0]            line_out,
  input  logic                  broadcast_valid,
  input  logic [3:0]            broadcast_direct,

  output logic [COUNT*18-1:0]   sum_i,
  output logic [COUNT*18-1:0]   sum_q
);

  // line of rotated reflected samples, each with its dump token in bit 4
  logic [4:0] line [COUNT];
  logic       line_clk;

  ddm_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNT; k++) begin
        line[k] <= '0;
      end
    end else begin
      line[0] <= line_in;
      for (int k = 1; k < COUNT; k++) begin
        line[k] <= line[k - 1];
      end
    end
  end

  assign line_out = line[COUNT - 1];

  // each product term t of -9 to 9 is held as (t + 9) / 2, which is 0 to 9
  // and always whole. A lag then adds an unsigned 5-bit value to a 17-bit
  // register, and the dump path recovers the sum as 2 x register - 18 x N
  // for a sum of N samples, exactly modulo 2^18.
  function automatic logic [3:0] offset_term(input logic [1:0] left, input logic [1:0] right, input logic negate);
    logic negative;
    negative = left[1] ^ right[1] ^ negate;
    if (left[0] && right[0]) begin
      offset_term = negative ? 4'd0 : 4'd9;
    end else if (left[0] || right[0]) begin
      offset_term = negative ? 4'd3 : 4'd6;
    end else begin
      offset_term = negative ? 4'd4 : 4'd5;
    end
  endfunction

  // accumulators
  logic accumulator_clk;

  ddm_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (broadcast_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  for (genvar k = 0; k < COUNT; k++) begin : gen_lag
    logic [4:0] product_i;
    logic [4:0] product_q;

    // d conj(r) as dI rI + dQ rQ and dQ rI - dI rQ
    assign product_i = 5'(offset_term(broadcast_direct[3:2], line[k][3:2], 1'b0)) + 5'(offset_term(broadcast_direct[1:0], line[k][1:0], 1'b0));
    assign product_q = 5'(offset_term(broadcast_direct[1:0], line[k][3:2], 1'b0)) + 5'(offset_term(broadcast_direct[3:2], line[k][1:0], 1'b1));

    // the token restarts the sum from the current product
    ddm_point_accumulator u_accumulator_i (
      .clk     (accumulator_clk),
      .rst_n   (rst_n),
      .restart (line[k][4]),
      .addend  (product_i),
      .state   (sum_i[k*18 +: 18])
    );

    ddm_point_accumulator u_accumulator_q (
      .clk     (accumulator_clk),
      .rst_n   (rst_n),
      .restart (line[k][4]),
      .addend  (product_q),
      .state   (sum_q[k*18 +: 18])
    );
  end

endmodule
