module ddm_point_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [4:0]  addend,
  output logic [17:0] state
);

  // the 17-bit sum is held as a low byte, the carry out of it and an upper
  // part that takes that carry one sample later, so that no carry runs
  // through more than nine bits in a cycle. The reader forms the sum as
  // {upper + carry, low}.
  logic [7:0] low;
  logic       carry;
  logic [8:0] upper;
  logic [8:0] low_sum;

  assign low_sum = {1'b0, restart ? 8'd0 : low} + 9'(addend);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      carry <= 1'b0;
      upper <= '0;
    end else begin
      low <= low_sum[7:0];
      carry <= low_sum[8];
      upper <= restart ? 9'd0 : upper + 9'(carry);
    end
  end

  assign state = {upper, carry, low};

endmodule
