// Vertical interpolation

module ame_interp_v #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  dead,
  input  logic        hor_valid,
  input  logic        hor_two,
  input  logic [1:0]  hor_tag,
  input  logic [3:0]  hor_index,
  input  logic [5:0]  hor_subblock,
  input  logic        hor_last_subblock,
  input  logic [24:0] hor_ver_taps,
  input  logic [63:0] hor_row_a,
  input  logic [63:0] hor_row_b,
  output logic        cu_request,
  output logic [5:0]  cu_request_subblock,
  output logic        pred_valid,
  output logic [1:0]  pred_tag,
  output logic [1:0]  pred_row,
  output logic        pred_first,
  output logic        pred_last,
  output logic [31:0] pred_data,
  output logic        busy
);

  localparam logic [1:0] ENGINE_WAIT = 2'd0;
  localparam logic [1:0] ENGINE_CURRENT = 2'd1;
  localparam logic [1:0] ENGINE_PREVIOUS = 2'd2;

  // Write live rows into the column store by row number
  logic [63:0] store [9];
  logic        write;
  logic        write_two;
  logic        new_subblock;

  assign write = hor_valid && !dead[hor_tag];
  assign write_two = (LANES == 8) && hor_two;
  assign new_subblock = write && (hor_index == 4'd0);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 9; slot++) begin
      if (write && hor_index == 4'(slot)) begin
        store[slot] <= hor_row_a;
      end else if (write && write_two && hor_index + 4'd1 == 4'(slot)) begin
        store[slot] <= hor_row_b;
      end
    end
  end

  // Track the subblock being written
  logic [3:0]  written;
  logic [1:0]  writer_tag;
  logic [5:0]  writer_subblock;
  logic        writer_last;
  logic [24:0] writer_taps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 4'd0;
    end else if (write) begin
      written <= hor_index + (write_two ? 4'd2 : 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (new_subblock) begin
      writer_tag <= hor_tag;
      writer_subblock <= hor_subblock;
      writer_last <= hor_last_subblock;
      writer_taps <= hor_ver_taps;
    end
  end

  // Issue one output row a cycle once its six rows are stored. The engine may
  // still be on the previous subblock while the next one starts to arrive.
  logic [1:0]  engine_state;
  logic [1:0]  engine_row;
  logic [1:0]  previous_tag;
  logic [5:0]  previous_subblock;
  logic        previous_last;
  logic [24:0] previous_taps;
  logic        on_previous;
  logic        on_current;
  logic [1:0]  select_tag;
  logic [5:0]  select_subblock;
  logic        select_last;
  logic [24:0] select_taps;
  logic        select_dead;
  logic        rows_ready;
  logic        drop;
  logic        issue;
  logic        finish;
  logic        leave;

  assign on_previous = (engine_state == ENGINE_PREVIOUS);
  assign on_current = (engine_state == ENGINE_CURRENT);
  assign select_tag = on_previous ? previous_tag : writer_tag;
  assign select_subblock = on_previous ? previous_subblock : writer_subblock;
  assign select_last = on_previous ? previous_last : writer_last;
  assign select_taps = on_previous ? previous_taps : writer_taps;
  assign select_dead = dead[select_tag];
  assign rows_ready = on_previous || (on_current && written >= {2'd0, engine_row} + 4'd6);
  assign drop = (on_previous || on_current) && select_dead;
  assign issue = rows_ready && !select_dead;
  assign finish = issue && (engine_row == 2'd3);
  assign leave = drop || finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_WAIT;
      engine_row <= 2'd0;
    end else begin
      case (engine_state)
        ENGINE_WAIT: begin
          if (new_subblock) begin
            engine_state <= ENGINE_CURRENT;
            engine_row <= 2'd0;
          end
        end
        ENGINE_CURRENT: begin
          if (leave) begin
            engine_state <= new_subblock ? ENGINE_CURRENT : ENGINE_WAIT;
            engine_row <= 2'd0;
          end else begin
            engine_row <= engine_row + {1'b0, issue};
            if (new_subblock) begin
              engine_state <= ENGINE_PREVIOUS;
            end
          end
        end
        default: begin
          if (leave) begin
            engine_state <= new_subblock ? ENGINE_PREVIOUS : ENGINE_CURRENT;
            engine_row <= 2'd0;
          end else begin
            engine_row <= engine_row + {1'b0, issue};
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (new_subblock && (on_current ? !leave : (on_previous && leave))) begin
      previous_tag <= writer_tag;
      previous_subblock <= writer_subblock;
      previous_last <= writer_last;
      previous_taps <= writer_taps;
    end
  end

  // Check that the store never overwrites rows the engine still needs
  always_ff @(posedge clk) begin
    if (rst_n && on_previous && !leave) begin
      assert (!new_subblock)
        else $error("column store: a third subblock started before the first was filtered");
    end
    if (rst_n && !leave && ((on_previous && write) || (on_current && new_subblock))) begin
      assert ((hor_index + {3'd0, write_two}) < {2'd0, engine_row + {1'b0, issue}})
        else $error("column store: row %0d overwritten while still needed", hor_index);
    end
  end

  // Read the CU subblock as its row 5 is stored, so that the word is captured
  // just before the first prediction row reaches the SAD stage
  assign cu_request = write && ((hor_index == 4'd5) || (write_two && hor_index == 4'd4));
  assign cu_request_subblock = hor_subblock;

  // Take the six rows of the output row into a window. Output row 0 loads rows
  // 0 to 5, and each later row shifts the window by one and adds its last row,
  // so that the compressors read fixed registers.
  logic        window_enable;
  logic        window_clk;
  logic        window_valid;
  logic [1:0]  window_tag;
  logic [1:0]  window_row;
  logic        window_first;
  logic        window_last;
  logic [24:0] window_taps;
  logic [63:0] window [6];

  assign window_enable = issue || !rst_n;

  ame_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue;
    end
  end

  always_ff @(posedge window_clk) begin
    window_tag <= select_tag;
    window_row <= engine_row;
    window_first <= (select_subblock == 6'd0) && (engine_row == 2'd0);
    window_last <= select_last && (engine_row == 2'd3);
    window_taps <= select_taps;
    for (int k = 0; k < 5; k++) begin
      window[k] <= (engine_row == 2'd0) ? store[k] : window[k + 1];
    end
    window[5] <= store[{2'd0, engine_row} + 4'd5];
  end

  // Take the carries of a 3:2 compressor
  function automatic logic [21:0] majority(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Reduce 26 rows to a sum and a carry vector with seven levels of 3:2
  // compressors, so that the only carry chain of the filter is the next stage's.
  // The three low bits of the carry are always zero.
  function automatic logic [43:0] reduce_rows(input logic [21:0] rows [26]);
    logic [21:0] level1 [18];
    logic [21:0] level2 [12];
    logic [21:0] level3 [8];
    logic [21:0] level4 [6];
    logic [21:0] level5 [4];
    logic [21:0] level6 [3];
    logic [21:0] sum;
    logic [21:0] carry;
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

  // Form one row for each tap bit from the window. Taps 1 and 4 subtract, as
  // inverted rows plus one each, and the eight ones go in as a constant row.
  logic [1:0] tap0;
  logic [3:0] tap1;
  logic [6:0] tap2;
  logic [5:0] tap3;
  logic [3:0] tap4;
  logic [1:0] tap5;

  assign tap0 = window_taps[1:0];
  assign tap1 = window_taps[5:2];
  assign tap2 = window_taps[12:6];
  assign tap3 = window_taps[18:13];
  assign tap4 = window_taps[22:19];
  assign tap5 = window_taps[24:23];

  logic [43:0] reduced [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [21:0] t0;
    logic [21:0] t1;
    logic [21:0] t2;
    logic [21:0] t3;
    logic [21:0] t4;
    logic [21:0] t5;
    logic [21:0] product_rows [26];

    assign t0 = 22'($signed(window[0][16 * lane + 15 -: 16]));
    assign t1 = 22'($signed(window[1][16 * lane + 15 -: 16]));
    assign t2 = 22'($signed(window[2][16 * lane + 15 -: 16]));
    assign t3 = 22'($signed(window[3][16 * lane + 15 -: 16]));
    assign t4 = 22'($signed(window[4][16 * lane + 15 -: 16]));
    assign t5 = 22'($signed(window[5][16 * lane + 15 -: 16]));

    for (genvar b = 0; b < 2; b++) begin : g_outer
      assign product_rows[b] = tap0[b] ? (t0 << b) : 22'd0;
      assign product_rows[2 + b] = tap5[b] ? (t5 << b) : 22'd0;
    end
    for (genvar b = 0; b < 4; b++) begin : g_inner
      assign product_rows[4 + b] = ~(tap1[b] ? (t1 << b) : 22'd0);
      assign product_rows[8 + b] = ~(tap4[b] ? (t4 << b) : 22'd0);
    end
    for (genvar b = 0; b < 7; b++) begin : g_tap2
      assign product_rows[12 + b] = tap2[b] ? (t2 << b) : 22'd0;
    end
    for (genvar b = 0; b < 6; b++) begin : g_tap3
      assign product_rows[19 + b] = tap3[b] ? (t3 << b) : 22'd0;
    end
    assign product_rows[25] = 22'd8;
    assign reduced[lane] = reduce_rows(product_rows);
  end

  logic lane_enable;
  logic lane_clk;

  assign lane_enable = window_valid || !rst_n;

  ame_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  logic        v1_valid;
  logic [1:0]  v1_tag;
  logic [1:0]  v1_row;
  logic        v1_first;
  logic        v1_last;
  logic [21:3] v1_sum [4];
  logic [21:3] v1_carry [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= window_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    v1_tag <= window_tag;
    v1_row <= window_row;
    v1_first <= window_first;
    v1_last <= window_last;
    for (int lane = 0; lane < 4; lane++) begin
      v1_sum[lane] <= reduced[lane][43:25];
      v1_carry[lane] <= reduced[lane][21:3];
    end
  end

  // Add sum and carry, shift and round twice and clip. Both shifts by six with
  // their rounding constants fold into one: (sum + 2048) >>> 12. The carry's low
  // bits are zero, so the three low bits of the sum cannot reach the result and
  // are not kept.
  logic [31:0] rounded;

  for (genvar lane = 0; lane < 4; lane++) begin : g_round
    logic [21:3] total;
    logic [9:0]  scaled;

    assign total = v1_sum[lane] + v1_carry[lane] + 19'd256;
    assign scaled = total[21:12];
    assign rounded[8 * lane + 7 -: 8] = scaled[9] ? 8'd0 : (scaled[8] ? 8'd255 : scaled[7:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (v1_valid) begin
      pred_tag <= v1_tag;
      pred_row <= v1_row;
      pred_first <= v1_first;
      pred_last <= v1_last;
      pred_data <= rounded;
    end
  end

  assign busy = (engine_state != ENGINE_WAIT) || window_valid || v1_valid || pred_valid;

endmodule
