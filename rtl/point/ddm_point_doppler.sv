module ddm_point_doppler #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        start_parity,
  input  logic [3:0]  pass_scale,
  input  logic        pass_first,
  output logic        pass_parity,
  output logic        pass_done,

  output logic        dump_read,
  output logic [8:0]  dump_read_address,
  input  logic [31:0] dump_read_data,

  output logic        accumulate_read,
  output logic        accumulate_write,
  output logic [8:0]  accumulate_address,
  output logic [31:0] power_low,
  output logic [31:0] power_high
);

  // every lag takes a prefetch slot and five steps of ten slots of four
  // cycles, one step for each transform stage and one for the power. A step
  // issues eight slots and leaves two empty, so that the last product of a
  // stage is written back before the next stage reads it.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREFETCH = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] TAIL = 2'd3;

  logic [1:0] state;
  logic [1:0] phase;
  logic [3:0] slot;
  logic [2:0] stage;
  logic [5:0] lag;
  logic       busy;
  logic       sequence_clk;

  assign busy = state != IDLE;

  ddm_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (busy | pass_start),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      slot <= '0;
      stage <= '0;
      lag <= '0;
      pass_parity <= 1'b0;
    end else if (state == IDLE) begin
      if (pass_start) begin
        state <= PREFETCH;
        phase <= '0;
        lag <= '0;
        pass_parity <= start_parity;
      end
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        if (state == PREFETCH) begin
          state <= RUN;
          stage <= '0;
          slot <= '0;
        end else if (state == TAIL) begin
          state <= IDLE;
        end else if (slot != 4'd9) begin
          slot <= slot + 4'd1;
        end else if (stage != 3'd4) begin
          slot <= '0;
          stage <= stage + 3'd1;
        end else if (lag != 6'(LAGS - 1)) begin
          slot <= '0;
          lag <= lag + 6'd1;
          state <= PREFETCH;
        end else begin
          state <= TAIL;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= (state == TAIL) && (phase == 2'd3);
    end
  end

  // dump reads, issued three cycles ahead of the slot that uses them
  logic [2:0] sum_index;

  assign sum_index = (state == PREFETCH) ? 3'd0 : slot[2:0] + 3'd1;
  assign dump_read = (phase == 2'd1) && ((state == PREFETCH) || ((state == RUN) && (stage == 3'd0) && (slot < 4'd7)));
  assign dump_read_address = {lag, sum_index};

  // slot decode
  logic       slot_active;
  logic       power_step;
  logic [2:0] item;
  logic [3:0] first_index;
  logic [3:0] second_index;
  logic [2:0] twiddle_index;

  assign slot_active = (state == RUN) && (slot < 4'd8);
  assign power_step = stage == 3'd4;
  assign item = slot[2:0];

  // the power step pairs bins 2w and 2w+1, which sit at a[bitrev(w)] and a[8+bitrev(w)]
  always_comb begin
    case (stage)
      3'd0: begin
        first_index = {1'b0, item};
        second_index = {1'b1, item};
        twiddle_index = item;
      end
      3'd1: begin
        first_index = {item[2], 1'b0, item[1:0]};
        second_index = {item[2], 1'b1, item[1:0]};
        twiddle_index = {item[1:0], 1'b0};
      end
      3'd2: begin
        first_index = {item[2:1], 1'b0, item[0]};
        second_index = {item[2:1], 1'b1, item[0]};
        twiddle_index = {item[0], 2'b00};
      end
      3'd3: begin
        first_index = {item, 1'b0};
        second_index = {item, 1'b1};
        twiddle_index = 3'd0;
      end
      default: begin
        first_index = {1'b0, item[0], item[1], item[2]};
        second_index = {1'b1, item[0], item[1], item[2]};
        twiddle_index = 3'd0;
      end
    endcase
  end

  // working registers, one complex value of 20-bit parts each
  logic [39:0] work [16];
  logic [39:0] work_read;
  logic [3:0]  read_index;
  logic        write_enable;
  logic [3:0]  write_index;
  logic [39:0] write_data;

  assign read_index = phase[0] ? second_index : first_index;
  assign work_read = work[read_index];

  for (genvar e = 0; e < 16; e++) begin : gen_work
    logic [39:0] value;
    logic        work_clk;

    ddm_clock_gate u_work_gate (
      .clk       (clk),
      .enable    (write_enable && (write_index == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign work[e] = value;
  end

  // butterfly inputs, for stage 0 the dump word and a zero
  logic [39:0] upper;
  logic [39:0] lower;
  logic [39:0] dump_value;
  logic        upper_clk;
  logic        lower_clk;

  assign dump_value = {{4{dump_read_data[31]}}, dump_read_data[31:16], {4{dump_read_data[15]}}, dump_read_data[15:0]};

  ddm_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (slot_active && (phase == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  ddm_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (slot_active && (phase == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
    end else begin
      upper <= (stage == 3'd0) ? dump_value : work_read;
    end
  end

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower <= '0;
    end else begin
      lower <= (stage == 3'd0) ? 40'd0 : work_read;
    end
  end

  // sum and difference, or both inputs unchanged for the power step
  logic [39:0] sum;
  logic [39:0] difference;
  logic [3:0]  slot_first_index;
  logic [3:0]  slot_second_index;
  logic [2:0]  slot_twiddle;
  logic        slot_power;
  logic [2:0]  slot_item;
  logic [5:0]  slot_lag;
  logic        butterfly_clk;

  ddm_clock_gate u_butterfly_gate (
    .clk       (clk),
    .enable    (slot_active && (phase == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (butterfly_clk)
  );

  always_ff @(posedge butterfly_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      difference <= '0;
      slot_first_index <= '0;
      slot_second_index <= '0;
      slot_twiddle <= '0;
      slot_power <= 1'b0;
      slot_item <= '0;
      slot_lag <= '0;
    end else begin
      if (power_step) begin
        sum <= upper;
        difference <= lower;
      end else begin
        sum <= {upper[39:20] + lower[39:20], upper[19:0] + lower[19:0]};
        difference <= {upper[39:20] - lower[39:20], upper[19:0] - lower[19:0]};
      end
      slot_first_index <= first_index;
      slot_second_index <= second_index;
      slot_twiddle <= twiddle_index;
      slot_power <= power_step;
      slot_item <= item;
      slot_lag <= lag;
    end
  end

  // four multiplications for each slot, one a cycle
  logic [3:0]  operation;
  logic [1:0]  operation_number;
  logic [19:0] operand_a;
  logic [19:0] operand_b;
  logic [15:0] twiddle_cos;
  logic [15:0] twiddle_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= '0;
    end else begin
      operation <= {operation[2:0], slot_active && (phase == 2'd2)};
    end
  end

  always_comb begin
    case (operation)
      4'b0010: operation_number = 2'd1;
      4'b0100: operation_number = 2'd2;
      4'b1000: operation_number = 2'd3;
      default: operation_number = 2'd0;
    endcase
  end

  // twiddles as {WC, WS}
  always_comb begin
    case (slot_twiddle)
      3'd0:    {twiddle_cos, twiddle_sin} = {16'sd16384, 16'sd0};
      3'd1:    {twiddle_cos, twiddle_sin} = {16'sd15137, 16'sd6270};
      3'd2:    {twiddle_cos, twiddle_sin} = {16'sd11585, 16'sd11585};
      3'd3:    {twiddle_cos, twiddle_sin} = {16'sd6270, 16'sd15137};
      3'd4:    {twiddle_cos, twiddle_sin} = {16'sd0, 16'sd16384};
      3'd5:    {twiddle_cos, twiddle_sin} = {-16'sd6270, 16'sd15137};
      3'd6:    {twiddle_cos, twiddle_sin} = {-16'sd11585, 16'sd11585};
      default: {twiddle_cos, twiddle_sin} = {-16'sd15137, 16'sd6270};
    endcase
  end

  // real = dI WC + dQ WS, imaginary = dQ WC - dI WS, power = I^2 + Q^2
  always_comb begin
    case (operation_number)
      2'd0: operand_a = slot_power ? sum[39:20] : difference[39:20];
      2'd1: operand_a = slot_power ? sum[19:0] : difference[19:0];
      2'd2: operand_a = slot_power ? difference[39:20] : difference[19:0];
      default: operand_a = slot_power ? difference[19:0] : difference[39:20];
    endcase
  end

  always_comb begin
    if (slot_power) begin
      operand_b = operand_a;
    end else if (operation_number[0]) begin
      operand_b = {{4{twiddle_sin[15]}}, twiddle_sin};
    end else begin
      operand_b = {{4{twiddle_cos[15]}}, twiddle_cos};
    end
  end

  // operand register
  logic [19:0] factor_a;
  logic [19:0] factor_b;
  logic        factor_valid;
  logic [1:0]  factor_number;
  logic        factor_power;
  logic        factor_clk;

  ddm_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (|operation),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
    end else begin
      factor_a <= operand_a;
      factor_b <= operand_b;
    end
  end

  logic [39:0] product;

  ddm_point_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (factor_valid),
    .multiplicand (factor_a),
    .multiplier   (factor_b),
    .product      (product)
  );

  // operation tags, delayed with the multiplier
  logic       partial_valid;
  logic [1:0] partial_number;
  logic       partial_power;
  logic       product_valid;
  logic [1:0] product_number;
  logic       product_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_number <= '0;
      factor_power <= 1'b0;
      partial_valid <= 1'b0;
      partial_number <= '0;
      partial_power <= 1'b0;
      product_valid <= 1'b0;
      product_number <= '0;
      product_power <= 1'b0;
    end else begin
      factor_valid <= |operation;
      factor_number <= operation_number;
      factor_power <= slot_power;
      partial_valid <= factor_valid;
      partial_number <= factor_number;
      partial_power <= factor_power;
      product_valid <= partial_valid;
      product_number <= partial_number;
      product_power <= partial_power;
    end
  end

  // accumulate pairs of products
  // twiddle pairs start from 8192, which turns the later shift by 14 into
  // rounding half up.
  logic [39:0] accumulator;
  logic [39:0] accumulator_base;
  logic        accumulator_clk;

  ddm_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_comb begin
    if (product_number[0]) begin
      accumulator_base = accumulator;
    end else if (product_power) begin
      accumulator_base = 40'd0;
    end else begin
      accumulator_base = 40'd8192;
    end
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if ((product_number == 2'd3) && !product_power) begin
      accumulator <= accumulator_base - product;
    end else begin
      accumulator <= accumulator_base + product;
    end
  end

  logic       result_valid;
  logic [1:0] result_number;
  logic       result_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_number <= '0;
      result_power <= 1'b0;
    end else begin
      result_valid <= product_valid;
      result_number <= product_number;
      result_power <= product_power;
    end
  end

  // slot fields for the results, taken before the next slot overwrites them
  logic [3:0] result_index;
  logic [2:0] result_item;
  logic [5:0] result_lag;
  logic       result_slot_clk;

  ddm_clock_gate u_result_slot_gate (
    .clk       (clk),
    .enable    (operation[3]),
    .scan_en   (scan_en),
    .gated_clk (result_slot_clk)
  );

  always_ff @(posedge result_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      result_item <= '0;
      result_lag <= '0;
    end else begin
      result_index <= slot_second_index;
      result_item <= slot_item;
      result_lag <= slot_lag;
    end
  end

  // power scaling and saturation to 32 bits
  logic [37:0] power_shifted;
  logic [31:0] power_saturated;

  assign power_shifted = accumulator[37:0] >> pass_scale;
  assign power_saturated = (power_shifted[37:32] != 6'd0) ? 32'hffff_ffff : power_shifted[31:0];

  // real part or even-bin power
  logic first_done;
  logic second_done;
  logic first_clk;
  logic second_clk;
  logic power_high_valid;

  assign first_done = result_valid && (result_number == 2'd1);
  assign second_done = result_valid && (result_number == 2'd3);

  ddm_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_done),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_low <= '0;
    end else if (result_power) begin
      power_low <= power_saturated;
    end else begin
      power_low <= {12'd0, accumulator[33:14]};
    end
  end

  ddm_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_done && result_power),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_high <= '0;
    end else begin
      power_high <= power_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_high_valid <= 1'b0;
    end else begin
      power_high_valid <= second_done && result_power;
    end
  end

  // the next slot's fields arrive before the write, so the word address
  // is kept with the power.
  logic [8:0] write_address;

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= {result_lag, result_item};
    end
  end

  // map requests
  // the first epoch of an integration writes without reading.
  assign accumulate_read = first_done && result_power && !pass_first;
  assign accumulate_write = power_high_valid;
  assign accumulate_address = power_high_valid ? write_address : {result_lag, result_item};

  // write-back of the sum in the fourth cycle of a slot and of the product in the eleventh
  logic sum_write;
  logic product_write;

  assign sum_write = operation[0] && !slot_power;
  assign product_write = second_done && !result_power;
  assign write_enable = sum_write || product_write;
  assign write_index = sum_write ? slot_first_index : result_index;
  assign write_data = sum_write ? sum : {power_low[19:0], accumulator[33:14]};

  assert property (@(posedge clk) disable iff (!rst_n) !(sum_write && product_write));
  assert property (@(posedge clk) disable iff (!rst_n) pass_start |-> !busy);

endmodule
