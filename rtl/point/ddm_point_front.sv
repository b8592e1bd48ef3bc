module ddm_point_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        epoch_load,
  input  logic        str_load,
  input  logic [63:0] str_word,

  input  logic        sample_valid,
  input  logic        sample_sub,
  input  logic        sample_epoch,
  input  logic [3:0]  sample_direct,
  input  logic [3:0]  sample_reflected,

  output logic        front_valid,
  output logic        front_sub,
  output logic        front_epoch,
  output logic [3:0]  front_direct,
  output logic [3:0]  front_rotated
);

  // pending steering, which is also the input register of str_word
  // bits 7:6 of the lag byte are not used.
  logic [5:0]  pending_lag;
  logic [23:0] pending_phase;
  logic [31:0] pending_rate;
  logic        pending_clk;

  ddm_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (str_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_lag <= '0;
      pending_phase <= '0;
      pending_rate <= '0;
    end else begin
      pending_lag <= str_word[5:0];
      pending_phase <= str_word[31:8];
      pending_rate <= str_word[63:32];
    end
  end

  // steering in force
  // it loads on the edge that takes the epoch's first sample into the input
  // register, so that this sample already sees it without a mux.
  logic [5:0]  active_lag;
  logic [31:0] active_rate;
  logic        active_clk;

  ddm_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (epoch_load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lag <= '0;
      active_rate <= '0;
    end else begin
      active_lag <= pending_lag;
      active_rate <= pending_rate;
    end
  end

  // carrier nco, advanced by samples only
  // the phase is held as two 16-bit halves with the carry between them in a
  // register, which keeps each adder short. The upper half lags by that
  // carry, and the rotation adds it back into its top four bits.
  logic [15:0] nco_low;
  logic [15:0] nco_high;
  logic        nco_carry;
  logic [16:0] low_sum;
  logic [3:0]  phase_top;
  logic        nco_clk;

  assign low_sum = {1'b0, nco_low} + {1'b0, active_rate[15:0]};

  ddm_clock_gate u_nco_gate (
    .clk       (clk),
    .enable    (sample_valid | epoch_load),
    .scan_en   (scan_en),
    .gated_clk (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_low <= '0;
      nco_high <= '0;
      nco_carry <= 1'b0;
    end else if (epoch_load) begin
      nco_low <= {pending_phase[7:0], 8'h00};
      nco_high <= pending_phase[23:8];
      nco_carry <= 1'b0;
    end else begin
      nco_low <= low_sum[15:0];
      nco_high <= nco_high + active_rate[31:16] + 16'(nco_carry);
      nco_carry <= low_sum[16];
    end
  end

  assign phase_top = nco_high[15:12] + 4'(nco_carry & (&nco_high[11:0]));

  // residual delay line
  logic [3:0] delay_line [1:63];
  logic [3:0] delay_tap [0:63];
  logic       sample_clk;

  ddm_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 64; k++) begin
        delay_line[k] <= '0;
      end
    end else begin
      delay_line[1] <= sample_reflected;
      for (int k = 2; k < 64; k++) begin
        delay_line[k] <= delay_line[k - 1];
      end
    end
  end

  always_comb begin
    delay_tap[0] = sample_reflected;
    for (int k = 1; k < 64; k++) begin
      delay_tap[k] = delay_line[k];
    end
  end

  // rotation by the upper four phase bits
  // the rotated and requantized code depends on eight bits only and is
  // tabulated at elaboration, which synthesis builds as a shallow function
  // rather than as multipliers and comparators.
  function automatic int code_value(input logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    code_value = code[1] ? -magnitude : magnitude;
  endfunction

  function automatic logic [1:0] requantize(input int value);
    requantize = {value < 0, (value >= 16) || (value <= -16)};
  endfunction

  function automatic logic [1023:0] rotation_table();
    int cosine [16];
    int sine [16];
    int value_i;
    int value_q;
    logic [3:0] code;
    cosine = '{8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7};
    sine = '{0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3};
    rotation_table = '0;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        code = 4'(c);
        value_i = code_value(code[3:2]);
        value_q = code_value(code[1:0]);
        rotation_table[(16 * r + c) * 4 +: 2] = requantize(value_q * cosine[r] - value_i * sine[r]);
        rotation_table[(16 * r + c) * 4 + 2 +: 2] = requantize(value_i * cosine[r] + value_q * sine[r]);
      end
    end
  endfunction

  localparam logic [1023:0] ROTATION = rotation_table();

  logic [3:0] delayed;
  logic [3:0] rotated;

  assign delayed = delay_tap[active_lag];
  assign rotated = ROTATION[{phase_top, delayed, 2'b00} +: 4];

  // stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_sub <= 1'b0;
      front_epoch <= 1'b0;
    end else begin
      front_valid <= sample_valid;
      front_sub <= sample_sub;
      front_epoch <= sample_epoch;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_direct <= '0;
      front_rotated <= '0;
    end else begin
      front_direct <= sample_direct;
      front_rotated <= rotated;
    end
  end

endmodule
