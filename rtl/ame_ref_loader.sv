// Reference window loader

module ame_ref_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,

  output logic         window_valid,
  output logic [3:0]   window_seq,
  input  logic         window_release,

  input  logic [3:0]   win_read,
  input  logic [31:0]  win_addr,
  input  logic [1:0]   half_read,
  input  logic [15:0]  half_addr,
  input  logic [1:0]   quarter_read,
  input  logic [11:0]  quarter_addr,

  output logic [3:0]   win_ce,
  output logic [3:0]   win_we,
  output logic [31:0]  win_bank_addr,
  output logic [511:0] win_wdata,
  output logic [1:0]   half_ce,
  output logic [1:0]   half_we,
  output logic [15:0]  half_bank_addr,
  output logic [127:0] half_wdata,
  output logic [1:0]   quarter_wen,
  output logic [11:0]  quarter_waddr,
  output logic [127:0] quarter_wdata,
  output logic [1:0]   quarter_ren,
  output logic [11:0]  quarter_raddr
);

  logic        accept;
  logic        first_mark;
  logic        taken;
  logic        last_beat;
  logic [10:0] beat_index;

  logic        in_window;
  logic        held;
  logic [10:0] beat_count;

  logic        beat_clk;
  logic [63:0] beat_samples;
  logic [3:0]  beat_seq;

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [6:0]  b_row;
  logic [3:0]  b_beat;

  logic [63:0] low_half;
  logic        full_write;
  logic [1:0]  full_bank;
  logic [7:0]  full_addr;

  logic        d1_valid;
  logic        d1_last;
  logic [5:0]  d1_row;
  logic [3:0]  d1_beat;
  logic [31:0] d1_samples;
  logic [31:0] half_hold;
  logic        half_write;
  logic [7:0]  half_write_addr;
  logic [63:0] half_word;

  logic        d2_valid;
  logic        d2_last;
  logic [4:0]  d2_row;
  logic [2:0]  d2_word;
  logic [31:0] d2_samples;
  logic [31:0] quarter_hold;
  logic        quarter_write;
  logic [5:0]  quarter_write_addr;

  assign accept = ref_valid & ref_ready;
  assign first_mark = ref_data[15];
  assign taken = accept & (first_mark | in_window);
  assign last_beat = accept & in_window & ~first_mark & (&beat_count);
  assign beat_index = first_mark ? 11'd0 : beat_count;

  // capture the used sample bits of every accepted beat
  ame_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      beat_samples[8*lane +: 8] <= ref_data[16*lane+2 +: 8];
    end
    beat_seq <= ref_data[14:11];
  end

  // frame windows on the first mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      held <= 1'b0;
      beat_count <= 11'd0;
      ref_ready <= 1'b0;
    end else begin
      if (taken) begin
        beat_count <= first_mark ? 11'd1 : beat_count + 11'd1;
      end
      if (accept && first_mark) begin
        in_window <= 1'b1;
      end else if (last_beat) begin
        in_window <= 1'b0;
      end
      if (last_beat) begin
        held <= 1'b1;
      end else if (window_release) begin
        held <= 1'b0;
      end
      ref_ready <= ~((held & ~window_release) | last_beat);
    end
  end

  // register the beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= taken;
      b_first <= accept & first_mark;
      b_last <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    b_row <= beat_index[10:4];
    b_beat <= beat_index[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_seq <= 4'd0;
    end else if (b_first) begin
      window_seq <= beat_seq;
    end
  end

  // pair beats into full-resolution words
  always_ff @(posedge clk) begin
    if (b_valid && !b_beat[0]) begin
      low_half <= beat_samples;
    end
  end

  assign full_write = b_valid & b_beat[0];
  assign full_bank = {b_row[0], b_beat[1]};
  assign full_addr = {b_row[6:1], b_beat[3:2]};

  // decimate to the half window
  ame_decimator #(
    .INDEX_BITS(4),
    .TAG_BITS  (11)
  ) u_half_decimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (b_valid),
    .in_odd_row (b_row[0]),
    .in_index   (b_beat),
    .in_tag     ({b_last, b_row[6:1], b_beat}),
    .in_samples (beat_samples),
    .out_valid  (d1_valid),
    .out_tag    ({d1_last, d1_row, d1_beat}),
    .out_samples(d1_samples)
  );

  always_ff @(posedge clk) begin
    if (d1_valid && !d1_beat[0]) begin
      half_hold <= d1_samples;
    end
  end

  assign half_write = d1_valid & d1_beat[0];
  assign half_write_addr = {d1_row, d1_beat[3:2]};
  assign half_word = {d1_samples, half_hold};

  // decimate the half window to the quarter window
  ame_decimator #(
    .INDEX_BITS(3),
    .TAG_BITS  (9)
  ) u_quarter_decimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (half_write),
    .in_odd_row (d1_row[0]),
    .in_index   (d1_beat[3:1]),
    .in_tag     ({d1_last, d1_row[5:1], d1_beat[3:1]}),
    .in_samples (half_word),
    .out_valid  (d2_valid),
    .out_tag    ({d2_last, d2_row, d2_word}),
    .out_samples(d2_samples)
  );

  always_ff @(posedge clk) begin
    if (d2_valid && !d2_word[0]) begin
      quarter_hold <= d2_samples;
    end
  end

  assign quarter_write = d2_valid & d2_word[0];
  assign quarter_write_addr = {d2_row, d2_word[2]};

  // hold the window once its last quarter word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (window_release) begin
      window_valid <= 1'b0;
    end else if (quarter_write && d2_last) begin
      window_valid <= 1'b1;
    end
  end

  // drive the full-window banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      win_we[bank] = full_write & (full_bank == 2'(bank));
      win_ce[bank] = (window_valid & win_read[bank]) | win_we[bank];
      win_bank_addr[8*bank +: 8] = window_valid ? win_addr[8*bank +: 8] : full_addr;
      win_wdata[128*bank +: 128] = {beat_samples, low_half};
    end
  end

  // drive the half-window banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      half_we[bank] = half_write & (d1_beat[1] == 1'(bank));
      half_ce[bank] = (window_valid & half_read[bank]) | half_we[bank];
      half_bank_addr[8*bank +: 8] = window_valid ? half_addr[8*bank +: 8] : half_write_addr;
      half_wdata[64*bank +: 64] = half_word;
    end
  end

  // drive the quarter-window register files
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      quarter_wen[bank] = quarter_write & (d2_word[1] == 1'(bank));
      quarter_waddr[6*bank +: 6] = quarter_write_addr;
      quarter_wdata[64*bank +: 64] = {d2_samples, quarter_hold};
      quarter_ren[bank] = window_valid & quarter_read[bank];
    end
  end

  assign quarter_raddr = quarter_addr;

endmodule
