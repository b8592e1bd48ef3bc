module ddm_top_counter #(
  parameter int WIDTH = 64,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int SEGMENTS = WIDTH / 16;

  // each 16-bit segment keeps a registered all-ones flag, so the carry into a
  // segment is an AND of flags and no carry runs across the whole width
  logic [SEGMENTS-1:0] full;
  logic [SEGMENTS-1:0] carry;

  assign carry[0] = increment & ~(SATURATE & (&full));

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic        segment_clk;
    logic [15:0] segment;
    logic        segment_full;

    if (s + 1 < SEGMENTS) begin : g_carry
      assign carry[s+1] = carry[s] & segment_full;
    end

    ddm_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (carry[s]),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk or negedge rst_n) begin
      if (!rst_n) begin
        segment <= '0;
        segment_full <= 1'b0;
      end else begin
        segment <= segment + 16'd1;
        segment_full <= segment == 16'hFFFE;
      end
    end

    assign full[s] = segment_full;
    assign count[16*s+15:16*s] = segment;
  end

endmodule
