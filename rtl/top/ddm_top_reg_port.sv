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

  logic request;
  logic answered;
  logic request_core;
  logic acknowledge;
  logic acknowledge_reg;
  logic acknowledge_next;
  logic capture_clk;
  logic read_data_clk;

  // request capture
  ddm_clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (reg_req & ~request),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_data <= reg_wdata;
    end
  end

  // a request waits while the core is in reset. One that was answered before
  // a core reset is not sent again, so it still gets a single access and ack.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      request <= reg_req & reg_core_rst_n & (request | ~answered);
      answered <= reg_req & (answered | reg_ack);
    end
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

  assign acknowledge_next = acknowledge_reg & reg_core_rst_n;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_next;
    end
  end

  // read_data is held by the core from the access until the next request
  ddm_clock_gate u_read_data_gate (
    .clk       (reg_clk),
    .enable    (acknowledge_next ^ reg_ack),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= acknowledge_next ? read_data : '0;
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

endmodule
