module ddm_point #(
  parameter int LAGS = ddm_pkg::LAGS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        smp_valid,
  input  logic [3:0]  smp_direct,
  input  logic [3:0]  smp_reflected,
  input  logic        smp_sub,
  input  logic        smp_epoch,
  input  logic        smp_int,
  input  logic        smp_final,

  input  logic        cfg_enable,
  input  logic [3:0]  cfg_scale,
  input  logic [9:0]  cfg_length,
  input  logic [63:0] cfg_tag,

  input  logic        str_load,
  input  logic [63:0] str_word,

  output logic        map_ready,
  input  logic        map_rd,
  input  logic [9:0]  map_addr,
  output logic [63:0] map_rdata,
  output logic        map_rvalid,
  input  logic        map_release,
  output logic        map_overrun,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // sample input register
  logic       sample_valid;
  logic       sample_sub;
  logic       sample_epoch;
  logic [3:0] sample_direct;
  logic [3:0] sample_reflected;
  logic       sample_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_sub <= 1'b0;
      sample_epoch <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_sub <= smp_valid & smp_sub;
      sample_epoch <= smp_valid & smp_epoch;
    end
  end

  ddm_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_direct <= '0;
      sample_reflected <= '0;
    end else begin
      sample_direct <= smp_direct;
      sample_reflected <= smp_reflected;
    end
  end

  // integration settings, taken only at the integration marker
  logic        setting_enable;
  logic [3:0]  setting_scale;
  logic [9:0]  setting_length;
  logic [63:0] setting_tag;
  logic        setting_clk;

  ddm_clock_gate u_setting_gate (
    .clk       (core_clk),
    .enable    (smp_valid & smp_int),
    .scan_en   (scan_en),
    .gated_clk (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      setting_enable <= 1'b0;
      setting_scale <= '0;
      setting_length <= '0;
      setting_tag <= '0;
    end else begin
      setting_enable <= cfg_enable;
      setting_scale <= cfg_scale;
      setting_length <= cfg_length;
      setting_tag <= cfg_tag;
    end
  end

  // epoch flags and the set of the epoch that the marker closes
  // these load on the marker edge itself, in parallel with the settings
  // above, so that the closing epoch keeps the set of its own integration.
  logic        epoch_load;
  logic        epoch_first;
  logic        epoch_final;
  logic        closing_enable;
  logic [3:0]  closing_scale;
  logic [9:0]  closing_length;
  logic [63:0] closing_tag;
  logic        closing_first;
  logic        closing_final;
  logic        epoch_clk;

  assign epoch_load = smp_valid & smp_epoch;

  ddm_clock_gate u_epoch_gate (
    .clk       (core_clk),
    .enable    (epoch_load),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_first <= 1'b0;
      epoch_final <= 1'b0;
      closing_enable <= 1'b0;
      closing_scale <= '0;
      closing_length <= '0;
      closing_tag <= '0;
      closing_first <= 1'b0;
      closing_final <= 1'b0;
    end else begin
      epoch_first <= smp_int;
      epoch_final <= smp_final;
      closing_enable <= setting_enable;
      closing_scale <= setting_scale;
      closing_length <= setting_length;
      closing_tag <= setting_tag;
      closing_first <= epoch_first;
      closing_final <= epoch_final;
    end
  end

  // delay, carrier and requantization
  logic       front_valid;
  logic       front_sub;
  logic       front_epoch;
  logic [3:0] front_direct;
  logic [3:0] front_rotated;

  ddm_point_front u_front (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .epoch_load       (epoch_load),
    .str_load         (str_load),
    .str_word         (str_word),
    .sample_valid     (sample_valid),
    .sample_sub       (sample_sub),
    .sample_epoch     (sample_epoch),
    .sample_direct    (sample_direct),
    .sample_reflected (sample_reflected),
    .front_valid      (front_valid),
    .front_sub        (front_sub),
    .front_epoch      (front_epoch),
    .front_direct     (front_direct),
    .front_rotated    (front_rotated)
  );

  // correlator
  logic        dump_request;
  logic        dump_parity;
  logic        dump_last;
  logic [8:0]  dump_address;
  logic [16:0] dump_sum_i;
  logic [16:0] dump_sum_q;
  logic [17:0] dump_bias;

  ddm_point_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .front_valid   (front_valid),
    .front_sub     (front_sub),
    .front_epoch   (front_epoch),
    .front_direct  (front_direct),
    .front_rotated (front_rotated),
    .dump_request  (dump_request),
    .dump_parity   (dump_parity),
    .dump_last     (dump_last),
    .dump_address  (dump_address),
    .dump_sum_i    (dump_sum_i),
    .dump_sum_q    (dump_sum_q),
    .dump_bias     (dump_bias)
  );

  // dump buffers
  logic        dump_read;
  logic        pass_parity;
  logic [8:0]  dump_read_address;
  logic [31:0] dump_read_data;
  logic [1:0]  dump_ram_enable;
  logic [1:0]  dump_ram_write;
  logic [8:0]  dump_ram_address [2];
  logic [31:0] dump_ram_wdata;
  logic [31:0] dump_ram_rdata [2];

  ddm_point_dump u_dump (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_request (dump_request),
    .write_parity  (dump_parity),
    .write_address (dump_address),
    .write_sum_i   (dump_sum_i),
    .write_sum_q   (dump_sum_q),
    .write_bias    (dump_bias),
    .read_request  (dump_read),
    .read_parity   (pass_parity),
    .read_address  (dump_read_address),
    .read_data     (dump_read_data),
    .ram_enable    (dump_ram_enable),
    .ram_write     (dump_ram_write),
    .ram_address   (dump_ram_address),
    .ram_wdata     (dump_ram_wdata),
    .ram_rdata     (dump_ram_rdata)
  );

  ddm_sram_1p_512x32 u_dump_ram0 (
    .clk    (core_clk),
    .enable (dump_ram_enable[0]),
    .write  (dump_ram_write[0]),
    .addr   (dump_ram_address[0]),
    .wdata  (dump_ram_wdata),
    .rdata  (dump_ram_rdata[0])
  );

  ddm_sram_1p_512x32 u_dump_ram1 (
    .clk    (core_clk),
    .enable (dump_ram_enable[1]),
    .write  (dump_ram_write[1]),
    .addr   (dump_ram_address[1]),
    .wdata  (dump_ram_wdata),
    .rdata  (dump_ram_rdata[1])
  );

  // doppler transform and power
  logic        pass_start;
  logic        pass_done;
  logic        accumulate_read;
  logic        accumulate_write;
  logic [8:0]  accumulate_address;
  logic [31:0] power_low;
  logic [31:0] power_high;

  // an epoch's buffer is complete once the last lag has written sum 7
  assign pass_start = dump_request & dump_last & closing_enable;

  ddm_point_doppler #(
    .LAGS (LAGS)
  ) u_doppler (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .start_parity       (dump_parity),
    .pass_scale         (closing_scale),
    .pass_first         (closing_first),
    .pass_parity        (pass_parity),
    .pass_done          (pass_done),
    .dump_read          (dump_read),
    .dump_read_address  (dump_read_address),
    .dump_read_data     (dump_read_data),
    .accumulate_read    (accumulate_read),
    .accumulate_write   (accumulate_write),
    .accumulate_address (accumulate_address),
    .power_low          (power_low),
    .power_high         (power_high)
  );

  // map accumulation and readout
  logic [1:0]  map_ram_enable;
  logic [1:0]  map_ram_write;
  logic [8:0]  map_ram_address [2];
  logic [63:0] map_ram_wdata;
  logic [63:0] map_ram_rdata [2];

  ddm_point_map u_map (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .accumulate_read    (accumulate_read),
    .accumulate_write   (accumulate_write),
    .accumulate_address (accumulate_address),
    .accumulate_first   (closing_first),
    .power_low          (power_low),
    .power_high         (power_high),
    .pass_done          (pass_done),
    .pass_final         (closing_final),
    .pass_tag           (closing_tag),
    .pass_length        (closing_length),
    .pass_scale         (closing_scale),
    .map_ready          (map_ready),
    .map_rd             (map_rd),
    .map_addr           (map_addr),
    .map_rdata          (map_rdata),
    .map_rvalid         (map_rvalid),
    .map_release        (map_release),
    .map_overrun        (map_overrun),
    .ram_enable         (map_ram_enable),
    .ram_write          (map_ram_write),
    .ram_address        (map_ram_address),
    .ram_wdata          (map_ram_wdata),
    .ram_rdata          (map_ram_rdata)
  );

  ddm_sram_1p_512x64 u_map_ram0 (
    .clk    (core_clk),
    .enable (map_ram_enable[0]),
    .write  (map_ram_write[0]),
    .addr   (map_ram_address[0]),
    .wdata  (map_ram_wdata),
    .rdata  (map_ram_rdata[0])
  );

  ddm_sram_1p_512x64 u_map_ram1 (
    .clk    (core_clk),
    .enable (map_ram_enable[1]),
    .write  (map_ram_write[1]),
    .addr   (map_ram_address[1]),
    .wdata  (map_ram_wdata),
    .rdata  (map_ram_rdata[1])
  );

  // direct sample taken by the accumulators on the third edge after the input register
  for (genvar g = 0; g < (LAGS + 7) / 8; g++) begin : gen_latency_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      u_correlator.broadcast_valid[g] == $past(sample_valid, 2));
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      u_correlator.broadcast_valid[g] |-> (u_correlator.broadcast_direct[g] == $past(sample_direct, 2)));
  end

  // the settings of a closing epoch must outlive its doppler pass
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    sample_epoch |-> !u_doppler.busy);

endmodule
