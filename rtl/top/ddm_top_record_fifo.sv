module ddm_top_record_fifo #(
  parameter int RECORD_WORDS = 1029
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        write,
  output logic [8:0]  ram_write_addr,
  output logic        ram_read,
  output logic [8:0]  ram_read_addr,
  input  logic [31:0] ram_rdata,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready,
  output logic        empty,
  output logic        record_sent
);

  localparam logic [10:0] LAST_WORD = 11'(RECORD_WORDS - 1);
  localparam logic [2:0] OUTPUT_WORDS = 3'd4;

  logic [9:0]       write_pointer;
  logic [9:0]       read_pointer;
  logic [10:0]      read_index;
  logic             read_last;
  logic             stored;
  logic [2:0]       held;
  logic             take;
  logic             read_pending;
  logic             read_pending_last;
  logic             data_valid;
  logic             data_last;
  logic [31:0]      data;
  logic [3:0][32:0] skid;
  logic [1:0]       skid_head;
  logic [1:0]       skid_tail;
  logic [2:0]       skid_count;
  logic             skid_push;
  logic             skid_pop;
  logic             output_load;
  logic [32:0]      output_next;
  logic             write_pointer_clk;
  logic             read_pointer_clk;
  logic             data_clk;
  logic             skid_pointer_clk;
  logic             output_clk;

  // write side, driven by the record builder's word register
  ddm_clock_gate u_write_pointer_gate (
    .clk       (core_clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  assign ram_write_addr = write_pointer[8:0];

  // macro reads, at most four words ahead of the port
  assign stored = write_pointer != read_pointer;
  assign ram_read = stored & (held < OUTPUT_WORDS);
  assign ram_read_addr = read_pointer[8:0];
  assign read_last = read_index == LAST_WORD;

  ddm_clock_gate u_read_pointer_gate (
    .clk       (core_clk),
    .enable    (ram_read),
    .scan_en   (scan_en),
    .gated_clk (read_pointer_clk)
  );

  // rec_last is found by position, because every record has the same length
  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_index <= '0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
      read_index <= read_last ? '0 : read_index + 11'd1;
    end
  end

  assign take = rec_valid & rec_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
      read_pending <= 1'b0;
      read_pending_last <= 1'b0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      held <= held + 3'(ram_read) - 3'(take);
      read_pending <= ram_read;
      read_pending_last <= ram_read & read_last;
      data_valid <= read_pending;
      data_last <= read_pending_last;
      record_sent <= take & rec_last;
    end
  end

  // register at the macro output
  ddm_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data <= '0;
    end else begin
      data <= ram_rdata;
    end
  end

  // skid buffer and output register
  assign output_load = (~rec_valid | rec_ready) & ((skid_count != '0) | data_valid);
  assign output_next = (skid_count != '0) ? skid[skid_head] : {data_last, data};
  assign skid_pop = output_load & (skid_count != '0);
  assign skid_push = data_valid & ~(output_load & (skid_count == '0));

  for (genvar i = 0; i < 4; i++) begin : g_skid
    logic        entry_clk;
    logic [32:0] entry;

    ddm_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (skid_push && skid_tail == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {data_last, data};
      end
    end

    assign skid[i] = entry;
  end

  ddm_clock_gate u_skid_pointer_gate (
    .clk       (core_clk),
    .enable    (skid_push | skid_pop),
    .scan_en   (scan_en),
    .gated_clk (skid_pointer_clk)
  );

  always_ff @(posedge skid_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      skid_head <= skid_head + 2'(skid_pop);
      skid_tail <= skid_tail + 2'(skid_push);
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
    end else if (output_load) begin
      rec_valid <= 1'b1;
    end else if (take) begin
      rec_valid <= 1'b0;
    end
  end

  ddm_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_last <= 1'b0;
      rec_data <= '0;
    end else begin
      {rec_last, rec_data} <= output_next;
    end
  end

  assign empty = ~stored & (held == '0);

  rec_valid_held_until_taken : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    rec_valid && !rec_ready |=> rec_valid && $stable(rec_data) && $stable(rec_last)
  );

  skid_never_overflows : assert property (
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    skid_count <= 3'd4
  );

endmodule
