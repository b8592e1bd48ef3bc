module ddm_point_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [19:0] multiplicand,
  input  logic [19:0] multiplier,
  output logic [39:0] product
);

  // the multiplier operand is split into a low and a high half so that
  // each half product fits the period, and the halves are added one edge later.
  logic signed [19:0] operand_a;
  logic signed [10:0] operand_low;
  logic signed [9:0]  operand_high;
  logic signed [30:0] partial_low;
  logic signed [29:0] partial_high;

  assign operand_a = multiplicand;
  assign operand_low = {1'b0, multiplier[9:0]};
  assign operand_high = multiplier[19:10];

  // partial products
  logic [30:0] held_low;
  logic [29:0] held_high;
  logic        held_valid;
  logic        partial_clk;
  logic        sum_clk;

  assign partial_low = operand_a * operand_low;
  assign partial_high = operand_a * operand_high;

  ddm_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_low <= '0;
      held_high <= '0;
    end else begin
      held_low <= partial_low;
      held_high <= partial_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= enable;
    end
  end

  // sum of the halves
  ddm_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (held_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {{9{held_low[30]}}, held_low} + {held_high, 10'd0};
    end
  end

endmodule
