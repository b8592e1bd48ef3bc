module ddm_top_steering (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        prefetch_start,
  input  logic [5:0]  prefetch_epoch,
  input  logic        commit,
  input  logic [7:0]  commit_slot,
  output logic        busy,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  input  logic [63:0] ram_rdata,
  output logic [3:0]  str_load,
  output logic [63:0] str_word
);

  logic       fetching;
  logic [5:0] fetch_epoch;
  logic [1:0] fetch_point;
  logic       read_issued;
  logic [1:0] read_point;
  logic       word_valid;
  logic [1:0] word_point;
  logic [63:0] word;
  logic       fetch_clk;
  logic       word_clk;
  logic       load_clk;

  // register requests are held off until the last prefetch read is issued
  assign busy = fetching;

  // prefetch sequence
  ddm_clock_gate u_fetch_gate (
    .clk       (core_clk),
    .enable    (prefetch_start | fetching),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetching <= 1'b0;
      fetch_epoch <= '0;
      fetch_point <= '0;
    end else if (prefetch_start) begin
      fetching <= 1'b1;
      fetch_epoch <= prefetch_epoch;
      fetch_point <= '0;
    end else begin
      fetching <= fetch_point != 2'd3;
      fetch_point <= fetch_point + 2'd1;
    end
  end

  // macro controls. Requests are refused while fetching, so a commit can only
  // be accepted up to the cycle of prefetch_start and is written first.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= commit | fetching;
      ram_write <= commit;
    end
  end

  // The address has no reset, so that a core reset during a write can only
  // stop the write and never move it to another slot.
  always_ff @(posedge core_clk) begin
    if (commit) begin
      ram_addr <= commit_slot;
    end else if (fetching) begin
      ram_addr <= {fetch_epoch, fetch_point};
    end
  end

  // read data into the register at the macro
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      read_point <= '0;
      word_valid <= 1'b0;
      word_point <= '0;
    end else begin
      read_issued <= ram_enable & ~ram_write;
      read_point <= ram_addr[1:0];
      word_valid <= read_issued;
      word_point <= read_point;
    end
  end

  ddm_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
    end else begin
      word <= ram_rdata;
    end
  end

  // one word bus for all four points, each with its own load strobe
  ddm_clock_gate u_load_gate (
    .clk       (core_clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      str_word <= '0;
    end else begin
      str_word <= word;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      str_load <= '0;
    end else begin
      str_load <= word_valid ? 4'(1 << word_point) : 4'd0;
    end
  end

  commit_apart_from_prefetch : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !(commit && fetching)
  );

  no_write_between_prefetch_reads : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    ram_write |-> !$past(fetching)
  );

endmodule
