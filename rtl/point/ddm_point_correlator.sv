module ddm_point_correlator #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        front_valid,
  input  logic        front_sub,
  input  logic        front_epoch,
  input  logic [3:0]  front_direct,
  input  logic [3:0]  front_rotated,

  output logic        dump_request,
  output logic        dump_parity,
  output logic        dump_last,
  output logic [8:0]  dump_address,
  output logic [16:0] dump_sum_i,
  output logic [16:0] dump_sum_q,
  output logic [17:0] dump_bias
);

  localparam int GROUPS = (LAGS + 7) / 8;

  // broadcast register, one copy for each group of eight lags
  logic       broadcast_valid [GROUPS];
  logic [3:0] broadcast_direct [GROUPS];
  logic       front_clk;

  ddm_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_valid),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast_valid[g] <= 1'b0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast_valid[g] <= front_valid;
      end
    end
  end

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast_direct[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast_direct[g] <= front_direct;
      end
    end
  end

  // dump position, counted in samples since the sub-interval marker
  logic       dump_valid;
  logic [6:0] dump_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= front_valid;
    end
  end

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_lag <= 7'(LAGS);
    end else if (front_sub) begin
      dump_lag <= '0;
    end else if (dump_lag != 7'(LAGS)) begin
      dump_lag <= dump_lag + 7'd1;
    end
  end

  // 18 x samples since the marker, the offset of the lag sums
  logic [17:0] window_bias;

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bias <= '0;
    end else if (front_sub) begin
      window_bias <= 18'd18;
    end else begin
      window_bias <= window_bias + 18'd18;
    end
  end

  // epoch parity and index of the sub-interval that the marker closes
  // the first marker after reset closes an interval that began before it,
  // and its sums are not written.
  logic [17:0] closed_bias;
  logic        interval_live;
  logic       interval_parity;
  logic [2:0] interval_index;
  logic       closed_live;
  logic       closed_parity;
  logic [2:0] closed_index;
  logic       marker_clk;

  ddm_clock_gate u_marker_gate (
    .clk       (clk),
    .enable    (front_valid & front_sub),
    .scan_en   (scan_en),
    .gated_clk (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_live <= 1'b0;
      interval_parity <= 1'b1;
      interval_index <= 3'd7;
      closed_live <= 1'b0;
      closed_parity <= 1'b0;
      closed_index <= '0;
      closed_bias <= '0;
    end else begin
      closed_bias <= window_bias;
      closed_live <= interval_live;
      closed_parity <= interval_parity;
      closed_index <= interval_index;
      interval_live <= 1'b1;
      if (front_epoch) begin
        interval_parity <= ~interval_parity;
        interval_index <= '0;
      end else begin
        interval_index <= interval_index + 3'd1;
      end
    end
  end

  // lag groups
  logic [4:0]  group_line [GROUPS + 1];
  logic [17:0] lag_sum_i [64];
  logic [17:0] lag_sum_q [64];

  assign group_line[0] = {front_sub, front_rotated};

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int COUNT = (LAGS - 8 * g) < 8 ? (LAGS - 8 * g) : 8;
    logic [COUNT*18-1:0] sum_i;
    logic [COUNT*18-1:0] sum_q;

    ddm_point_lag_group #(
      .COUNT (COUNT)
    ) u_group (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .line_shift       (front_valid),
      .line_in          (group_line[g]),
      .line_out         (group_line[g + 1]),
      .broadcast_valid  (broadcast_valid[g]),
      .broadcast_direct (broadcast_direct[g]),
      .sum_i            (sum_i),
      .sum_q            (sum_q)
    );

    for (genvar k = 0; k < COUNT; k++) begin : gen_sum
      assign lag_sum_i[8 * g + k] = sum_i[k*18 +: 18];
      assign lag_sum_q[8 * g + k] = sum_q[k*18 +: 18];
    end
  end

  for (genvar k = LAGS; k < 64; k++) begin : gen_unused
    assign lag_sum_i[k] = '0;
    assign lag_sum_q[k] = '0;
  end

  // dump selection, registered at the accumulator edge
  // the selected lag restarts on this edge, and the register takes its
  // finished sum.
  logic        dump_take;
  logic        dump_clk;
  logic [17:0] selected_i;
  logic [17:0] selected_q;

  // sum from the split form of the lag register
  assign selected_i = lag_sum_i[dump_lag[5:0]];
  assign selected_q = lag_sum_q[dump_lag[5:0]];

  assign dump_take = dump_valid && (dump_lag != 7'(LAGS));

  ddm_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump_take),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_request <= 1'b0;
      dump_last <= 1'b0;
    end else begin
      dump_request <= dump_take & closed_live;
      dump_last <= dump_take & (dump_lag == 7'(LAGS - 1)) & (closed_index == 3'd7);
    end
  end

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_parity <= 1'b0;
      dump_address <= '0;
      dump_sum_i <= '0;
      dump_sum_q <= '0;
      dump_bias <= '0;
    end else begin
      dump_parity <= closed_parity;
      dump_address <= {dump_lag[5:0], closed_index};
      dump_sum_i <= {selected_i[17:9] + 9'(selected_i[8]), selected_i[7:0]};
      dump_sum_q <= {selected_q[17:9] + 9'(selected_q[8]), selected_q[7:0]};
      dump_bias <= closed_bias;
    end
  end

endmodule
