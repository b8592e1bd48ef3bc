module ddm_point_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accumulate_read,
  input  logic        accumulate_write,
  input  logic [8:0]  accumulate_address,
  input  logic        accumulate_first,
  input  logic [31:0] power_low,
  input  logic [31:0] power_high,

  input  logic        pass_done,
  input  logic        pass_final,
  input  logic [63:0] pass_tag,
  input  logic [9:0]  pass_length,
  input  logic [3:0]  pass_scale,

  output logic        map_ready,
  input  logic        map_rd,
  input  logic [9:0]  map_addr,
  output logic [63:0] map_rdata,
  output logic        map_rvalid,
  input  logic        map_release,
  output logic        map_overrun,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [8:0]  ram_address [2],
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata [2]
);

  logic        accumulate_select;
  logic [63:0] capture [2];

  // read-modify-write of the accumulating map
  logic [31:0] stored_low;
  logic [31:0] stored_high;
  logic [32:0] added_low;
  logic [32:0] added_high;
  logic [63:0] write_data;
  logic        wdata_clk;

  assign stored_low = accumulate_select ? capture[1][31:0] : capture[0][31:0];
  assign stored_high = accumulate_select ? capture[1][63:32] : capture[0][63:32];
  assign added_low = {1'b0, stored_low} + {1'b0, power_low};
  assign added_high = {1'b0, stored_high} + {1'b0, power_high};

  always_comb begin
    if (accumulate_first) begin
      write_data = {power_high, power_low};
    end else begin
      write_data[31:0] = added_low[32] ? 32'hffff_ffff : added_low[31:0];
      write_data[63:32] = added_high[32] ? 32'hffff_ffff : added_high[31:0];
    end
  end

  ddm_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (accumulate_write),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= write_data;
    end
  end

  // macro pins from registers
  // the readout address goes to the finished map's address register in
  // the cycle of the request, which keeps the read latency at four cycles.
  logic [1:0] readout_here;
  logic [1:0] access_here;
  logic [1:0] read_taken;

  for (genvar r = 0; r < 2; r++) begin : gen_map
    logic [8:0]  address;
    logic [63:0] captured;
    logic        address_clk;
    logic        capture_clk;

    assign readout_here[r] = map_rd && !map_addr[9] && (accumulate_select != 1'(r));
    assign access_here[r] = (accumulate_read || accumulate_write) && (accumulate_select == 1'(r));

    ddm_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (readout_here[r] | access_here[r]),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else begin
        address <= readout_here[r] ? map_addr[8:0] : accumulate_address;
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

    assert property (@(posedge clk) disable iff (!rst_n) !(readout_here[r] && access_here[r]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      read_taken <= '0;
    end else begin
      ram_enable <= readout_here | access_here;
      ram_write <= {2{accumulate_write}} & access_here;
      read_taken <= ram_enable & ~ram_write;
    end
  end

  // readout pipeline
  localparam logic [1:0] FROM_MAP = 2'd0;
  localparam logic [1:0] FROM_TAG = 2'd1;
  localparam logic [1:0] FROM_HEADER = 2'd2;
  localparam logic [1:0] FROM_NONE = 2'd3;

  logic [1:0] request_source;
  logic [2:0] read_valid;
  logic [1:0] read_source [3];
  logic [2:0] read_buffer;

  always_comb begin
    if (!map_addr[9]) begin
      request_source = FROM_MAP;
    end else if (map_addr[8:0] == 9'd0) begin
      request_source = FROM_TAG;
    end else if (map_addr[8:0] == 9'd1) begin
      request_source = FROM_HEADER;
    end else begin
      request_source = FROM_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_buffer <= '0;
      for (int s = 0; s < 3; s++) begin
        read_source[s] <= FROM_MAP;
      end
    end else begin
      read_valid <= {read_valid[1:0], map_rd};
      read_buffer <= {read_buffer[1:0], ~accumulate_select};
      read_source[0] <= request_source;
      read_source[1] <= read_source[0];
      read_source[2] <= read_source[1];
    end
  end

  // header of the finished map
  logic [63:0] header_tag;
  logic [9:0]  header_length;
  logic [3:0]  header_scale;
  logic [15:0] header_overrun;
  logic [15:0] overrun_count;
  logic        decide;
  logic        swap;
  logic        discard;
  logic        swap_clk;
  logic        decide_clk;

  assign decide = pass_done && pass_final;
  assign swap = decide && !map_ready;
  assign discard = decide && map_ready;

  ddm_clock_gate u_swap_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_select <= 1'b0;
      header_tag <= '0;
      header_length <= '0;
      header_scale <= '0;
      header_overrun <= '0;
    end else begin
      accumulate_select <= ~accumulate_select;
      header_tag <= pass_tag;
      header_length <= pass_length;
      header_scale <= pass_scale;
      header_overrun <= overrun_count;
    end
  end

  ddm_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (swap) begin
      overrun_count <= '0;
    end else if (overrun_count != 16'hffff) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // map_ready falls in the cycle after the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ready <= 1'b0;
      map_overrun <= 1'b0;
      map_rvalid <= 1'b0;
    end else begin
      map_ready <= swap || (map_ready && !map_release);
      map_overrun <= discard;
      map_rvalid <= read_valid[2];
    end
  end

  // read data register
  logic rdata_clk;

  ddm_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rdata <= '0;
    end else begin
      case (read_source[2])
        FROM_MAP:    map_rdata <= read_buffer[2] ? capture[1] : capture[0];
        FROM_TAG:    map_rdata <= header_tag;
        FROM_HEADER: map_rdata <= {32'd0, header_overrun, header_scale, 2'b00, header_length};
        default:     map_rdata <= '0;
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(accumulate_read && accumulate_write));
  assert property (@(posedge clk) disable iff (!rst_n) (map_rd || map_release) |-> map_ready);

endmodule
