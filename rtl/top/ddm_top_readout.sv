module ddm_top_readout #(
  parameter int LAGS = 64
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [3:0]       map_ready,
  input  logic [3:0]       map_rvalid,
  input  logic [3:0][63:0] map_rdata,
  output logic [3:0]       map_rd,
  output logic [9:0]       map_addr,
  output logic [3:0]       map_release,
  input  logic             credit_return,
  output logic             word_valid,
  output logic [31:0]      word_data,
  output logic             busy
);

  localparam int READS = 8 * LAGS + 2;
  localparam logic [10:0] LAST_READ = 11'(READS - 1);
  localparam logic [10:0] ALL_READS = 11'(READS);
  localparam logic [9:0] CREDITS = 10'd512;
  localparam logic [9:0] TAG_ADDRESS = 10'd512;
  localparam logic [9:0] HEADER_ADDRESS = 10'd513;
  localparam logic [7:0] SYNC = 8'hDD;
  localparam logic [7:0] FORMAT = 8'h01;

  logic [3:0]  ready;
  logic        active;
  logic [1:0]  point;
  logic [1:0]  last_point;
  logic [1:0]  next_point;
  logic        found;
  logic        start;
  logic        issue;
  logic        spacing;
  logic [10:0] issued;
  logic [1:0]  read_words;
  logic [9:0]  address;
  logic [10:0] returned;
  logic        return_valid;
  logic [63:0] return_data;
  logic        high_pending;
  logic        last_return;
  logic [1:0]  tail;
  logic [9:0]  credit;
  logic [1:0]  reserve;
  logic        word_first;
  logic        word_last;
  logic        word_load;
  logic [31:0] word_next;
  logic [31:0] crc;
  logic        record_clk;
  logic        return_clk;
  logic        word_clk;

  // point choice, starting after the point served last. The ready flags are
  // registered once more here, which is safe because the next start comes at
  // least two cycles after map_release.
  always_comb begin
    found = 1'b0;
    next_point = last_point;
    for (int step = 1; step <= 4; step++) begin
      if (!found && ready[last_point + 2'(step)]) begin
        found = 1'b1;
        next_point = last_point + 2'(step);
      end
    end
  end

  // credits cover word 0 and the crc word at the start, then each read. Every
  // step checks for two, which keeps the compare off the credit loop.
  assign start = ~active & found & (credit >= 10'd2);
  assign read_words = (issued == 11'd1) ? 2'd1 : 2'd2;
  assign issue = active & (issued != ALL_READS) & ~spacing & (credit >= 10'd2);
  assign reserve = start ? 2'd2 : (issue ? read_words : 2'd0);

  always_comb begin
    if (issued == 11'd0) begin
      address = TAG_ADDRESS;
    end else if (issued == 11'd1) begin
      address = HEADER_ADDRESS;
    end else begin
      address = 10'(issued - 11'd2);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= '0;
      credit <= CREDITS;
      spacing <= 1'b0;
      map_rd <= '0;
      map_release <= '0;
      last_return <= 1'b0;
      tail <= '0;
    end else begin
      ready <= map_ready;
      credit <= credit - 10'(reserve) + 10'(credit_return);
      spacing <= issue;
      map_rd <= issue ? 4'(1 << point) : 4'd0;
      map_release <= last_return ? 4'(1 << point) : 4'd0;
      last_return <= return_valid && returned == LAST_READ;
      tail <= {tail[0], last_return};
    end
  end

  // record progress
  ddm_clock_gate u_record_gate (
    .clk       (core_clk),
    .enable    (start | issue | return_valid | tail[1]),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      point <= '0;
      last_point <= 2'd3;
      issued <= '0;
      returned <= '0;
      map_addr <= '0;
    end else if (start) begin
      active <= 1'b1;
      point <= next_point;
      last_point <= next_point;
      issued <= '0;
      returned <= '0;
    end else begin
      if (tail[1]) begin
        active <= 1'b0;
      end
      if (issue) begin
        issued <= issued + 11'd1;
        map_addr <= address;
      end
      if (return_valid) begin
        returned <= returned + 11'd1;
      end
    end
  end

  // map data into its own register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      return_valid <= map_rvalid[point] & active;
      high_pending <= return_valid && returned != 11'd1;
    end
  end

  ddm_clock_gate u_return_gate (
    .clk       (core_clk),
    .enable    (map_rvalid[point]),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_data <= '0;
    end else begin
      return_data <= map_rdata[point];
    end
  end

  // word stream: word 0, tag, header word 3, bins, crc
  assign word_load = start | return_valid | high_pending | tail[1];

  always_comb begin
    if (start) begin
      word_next = {SYNC, FORMAT, 8'(LAGS), 6'd0, next_point};
    end else if (return_valid) begin
      word_next = return_data[31:0];
    end else if (high_pending) begin
      word_next = return_data[63:32];
    end else begin
      word_next = crc;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= word_load;
      word_first <= start;
      word_last <= tail[1];
    end
  end

  ddm_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= word_next;
    end
  end

  ddm_top_crc u_crc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid & ~word_last),
    .word_first (word_first),
    .word       (word_data),
    .crc        (crc)
  );

  assign busy = active | word_valid;

  credit_never_negative : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    10'(reserve) <= credit
  );

  credit_within_fifo : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    credit <= CREDITS
  );

  one_source_per_word : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    $onehot0({start, return_valid, high_pending, tail[1]})
  );

endmodule
