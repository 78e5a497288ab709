// Candidate datapath

module ame_datapath #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         level,
  input  logic [2:0]         log2_width,
  input  logic [2:0]         log2_height,
  input  logic               search_half,
  input  logic signed [15:0] seed_v0x,
  input  logic signed [15:0] seed_v0y,
  input  logic signed [15:0] seed_v1x,
  input  logic signed [15:0] seed_v1y,
  input  logic [255:0]       rate_table,
  input  logic               cand_valid,
  output logic               cand_ready,
  input  logic signed [15:0] cand_v0x,
  input  logic signed [15:0] cand_v0y,
  input  logic signed [15:0] cand_v1x,
  input  logic signed [15:0] cand_v1y,
  input  logic               cand_first,
  input  logic               cand_round_last,
  output logic               datapath_idle,
  output logic [19:0]        best_cost,
  output logic signed [15:0] best_v0x,
  output logic signed [15:0] best_v0y,
  output logic signed [15:0] best_v1x,
  output logic signed [15:0] best_v1y,
  output logic [3:0]         win_read,
  output logic [31:0]        win_addr,
  input  logic [511:0]       win_rdata,
  output logic [1:0]         half_read,
  output logic [15:0]        half_addr,
  input  logic [127:0]       half_rdata,
  output logic [1:0]         quarter_read,
  output logic [11:0]        quarter_addr,
  input  logic [127:0]       quarter_rdata,
  output logic               cu_read,
  output logic [7:0]         cu_read_addr,
  input  logic [127:0]       cu_rdata,
  output logic               perf_cand_done,
  output logic [15:0]        perf_cand_span,
  output logic [6:0]         perf_cand_subblocks
);

  // Candidate intake
  logic       accept;
  logic [1:0] accept_tag;
  logic       retire_valid;
  logic [1:0] retire_tag;
  logic       sbv_busy;

  // Subblock descriptors
  logic              next_ready;
  logic signed [8:0] next_x0;
  logic signed [8:0] next_y0;
  logic [3:0]        next_fx;
  logic [3:0]        next_fy;
  logic [1:0]        next_tag;
  logic              next_last;
  logic              next_round_last;
  logic              take_next;
  logic              cur_ready;
  logic signed [8:0] cur_x0;
  logic signed [8:0] cur_y0;
  logic [3:0]        cur_fx;
  logic [3:0]        cur_fy;
  logic [5:0]        cur_index;
  logic              cur_last;
  logic              take_cur;
  logic              abandon;

  // Early exit
  logic       kill_valid;
  logic [1:0] kill_tag;
  logic [3:0] dead;
  logic       start_valid;
  logic [1:0] start_tag;

  // Spans
  logic        span_valid;
  logic [1:0]  span_tag;
  logic [15:0] span_cycles;

  // Read data and rows in flight
  logic         fetch_busy;
  logic [511:0] full_data;
  logic [127:0] half_data;
  logic [127:0] quarter_data;
  logic         row_valid;
  logic         row_two;
  logic [1:0]   row_tag;
  logic [3:0]   row_index;
  logic [3:0]   row_fx;
  logic [3:0]   row_fy;
  logic [5:0]   row_subblock;
  logic         row_last_subblock;
  logic         row_parity;
  logic         row_swap;
  logic [3:0]   row_offset;

  logic         align_valid;
  logic         align_two;
  logic [1:0]   align_tag;
  logic [3:0]   align_index;
  logic [5:0]   align_subblock;
  logic         align_last_subblock;
  logic [24:0]  align_hor_taps;
  logic [24:0]  align_ver_taps;
  logic [71:0]  align_row_a;
  logic [71:0]  align_row_b;

  logic         hor_valid;
  logic         hor_two;
  logic [1:0]   hor_tag;
  logic [3:0]   hor_index;
  logic [5:0]   hor_subblock;
  logic         hor_last_subblock;
  logic [24:0]  hor_ver_taps;
  logic [63:0]  hor_row_a;
  logic [63:0]  hor_row_b;

  logic         vertical_busy;
  logic         cu_request;
  logic [5:0]   cu_request_subblock;
  logic         pred_valid;
  logic [1:0]   pred_tag;
  logic [1:0]   pred_row;
  logic         pred_first;
  logic         pred_last;
  logic [31:0]  pred_data;

  // Rate
  logic        rate_valid;
  logic [1:0]  rate_tag;
  logic [15:0] rate_value;

  ame_sbv_gen u_sbv_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .level           (level),
    .log2_width      (log2_width),
    .log2_height     (log2_height),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_v0x        (cand_v0x),
    .cand_v0y        (cand_v0y),
    .cand_v1x        (cand_v1x),
    .cand_v1y        (cand_v1y),
    .cand_round_last (cand_round_last),
    .accept          (accept),
    .accept_tag      (accept_tag),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .next_ready      (next_ready),
    .next_x0         (next_x0),
    .next_y0         (next_y0),
    .next_fx         (next_fx),
    .next_fy         (next_fy),
    .next_tag        (next_tag),
    .next_last       (next_last),
    .next_round_last (next_round_last),
    .take_next       (take_next),
    .cur_ready       (cur_ready),
    .cur_x0          (cur_x0),
    .cur_y0          (cur_y0),
    .cur_fx          (cur_fx),
    .cur_fy          (cur_fy),
    .cur_index       (cur_index),
    .cur_last        (cur_last),
    .take_cur        (take_cur),
    .abandon         (abandon),
    .busy            (sbv_busy)
  );

  ame_window_fetch #(
    .LANES (LANES)
  ) u_window_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .level             (level),
    .next_ready        (next_ready),
    .next_x0           (next_x0),
    .next_y0           (next_y0),
    .next_fx           (next_fx),
    .next_fy           (next_fy),
    .next_tag          (next_tag),
    .next_last         (next_last),
    .next_round_last   (next_round_last),
    .take_next         (take_next),
    .cur_ready         (cur_ready),
    .cur_x0            (cur_x0),
    .cur_y0            (cur_y0),
    .cur_fx            (cur_fx),
    .cur_fy            (cur_fy),
    .cur_index         (cur_index),
    .cur_last          (cur_last),
    .take_cur          (take_cur),
    .abandon           (abandon),
    .kill_valid        (kill_valid),
    .kill_tag          (kill_tag),
    .start_valid       (start_valid),
    .start_tag         (start_tag),
    .span_valid        (span_valid),
    .span_tag          (span_tag),
    .span_cycles       (span_cycles),
    .win_read          (win_read),
    .win_addr          (win_addr),
    .win_rdata         (win_rdata),
    .half_read         (half_read),
    .half_addr         (half_addr),
    .half_rdata        (half_rdata),
    .quarter_read      (quarter_read),
    .quarter_addr      (quarter_addr),
    .quarter_rdata     (quarter_rdata),
    .full_data         (full_data),
    .half_data         (half_data),
    .quarter_data      (quarter_data),
    .row_valid         (row_valid),
    .row_two           (row_two),
    .row_tag           (row_tag),
    .row_index         (row_index),
    .row_fx            (row_fx),
    .row_fy            (row_fy),
    .row_subblock      (row_subblock),
    .row_last_subblock (row_last_subblock),
    .row_parity        (row_parity),
    .row_swap          (row_swap),
    .row_offset        (row_offset),
    .busy              (fetch_busy)
  );

  ame_row_align u_row_align (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .level               (level),
    .full_data           (full_data),
    .half_data           (half_data),
    .quarter_data        (quarter_data),
    .row_valid           (row_valid),
    .row_two             (row_two),
    .row_tag             (row_tag),
    .row_index           (row_index),
    .row_fx              (row_fx),
    .row_fy              (row_fy),
    .row_subblock        (row_subblock),
    .row_last_subblock   (row_last_subblock),
    .row_parity          (row_parity),
    .row_swap            (row_swap),
    .row_offset          (row_offset),
    .align_valid         (align_valid),
    .align_two           (align_two),
    .align_tag           (align_tag),
    .align_index         (align_index),
    .align_subblock      (align_subblock),
    .align_last_subblock (align_last_subblock),
    .align_hor_taps      (align_hor_taps),
    .align_ver_taps      (align_ver_taps),
    .align_row_a         (align_row_a),
    .align_row_b         (align_row_b)
  );

  ame_interp_h #(
    .LANES (LANES)
  ) u_interp_h (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .align_valid         (align_valid),
    .align_two           (align_two),
    .align_tag           (align_tag),
    .align_index         (align_index),
    .align_subblock      (align_subblock),
    .align_last_subblock (align_last_subblock),
    .align_hor_taps      (align_hor_taps),
    .align_ver_taps      (align_ver_taps),
    .align_row_a         (align_row_a),
    .align_row_b         (align_row_b),
    .hor_valid           (hor_valid),
    .hor_two             (hor_two),
    .hor_tag             (hor_tag),
    .hor_index           (hor_index),
    .hor_subblock        (hor_subblock),
    .hor_last_subblock   (hor_last_subblock),
    .hor_ver_taps        (hor_ver_taps),
    .hor_row_a           (hor_row_a),
    .hor_row_b           (hor_row_b)
  );

  ame_interp_v #(
    .LANES (LANES)
  ) u_interp_v (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .dead                (dead),
    .hor_valid           (hor_valid),
    .hor_two             (hor_two),
    .hor_tag             (hor_tag),
    .hor_index           (hor_index),
    .hor_subblock        (hor_subblock),
    .hor_last_subblock   (hor_last_subblock),
    .hor_ver_taps        (hor_ver_taps),
    .hor_row_a           (hor_row_a),
    .hor_row_b           (hor_row_b),
    .cu_request          (cu_request),
    .cu_request_subblock (cu_request_subblock),
    .pred_valid          (pred_valid),
    .pred_tag            (pred_tag),
    .pred_row            (pred_row),
    .pred_first          (pred_first),
    .pred_last           (pred_last),
    .pred_data           (pred_data),
    .busy                (vertical_busy)
  );

  ame_rate_table u_rate_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed_v0x   (seed_v0x),
    .seed_v0y   (seed_v0y),
    .seed_v1x   (seed_v1x),
    .seed_v1y   (seed_v1y),
    .rate_table (rate_table),
    .accept     (accept),
    .accept_tag (accept_tag),
    .cand_v0x   (cand_v0x),
    .cand_v0y   (cand_v0y),
    .cand_v1x   (cand_v1x),
    .cand_v1y   (cand_v1y),
    .rate_valid (rate_valid),
    .rate_tag   (rate_tag),
    .rate_value (rate_value)
  );

  ame_sad_cost u_sad_cost (
    .clk                 (clk),
    .rst_n               (rst_n),
    .level               (level),
    .log2_width          (log2_width),
    .log2_height         (log2_height),
    .search_half         (search_half),
    .accept              (accept),
    .accept_tag          (accept_tag),
    .cand_v0x            (cand_v0x),
    .cand_v0y            (cand_v0y),
    .cand_v1x            (cand_v1x),
    .cand_v1y            (cand_v1y),
    .cand_first          (cand_first),
    .rate_valid          (rate_valid),
    .rate_tag            (rate_tag),
    .rate_value          (rate_value),
    .cu_request          (cu_request),
    .cu_request_subblock (cu_request_subblock),
    .cu_read             (cu_read),
    .cu_read_addr        (cu_read_addr),
    .cu_rdata            (cu_rdata),
    .pred_valid          (pred_valid),
    .pred_tag            (pred_tag),
    .pred_row            (pred_row),
    .pred_first          (pred_first),
    .pred_last           (pred_last),
    .pred_data           (pred_data),
    .start_valid         (start_valid),
    .start_tag           (start_tag),
    .span_valid          (span_valid),
    .span_tag            (span_tag),
    .span_cycles         (span_cycles),
    .stage_busy          ({sbv_busy, fetch_busy, align_valid, hor_valid, vertical_busy, rate_valid}),
    .kill_valid          (kill_valid),
    .kill_tag            (kill_tag),
    .retire_valid        (retire_valid),
    .retire_tag          (retire_tag),
    .dead                (dead),
    .datapath_idle       (datapath_idle),
    .best_cost           (best_cost),
    .best_v0x            (best_v0x),
    .best_v0y            (best_v0y),
    .best_v1x            (best_v1x),
    .best_v1y            (best_v1y),
    .perf_cand_done      (perf_cand_done),
    .perf_cand_span      (perf_cand_span),
    .perf_cand_subblocks (perf_cand_subblocks)
  );

endmodule
