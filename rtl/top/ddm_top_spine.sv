module ddm_top_spine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [3:0]  sample_direct,
  input  logic [3:0]  sample_reflected,
  input  logic        sample_sub,
  input  logic        sample_epoch,
  input  logic        sample_int,
  input  logic        sample_final,
  input  logic        setting_enable,
  input  logic [3:0]  setting_scale,
  input  logic [9:0]  setting_length,
  input  logic [63:0] setting_tag,
  output logic        smp_valid,
  output logic [3:0]  smp_direct,
  output logic [3:0]  smp_reflected,
  output logic        smp_sub,
  output logic        smp_epoch,
  output logic        smp_int,
  output logic        smp_final,
  output logic        cfg_enable,
  output logic [3:0]  cfg_scale,
  output logic [9:0]  cfg_length,
  output logic [63:0] cfg_tag
);

  logic sample_clk;
  logic setting_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= sample_valid;
    end
  end

  ddm_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_direct <= '0;
      smp_reflected <= '0;
      smp_sub <= 1'b0;
      smp_epoch <= 1'b0;
      smp_int <= 1'b0;
      smp_final <= 1'b0;
    end else begin
      smp_direct <= sample_direct;
      smp_reflected <= sample_reflected;
      smp_sub <= sample_sub;
      smp_epoch <= sample_epoch;
      smp_int <= sample_int;
      smp_final <= sample_final;
    end
  end

  // the settings move with the integration marker, never on their own
  ddm_clock_gate u_setting_gate (
    .clk       (core_clk),
    .enable    (sample_valid & sample_int),
    .scan_en   (scan_en),
    .gated_clk (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_scale <= '0;
      cfg_length <= '0;
      cfg_tag <= '0;
    end else begin
      cfg_enable <= setting_enable;
      cfg_scale <= setting_scale;
      cfg_length <= setting_length;
      cfg_tag <= setting_tag;
    end
  end

endmodule
