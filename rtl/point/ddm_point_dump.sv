module ddm_point_dump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_request,
  input  logic        write_parity,
  input  logic [8:0]  write_address,
  input  logic [16:0] write_sum_i,
  input  logic [16:0] write_sum_q,
  input  logic [17:0] write_bias,

  input  logic        read_request,
  input  logic        read_parity,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [8:0]  ram_address [2],
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata [2]
);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      saturate = value[15:0];
    end else if (value[17]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // sums from the offset form of the lag registers
  logic [17:0] sum_i;
  logic [17:0] sum_q;

  assign sum_i = {write_sum_i, 1'b0} - write_bias;
  assign sum_q = {write_sum_q, 1'b0} - write_bias;

  // write data, shared by both buffers
  logic wdata_clk;

  ddm_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= {saturate(sum_i), saturate(sum_q)};
    end
  end

  // macro pins from registers
  logic [1:0]  write_here;
  logic [1:0]  read_here;
  logic [1:0]  read_taken;
  logic [31:0] capture [2];

  for (genvar r = 0; r < 2; r++) begin : gen_buffer
    logic [8:0]  address;
    logic [31:0] captured;
    logic        address_clk;
    logic        capture_clk;

    assign write_here[r] = write_request && (write_parity == 1'(r));
    assign read_here[r] = read_request && (read_parity == 1'(r));

    ddm_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (write_here[r] | read_here[r]),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= write_here[r] ? write_address : read_address;
      end
    end

    assign ram_address[r] = address;

    // output register at the macro, no logic ahead of it
    ddm_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_taken[r]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= ram_rdata[r];
      end
    end

    assign capture[r] = captured;

    assert property (@(posedge clk) disable iff (!rst_n) !(write_here[r] && read_here[r]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      read_taken <= '0;
    end else begin
      ram_enable <= write_here | read_here;
      ram_write <= write_here;
      read_taken <= ram_enable & ~ram_write;
    end
  end

  assign read_data = read_parity ? capture[1] : capture[0];

endmodule
