`timescale 1ns / 1ps

// transport delay, so that every edge arrives, only later
module reset_settle_delay #(
  parameter int  WIDTH = 1,
  parameter real SETTLE_NS = 0.0
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always @(d) q <= #(SETTLE_NS) d;

endmodule

module reset_settle_tb;

  localparam real CORE_NS = 8.695;
  localparam real SAMP_NS = 24.437;
  localparam real REG_NS = 40.0;
  localparam real RESET_NS = 400.0;
  localparam real LIMIT_NS = 2.0e6;

  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] LENGTH = 8'h02;
  localparam logic [7:0] SCALE = 8'h03;
  localparam logic [7:0] STEER_ADDR = 8'h05;
  localparam logic [7:0] STEER_LOW = 8'h06;
  localparam logic [7:0] STEER_HIGH = 8'h07;

  // register reset from 4 ns before the access edge to 1 ns after it,
  // core reset from 3 ns before the SRAM's write edge to 1 ns after it
  localparam real STEP_NS = 0.25;
  localparam real REG_FIRST_NS = -4.0;
  localparam int REG_STEPS = 21;
  localparam real CORE_FIRST_NS = -3.0;
  localparam int CORE_STEPS = 17;

  localparam logic [7:0] SETTINGS_SLOT = 8'h5A;
  localparam logic [7:0] COMMIT_SLOT = 8'h37;
  localparam logic [7:0] KNOWN_SLOTS [5] = '{8'h00, 8'h07, 8'h17, 8'h30, 8'h37};

  `define STEER_MEMORY dut.u_steer_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  logic        core_clk = 1'b0;
  logic        samp_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        samp_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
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

  initial #3.1 forever #(CORE_NS / 2) core_clk = ~core_clk;
  initial #7.3 forever #(SAMP_NS / 2) samp_clk = ~samp_clk;
  initial #11.9 forever #(REG_NS / 2) reg_clk = ~reg_clk;

  `TOP_DESIGN dut (
    .samp_clk   (samp_clk),
    .samp_rst_n (samp_rst_n),
    .samp_valid (1'b0),
    .samp_data  (32'd0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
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

  // last core edge and the period as simulated
  realtime core_edge = 0.0;
  realtime core_period = CORE_NS;

  always @(posedge core_clk) begin
    core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  // host
  task automatic request(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    request(write, address, data);
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    read = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // checks
  function automatic string differs(string name, logic [63:0] seen, logic [63:0] kept, logic [63:0] written);
    if (seen === kept || seen === written)
      return "";
    return $sformatf(" %s=%0h(%0h)", name, seen, kept);
  endfunction

  function automatic void report(string name, real offset, realtime at, bit taken, string faults);
    $display("SETTLE %s %0.2f %0.3f %s %s%s", name, offset, at, taken ? "taken" : "missed",
             faults == "" ? "ok" : "corrupt", faults);
  endfunction

  // A write taken at the core edge after access rises, with reg_rst_n
  // asserted at that edge plus offset. The host gives the request up with the
  // reset, because one held through it is taken again after it, which would
  // hide a corrupted write.
  task automatic caught_write(input logic [7:0] address, input logic [31:0] data, input real offset,
                              output realtime access_edge, output bit taken);
    request(1'b1, address, data);
    @(posedge dut.access);
    access_edge = core_edge + core_period;
    fork
      begin
        #(access_edge + offset - $realtime);
        reg_rst_n = 1'b0;
        #RESET_NS;
        reg_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        taken = dut.access === 1'b1;
      end
      begin
        @(negedge reg_rst_n);
        @(posedge reg_clk);
        reg_req <= 1'b0;
      end
    join
    repeat (4) @(posedge reg_clk);
  endtask

  // case A: CONTROL = 1 written, then written again and caught
  task automatic control_attempt(real offset);
    logic [31:0] control;
    realtime access_edge;
    bit taken;
    write(CONTROL, 32'd1);
    caught_write(CONTROL, 32'd1, offset, access_edge, taken);
    read(CONTROL, control);
    report("control", offset, access_edge, taken, differs("CONTROL", control, 32'd1, 32'd1));
  endtask

  // case A: STEER_HIGH written and caught, beside known settings
  task automatic steer_high_attempt(int attempt, real offset);
    logic [31:0] low = 32'h3CC3_5AA5;
    logic [31:0] high_before = {16'hA55A, 8'h0F, 8'(attempt)};
    logic [31:0] high = {16'hC33C, 8'hF0, 8'(attempt)};
    logic [31:0] value;
    logic [63:0] slot_before;
    realtime access_edge;
    bit taken;
    string faults;

    write(CONTROL, 32'd1);
    write(LENGTH, 32'd725);
    write(SCALE, 32'hA);
    write(STEER_ADDR, SETTINGS_SLOT);
    write(STEER_LOW, low);
    write(STEER_HIGH, high_before);
    slot_before = `STEER_MEMORY[SETTINGS_SLOT];
    caught_write(STEER_HIGH, high, offset, access_edge, taken);

    read(CONTROL, value);
    faults = differs("CONTROL", value, 32'd1, 32'd1);
    read(LENGTH, value);
    faults = {faults, differs("LENGTH", value, 32'd725, 32'd725)};
    read(SCALE, value);
    faults = {faults, differs("SCALE", value, 32'hA, 32'hA)};
    read(STEER_ADDR, value);
    faults = {faults, differs("STEER_ADDR", value, SETTINGS_SLOT, SETTINGS_SLOT)};
    read(STEER_LOW, value);
    faults = {faults, differs("STEER_LOW", value, low, low)};
    read(STEER_HIGH, value);
    faults = {faults, differs("STEER_HIGH", value, high_before, high)};
    faults = {faults, differs($sformatf("slot%h", SETTINGS_SLOT), `STEER_MEMORY[SETTINGS_SLOT], slot_before,
                              {high, low})};
    report("steer_high", offset, access_edge, taken, faults);
  endtask

  // case B: known words committed, then a commit to COMMIT_SLOT caught by
  // core_rst_n at the SRAM's write edge plus offset
  function automatic logic [63:0] known_word(logic [7:0] slot);
    return {8'hA5, slot, 16'h3CC3, 8'h5A, slot, 16'hC33C};
  endfunction

  task automatic commit_attempt(int attempt, real offset);
    logic [63:0] word = {8'h96, COMMIT_SLOT, 8'(attempt), 8'h69, 8'h69, COMMIT_SLOT, 8'(attempt), 8'h96};
    logic [63:0] kept [256];
    realtime write_edge;
    bit taken;
    string faults = "";

    foreach (KNOWN_SLOTS[index]) begin
      logic [63:0] known = known_word(KNOWN_SLOTS[index]);
      write(STEER_ADDR, KNOWN_SLOTS[index]);
      write(STEER_LOW, known[31:0]);
      write(STEER_HIGH, known[63:32]);
      if (`STEER_MEMORY[KNOWN_SLOTS[index]] !== known)
        faults = {faults, $sformatf(" precommit slot%h", KNOWN_SLOTS[index])};
    end
    write(STEER_ADDR, COMMIT_SLOT);
    write(STEER_LOW, word[31:0]);
    for (int slot = 0; slot < 256; slot++)
      kept[slot] = `STEER_MEMORY[slot];

    request(1'b1, STEER_HIGH, word[63:32]);
    @(posedge dut.access);
    wait (dut.u_steer_ram.enable === 1'b1 && dut.u_steer_ram.write === 1'b1 && dut.u_steer_ram.addr === COMMIT_SLOT);
    write_edge = core_edge + core_period;
    fork
      begin
        #(write_edge + offset - $realtime);
        core_rst_n = 1'b0;
        #RESET_NS;
        core_rst_n = 1'b1;
      end
      // An acknowledge may still come in the first reg_clk cycles of the reset.
      // Without one the request is given up, because it would be taken again
      // after the reset and commit to the cleared slot address.
      begin
        @(negedge core_rst_n);
        repeat (4) begin
          @(posedge reg_clk);
          if (reg_ack === 1'b1)
            break;
        end
        reg_req <= 1'b0;
      end
    join
    repeat (4) @(posedge reg_clk);

    taken = `STEER_MEMORY[COMMIT_SLOT] === word;
    for (int slot = 0; slot < 256; slot++)
      faults = {faults, differs($sformatf("slot%h", 8'(slot)), `STEER_MEMORY[slot], kept[slot],
                                slot == COMMIT_SLOT ? word : kept[slot])};
    report("commit", offset, write_edge, taken, faults);
  endtask

  initial begin
    // every reset together, released apart
    #RESET_NS;
    #17 core_rst_n = 1'b1;
    #23 samp_rst_n = 1'b1;
    #31 reg_rst_n = 1'b1;

    for (int step = 0; step < REG_STEPS; step++)
      control_attempt(REG_FIRST_NS + STEP_NS * step);
    for (int step = 0; step < REG_STEPS; step++)
      steer_high_attempt(step, REG_FIRST_NS + STEP_NS * step);
    for (int step = 0; step < CORE_STEPS; step++)
      commit_attempt(step, CORE_FIRST_NS + STEP_NS * step);

    $display("SETTLE done at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    #LIMIT_NS;
    $error("watchdog: the bench did not finish in %0.0f ns", LIMIT_NS);
    $finish;
  end

endmodule
