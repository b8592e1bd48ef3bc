module ddm_top_bus_sync #(
  parameter int WIDTH = 5,
  parameter int STAGES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // bit-wise synchronizers, so the bus must be Gray coded (one bit changes per step)
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ddm_sync #(
      .STAGES (STAGES)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d[i]),
      .q     (q[i])
    );
  end

endmodule
