module ddm_top_timebase (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        pop,
  input  logic [31:0] pop_data,
  input  logic        control_enable,
  input  logic [9:0]  control_length,
  input  logic [3:0]  control_scale,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic        sample_sub,
  output logic        sample_epoch,
  output logic        sample_int,
  output logic        sample_final,
  output logic        setting_enable,
  output logic [3:0]  setting_scale,
  output logic [9:0]  setting_length,
  output logic [63:0] setting_tag,
  output logic [63:0] sample_count,
  output logic [31:0] epoch_count,
  output logic        prefetch_start,
  output logic [5:0]  prefetch_epoch
);

  localparam logic [15:0] LAST_POSITION = 16'd40919;
  localparam logic [12:0] LAST_SUB_POSITION = 13'd5114;
  localparam logic [15:0] PREFETCH_POSITION = 16'd20460;

  logic [15:0] position;
  logic [12:0] sub_position;
  logic [9:0]  epochs_left;
  logic [9:0]  int_length;
  logic        epoch_start;
  logic        sub_start;
  logic        int_start;
  logic        final_epoch;
  logic        sample_clk;
  logic        epoch_clk;
  logic        setting_clk;

  // markers of the sample being popped
  assign epoch_start = position == '0;
  assign sub_start = sub_position == '0;
  assign int_start = epoch_start & (epochs_left == '0);
  assign int_length = control_enable ? control_length : 10'd1;
  assign final_epoch = int_start ? (int_length == 10'd1) : (epochs_left == 10'd1);

  // sample register and counts
  ddm_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_data <= '0;
      sample_sub <= 1'b0;
      sample_epoch <= 1'b0;
      sample_int <= 1'b0;
      sample_final <= 1'b0;
      position <= '0;
      sub_position <= '0;
    end else begin
      sample_data <= pop_data;
      sample_sub <= sub_start;
      sample_epoch <= epoch_start;
      sample_int <= int_start;
      sample_final <= epoch_start & final_epoch;
      position <= (position == LAST_POSITION) ? '0 : position + 16'd1;
      sub_position <= (sub_position == LAST_SUB_POSITION) ? '0 : sub_position + 13'd1;
    end
  end

  ddm_top_counter #(
    .WIDTH (64)
  ) u_sample_counter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .increment (pop),
    .count     (sample_count)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      prefetch_start <= 1'b0;
    end else begin
      sample_valid <= pop;
      prefetch_start <= pop && position == PREFETCH_POSITION;
    end
  end

  // epochs and integrations
  ddm_clock_gate u_epoch_gate (
    .clk       (core_clk),
    .enable    (pop & epoch_start),
    .scan_en   (scan_en),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epochs_left <= '0;
    end else begin
      epochs_left <= (int_start ? int_length : epochs_left) - 10'd1;
    end
  end

  ddm_top_counter #(
    .WIDTH (32)
  ) u_epoch_counter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .increment (pop & epoch_start),
    .count     (epoch_count)
  );

  // epoch_count already includes the current epoch, so it names the next one
  assign prefetch_epoch = epoch_count[5:0];

  // settings set of the integration that starts with this sample
  ddm_clock_gate u_setting_gate (
    .clk       (core_clk),
    .enable    (pop & int_start),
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
      setting_enable <= control_enable;
      setting_scale <= control_scale;
      setting_length <= control_length;
      setting_tag <= sample_count;
    end
  end

endmodule
