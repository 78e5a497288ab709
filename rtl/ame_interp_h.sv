// Horizontal interpolation lanes

module ame_interp_h #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        align_valid,
  input  logic        align_two,
  input  logic [1:0]  align_tag,
  input  logic [3:0]  align_index,
  input  logic [5:0]  align_subblock,
  input  logic        align_last_subblock,
  input  logic [24:0] align_hor_taps,
  input  logic [24:0] align_ver_taps,
  input  logic [71:0] align_row_a,
  input  logic [71:0] align_row_b,
  output logic        hor_valid,
  output logic        hor_two,
  output logic [1:0]  hor_tag,
  output logic [3:0]  hor_index,
  output logic [5:0]  hor_subblock,
  output logic        hor_last_subblock,
  output logic [24:0] hor_ver_taps,
  output logic [63:0] hor_row_a,
  output logic [63:0] hor_row_b
);

  localparam int ROWS = LANES / 4;

  // Take the carries of a 3:2 compressor
  function automatic logic [15:0] majority(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Reduce 26 rows to a sum and a carry vector with seven levels of 3:2
  // compressors, so that the only carry chain of the filter is the next stage's.
  // The three low bits of the carry are always zero.
  function automatic logic [31:0] reduce_rows(input logic [15:0] rows [26]);
    logic [15:0] level1 [18];
    logic [15:0] level2 [12];
    logic [15:0] level3 [8];
    logic [15:0] level4 [6];
    logic [15:0] level5 [4];
    logic [15:0] level6 [3];
    logic [15:0] sum;
    logic [15:0] carry;
    for (int i = 0; i < 8; i++) begin
      level1[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level1[2 * i + 1] = majority(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]) << 1;
    end
    level1[16] = rows[24];
    level1[17] = rows[25];
    for (int i = 0; i < 6; i++) begin
      level2[2 * i] = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = majority(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]) << 1;
    end
    for (int i = 0; i < 4; i++) begin
      level3[2 * i] = level2[3 * i] ^ level2[3 * i + 1] ^ level2[3 * i + 2];
      level3[2 * i + 1] = majority(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level4[2 * i] = level3[3 * i] ^ level3[3 * i + 1] ^ level3[3 * i + 2];
      level4[2 * i + 1] = majority(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]) << 1;
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
    for (int i = 0; i < 2; i++) begin
      level5[2 * i] = level4[3 * i] ^ level4[3 * i + 1] ^ level4[3 * i + 2];
      level5[2 * i + 1] = majority(level4[3 * i], level4[3 * i + 1], level4[3 * i + 2]) << 1;
    end
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = majority(level5[0], level5[1], level5[2]) << 1;
    level6[2] = level5[3];
    sum = level6[0] ^ level6[1] ^ level6[2];
    carry = majority(level6[0], level6[1], level6[2]) << 1;
    return {sum, carry};
  endfunction

  // Split the tap magnitudes
  logic [1:0] tap0;
  logic [3:0] tap1;
  logic [6:0] tap2;
  logic [5:0] tap3;
  logic [3:0] tap4;
  logic [1:0] tap5;

  assign tap0 = align_hor_taps[1:0];
  assign tap1 = align_hor_taps[5:2];
  assign tap2 = align_hor_taps[12:6];
  assign tap3 = align_hor_taps[18:13];
  assign tap4 = align_hor_taps[22:19];
  assign tap5 = align_hor_taps[24:23];

  // Form one row for each tap bit. Taps 1 and 4 subtract, as inverted rows plus
  // one each, and the eight ones go in as a constant row.
  logic [71:0] rows_in [ROWS];
  logic [31:0] reduced [ROWS][4];
  logic [15:0] lane_sum [ROWS][4];
  logic [15:3] lane_carry [ROWS][4];

  assign rows_in[0] = align_row_a;
  if (ROWS == 2) begin : g_second_row
    assign rows_in[1] = align_row_b;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [15:0] s0;
      logic [15:0] s1;
      logic [15:0] s2;
      logic [15:0] s3;
      logic [15:0] s4;
      logic [15:0] s5;
      logic [15:0] product_rows [26];

      assign s0 = {8'd0, rows_in[row][8 * lane + 7 -: 8]};
      assign s1 = {8'd0, rows_in[row][8 * lane + 15 -: 8]};
      assign s2 = {8'd0, rows_in[row][8 * lane + 23 -: 8]};
      assign s3 = {8'd0, rows_in[row][8 * lane + 31 -: 8]};
      assign s4 = {8'd0, rows_in[row][8 * lane + 39 -: 8]};
      assign s5 = {8'd0, rows_in[row][8 * lane + 47 -: 8]};

      for (genvar b = 0; b < 2; b++) begin : g_outer
        assign product_rows[b] = tap0[b] ? (s0 << b) : 16'd0;
        assign product_rows[2 + b] = tap5[b] ? (s5 << b) : 16'd0;
      end
      for (genvar b = 0; b < 4; b++) begin : g_inner
        assign product_rows[4 + b] = ~(tap1[b] ? (s1 << b) : 16'd0);
        assign product_rows[8 + b] = ~(tap4[b] ? (s4 << b) : 16'd0);
      end
      for (genvar b = 0; b < 7; b++) begin : g_tap2
        assign product_rows[12 + b] = tap2[b] ? (s2 << b) : 16'd0;
      end
      for (genvar b = 0; b < 6; b++) begin : g_tap3
        assign product_rows[19 + b] = tap3[b] ? (s3 << b) : 16'd0;
      end
      assign product_rows[25] = 16'd8;
      assign reduced[row][lane] = reduce_rows(product_rows);
    end
  end

  // Register sum and carry behind the lane gate
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = align_valid || !rst_n;

  ame_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hor_valid <= 1'b0;
    end else begin
      hor_valid <= align_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    hor_two <= align_two;
    hor_tag <= align_tag;
    hor_index <= align_index;
    hor_subblock <= align_subblock;
    hor_last_subblock <= align_last_subblock;
    hor_ver_taps <= align_ver_taps;
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_sum[row][lane] <= reduced[row][lane][31:16];
        lane_carry[row][lane] <= reduced[row][lane][15:3];
      end
    end
  end

  // Add sum and carry into the 16-bit intermediate
  logic [63:0] rows_out [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_sum_row
    for (genvar lane = 0; lane < 4; lane++) begin : g_sum_lane
      assign rows_out[row][16 * lane + 15 -: 16] = lane_sum[row][lane] + {lane_carry[row][lane], 3'b000};
    end
  end

  assign hor_row_a = rows_out[0];
  if (ROWS == 2) begin : g_second_out
    assign hor_row_b = rows_out[1];
  end else begin : g_no_second_out
    assign hor_row_b = 64'd0;
  end

endmodule
