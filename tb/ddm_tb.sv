`timescale 1ns / 1ps

module ddm_tb;

  localparam int EPOCH = 40920;
  localparam int STIM_WORDS = 4096;
  localparam int EVENT_BASE = 128;
  localparam int EVENT_WORDS = 8;
  localparam int EXPECT_WORDS = 65536;
  localparam int WRITE_RING = 1024;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam logic [31:0] STIM_FORMAT = 32'hDD5C_0002;
  localparam logic [31:0] RECORD_FORMAT = 32'hDD5E_0001;
  localparam logic [31:0] BLOCK_ID = 32'hDD30_0001;
  localparam real ACCESS_TIMEOUT_NS = 20000.0;
  localparam real RECORD_DEADLINE_NS = 2.0e6;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_LENGTH = 8'h02;
  localparam logic [7:0] REG_SCALE = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_STEER_ADDR = 8'h05;
  localparam logic [7:0] REG_STEER_LOW = 8'h06;
  localparam logic [7:0] REG_STEER_HIGH = 8'h07;
  localparam logic [7:0] REG_EPOCH = 8'h08;
  localparam logic [7:0] REG_COUNT_LOW = 8'h09;
  localparam logic [7:0] REG_COUNT_HIGH = 8'h0A;
  localparam logic [7:0] REG_OVERRUNS = 8'h0B;
  localparam logic [7:0] REG_RECORDS = 8'h0C;

  localparam int PACE_NOMINAL = 0;
  localparam int PACE_BURST = 1;
  localparam int PACE_SLOW = 2;
  localparam int BURST_WORDS = 11;
  localparam int BURST_CYCLES = 12;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_STRETCHED = 3;

  localparam int EV_WRITE = 1;
  localparam int EV_STEER = 2;
  localparam int EV_READY = 3;
  localparam int EV_SAMP_RESET = 4;
  localparam int EV_REG_RESET = 5;
  localparam int EV_PACE = 6;
  localparam int EV_CORE_RESET = 7;
  localparam int EV_CHECK = 8;

  localparam int RESET_SAMP = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_REG = 4;

  localparam int COS_TABLE [16] = '{8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7};
  localparam int SIN_TABLE [16] = '{0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3};

  // ports
  logic samp_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic samp_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic samp_valid = 1'b0;
  logic [31:0] samp_data = '0;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [31:0] rec_data;
  logic rec_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;

  ddm_top dut (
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  string test_name;
  string cases;
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];
  int checks = 0;
  bit outputs_live = 1'b0;
  bit stream_finished = 1'b0;
  longint core_cycles = 0;

  function automatic void fail(input string message);
    $display("[%.1f ns] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s is %h, expected %h", what, got, want));
  endfunction

  // clocks
  // Edges are placed on an absolute time grid so that rounding to the time
  // precision never accumulates into the sample rate.
  real core_period = 8.695;
  real samp_period = 24.437;
  real reg_period = 40.0;

  initial begin
    real edge_time;
    edge_time = 1.371;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin
    real edge_time;
    edge_time = 3.917;
    forever begin
      #(edge_time - $realtime);
      samp_clk = ~samp_clk;
      edge_time = edge_time + samp_period / 2.0;
    end
  end

  initial begin
    real edge_time;
    edge_time = 11.203;
    forever begin
      #(edge_time - $realtime);
      reg_clk = ~reg_clk;
      edge_time = edge_time + reg_period / 2.0;
    end
  end

  real last_core_edge = 0.0;

  always @(posedge core_clk) begin
    core_cycles++;
    last_core_edge = $realtime;
  end

  // sample generator
  logic [31:0] gen_seed;
  logic [31:0] gen_lag [4];
  logic [31:0] gen_rate [4];
  logic [31:0] gen_phase [4];
  logic [11:0] gen_level [64];

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] beam_hash(input logic [31:0] index, input logic [31:0] beam);
    return mix(gen_seed + (index << 3) + beam);
  endfunction

  function automatic int code_value(input logic [1:0] code);
    return (code[0] ? 3 : 1) * (code[1] ? -1 : 1);
  endfunction

  function automatic logic [1:0] quantize(input int value);
    return {value < 0, (value < 0 ? -value : value) >= 16};
  endfunction

  function automatic logic [31:0] sample_word(input logic [31:0] index);
    logic [31:0] word;
    logic [11:0] levels;
    word = '0;
    levels = gen_level[(index / EPOCH) % 64];
    for (int point = 0; point < 4; point++) begin
      logic [1:0] level;
      logic [31:0] hash;
      logic [31:0] noise;
      logic [31:0] phase;
      logic [3:0] direct;
      logic [3:0] ahead;
      logic [3:0] reflected;
      int in_phase;
      int quadrature;
      int rotated_i;
      int rotated_q;

      level = levels[2*point +: 2];
      hash = beam_hash(index, 2 * point);
      direct = hash[3:0];
      hash = beam_hash(index + gen_lag[point], 2 * point);
      ahead = hash[3:0];
      if (level == 2'd0) begin
        direct = direct & 4'b1010;
        ahead = ahead & 4'b1010;
      end
      noise = beam_hash(index, 2 * point + 1);

      phase = gen_phase[point] + gen_rate[point] * index;
      in_phase = code_value(ahead[3:2]);
      quadrature = code_value(ahead[1:0]);
      rotated_i = in_phase * COS_TABLE[phase[31:28]] - quadrature * SIN_TABLE[phase[31:28]];
      rotated_q = quadrature * COS_TABLE[phase[31:28]] + in_phase * SIN_TABLE[phase[31:28]];
      if (level == 2'd0) begin
        rotated_i = rotated_i + int'(noise[5:0]) - 32;
        rotated_q = rotated_q + int'(noise[13:8]) - 32;
      end else if (level == 2'd1) begin
        rotated_i = rotated_i + int'(noise[4:0]) - 16;
        rotated_q = rotated_q + int'(noise[12:8]) - 16;
      end
      reflected = {quantize(rotated_i), quantize(rotated_q)};
      if (level == 2'd3)
        reflected = noise[19:16];

      // strongest negative correlation
      if (levels[8 + point]) begin
        direct = 4'b0101;
        reflected = index[0] ? 4'b1100 : 4'b1110;
      end

      word[8*point +: 8] = {reflected, direct};
    end
    return word;
  endfunction

  // sample driver
  // Words are presented on the falling edge and written on the next rising
  // edge. The generator is a function of the sample index, so after a sample
  // reset the driver rewinds to the count that the core reports.
  int unsigned next_index = 0;
  int unsigned presented_index = 0;
  int unsigned stream_end = 0;
  int unsigned hold_index = NONE;
  int unsigned written_count = 0;
  bit stream_on = 1'b0;
  int pace = PACE_SLOW;
  int burst_position = 0;
  real write_time [0:WRITE_RING-1];
  real last_write_time = 0.0;
  bit present_now = 1'b0;
  event sample_presented;
  event sample_written;
  int unsigned figure_first = NONE;
  int unsigned figure_last = NONE;
  real figure_first_time = 0.0;
  real figure_last_time = 0.0;

  always @(negedge samp_clk) begin
    bit slot;
    case (pace)
      PACE_NOMINAL: slot = 1'b1;
      PACE_BURST: slot = burst_position < BURST_WORDS;
      default: slot = burst_position == 0;
    endcase
    burst_position = (burst_position + 1) % (pace == PACE_BURST ? BURST_CYCLES : 5);
    if (present_now) begin
      slot = 1'b1;
      present_now = 1'b0;
    end
    if (stream_on && slot && next_index < stream_end && next_index < hold_index) begin
      samp_valid <= 1'b1;
      samp_data <= sample_word(next_index);
      presented_index = next_index;
      next_index = next_index + 1;
      -> sample_presented;
    end else begin
      samp_valid <= 1'b0;
    end
  end

  always @(posedge samp_clk) begin
    if (samp_valid) begin
      written_count = presented_index + 1;
      write_time[presented_index % WRITE_RING] = $realtime;
      last_write_time = $realtime;
      if (presented_index == figure_first)
        figure_first_time = $realtime;
      if (presented_index == figure_last)
        figure_last_time = $realtime;
      -> sample_written;
    end
  end

  task automatic set_pace(input int mode);
    pace = mode;
    samp_period = mode == PACE_NOMINAL ? 24.437 : 5.0;

    // Bursts run the sample clock just below the core period, so 11 words in
    // 12 cycles arrive a little slower than the core pops them. A faster
    // sample clock adds simulator time steps but no samples.
    if (mode == PACE_BURST)
      samp_period = 0.92 * core_period;
  endtask

  // Waits on the counts wake on an event of their own. A wait on an expression
  // is a simulator trigger at every call site, evaluated at every time step.
  task automatic wait_written(input int unsigned count);
    while (written_count < count)
      @(sample_written);
  endtask

  task automatic wait_until(input real moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  task automatic send_words(input int unsigned count);
    stream_end = next_index + count;
    stream_on = 1'b1;
    wait_written(stream_end);
    #200;
  endtask

  // record ready
  int ready_mode = READY_ALWAYS;
  logic [31:0] ready_state = 32'h1234_5679;
  int low_stretch = 0;

  always @(negedge core_clk) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    case (ready_mode)
      READY_ALWAYS: rec_ready = 1'b1;
      READY_RANDOM: rec_ready = ready_state[7];
      READY_LOW: rec_ready = 1'b0;
      READY_STRETCHED: begin
        if (low_stretch > 0) begin
          low_stretch--;
          rec_ready = 1'b0;
        end else if (ready_state[31:24] == 8'd0) begin
          low_stretch = 64 + int'(ready_state[11:0]);
          rec_ready = 1'b0;
        end else begin
          rec_ready = ready_state[9] | ready_state[3];
        end
      end
      default: rec_ready = 1'b1;
    endcase
  end

  // record monitor
  int expected_lags = 0;
  int unsigned expected_total = 0;
  int unsigned words_taken = 0;
  int records_taken = 0;
  int record_position = 0;
  int record_length = 0;
  int truncated_records = 0;
  logic [31:0] record_crc = '1;
  bit word_waiting = 1'b0;
  logic [31:0] waiting_data;
  logic waiting_last;
  bit core_reset_seen = 1'b0;
  event record_progress;

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[bit_index]) ? 32'h82F6_3B78 : 32'h0);
    return crc;
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic last);
    string where;
    where = $sformatf("record %0d word %0d", records_taken, record_position);
    if (words_taken >= expected_total)
      fail($sformatf("unexpected record word %h after %0d words", data, words_taken));
    if (record_position == 0) begin
      if (data[31:16] !== 16'hDD01 || data[7:2] !== 6'd0)
        fail($sformatf("%s: header word %h", where, data));
      if (int'(data[15:8]) != expected_lags)
        fail($sformatf("%s: LAGS %0d, expected %0d", where, data[15:8], expected_lags));
      record_length = 5 + 16 * int'(data[15:8]);
      record_crc = '1;
    end
    if (record_position == record_length - 1) begin
      if (last !== 1'b1)
        fail($sformatf("%s: rec_last missing on the last word", where));
      if (data !== ~record_crc)
        fail($sformatf("%s: CRC %h, computed %h", where, data, ~record_crc));
    end else if (last !== 1'b0) begin
      fail($sformatf("%s: rec_last before the end of a %0d-word record", where, record_length));
    end
    if (data !== expected[4 + words_taken])
      fail($sformatf("%s: %h, expected %h", where, data, expected[4 + words_taken]));

    checks++;
    words_taken++;
    -> record_progress;
    if (record_position == record_length - 1) begin
      records_taken++;
      record_position = 0;
    end else begin
      record_crc = crc_word(record_crc, data);
      record_position++;
    end
  endfunction

  // A core reset ends the expected stream, since the runs that reset the
  // core in mid-record expect nothing after it.
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    if (outputs_live) begin
      if (record_position != 0)
        truncated_records++;
      record_position = 0;
      expected_total = words_taken;
      -> record_progress;
    end
  end

  always @(posedge core_clk) begin
    if (outputs_live) begin
      if (!core_rst_n && rec_valid !== 1'b0)
        fail("rec_valid is not 0 during a core reset");
      if (word_waiting && !core_reset_seen) begin
        if (rec_valid !== 1'b1)
          fail($sformatf("rec_valid fell before word %0d was taken", words_taken));
        if (rec_data !== waiting_data || rec_last !== waiting_last)
          fail($sformatf("rec_data changed from %h to %h while waiting", waiting_data, rec_data));
      end
      if (rec_valid === 1'b1 && words_taken >= expected_total)
        fail($sformatf("rec_valid with word %h after the %0d expected words", rec_data, expected_total));
      if (rec_valid === 1'b1 && rec_ready === 1'b1)
        take_word(rec_data, rec_last);
      else if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
        fail("rec_valid unknown after reset");
      word_waiting = rec_valid === 1'b1 && rec_ready !== 1'b1;
      waiting_data = rec_data;
      waiting_last = rec_last;
      core_reset_seen = !core_rst_n;
    end
  end

  // record outputs move only on a core clock edge
  always @(rec_valid or rec_data or rec_last) begin
    if (outputs_live && core_rst_n && $realtime != last_core_edge)
      fail("record outputs changed away from a core_clk edge");
  end

  // register port monitor
  bit request_open = 1'b0;
  bit access_dropped = 1'b0;
  bit host_drops_on_reset = 1'b1;
  int acks_this_request = 0;
  real request_time = 0.0;
  real ack_time = 0.0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  int core_reset_reg_cycles = 0;

  always @(posedge reg_clk) begin
    core_reset_reg_cycles = core_rst_n ? 0 : core_reset_reg_cycles + 1;
    if (outputs_live) begin
      if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
        if (!request_open)
          fail("reg_ack rose with no request");
        if (req_before !== 1'b1)
          fail("reg_ack rose while reg_req was 0");
        if (acks_this_request != 0)
          fail("a second reg_ack for one request");
        acks_this_request++;
        ack_time = $realtime;
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h while reg_ack is 0", reg_rdata));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown after reset");
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack during a register reset");
      if (core_reset_reg_cycles > 3 && reg_ack !== 1'b0)
        fail("reg_ack during a core reset");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // a host in reset drops its request
  always @(negedge reg_rst_n) begin
    if (reg_req && host_drops_on_reset) begin
      reg_req = 1'b0;
      access_dropped = 1'b1;
      request_open = 1'b0;
    end
  end

  // register access
  logic [31:0] shadow_control = 32'd0;
  logic [31:0] shadow_length = 32'd10;
  logic [31:0] shadow_scale = 32'd0;

  task automatic raise_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_open = 1'b1;
    access_dropped = 1'b0;
    acks_this_request = 0;
    request_time = $realtime;
  endtask

  task automatic finish_request(output logic [31:0] read_data);
    read_data = '0;
    forever begin
      @(posedge reg_clk);
      if (access_dropped)
        return;
      if (reg_ack === 1'b1)
        break;
      if ($realtime - request_time > ACCESS_TIMEOUT_NS)
        fail($sformatf("no reg_ack for address %h", reg_addr));
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1)
        break;
      if ($realtime - request_time > 2.0 * ACCESS_TIMEOUT_NS)
        fail($sformatf("reg_ack stuck for address %h", reg_addr));
    end
    request_open = 1'b0;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    raise_request(write, address, data);
    finish_request(read_data);
  endtask

  function automatic logic [31:0] length_value(input logic [31:0] data);
    if (data < 32'd10)
      return 32'd10;
    if (data > 32'd1000)
      return 32'd1000;
    return data;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    case (address)
      REG_CONTROL: shadow_control = {31'd0, data[0]};
      REG_LENGTH: shadow_length = length_value(data);
      REG_SCALE: shadow_scale = {28'd0, data[3:0]};
      default: ;
    endcase
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_register(address, data);
    expect_value($sformatf("%s (register %h)", what, address), data, want);
  endtask

  task automatic expect_settings(input string what);
    expect_register(REG_CONTROL, shadow_control, {what, ": CONTROL"});
    expect_register(REG_LENGTH, shadow_length, {what, ": LENGTH"});
    expect_register(REG_SCALE, shadow_scale, {what, ": SCALE"});
  endtask

  task automatic forget_settings();
    shadow_control = 32'd0;
    shadow_length = 32'd10;
    shadow_scale = 32'd0;
  endtask

  task automatic read_count(output logic [31:0] count);
    logic [31:0] high;
    read_register(REG_COUNT_LOW, count);
    read_register(REG_COUNT_HIGH, high);
    expect_value("COUNT_HIGH", high, 32'h0);
  endtask

  // resets
  task automatic assert_resets(input int which);
    if ((which & RESET_SAMP) != 0)
      samp_rst_n = 1'b0;
    if ((which & RESET_CORE) != 0)
      core_rst_n = 1'b0;
    if ((which & RESET_REG) != 0)
      reg_rst_n = 1'b0;
  endtask

  task automatic release_resets(input int which);
    if ((which & RESET_SAMP) != 0)
      samp_rst_n = 1'b1;
    if ((which & RESET_CORE) != 0)
      core_rst_n = 1'b1;
    if ((which & RESET_REG) != 0)
      reg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input int which, input real length);
    assert_resets(which);
    #(length);
    release_resets(which);
  endtask

  // The core restarts its count, so the stream starts again at sample 0.
  task automatic after_core_reset();
    next_index = 0;
    written_count = 0;
    stream_end = 0;
    forget_settings();
  endtask

  task automatic expect_reset_state(input string what);
    expect_settings(what);
    expect_register(REG_EPOCH, 32'd0, {what, ": EPOCH"});
    expect_register(REG_COUNT_LOW, 32'd0, {what, ": COUNT_LOW"});
    expect_register(REG_COUNT_HIGH, 32'd0, {what, ": COUNT_HIGH"});
    expect_register(REG_OVERRUNS, 32'd0, {what, ": OVERRUNS"});
    expect_register(REG_RECORDS, 32'd0, {what, ": RECORDS"});
    expect_register(REG_STATUS, 32'b100, {what, ": STATUS"});
    expect_register(REG_STEER_ADDR, 32'd0, {what, ": STEER_ADDR"});
  endtask

  // sample reset with the traffic running: the core's count tells how many
  // words it took, and the next word goes out in the first samp_clk cycle
  // after the release
  task automatic sample_reset(input real moment, input real length, input int unsigned drop_limit);
    int unsigned written;
    logic [31:0] accepted;
    logic [31:0] count;
    real start;

    wait_until(moment);
    samp_rst_n = 1'b0;
    start = $realtime;
    written = written_count;
    #60;
    read_register(REG_COUNT_LOW, accepted);
    if (accepted > written || accepted + drop_limit < written)
      fail($sformatf("sample reset after %0d words left a count of %0d", written, accepted));
    checks++;
    wait_until(start + length);

    @(posedge samp_clk);
    #0.1;
    next_index = accepted;
    hold_index = accepted + 1;
    present_now = 1'b1;
    @(negedge samp_clk);
    samp_rst_n = 1'b1;

    wait_written(accepted + 1);
    #150;
    read_count(count);
    if (count == accepted) begin
      $display("[%.1f ns] word in the first cycle after a sample reset was dropped", $realtime);
      next_index = accepted;
    end else begin
      expect_value("COUNT_LOW after the first word", count, accepted + 1);
    end
    hold_index = NONE;
  endtask

  // register access cut by a reset some time after its request rose
  task automatic access_with_reset(input logic write, input logic [7:0] address, input logic [31:0] data,
                                   input int which, input real offset, input real length,
                                   input bit drop_request, output real release_time, output real acked_at);
    logic [31:0] unused;
    host_drops_on_reset = drop_request;
    ack_time = -1.0;
    fork
      access(write, address, data, unused);
      begin
        wait (request_open);
        #(offset);
        assert_resets(which);
        #(length);
        release_resets(which);
        release_time = $realtime;
      end
    join
    acked_at = ack_time;
    host_drops_on_reset = 1'b1;
    #200;
  endtask

  // stream of one run
  int unsigned event_count;

  function automatic logic [31:0] event_word(input int unsigned number, input int position);
    return stim[EVENT_BASE + EVENT_WORDS * number + position];
  endfunction

  function automatic logic [7:0] address_field(input int unsigned number);
    logic [31:0] word;
    word = event_word(number, 3);
    return word[7:0];
  endfunction

  task automatic wait_index(input int unsigned index);
    while (next_index < index)
      @(sample_presented);
  endtask

  task automatic steering_event(input int unsigned number);
    logic [31:0] reference;
    real earliest;
    reference = event_word(number, 6);
    write_register(REG_STEER_ADDR, event_word(number, 3));
    write_register(REG_STEER_LOW, event_word(number, 4));
    if (reference != NONE) begin
      wait_written(reference + 1);
      earliest = write_time[reference % WRITE_RING] + real'(event_word(number, 7));
      while ($realtime < earliest)
        @(negedge reg_clk);
    end
    write_register(REG_STEER_HIGH, event_word(number, 5));
  endtask

  task automatic core_reset_event(input int unsigned number);
    logic [31:0] data;
    int unsigned cut;
    cut = event_word(number, 3);
    while (words_taken + 200 < cut)
      @(record_progress);
    expect_register(REG_RECORDS, event_word(number, 6), "RECORDS before the core reset");
    expect_register(REG_OVERRUNS, event_word(number, 7), "OVERRUNS before the core reset");
    while (words_taken < cut)
      @(record_progress);
    #(real'(event_word(number, 4)) / 1000.0);
    core_rst_n = 1'b0;
    #400;
    @(negedge reg_clk);
    core_rst_n = 1'b1;
    after_core_reset();
    raise_request(1'b0, REG_RECORDS, 32'h0);
    finish_request(data);
    expect_value("RECORDS read in the first cycle after a core reset", data, 32'h0);
    if (truncated_records != 1)
      fail("the core reset did not fall inside a record");
    expect_reset_state("after a core reset in mid-record");
    #20000;
    send_words(event_word(number, 5));
  endtask

  task automatic run_event(input int unsigned number);
    int kind;
    real release_time;
    real acked_at;
    kind = event_word(number, 0);
    case (kind)
      EV_WRITE: write_register(address_field(number), event_word(number, 4));
      EV_STEER: steering_event(number);
      EV_READY: ready_mode = event_word(number, 3);
      EV_PACE: set_pace(event_word(number, 3));
      EV_CHECK: expect_register(address_field(number), event_word(number, 4),
                                $sformatf("at sample %0d", event_word(number, 1)));
      EV_SAMP_RESET: begin
        wait_written(event_word(number, 1));
        sample_reset(write_time[(event_word(number, 1) - 1) % WRITE_RING] + real'(event_word(number, 3)) / 1000.0,
                     real'(event_word(number, 4)), 3);
      end
      EV_REG_RESET: begin
        access_with_reset(1'b0, REG_COUNT_LOW, 32'h0, RESET_REG, real'(event_word(number, 3)) / 1000.0,
                          real'(event_word(number, 5)), event_word(number, 4) == 0, release_time, acked_at);
        expect_settings("after a register reset");
      end
      EV_CORE_RESET: core_reset_event(number);
      default: fail($sformatf("unknown event kind %0d", kind));
    endcase
  endtask

  task automatic run_stream();
    int unsigned start;
    int unsigned hold;
    stream_end = stim[1];
    set_pace(stim[2]);
    ready_mode = stim[4];
    event_count = stim[8];
    figure_first = stim[13];
    figure_last = stim[14];

    for (int unsigned number = 0; number < event_count; number++) begin
      start = event_word(number, 1);
      hold = event_word(number, 2);
      if (start > 0)
        stream_on = 1'b1;
      if (hold != NONE) begin
        if (next_index > hold)
          fail($sformatf("event %0d reached after sample %0d", number, hold));
        hold_index = hold;
      end
      wait_index(start);
      if (hold != NONE && start == hold && stream_on) begin
        wait_written(hold);
        #100;
      end
      run_event(number);
      if (number + 1 >= event_count || event_word(number + 1, 2) != hold)
        hold_index = NONE;
    end
    stream_on = 1'b1;
    wait_written(stream_end);
  endtask

  task automatic finish_stream();
    logic [31:0] data;

    stream_finished = 1'b1;
    while (words_taken < expected_total)
      @(record_progress);
    #20000;

    expect_register(REG_ID, BLOCK_ID, "ID");
    read_count(data);
    expect_value("COUNT_LOW at the end", data, stim[12]);
    expect_register(REG_EPOCH, stim[5], "EPOCH at the end");
    expect_register(REG_RECORDS, stim[6], "RECORDS at the end");
    expect_register(REG_OVERRUNS, stim[7], "OVERRUNS at the end");
    expect_register(REG_STATUS, 32'b100, "STATUS at the end");

    if (words_taken < stim[9])
      fail($sformatf("only %0d record words compared, %0d needed", words_taken, stim[9]));
    if (records_taken < int'(stim[10]))
      fail($sformatf("only %0d records compared, %0d needed", records_taken, stim[10]));
    $display("%s: %0d records, %0d words compared", test_name, records_taken, words_taken);
  endtask

  task automatic print_figures();
    real span;
    real rate;
    if (figure_first == NONE)
      return;
    span = (figure_last_time - figure_first_time) / 1000.0;
    rate = real'(figure_last - figure_first) / span;
    $display("FIGURE input_msps %.3f", rate);
    $display("FIGURE first_sample_ns %.0f", figure_first_time);
    $display("FIGURE last_sample_ns %.0f", figure_last_time);
    if (rate < 40.9)
      fail($sformatf("input rate %.3f Msps is below 40.9", rate));
  endtask

  // reset sweep
  task automatic check_register_map();
    logic [31:0] data;
    expect_register(REG_ID, BLOCK_ID, "ID");
    expect_reset_state("after power-up reset");
    expect_register(REG_STEER_LOW, 32'h0, "STEER_LOW after reset");
    expect_register(REG_STEER_HIGH, 32'h0, "STEER_HIGH after reset");
    expect_register(8'h0D, 32'h0, "unlisted address 0D");
    expect_register(8'hFF, 32'h0, "unlisted address FF");

    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1, "CONTROL keeps bit 0 only");
    write_register(REG_CONTROL, 32'h0);
    write_register(REG_LENGTH, 32'd5);
    expect_register(REG_LENGTH, 32'd10, "LENGTH 5 clamped");
    write_register(REG_LENGTH, 32'd0);
    expect_register(REG_LENGTH, 32'd10, "LENGTH 0 clamped");
    write_register(REG_LENGTH, 32'd1001);
    expect_register(REG_LENGTH, 32'd1000, "LENGTH 1001 clamped");
    write_register(REG_LENGTH, 32'd517);
    expect_register(REG_LENGTH, 32'd517, "LENGTH 517");
    write_register(REG_SCALE, 32'hFFFF_FFF9);
    expect_register(REG_SCALE, 32'h9, "SCALE keeps bits 3:0");
    write_register(REG_STEER_ADDR, 32'h0000_01A7);
    expect_register(REG_STEER_ADDR, 32'hA7, "STEER_ADDR keeps bits 7:0");
    write_register(REG_STEER_LOW, 32'h89AB_CDEF);
    expect_register(REG_STEER_LOW, 32'h89AB_CDEF, "STEER_LOW");
    write_register(REG_STEER_HIGH, 32'h0123_4567);
    expect_register(REG_STEER_HIGH, 32'h0123_4567, "STEER_HIGH");
    expect_register(REG_STEER_ADDR, 32'hA7, "STEER_ADDR after a commit");

    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_EPOCH, 32'h55);
    write_register(REG_COUNT_LOW, 32'h66);
    write_register(REG_COUNT_HIGH, 32'h77);
    write_register(REG_OVERRUNS, 32'h88);
    write_register(REG_RECORDS, 32'h99);
    write_register(8'h0D, 32'hFFFF_FFFF);
    expect_register(REG_ID, BLOCK_ID, "ID after a write");
    expect_register(REG_STATUS, 32'b100, "STATUS after a write");
    expect_register(REG_EPOCH, 32'h0, "EPOCH after a write");
    read_count(data);
    expect_value("COUNT_LOW after a write", data, 32'h0);
    expect_register(REG_OVERRUNS, 32'h0, "OVERRUNS after a write");
    expect_register(REG_RECORDS, 32'h0, "RECORDS after a write");
    expect_register(8'h0D, 32'h0, "unlisted address after a write");
    expect_register(REG_LENGTH, 32'd517, "LENGTH after writes elsewhere");
    expect_register(REG_SCALE, 32'h9, "SCALE after writes elsewhere");
  endtask

  // Resets asserted over the transfer of a sample word. The traffic runs on
  // through the reset and stops just before the release, so the count after
  // it shows any phantom word.
  task automatic sweep_sample_transfer();
    int kinds [4] = '{RESET_SAMP, RESET_CORE, RESET_SAMP | RESET_CORE, RESET_SAMP | RESET_CORE | RESET_REG};
    logic [31:0] count;
    logic [31:0] accepted;
    int unsigned written;
    real start;
    real offset;

    set_pace(PACE_SLOW);
    foreach (kinds[kind]) begin
      for (int step = 0; step < 12; step++) begin
        offset = 0.25 + 4.1 * step;
        write_register(REG_LENGTH, 11 + step);
        stream_end = next_index + 1000;
        stream_on = 1'b1;
        wait_written(next_index + 12);
        wait_until(last_write_time + offset);
        assert_resets(kinds[kind]);
        start = $realtime;
        written = written_count;
        wait_until(start + 385.0);
        stream_on = 1'b0;
        wait_until(start + 400.0);
        release_resets(kinds[kind]);
        #300;

        if (kinds[kind] == RESET_SAMP) begin
          read_count(accepted);
          if (accepted > written || accepted + 3 < written)
            fail($sformatf("sample reset after %0d words left a count of %0d", written, accepted));
          checks++;
          expect_register(REG_LENGTH, shadow_length, "LENGTH after a sample reset");
          read_count(count);
          expect_value("COUNT_LOW again after a sample reset", count, accepted);
          next_index = accepted;
          written_count = accepted;
          send_words(7);
          read_count(count);
          expect_value("COUNT_LOW after a sample reset and 7 words", count, accepted + 7);
        end else begin
          after_core_reset();
          expect_register(REG_LENGTH, 32'd10, $sformatf("LENGTH after reset %0d at %.2f ns", kinds[kind], offset));
          expect_register(REG_COUNT_LOW, 32'd0, $sformatf("COUNT_LOW after reset %0d at %.2f ns", kinds[kind], offset));
          expect_register(REG_EPOCH, 32'd0, "EPOCH after a core reset");
          send_words(7);
          read_count(count);
          expect_value("COUNT_LOW after a core reset and 7 words", count, 32'd7);
          expect_register(REG_EPOCH, 32'd1, "EPOCH after a core reset and 7 words");
        end
      end
    end
  endtask

  // Resets asserted over the cycles of a register write handshake.
  task automatic sweep_register_handshake();
    int kinds [4] = '{RESET_REG, RESET_REG, RESET_CORE, RESET_REG | RESET_CORE};
    bit drops [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
    logic [31:0] data;
    logic [31:0] value;
    real offset;
    real release_time;
    real acked_at;

    foreach (kinds[kind]) begin
      for (int step = 0; step < 20; step++) begin
        offset = 1.1 + 21.3 * step;
        value = 32'h40 + step;
        write_register(REG_LENGTH, 20 + step);
        write_register(REG_SCALE, step % 16);
        write_register(REG_STEER_ADDR, 32'h11);
        access_with_reset(1'b1, REG_STEER_ADDR, value, kinds[kind], offset, 400.0, drops[kind], release_time,
                          acked_at);

        if ((kinds[kind] & RESET_CORE) != 0)
          forget_settings();
        expect_settings($sformatf("reset %0d at %.1f ns into a write", kinds[kind], offset));
        read_register(REG_STEER_ADDR, data);
        checks++;
        case (kind)
          0: if (data !== 32'h11 && data !== value)
               fail($sformatf("STEER_ADDR %h after a register reset, expected 11 or %h", data, value));
          1: expect_value("STEER_ADDR written through a held register reset", data, value);
          2: expect_value("STEER_ADDR written around a core reset", data,
                          acked_at < release_time ? 32'h0 : value);
          default: expect_value("STEER_ADDR after register and core reset", data, 32'h0);
        endcase
        if ((kinds[kind] & RESET_CORE) != 0)
          after_core_reset();
      end
    end
  endtask

  task automatic first_cycle_accesses();
    logic [31:0] data;

    // register reset, read and write in the first reg_clk cycle
    reg_rst_n = 1'b0;
    #400;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    raise_request(1'b0, REG_ID, 32'h0);
    finish_request(data);
    expect_value("ID read in the first cycle after a register reset", data, BLOCK_ID);
    reg_rst_n = 1'b0;
    #400;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    raise_request(1'b1, REG_SCALE, 32'h7);
    finish_request(data);
    shadow_scale = 32'h7;
    expect_settings("write in the first cycle after a register reset");

    // core reset, write in the first reg_clk cycle
    core_rst_n = 1'b0;
    #400;
    @(negedge reg_clk);
    core_rst_n = 1'b1;
    after_core_reset();
    raise_request(1'b1, REG_LENGTH, 32'd77);
    finish_request(data);
    shadow_length = 32'd77;
    expect_settings("write in the first cycle after a core reset");

    // all three together, read in the first reg_clk cycle
    assert_resets(RESET_SAMP | RESET_CORE | RESET_REG);
    #400;
    @(negedge reg_clk);
    release_resets(RESET_SAMP | RESET_CORE | RESET_REG);
    after_core_reset();
    raise_request(1'b0, REG_LENGTH, 32'h0);
    finish_request(data);
    expect_value("LENGTH read in the first cycle after all resets", data, 32'd10);

    // sample reset, word in the first samp_clk cycle
    set_pace(PACE_SLOW);
    send_words(20);
    stream_end = NONE;
    stream_on = 1'b1;
    wait_written(written_count + 3);
    sample_reset(last_write_time + 3.3, 1000.0, 3);
    send_words(5);
    read_count(data);
    expect_value("COUNT_LOW after the first-cycle sample", data, next_index);
  endtask

  // Overflow is sticky until a sample or a core reset.
  task automatic overflow_flag();
    logic [31:0] count;
    logic [31:0] count_before;

    read_count(count_before);
    set_pace(PACE_NOMINAL);
    samp_period = 2.0;
    send_words(48);
    set_pace(PACE_SLOW);
    expect_register(REG_STATUS, 32'b101, "STATUS after 48 words at 500 MHz");
    read_count(count);
    if (count - count_before < 16 || count - count_before > 47)
      fail($sformatf("%0d of 48 words taken at 500 MHz", count - count_before));
    checks++;
    next_index = count;
    written_count = count;
    send_words(5);
    expect_register(REG_STATUS, 32'b101, "STATUS keeps the overflow");

    pulse_resets(RESET_SAMP, 400.0);
    #300;
    expect_register(REG_STATUS, 32'b100, "STATUS after a sample reset");

    set_pace(PACE_NOMINAL);
    samp_period = 2.0;
    send_words(48);
    set_pace(PACE_SLOW);
    expect_register(REG_STATUS, 32'b101, "STATUS after a second overflow");
    pulse_resets(RESET_CORE, 400.0);
    #300;
    after_core_reset();
    expect_register(REG_STATUS, 32'b100, "STATUS after a core reset");
  endtask

  // The host keeps reg_req at 1 after its acknowledge and through a register
  // reset, lowers it some cycles after the release and raises its next
  // request at the first edge that shows reg_ack at 0. The held request must
  // not be performed or acknowledged again.
  task automatic request_held_through_reset(input logic write, input real offset, input int lower_after);
    logic [31:0] data;
    logic [31:0] value;
    real rise_time;
    string where;

    where = write ? "LENGTH write" : "ID read";
    where = $sformatf("%s held through a register reset at %.1f ns, lowered after %0d cycles", where, offset,
                      lower_after);
    value = 32'd300 + lower_after;
    write_register(REG_SCALE, 32'h5);

    // acknowledged request, still held
    @(negedge reg_clk);
    raise_request(write, write ? REG_LENGTH : REG_ID, value);
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      if ($realtime - request_time > ACCESS_TIMEOUT_NS)
        fail($sformatf("%s: no reg_ack", where));
    end
    expect_value({where, ": reg_rdata"}, reg_rdata, write ? 32'h0 : BLOCK_ID);
    if (write)
      shadow_length = value;
    rise_time = $realtime - reg_period;

    host_drops_on_reset = 1'b0;
    wait_until(rise_time + offset);
    reg_rst_n = 1'b0;
    #400;
    reg_rst_n = 1'b1;
    host_drops_on_reset = 1'b1;

    repeat (lower_after) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
    request_open = 1'b0;

    // next request as soon as reg_ack is 0
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0)
        break;
      if ($realtime - request_time > 2.0 * ACCESS_TIMEOUT_NS)
        fail($sformatf("%s: reg_ack stuck", where));
    end
    @(negedge reg_clk);
    raise_request(1'b1, REG_SCALE, 32'hA);
    finish_request(data);
    expect_value({where, ": reg_rdata with the next write's reg_ack"}, data, 32'h0);
    shadow_scale = 32'hA;
    expect_register(REG_SCALE, 32'hA, {where, ": SCALE written by the next request"});
    if (write)
      expect_register(REG_LENGTH, value, {where, ": LENGTH"});
  endtask

  // Offsets are taken from the rise of the first reg_ack and place the
  // release at four phases of reg_clk.
  task automatic sweep_held_request();
    real offsets [4] = '{71.0, 48.5, 80.3, 96.2};
    for (int write = 0; write < 2; write++)
      foreach (offsets[index])
        for (int lower_after = 0; lower_after < 10; lower_after++)
          request_held_through_reset(write == 1, offsets[index], lower_after);
  endtask

  // Core reset from the rise of a read request to its acknowledge. An
  // acknowledge that still comes in the first reg_clk cycles of the reset
  // must carry the value read.
  task automatic read_across_core_reset();
    logic [31:0] data;
    real offset;

    for (int step = 0; step < 100; step++) begin
      offset = 0.3 + 2.5 * step;
      fork
        read_register(REG_ID, data);
        begin
          wait (request_open);
          #(offset);
          pulse_resets(RESET_CORE, 400.0);
        end
      join
      expect_value($sformatf("ID read with a core reset %.1f ns after the request", offset), data, BLOCK_ID);
      after_core_reset();
      #200;
    end
  endtask

  task automatic run_reset_sweep();
    check_register_map();
    first_cycle_accesses();
    overflow_flag();
    sweep_register_handshake();
    sweep_sample_transfer();
    sweep_held_request();
    read_across_core_reset();

    pulse_resets(RESET_SAMP | RESET_CORE | RESET_REG, 400.0);
    #300;
    after_core_reset();
    expect_reset_state("at the end");
    if (checks < int'(stim[15]))
      fail($sformatf("only %0d checks made, %0d needed", checks, stim[15]));
    $display("%s: %0d checks", test_name, checks);
  endtask

  // watchdogs
  initial begin
    wait (stream_finished);
    #(RECORD_DEADLINE_NS);
    fail($sformatf("%0d of %0d record words taken %.0f us after the last sample", words_taken, expected_total,
                   RECORD_DEADLINE_NS / 1000.0));
  end

  initial begin
    real limit;
    wait (outputs_live);
    limit = real'(stim[11]) * 1000.0;
    #(limit);
    fail($sformatf("watchdog after %.0f us, %0d samples sent, %0d record words taken",
                   limit / 1000.0, next_index, words_taken));
  end

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    set_pace(PACE_SLOW);

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";

    $readmemh({cases, "/", test_name, ".stim"}, stim);
    $readmemh({cases, "/", test_name, ".rec"}, expected);
    if (stim[0] !== STIM_FORMAT || expected[0] !== RECORD_FORMAT)
      fail($sformatf("no stimulus or records for test %s in %s", test_name, cases));
    expected_lags = expected[2];
    expected_total = expected[3];

    // the record length follows LAGS, so the file must hold whole records of it
    if (expected_lags < 48 || expected_lags > 64 || expected_total != expected[1] * (5 + 16 * expected_lags))
      fail($sformatf("%s/%s.rec: %0d words are not %0d records at LAGS %0d", cases, test_name, expected_total,
                     expected[1], expected_lags));
    $display("%s: cases from %s, LAGS %0d, records of %0d words", test_name, cases, expected_lags,
             5 + 16 * expected_lags);

    gen_seed = stim[3];
    for (int point = 0; point < 4; point++) begin
      gen_lag[point] = stim[16 + point];
      gen_rate[point] = stim[20 + point];
      gen_phase[point] = stim[24 + point];
    end
    for (int epoch = 0; epoch < 64; epoch++)
      gen_level[epoch] = stim[32 + epoch][11:0];
    ready_state = ready_state ^ gen_seed;

    // The resets start released so that every reset synchronizer output
    // falls when they are asserted. A reset held from time zero gives no
    // edge in a two-state simulation, and flops behind closed clock gates
    // would keep their initial values. The design's assertions stay off
    // until the first reset has acted, since a gate-level run starts from
    // random states.
    $assertoff;
    #100;
    assert_resets(RESET_SAMP | RESET_CORE | RESET_REG);
    #400;
    release_resets(RESET_SAMP | RESET_CORE | RESET_REG);
    $asserton;
    outputs_live = 1'b1;
    #200;

    if (test_name == "reset_sweep")
      run_reset_sweep();
    else
      run_stream();
    finish_stream();
    print_figures();
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
