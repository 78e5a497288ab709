// Window fetch

module ame_window_fetch #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         level,
  input  logic               next_ready,
  input  logic signed [8:0]  next_x0,
  input  logic signed [8:0]  next_y0,
  input  logic [3:0]         next_fx,
  input  logic [3:0]         next_fy,
  input  logic [1:0]         next_tag,
  input  logic               next_last,
  input  logic               next_round_last,
  output logic               take_next,
  input  logic               cur_ready,
  input  logic signed [8:0]  cur_x0,
  input  logic signed [8:0]  cur_y0,
  input  logic [3:0]         cur_fx,
  input  logic [3:0]         cur_fy,
  input  logic [5:0]         cur_index,
  input  logic               cur_last,
  output logic               take_cur,
  output logic               abandon,
  input  logic               kill_valid,
  input  logic [1:0]         kill_tag,
  output logic               start_valid,
  output logic [1:0]         start_tag,
  output logic               span_valid,
  output logic [1:0]         span_tag,
  output logic [15:0]        span_cycles,
  output logic [3:0]         win_read,
  output logic [31:0]        win_addr,
  input  logic [511:0]       win_rdata,
  output logic [1:0]         half_read,
  output logic [15:0]        half_addr,
  input  logic [127:0]       half_rdata,
  output logic [1:0]         quarter_read,
  output logic [11:0]        quarter_addr,
  input  logic [127:0]       quarter_rdata,
  output logic [511:0]       full_data,
  output logic [127:0]       half_data,
  output logic [127:0]       quarter_data,
  output logic               row_valid,
  output logic               row_two,
  output logic [1:0]         row_tag,
  output logic [3:0]         row_index,
  output logic [3:0]         row_fx,
  output logic [3:0]         row_fy,
  output logic [5:0]         row_subblock,
  output logic               row_last_subblock,
  output logic               row_parity,
  output logic               row_swap,
  output logic [3:0]         row_offset,
  output logic               busy
);

  // Set the rows a cycle and the steps a subblock
  logic       two_rows;
  logic [3:0] last_step;
  logic [7:0] window_last;

  assign two_rows = (LANES == 8) && (level == 2'd2);
  assign last_step = two_rows ? 4'd4 : 4'd8;
  assign window_last = 8'((9'd32 << level) - 9'd1);

  // Hold the subblock and candidate in fetch. A kill of the candidate in fetch
  // stops its fetches at once, and the next candidate is taken in the same cycle
  // so that its first fetch follows in the next one.
  logic               sb_active;
  logic               cand_active;
  logic [1:0]         cand_tag;
  logic               cand_round_last;
  logic signed [8:0]  sb_x0;
  logic [3:0]         sb_fx;
  logic [3:0]         sb_fy;
  logic [5:0]         sb_index;
  logic               sb_last;
  logic [3:0]         step;
  logic signed [9:0]  row_y;

  logic kill_hit;
  logic issue;
  logic issue_two;
  logic subblock_done;
  logic cand_done;
  logic first_fetch;

  assign kill_hit = kill_valid && cand_active && (kill_tag == cand_tag);
  assign issue = sb_active && !kill_hit;
  assign issue_two = two_rows && (step != 4'd4);
  assign subblock_done = issue && (step == last_step);
  assign cand_done = subblock_done && sb_last;
  assign first_fetch = issue && (step == 4'd0) && (sb_index == 6'd0);
  assign take_cur = cur_ready && cand_active && !kill_hit && !sb_last && (!sb_active || subblock_done);
  assign take_next = next_ready && (!cand_active || kill_hit || cand_done);
  assign abandon = kill_hit;
  assign start_valid = first_fetch;
  assign start_tag = cand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_active <= 1'b0;
      cand_active <= 1'b0;
    end else if (take_next) begin
      sb_active <= 1'b1;
      cand_active <= 1'b1;
    end else if (take_cur) begin
      sb_active <= 1'b1;
    end else if (kill_hit) begin
      sb_active <= 1'b0;
      cand_active <= 1'b0;
    end else if (subblock_done) begin
      sb_active <= 1'b0;
      cand_active <= !sb_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      sb_x0 <= next_x0;
      row_y <= 10'(next_y0);
      sb_fx <= next_fx;
      sb_fy <= next_fy;
      sb_index <= 6'd0;
      sb_last <= next_last;
      cand_tag <= next_tag;
      cand_round_last <= next_round_last;
      step <= 4'd0;
    end else if (take_cur) begin
      sb_x0 <= cur_x0;
      row_y <= 10'(cur_y0);
      sb_fx <= cur_fx;
      sb_fy <= cur_fy;
      sb_index <= cur_index;
      sb_last <= cur_last;
      step <= 4'd0;
    end else if (issue) begin
      step <= step + 4'd1;
      row_y <= row_y + (issue_two ? 10'sd2 : 10'sd1);
    end
  end

  // Check that every fetched segment lies inside the window
  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      assert ((sb_x0 >= 0)
              && (10'(sb_x0) + 10'sd8 <= $signed({2'b00, window_last}))
              && (row_y >= 0)
              && (row_y + (issue_two ? 10'sd1 : 10'sd0) <= $signed({2'b00, window_last})))
        else $error("fetch outside the window: level %0d x0 %0d row %0d", level, sb_x0, row_y);
    end
  end

  // Measure candidate spans from first fetch to first fetch
  logic [15:0] span_count;
  logic        prev_open;
  logic [1:0]  prev_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_count <= 16'd0;
      prev_open <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      span_valid <= 1'b0;
      if (first_fetch) begin
        span_count <= 16'd1;
        prev_open <= !cand_round_last;
        if (prev_open) begin
          span_valid <= 1'b1;
        end
      end else if (span_count != 16'hffff) begin
        span_count <= span_count + 16'd1;
      end
      if (cand_done && cand_round_last) begin
        span_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_fetch) begin
      prev_tag <= cand_tag;
      span_tag <= prev_tag;
      span_cycles <= span_count;
    end
    if (cand_done && cand_round_last) begin
      span_tag <= cand_tag;
      span_cycles <= span_count + 16'd1;
    end
  end

  // Form bank addresses for the rows of this step
  logic       parity;
  logic [5:0] even_row_high;
  logic [5:0] odd_row_high;
  logic [2:0] full_word;
  logic [1:0] full_even_word;
  logic [2:0] half_word;
  logic [1:0] half_even_word;
  logic [1:0] quarter_word;
  logic       quarter_even_word;

  assign parity = row_y[0];
  assign even_row_high = row_y[6:1] + {5'd0, parity};
  assign odd_row_high = row_y[6:1];
  assign full_word = sb_x0[6:4];
  assign full_even_word = full_word[2:1] + {1'b0, full_word[0]};
  assign half_word = sb_x0[5:3];
  assign half_even_word = half_word[2:1] + {1'b0, half_word[0]};
  assign quarter_word = sb_x0[4:3];
  assign quarter_even_word = quarter_word[1] ^ quarter_word[0];

  // Register the read requests beside the banks
  logic       s1_valid;
  logic       s1_two;
  logic [1:0] s1_tag;
  logic [3:0] s1_index;
  logic [3:0] s1_fx;
  logic [3:0] s1_fy;
  logic [5:0] s1_subblock;
  logic       s1_last_subblock;
  logic       s1_parity;
  logic       s1_swap;
  logic [3:0] s1_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_read <= 4'd0;
      half_read <= 2'd0;
      quarter_read <= 2'd0;
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      if (issue && level == 2'd2) begin
        win_read <= issue_two ? 4'b1111 : (parity ? 4'b1100 : 4'b0011);
      end else begin
        win_read <= 4'd0;
      end
      half_read <= (issue && level == 2'd1) ? 2'b11 : 2'b00;
      quarter_read <= (issue && level == 2'd0) ? 2'b11 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      win_addr <= {odd_row_high, full_word[2:1], odd_row_high, full_even_word, even_row_high, full_word[2:1], even_row_high, full_even_word};
      half_addr <= {row_y[5:0], half_word[2:1], row_y[5:0], half_even_word};
      quarter_addr <= {row_y[4:0], quarter_word[1], row_y[4:0], quarter_even_word};
      s1_two <= issue_two;
      s1_tag <= cand_tag;
      s1_index <= two_rows ? {step[2:0], 1'b0} : step;
      s1_fx <= sb_fx;
      s1_fy <= sb_fy;
      s1_subblock <= sb_index;
      s1_last_subblock <= sb_last;
      s1_parity <= (level == 2'd2) && parity;
      s1_swap <= (level == 2'd2) ? full_word[0] : ((level == 2'd1) ? half_word[0] : quarter_word[0]);
      s1_offset <= (level == 2'd2) ? sb_x0[3:0] : {1'b0, sb_x0[2:0]};
    end
  end

  // Carry the row through the bank read
  logic       s2_valid;
  logic       s2_two;
  logic [1:0] s2_tag;
  logic [3:0] s2_index;
  logic [3:0] s2_fx;
  logic [3:0] s2_fy;
  logic [5:0] s2_subblock;
  logic       s2_last_subblock;
  logic       s2_parity;
  logic       s2_swap;
  logic [3:0] s2_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      row_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_two <= s1_two;
      s2_tag <= s1_tag;
      s2_index <= s1_index;
      s2_fx <= s1_fx;
      s2_fy <= s1_fy;
      s2_subblock <= s1_subblock;
      s2_last_subblock <= s1_last_subblock;
      s2_parity <= s1_parity;
      s2_swap <= s1_swap;
      s2_offset <= s1_offset;
    end
    if (s2_valid) begin
      row_two <= s2_two;
      row_tag <= s2_tag;
      row_index <= s2_index;
      row_fx <= s2_fx;
      row_fy <= s2_fy;
      row_subblock <= s2_subblock;
      row_last_subblock <= s2_last_subblock;
      row_parity <= s2_parity;
      row_swap <= s2_swap;
      row_offset <= s2_offset;
    end
  end

  // Capture read data beside the banks, each bank type behind its own gate
  logic full_enable;
  logic half_enable;
  logic quarter_enable;
  logic full_clk;
  logic half_clk;
  logic quarter_clk;

  assign full_enable = (s2_valid && level == 2'd2) || !rst_n;
  assign half_enable = (s2_valid && level == 2'd1) || !rst_n;
  assign quarter_enable = (s2_valid && level == 2'd0) || !rst_n;

  ame_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (full_enable),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  ame_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  ame_clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (quarter_enable),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge full_clk) begin
    full_data <= win_rdata;
  end

  always_ff @(posedge half_clk) begin
    half_data <= half_rdata;
  end

  always_ff @(posedge quarter_clk) begin
    quarter_data <= quarter_rdata;
  end

  assign busy = cand_active || s1_valid || s2_valid || row_valid;

endmodule
