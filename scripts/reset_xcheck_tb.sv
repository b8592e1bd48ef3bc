`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_NS = 8.695;
  localparam real REG_NS = 40.0;
  localparam real RESET_NS = 400.0;
  localparam real LIMIT_NS = 6.0e6;
  localparam int POINTS = 4;
  localparam int RECORD_WORDS = 300;

  // The sample clock runs just below the core clock, not at 24.437 ns, so
  // that the first integration of 10 epochs ends and its records appear
  // within 4 ms of simulated time.
  localparam real SAMP_NS = 9.0;

  logic        core_clk = 1'b0;
  logic        samp_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        samp_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        samp_valid = 1'b0;
  logic [31:0] samp_data = '0;
  logic        rec_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [37:0] scan_out;

  // the clocks start out of phase, as they would on the board
  initial #3.1 forever #(CORE_NS / 2) core_clk = ~core_clk;
  initial #7.3 forever #(SAMP_NS / 2) samp_clk = ~samp_clk;
  initial #11.9 forever #(REG_NS / 2) reg_clk = ~reg_clk;

  `TOP_DESIGN dut (
    .samp_clk   (samp_clk),
    .samp_rst_n (samp_rst_n),
    .samp_valid (samp_valid),
    .samp_data  (samp_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (38'd0),
    .scan_out   (scan_out)
  );

  // partition outputs, through the hierarchy of the RTL
  logic [POINTS-1:0] map_ready;
  logic [POINTS-1:0] map_rvalid;
  logic [POINTS-1:0] map_overrun;
  assign map_ready = {dut.u_point3.map_ready, dut.u_point2.map_ready, dut.u_point1.map_ready, dut.u_point0.map_ready};
  assign map_rvalid = {dut.u_point3.map_rvalid, dut.u_point2.map_rvalid, dut.u_point1.map_rvalid, dut.u_point0.map_rvalid};
  assign map_overrun = {dut.u_point3.map_overrun, dut.u_point2.map_overrun, dut.u_point1.map_overrun, dut.u_point0.map_overrun};

  // checks, armed once every reset has been applied and released
  bit armed = 1'b0;
  int samples [string];
  int unknown [string];

  function automatic void observe(string name, logic value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        $display("unknown %s at %0t ps", name, $time);
      unknown[name]++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (armed) begin
      observe("rec_valid", rec_valid);
      observe("rec_last", rec_last);
      if (rec_valid === 1'b1)
        observe("rec_data while rec_valid", ^rec_data);
      for (int point = 0; point < POINTS; point++) begin
        observe($sformatf("u_point%0d.map_ready", point), map_ready[point]);
        observe($sformatf("u_point%0d.map_rvalid", point), map_rvalid[point]);
        observe($sformatf("u_point%0d.map_overrun", point), map_overrun[point]);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (armed) begin
      observe("reg_ack", reg_ack);
      if (reg_ack === 1'b1)
        observe("reg_rdata while reg_ack", ^reg_rdata);
    end
  end

  // samples in every cycle, records taken with stalls
  int record_words = 0;

  always @(posedge samp_clk) begin
    samp_valid <= samp_rst_n;
    samp_data <= $urandom;
  end

  always @(posedge core_clk) begin
    rec_ready <= $urandom_range(3) != 0;
    if (rec_valid === 1'b1 && rec_ready === 1'b1)
      record_words++;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic traffic();
    access(1'b0, 8'h00, 32'd0);
    access(1'b1, 8'h02, 32'd10);
    access(1'b1, 8'h03, 32'd2);
    access(1'b1, 8'h05, 32'd4);
    access(1'b1, 8'h06, 32'h0012_3405);
    access(1'b1, 8'h07, 32'h0000_1000);
    access(1'b1, 8'h01, 32'd1);
    access(1'b0, 8'h04, 32'd0);
    access(1'b0, 8'h08, 32'd0);
    access(1'b0, 8'h09, 32'd0);
    access(1'b0, 8'h0A, 32'd0);
    repeat (200) @(posedge core_clk);
    access(1'b0, 8'h0C, 32'd0);
  endtask

  function automatic void summary();
    foreach (samples[name])
      $display("XCHECK %s %0d %0d", name, samples[name], unknown[name]);
    $display("XCHECK record words %0d", record_words);
  endfunction

  task automatic pulse(string name);
    #(RESET_NS / 3);
    case (name)
      "core": core_rst_n = 1'b0;
      "samp": samp_rst_n = 1'b0;
      "reg": reg_rst_n = 1'b0;
    endcase
    #RESET_NS;
    core_rst_n = 1'b1;
    samp_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #RESET_NS;
  endtask

  initial begin
    // every reset together, released apart
    #RESET_NS;
    #17 core_rst_n = 1'b1;
    #23 samp_rst_n = 1'b1;
    #31 reg_rst_n = 1'b1;
    armed = 1'b1;
    traffic();

    // a core reset in the middle of the first record, then each other reset alone
    wait (record_words >= RECORD_WORDS);
    pulse("core");
    traffic();
    pulse("samp");
    traffic();
    pulse("reg");
    traffic();

    summary();
    $display("XCHECK done at %0t ps", $time);
    $finish;
  end

  // the counts so far are printed at the watchdog too
  initial begin
    #LIMIT_NS;
    $error("watchdog: the bench did not finish in %0.0f ns", LIMIT_NS);
    summary();
    $finish;
  end

endmodule
