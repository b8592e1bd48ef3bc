module ddm_top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reg_rst_n,
  input  logic        hold,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        scan_en
);

  logic launch;
  logic request;
  logic answered;
  logic request_core;
  logic acknowledge;
  logic acknowledge_reg;
  logic acknowledged;
  logic reg_ack_next;
  logic capture_clk;
  logic read_data_clk;

  // a new request goes out once the last one's acknowledge has fallen
  assign launch = reg_req & ~answered & ~reg_ack & ~request & ~acknowledge_reg & reg_core_rst_n;
  assign acknowledged = request & acknowledge_reg;

  // request capture. The fields have no reset, because the core may still
  // take an access from them in the first cycles of a register reset.
  ddm_clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= reg_we;
    access_address <= reg_addr;
    access_data <= reg_wdata;
  end

  // the request is held until the core's acknowledge is seen, so every
  // acknowledge that comes back belongs to the request that is still up
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_core_rst_n & (launch | (request & ~acknowledge_reg));
    end
  end

  // Answered is set at the edge at which the host sees reg_ack, and has no
  // reset, so that a request acknowledged before a register reset and still
  // held after it is not performed again. It clears in any cycle without a
  // request.
  always_ff @(posedge reg_clk) begin
    answered <= reg_req & (answered | reg_ack);
  end

  // request level into the core, two stages longer than the reset view
  ddm_sync #(
    .STAGES (4)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // core handshake
  assign access = request_core & ~acknowledge & core_reg_rst_n & ~hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!core_reg_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // acknowledge back to the register domain
  ddm_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_reg)
  );

  assign reg_ack_next = reg_core_rst_n & reg_req & (reg_ack | acknowledged);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_ack_next;
    end
  end

  // read_data is held by the core from the access until the next request
  ddm_clock_gate u_read_data_gate (
    .clk       (reg_clk),
    .enable    (reg_ack_next ^ reg_ack),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= reg_ack_next ? read_data : '0;
    end
  end

  // with access needing acknowledge low, these give one access per request
  access_acknowledged : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    access |=> acknowledge
  );

  acknowledge_held_until_request_falls : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    $fell(acknowledge) |-> !$past(request_core) || !$past(core_reg_rst_n)
  );

  one_ack_per_request : assert property (
    @(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    $rose(reg_ack) |-> $past(reg_req) && !$past(answered)
  );

  no_ack_after_request_fell : assert property (
    @(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    !$past(reg_req) |-> !reg_ack
  );

  fields_held_while_requested : assert property (
    @(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    request |-> $stable({access_write, access_address, access_data}) || $past(launch)
  );

endmodule
