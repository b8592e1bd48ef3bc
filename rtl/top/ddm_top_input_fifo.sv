module ddm_top_input_fifo (
  input  logic        samp_clk,
  input  logic        samp_rst_n,
  input  logic        samp_core_rst_n,
  input  logic        samp_valid,
  input  logic [31:0] samp_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_samp_rst_n,
  output logic        pop,
  output logic [31:0] pop_data,
  output logic        overflow,
  input  logic        scan_en
);

  logic [4:0]        write_binary;
  logic [4:0]        write_gray;
  logic [4:0]        write_binary_next;
  logic [4:0]        read_binary;
  logic [4:0]        read_gray;
  logic [4:0]        read_binary_next;
  logic [4:0]        read_gray_samp;
  logic [4:0]        write_gray_core;
  logic              full;
  logic              empty;
  logic              write;
  logic              overflow_samp;
  logic              write_pointer_clk;
  logic              read_pointer_clk;
  logic [15:0][31:0] storage;

  // write side
  assign full = write_gray == {~read_gray_samp[4:3], read_gray_samp[2:0]};
  assign write = samp_valid & ~full & samp_core_rst_n;
  assign write_binary_next = write_binary + 5'd1;

  ddm_clock_gate u_write_pointer_gate (
    .clk       (samp_clk),
    .enable    (write | ~samp_core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_pointer_clk)
  );

  // held at zero while the core is in reset
  always_ff @(posedge write_pointer_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!samp_core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge samp_clk or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      overflow_samp <= 1'b0;
    end else if (!samp_core_rst_n) begin
      overflow_samp <= 1'b0;
    end else if (samp_valid && full) begin
      overflow_samp <= 1'b1;
    end
  end

  // storage. The words have no reset, because the core can pop for two more
  // cycles before it sees a sample reset and must then read the data written.
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    ddm_clock_gate u_word_gate (
      .clk       (samp_clk),
      .enable    (write && write_binary[3:0] == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= samp_data;
    end

    assign storage[i] = word;
  end

  // pointer crossings, two stages longer than the reset views
  ddm_top_bus_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_read_gray_sync (
    .clk   (samp_clk),
    .rst_n (samp_rst_n),
    .d     (read_gray),
    .q     (read_gray_samp)
  );

  ddm_top_bus_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // read side
  assign empty = read_gray == write_gray_core;
  assign pop = ~empty & core_samp_rst_n;
  assign pop_data = storage[read_binary[3:0]];
  assign read_binary_next = read_binary + 5'd1;

  ddm_clock_gate u_read_pointer_gate (
    .clk       (core_clk),
    .enable    (pop | ~core_samp_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_pointer_clk)
  );

  // held at zero while the sample domain is in reset
  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!core_samp_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  ddm_sync u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_samp),
    .q     (overflow)
  );

endmodule
