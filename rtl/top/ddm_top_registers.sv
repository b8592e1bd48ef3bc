module ddm_top_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,
  input  logic        overflow,
  input  logic        sending,
  input  logic        record_fifo_empty,
  input  logic [31:0] epoch_count,
  input  logic [63:0] sample_count,
  input  logic [3:0]  map_overrun,
  input  logic        record_sent,
  output logic        control_enable,
  output logic [9:0]  control_length,
  output logic [3:0]  control_scale,
  output logic [7:0]  steer_slot,
  output logic [31:0] steer_low,
  output logic [31:0] steer_high,
  output logic        steer_commit
);

  localparam logic [31:0] BLOCK_ID = 32'hDD30_0001;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LENGTH = 8'h02;
  localparam logic [7:0] ADDRESS_SCALE = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_STEER_ADDR = 8'h05;
  localparam logic [7:0] ADDRESS_STEER_LOW = 8'h06;
  localparam logic [7:0] ADDRESS_STEER_HIGH = 8'h07;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h08;
  localparam logic [7:0] ADDRESS_COUNT_LOW = 8'h09;
  localparam logic [7:0] ADDRESS_COUNT_HIGH = 8'h0A;
  localparam logic [7:0] ADDRESS_OVERRUNS = 8'h0B;
  localparam logic [7:0] ADDRESS_RECORDS = 8'h0C;

  localparam logic [31:0] LENGTH_MIN = 32'd10;
  localparam logic [31:0] LENGTH_MAX = 32'd1000;

  logic        write_control;
  logic        write_length;
  logic        write_scale;
  logic        write_steer_slot;
  logic        write_steer_low;
  logic        write_steer_high;
  logic        read_count_low;
  logic [9:0]  length_clamped;
  logic [31:0] count_high;
  logic [31:0] overruns;
  logic [31:0] records;
  logic [3:0]  overrun_seen;
  logic        record_seen;
  logic [2:0]  overrun_step;
  logic [2:0]  overrun_pending;
  logic [31:0] read_value;
  logic        control_clk;
  logic        length_clk;
  logic        scale_clk;
  logic        steer_slot_clk;
  logic        steer_low_clk;
  logic        steer_high_clk;
  logic        count_high_clk;
  logic        read_data_clk;
  logic        staging_rst_n;

  // write decode
  assign write_control = access && access_write && access_address == ADDRESS_CONTROL;
  assign write_length = access && access_write && access_address == ADDRESS_LENGTH;
  assign write_scale = access && access_write && access_address == ADDRESS_SCALE;
  assign write_steer_slot = access && access_write && access_address == ADDRESS_STEER_ADDR;
  assign write_steer_low = access && access_write && access_address == ADDRESS_STEER_LOW;
  assign write_steer_high = access && access_write && access_address == ADDRESS_STEER_HIGH;
  assign read_count_low = access && !access_write && access_address == ADDRESS_COUNT_LOW;
  assign steer_commit = write_steer_high;

  // the whole written word is clamped, so 1024 gives 1000 and not 10
  always_comb begin
    if (access_data < LENGTH_MIN) begin
      length_clamped = LENGTH_MIN[9:0];
    end else if (access_data > LENGTH_MAX) begin
      length_clamped = LENGTH_MAX[9:0];
    end else begin
      length_clamped = access_data[9:0];
    end
  end

  // settings
  ddm_clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (write_control),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_enable <= 1'b0;
    end else begin
      control_enable <= access_data[0];
    end
  end

  ddm_clock_gate u_length_gate (
    .clk       (core_clk),
    .enable    (write_length),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_length <= 10'd10;
    end else begin
      control_length <= length_clamped;
    end
  end

  ddm_clock_gate u_scale_gate (
    .clk       (core_clk),
    .enable    (write_scale),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_scale <= '0;
    end else begin
      control_scale <= access_data[3:0];
    end
  end

  // steering staging
  ddm_clock_gate u_steer_slot_gate (
    .clk       (core_clk),
    .enable    (write_steer_slot),
    .scan_en   (scan_en),
    .gated_clk (steer_slot_clk)
  );

  always_ff @(posedge steer_slot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      steer_slot <= '0;
    end else begin
      steer_slot <= access_data[7:0];
    end
  end

  // The staging words drive the steering SRAM's data pins, so a core reset
  // clears them at a clock edge and never while the SRAM takes a write.
  ddm_sync u_staging_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (staging_rst_n)
  );

  ddm_clock_gate u_steer_low_gate (
    .clk       (core_clk),
    .enable    (write_steer_low | ~staging_rst_n),
    .scan_en   (scan_en),
    .gated_clk (steer_low_clk)
  );

  always_ff @(posedge steer_low_clk) begin
    steer_low <= staging_rst_n ? access_data : '0;
  end

  ddm_clock_gate u_steer_high_gate (
    .clk       (core_clk),
    .enable    (write_steer_high | ~staging_rst_n),
    .scan_en   (scan_en),
    .gated_clk (steer_high_clk)
  );

  always_ff @(posedge steer_high_clk) begin
    steer_high <= staging_rst_n ? access_data : '0;
  end

  // count snapshot
  ddm_clock_gate u_count_high_gate (
    .clk       (core_clk),
    .enable    (read_count_low),
    .scan_en   (scan_en),
    .gated_clk (count_high_clk)
  );

  always_ff @(posedge count_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_high <= '0;
    end else begin
      count_high <= sample_count[63:32];
    end
  end

  // overrun and record counts. Pulses of several points in one cycle are
  // queued and counted one a cycle, so the count can trail by up to 4 cycles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_seen <= '0;
      overrun_pending <= '0;
      record_seen <= 1'b0;
    end else begin
      overrun_seen <= map_overrun;
      overrun_pending <= overrun_pending + overrun_step - 3'(overrun_pending != '0);
      record_seen <= record_sent;
    end
  end

  assign overrun_step = 3'(overrun_seen[0]) + 3'(overrun_seen[1]) + 3'(overrun_seen[2]) + 3'(overrun_seen[3]);

  ddm_top_counter #(
    .WIDTH    (32),
    .SATURATE (1'b1)
  ) u_overrun_counter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .increment (overrun_pending != '0),
    .count     (overruns)
  );

  ddm_top_counter #(
    .WIDTH (32)
  ) u_record_counter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .increment (record_seen),
    .count     (records)
  );

  // read data
  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = BLOCK_ID;
      ADDRESS_CONTROL:    read_value = {31'd0, control_enable};
      ADDRESS_LENGTH:     read_value = {22'd0, control_length};
      ADDRESS_SCALE:      read_value = {28'd0, control_scale};
      ADDRESS_STATUS:     read_value = {29'd0, record_fifo_empty, sending, overflow};
      ADDRESS_STEER_ADDR: read_value = {24'd0, steer_slot};
      ADDRESS_STEER_LOW:  read_value = steer_low;
      ADDRESS_STEER_HIGH: read_value = steer_high;
      ADDRESS_EPOCH:      read_value = epoch_count;
      ADDRESS_COUNT_LOW:  read_value = sample_count[31:0];
      ADDRESS_COUNT_HIGH: read_value = count_high;
      ADDRESS_OVERRUNS:   read_value = overruns;
      ADDRESS_RECORDS:    read_value = records;
      default:            read_value = '0;
    endcase
  end

  ddm_clock_gate u_read_data_gate (
    .clk       (core_clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  // no reset, since the register port may still take the data of an access
  // in the first cycles of a core reset
  always_ff @(posedge read_data_clk) begin
    read_data <= access_write ? '0 : read_value;
  end

endmodule
