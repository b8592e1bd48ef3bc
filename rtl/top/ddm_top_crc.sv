module ddm_top_crc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [31:0] word,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  typedef logic [255:0][31:0] table_t;

  // slicing-by-4 tables named by their bit offset, as in "A Systematic Approach
  // to Building High Performance, Software-Based, CRC Generators", section IV
  function automatic table_t crc_table(input int offset);
    table_t byte_table;
    table_t result;
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_count = 0; bit_count < 8; bit_count++) begin
        value = value[0] ? (value >> 1) ^ POLYNOMIAL : value >> 1;
      end
      byte_table[index] = value;
    end
    result = byte_table;
    for (int step = 32; step < offset; step += 8) begin
      for (int index = 0; index < 256; index++) begin
        result[index] = (result[index] >> 8) ^ byte_table[result[index][7:0]];
      end
    end
    return result;
  endfunction

  localparam table_t TABLE_32 = crc_table(32);
  localparam table_t TABLE_40 = crc_table(40);
  localparam table_t TABLE_48 = crc_table(48);
  localparam table_t TABLE_56 = crc_table(56);

  logic [31:0] remainder;
  logic [31:0] slices;
  logic [31:0] remainder_next;
  logic        remainder_clk;

  // bits 7:0 enter first, so they take the longest offset
  assign slices = (word_first ? 32'hFFFF_FFFF : remainder) ^ word;
  assign remainder_next = TABLE_56[slices[7:0]] ^ TABLE_48[slices[15:8]] ^ TABLE_40[slices[23:16]] ^ TABLE_32[slices[31:24]];

  ddm_clock_gate u_remainder_gate (
    .clk       (core_clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  always_ff @(posedge remainder_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remainder <= '0;
    end else begin
      remainder <= remainder_next;
    end
  end

  assign crc = ~remainder;

endmodule
