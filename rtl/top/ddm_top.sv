module ddm_top (
  input  logic        samp_clk,
  input  logic        samp_rst_n,
  input  logic        samp_valid,
  input  logic [31:0] samp_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  // must equal the default of ddm_point, which is hardened without overrides
  localparam int LAGS = ddm_pkg::LAGS;
  localparam int RECORD_WORDS = 16 * LAGS + 5;

  logic             core_rst_sync_n;
  logic             samp_rst_sync_n;
  logic             reg_rst_sync_n;
  logic             core_samp_rst_n;
  logic             core_reg_rst_n;
  logic             samp_core_rst_n;
  logic             reg_core_rst_n;

  logic             fifo_pop;
  logic [31:0]      fifo_data;
  logic             overflow;

  logic             sample_valid;
  logic [31:0]      sample_data;
  logic             sample_sub;
  logic             sample_epoch;
  logic             sample_int;
  logic             sample_final;
  logic             setting_enable;
  logic [3:0]       setting_scale;
  logic [9:0]       setting_length;
  logic [63:0]      setting_tag;
  logic [63:0]      sample_count;
  logic [31:0]      epoch_count;
  logic             prefetch_start;
  logic [5:0]       prefetch_epoch;

  logic [3:0]       point_valid;
  logic [3:0][3:0]  point_direct;
  logic [3:0][3:0]  point_reflected;
  logic [3:0]       point_sub;
  logic [3:0]       point_epoch;
  logic [3:0]       point_int;
  logic [3:0]       point_final;
  logic [3:0]       point_cfg_enable;
  logic [3:0][3:0]  point_cfg_scale;
  logic [3:0][9:0]  point_cfg_length;
  logic [3:0][63:0] point_cfg_tag;

  logic             access;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_data;
  logic [31:0]      read_data;
  logic             control_enable;
  logic [9:0]       control_length;
  logic [3:0]       control_scale;
  logic [7:0]       steer_slot;
  logic [31:0]      steer_low;
  logic [31:0]      steer_high;
  logic             steer_commit;
  logic             steer_busy;

  logic             steer_ram_enable;
  logic             steer_ram_write;
  logic [7:0]       steer_ram_addr;
  logic [63:0]      steer_ram_rdata;
  logic [3:0]       str_load;
  logic [63:0]      str_word;

  logic [3:0]       map_ready;
  logic [3:0]       map_rd;
  logic [9:0]       map_addr;
  logic [3:0][63:0] map_rdata;
  logic [3:0]       map_rvalid;
  logic [3:0]       map_release;
  logic [3:0]       map_overrun;

  logic             record_word_valid;
  logic [31:0]      record_word;
  logic             readout_busy;
  logic [8:0]       rec_ram_write_addr;
  logic             rec_ram_read;
  logic [8:0]       rec_ram_read_addr;
  logic [31:0]      rec_ram_rdata;
  logic             record_fifo_empty;
  logic             record_sent;

  // resets
  ddm_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  ddm_reset_sync u_samp_reset_sync (
    .clk        (samp_clk),
    .rst_n      (samp_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (samp_rst_sync_n)
  );

  ddm_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_rst_sync_n)
  );

  // other domains' resets, used as synchronous clears
  ddm_sync u_core_samp_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (samp_rst_sync_n),
    .q     (core_samp_rst_n)
  );

  ddm_sync u_core_reg_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (reg_rst_sync_n),
    .q     (core_reg_rst_n)
  );

  ddm_sync u_samp_core_reset_sync (
    .clk   (samp_clk),
    .rst_n (samp_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (samp_core_rst_n)
  );

  ddm_sync u_reg_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (reg_core_rst_n)
  );

  // input fifo
  ddm_top_input_fifo u_input_fifo (
    .samp_clk        (samp_clk),
    .samp_rst_n      (samp_rst_sync_n),
    .samp_core_rst_n (samp_core_rst_n),
    .samp_valid      (samp_valid),
    .samp_data       (samp_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_samp_rst_n (core_samp_rst_n),
    .pop             (fifo_pop),
    .pop_data        (fifo_data),
    .overflow        (overflow),
    .scan_en         (scan_en)
  );

  // sample register and timebase
  ddm_top_timebase u_timebase (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .pop            (fifo_pop),
    .pop_data       (fifo_data),
    .control_enable (control_enable),
    .control_length (control_length),
    .control_scale  (control_scale),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_sub     (sample_sub),
    .sample_epoch   (sample_epoch),
    .sample_int     (sample_int),
    .sample_final   (sample_final),
    .setting_enable (setting_enable),
    .setting_scale  (setting_scale),
    .setting_length (setting_length),
    .setting_tag    (setting_tag),
    .sample_count   (sample_count),
    .epoch_count    (epoch_count),
    .prefetch_start (prefetch_start),
    .prefetch_epoch (prefetch_epoch)
  );

  // distribution, one spine register per point
  ddm_top_spine u_spine0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_direct    (sample_data[3:0]),
    .sample_reflected (sample_data[7:4]),
    .sample_sub       (sample_sub),
    .sample_epoch     (sample_epoch),
    .sample_int       (sample_int),
    .sample_final     (sample_final),
    .setting_enable   (setting_enable),
    .setting_scale    (setting_scale),
    .setting_length   (setting_length),
    .setting_tag      (setting_tag),
    .smp_valid        (point_valid[0]),
    .smp_direct       (point_direct[0]),
    .smp_reflected    (point_reflected[0]),
    .smp_sub          (point_sub[0]),
    .smp_epoch        (point_epoch[0]),
    .smp_int          (point_int[0]),
    .smp_final        (point_final[0]),
    .cfg_enable       (point_cfg_enable[0]),
    .cfg_scale        (point_cfg_scale[0]),
    .cfg_length       (point_cfg_length[0]),
    .cfg_tag          (point_cfg_tag[0])
  );

  ddm_top_spine u_spine1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_direct    (sample_data[11:8]),
    .sample_reflected (sample_data[15:12]),
    .sample_sub       (sample_sub),
    .sample_epoch     (sample_epoch),
    .sample_int       (sample_int),
    .sample_final     (sample_final),
    .setting_enable   (setting_enable),
    .setting_scale    (setting_scale),
    .setting_length   (setting_length),
    .setting_tag      (setting_tag),
    .smp_valid        (point_valid[1]),
    .smp_direct       (point_direct[1]),
    .smp_reflected    (point_reflected[1]),
    .smp_sub          (point_sub[1]),
    .smp_epoch        (point_epoch[1]),
    .smp_int          (point_int[1]),
    .smp_final        (point_final[1]),
    .cfg_enable       (point_cfg_enable[1]),
    .cfg_scale        (point_cfg_scale[1]),
    .cfg_length       (point_cfg_length[1]),
    .cfg_tag          (point_cfg_tag[1])
  );

  ddm_top_spine u_spine2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_direct    (sample_data[19:16]),
    .sample_reflected (sample_data[23:20]),
    .sample_sub       (sample_sub),
    .sample_epoch     (sample_epoch),
    .sample_int       (sample_int),
    .sample_final     (sample_final),
    .setting_enable   (setting_enable),
    .setting_scale    (setting_scale),
    .setting_length   (setting_length),
    .setting_tag      (setting_tag),
    .smp_valid        (point_valid[2]),
    .smp_direct       (point_direct[2]),
    .smp_reflected    (point_reflected[2]),
    .smp_sub          (point_sub[2]),
    .smp_epoch        (point_epoch[2]),
    .smp_int          (point_int[2]),
    .smp_final        (point_final[2]),
    .cfg_enable       (point_cfg_enable[2]),
    .cfg_scale        (point_cfg_scale[2]),
    .cfg_length       (point_cfg_length[2]),
    .cfg_tag          (point_cfg_tag[2])
  );

  ddm_top_spine u_spine3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .sample_direct    (sample_data[27:24]),
    .sample_reflected (sample_data[31:28]),
    .sample_sub       (sample_sub),
    .sample_epoch     (sample_epoch),
    .sample_int       (sample_int),
    .sample_final     (sample_final),
    .setting_enable   (setting_enable),
    .setting_scale    (setting_scale),
    .setting_length   (setting_length),
    .setting_tag      (setting_tag),
    .smp_valid        (point_valid[3]),
    .smp_direct       (point_direct[3]),
    .smp_reflected    (point_reflected[3]),
    .smp_sub          (point_sub[3]),
    .smp_epoch        (point_epoch[3]),
    .smp_int          (point_int[3]),
    .smp_final        (point_final[3]),
    .cfg_enable       (point_cfg_enable[3]),
    .cfg_scale        (point_cfg_scale[3]),
    .cfg_length       (point_cfg_length[3]),
    .cfg_tag          (point_cfg_tag[3])
  );

  // register port
  ddm_top_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .reg_core_rst_n (reg_core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .core_reg_rst_n (core_reg_rst_n),
    .hold           (steer_busy),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .scan_en        (scan_en)
  );

  ddm_top_registers u_registers (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .read_data         (read_data),
    .overflow          (overflow),
    .sending           (readout_busy | ~record_fifo_empty),
    .record_fifo_empty (record_fifo_empty),
    .epoch_count       (epoch_count),
    .sample_count      (sample_count),
    .map_overrun       (map_overrun),
    .record_sent       (record_sent),
    .control_enable    (control_enable),
    .control_length    (control_length),
    .control_scale     (control_scale),
    .steer_slot        (steer_slot),
    .steer_low         (steer_low),
    .steer_high        (steer_high),
    .steer_commit      (steer_commit)
  );

  // steering queue
  ddm_top_steering u_steering (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .prefetch_start (prefetch_start),
    .prefetch_epoch (prefetch_epoch),
    .commit         (steer_commit),
    .commit_slot    (steer_slot),
    .busy           (steer_busy),
    .ram_enable     (steer_ram_enable),
    .ram_write      (steer_ram_write),
    .ram_addr       (steer_ram_addr),
    .ram_rdata      (steer_ram_rdata),
    .str_load       (str_load),
    .str_word       (str_word)
  );

  // the staging registers hold still from the commit until the next request
  ddm_sram_1p_256x64 u_steer_ram (
    .clk    (core_clk),
    .enable (steer_ram_enable),
    .write  (steer_ram_write),
    .addr   (steer_ram_addr),
    .wdata  ({steer_high, steer_low}),
    .rdata  (steer_ram_rdata)
  );

  // points
  ddm_point u_point0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .smp_valid     (point_valid[0]),
    .smp_direct    (point_direct[0]),
    .smp_reflected (point_reflected[0]),
    .smp_sub       (point_sub[0]),
    .smp_epoch     (point_epoch[0]),
    .smp_int       (point_int[0]),
    .smp_final     (point_final[0]),
    .cfg_enable    (point_cfg_enable[0]),
    .cfg_scale     (point_cfg_scale[0]),
    .cfg_length    (point_cfg_length[0]),
    .cfg_tag       (point_cfg_tag[0]),
    .str_load      (str_load[0]),
    .str_word      (str_word),
    .map_ready     (map_ready[0]),
    .map_rd        (map_rd[0]),
    .map_addr      (map_addr),
    .map_rdata     (map_rdata[0]),
    .map_rvalid    (map_rvalid[0]),
    .map_release   (map_release[0]),
    .map_overrun   (map_overrun[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:6]),
    .scan_out      (scan_out[13:6])
  );

  ddm_point u_point1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .smp_valid     (point_valid[1]),
    .smp_direct    (point_direct[1]),
    .smp_reflected (point_reflected[1]),
    .smp_sub       (point_sub[1]),
    .smp_epoch     (point_epoch[1]),
    .smp_int       (point_int[1]),
    .smp_final     (point_final[1]),
    .cfg_enable    (point_cfg_enable[1]),
    .cfg_scale     (point_cfg_scale[1]),
    .cfg_length    (point_cfg_length[1]),
    .cfg_tag       (point_cfg_tag[1]),
    .str_load      (str_load[1]),
    .str_word      (str_word),
    .map_ready     (map_ready[1]),
    .map_rd        (map_rd[1]),
    .map_addr      (map_addr),
    .map_rdata     (map_rdata[1]),
    .map_rvalid    (map_rvalid[1]),
    .map_release   (map_release[1]),
    .map_overrun   (map_overrun[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[21:14]),
    .scan_out      (scan_out[21:14])
  );

  ddm_point u_point2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .smp_valid     (point_valid[2]),
    .smp_direct    (point_direct[2]),
    .smp_reflected (point_reflected[2]),
    .smp_sub       (point_sub[2]),
    .smp_epoch     (point_epoch[2]),
    .smp_int       (point_int[2]),
    .smp_final     (point_final[2]),
    .cfg_enable    (point_cfg_enable[2]),
    .cfg_scale     (point_cfg_scale[2]),
    .cfg_length    (point_cfg_length[2]),
    .cfg_tag       (point_cfg_tag[2]),
    .str_load      (str_load[2]),
    .str_word      (str_word),
    .map_ready     (map_ready[2]),
    .map_rd        (map_rd[2]),
    .map_addr      (map_addr),
    .map_rdata     (map_rdata[2]),
    .map_rvalid    (map_rvalid[2]),
    .map_release   (map_release[2]),
    .map_overrun   (map_overrun[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[29:22]),
    .scan_out      (scan_out[29:22])
  );

  ddm_point u_point3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .smp_valid     (point_valid[3]),
    .smp_direct    (point_direct[3]),
    .smp_reflected (point_reflected[3]),
    .smp_sub       (point_sub[3]),
    .smp_epoch     (point_epoch[3]),
    .smp_int       (point_int[3]),
    .smp_final     (point_final[3]),
    .cfg_enable    (point_cfg_enable[3]),
    .cfg_scale     (point_cfg_scale[3]),
    .cfg_length    (point_cfg_length[3]),
    .cfg_tag       (point_cfg_tag[3]),
    .str_load      (str_load[3]),
    .str_word      (str_word),
    .map_ready     (map_ready[3]),
    .map_rd        (map_rd[3]),
    .map_addr      (map_addr),
    .map_rdata     (map_rdata[3]),
    .map_rvalid    (map_rvalid[3]),
    .map_release   (map_release[3]),
    .map_overrun   (map_overrun[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[37:30]),
    .scan_out      (scan_out[37:30])
  );

  // readout and record fifo
  ddm_top_readout #(
    .LAGS (LAGS)
  ) u_readout (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .map_ready     (map_ready),
    .map_rvalid    (map_rvalid),
    .map_rdata     (map_rdata),
    .map_rd        (map_rd),
    .map_addr      (map_addr),
    .map_release   (map_release),
    .credit_return (rec_ram_read),
    .word_valid    (record_word_valid),
    .word_data     (record_word),
    .busy          (readout_busy)
  );

  ddm_sram_2p_512x32 u_rec_ram (
    .clk        (core_clk),
    .write      (record_word_valid),
    .write_addr (rec_ram_write_addr),
    .wdata      (record_word),
    .read       (rec_ram_read),
    .read_addr  (rec_ram_read_addr),
    .rdata      (rec_ram_rdata)
  );

  ddm_top_record_fifo #(
    .RECORD_WORDS (RECORD_WORDS)
  ) u_record_fifo (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .write          (record_word_valid),
    .ram_write_addr (rec_ram_write_addr),
    .ram_read       (rec_ram_read),
    .ram_read_addr  (rec_ram_read_addr),
    .ram_rdata      (rec_ram_rdata),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_ready      (rec_ready),
    .empty          (record_fifo_empty),
    .record_sent    (record_sent)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[5:0] = '0;

  // a popped sample is at every point's smp_ ports two cycles later
  for (genvar p = 0; p < 4; p++) begin : g_latency
    sample_valid_at_point : assert property (
      @(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1)
      point_valid[p] == $past(fifo_pop, 2)
    );

    sample_data_at_point : assert property (
      @(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1)
      $past(fifo_pop, 2) |-> point_direct[p] == $past(fifo_data[8*p+3:8*p], 2) && point_reflected[p] == $past(fifo_data[8*p+7:8*p+4], 2)
    );
  end

endmodule
