// Level sequencer

module ame_level_seq (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               window_valid,
  input  logic [3:0]         window_seq,
  output logic               window_release,

  input  logic               cu_avail,
  input  logic               cu_half,
  input  logic [3:0]         cu_seq,
  input  logic               cu_width32,
  input  logic               cu_height32,
  input  logic [15:0]        cu_pos_x,
  input  logic [15:0]        cu_pos_y,
  input  logic signed [13:0] cu_seed_v0x,
  input  logic signed [13:0] cu_seed_v0y,
  input  logic signed [13:0] cu_seed_v1x,
  input  logic signed [13:0] cu_seed_v1y,
  output logic               cu_release,

  output logic [1:0]         level,
  output logic [2:0]         log2_width,
  output logic [2:0]         log2_height,
  output logic               search_half,
  output logic signed [15:0] seed_v0x,
  output logic signed [15:0] seed_v0y,
  output logic signed [15:0] seed_v1x,
  output logic signed [15:0] seed_v1y,

  output logic               cand_valid,
  input  logic               cand_ready,
  output logic signed [15:0] cand_v0x,
  output logic signed [15:0] cand_v0y,
  output logic signed [15:0] cand_v1x,
  output logic signed [15:0] cand_v1y,
  output logic               cand_first,
  output logic               cand_round_last,

  input  logic               datapath_idle,
  input  logic [19:0]        best_cost,
  input  logic signed [15:0] best_v0x,
  input  logic signed [15:0] best_v0y,
  input  logic signed [15:0] best_v1x,
  input  logic signed [15:0] best_v1y,

  output logic               result_valid,
  input  logic               result_ready,
  output logic signed [13:0] result_v0x,
  output logic signed [13:0] result_v0y,
  output logic signed [13:0] result_v1x,
  output logic signed [13:0] result_v1y,
  output logic [19:0]        result_cost,
  output logic [3:0]         result_seq,
  output logic [15:0]        result_pos_x,
  output logic [15:0]        result_pos_y,
  output logic               result_half,

  input  logic               config_valid,
  input  logic [2:0]         quarter_range,
  input  logic [2:0]         half_range,
  input  logic [1:0]         full_step,
  input  logic               quarter_rz,
  input  logic               half_rz,
  output logic               search_idle,
  output logic               search_running
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_RUN,
    STATE_DRAIN,
    STATE_RESULT,
    STATE_SENDING,
    STATE_SETTLE
  } state_t;

  localparam logic [1:0] ROUND_SEED = 2'd0;
  localparam logic [1:0] ROUND_TRANSLATE = 2'd1;
  localparam logic [1:0] ROUND_ROTATE = 2'd2;
  localparam logic [1:0] ROUND_REFINE = 2'd3;

  // A corner sum of 16-bit vectors stays below 2^25 in magnitude.
  localparam int SUM = 26;

  // The relative seed stays within 15 bits, so the rounding add cannot overflow.
  function automatic logic signed [15:0] level_seed(input logic signed [15:0] relative,
                                                    input logic [1:0] to_level);
    case (to_level)
      2'd0: level_seed = (relative + 16'sd2) >>> 2;
      2'd1: level_seed = (relative + 16'sd1) >>> 1;
      default: level_seed = relative;
    endcase
  endfunction

  function automatic logic signed [13:0] saturated(input logic signed [15:0] relative,
                                                   input logic signed [13:0] offset);
    logic signed [16:0] absolute;
    absolute = 17'(relative) + 17'(offset);
    if (absolute > 17'sd8191) begin
      saturated = 14'sd8191;
    end else if (absolute < -17'sd8192) begin
      saturated = -14'sd8192;
    end else begin
      saturated = 14'(absolute);
    end
  endfunction

  function automatic logic signed [SUM-1:0] slope(input logic signed [17:0] value,
                                                  input logic [2:0] width_log2);
    case (width_log2)
      3'd2: slope = SUM'(value) <<< 6;
      3'd3: slope = SUM'(value) <<< 5;
      3'd4: slope = SUM'(value) <<< 4;
      default: slope = SUM'(value) <<< 3;
    endcase
  endfunction

  function automatic logic signed [SUM-1:0] span(input logic signed [16:0] value,
                                                 input logic taller,
                                                 input logic wider);
    if (taller) begin
      span = SUM'(value) <<< 8;
    end else if (wider) begin
      span = SUM'(value) <<< 6;
    end else begin
      span = SUM'(value) <<< 7;
    end
  endfunction

  // The limits are in whole samples, and the rounding to 1/16 and the shift to
  // whole samples together move each limit by 1984 of the unrounded sum.
  function automatic logic within_limits(input logic signed [SUM-1:0] value,
                                         input logic signed [7:0] low,
                                         input logic signed [7:0] high);
    logic signed [SUM-1:0] lower;
    logic signed [SUM-1:0] upper;
    lower = {(SUM-11)'(low), 11'h7c0};
    upper = {(SUM-11)'(high), 11'h7c0};
    within_limits = (value >= lower) & (value <= upper);
  endfunction

  state_t state;

  // pairing
  logic [3:0] seq_distance;
  logic       pair_present;
  logic       pair_match;
  logic       drop_window;
  logic       drop_cu;
  logic       settle_wait;
  logic       window_release_pulse;
  logic       cu_release_pulse;

  // relative seed
  logic signed [13:0] offset_x;
  logic signed [13:0] offset_y;
  logic signed [15:0] relative_v0x;
  logic signed [15:0] relative_v0y;
  logic signed [15:0] relative_v1x;
  logic signed [15:0] relative_v1y;
  logic signed [15:0] next_seed_v0x;
  logic signed [15:0] next_seed_v0y;
  logic signed [15:0] next_seed_v1x;
  logic signed [15:0] next_seed_v1y;

  // level and round
  logic [1:0]         level_q;
  logic [2:0]         log2_width_q;
  logic [2:0]         log2_height_q;
  logic signed [15:0] seed_v0x_q;
  logic signed [15:0] seed_v0y_q;
  logic signed [15:0] seed_v1x_q;
  logic signed [15:0] seed_v1y_q;
  logic [1:0]         round_kind;
  logic [1:0]         refine_exponent;
  logic signed [15:0] base_v0x;
  logic signed [15:0] base_v0y;
  logic signed [15:0] base_v1x;
  logic signed [15:0] base_v1y;
  logic               drain_wait;
  logic               drained;
  logic               round_done;
  logic               rotate_allowed;
  logic [1:0]         next_level;
  logic               start_level;
  logic               start_round;
  logic [1:0]         next_round_kind;
  logic [1:0]         next_exponent;
  logic [2:0]         next_range;
  logic               level_end;

  // candidate generator
  logic               gen_active;
  logic               gen_emit;
  logic signed [3:0]  gen_dx;
  logic signed [3:0]  gen_dy;
  logic [2:0]         gen_range;
  logic signed [3:0]  gen_range_signed;
  logic [2:0]         gen_index;
  logic               gen_translate_last;
  logic signed [7:0]  translate_x;
  logic signed [7:0]  translate_y;
  logic signed [7:0]  refine_magnitude;
  logic signed [7:0]  refine_step;
  logic signed [7:0]  offset_v0x;
  logic signed [7:0]  offset_v0y;
  logic signed [7:0]  offset_v1x;
  logic signed [7:0]  offset_v1y;
  logic signed [15:0] gen_v0x;
  logic signed [15:0] gen_v0y;
  logic signed [15:0] gen_v1x;
  logic signed [15:0] gen_v1y;
  logic               seed_round;
  logic               seed_second;
  logic               rotate_round;

  // rotator
  logic               table_first_rotate;
  logic               table_first_negative;
  logic [2:0]         table_first_shift;
  logic               table_second_rotate;
  logic               table_second_negative;
  logic [2:0]         table_second_shift;
  logic               rotator_busy;
  logic               rotator_valid;
  logic signed [15:0] rotator_v0x;
  logic signed [15:0] rotator_v0y;
  logic signed [15:0] rotator_v1x;
  logic signed [15:0] rotator_v1y;

  // validity pipeline
  logic               advance;
  logic               a_full;
  logic               a_first;
  logic signed [15:0] a_v0x;
  logic signed [15:0] a_v0y;
  logic signed [15:0] a_v1x;
  logic signed [15:0] a_v1y;
  logic signed [16:0] a_dx;
  logic signed [16:0] a_dy;
  logic               b_full;
  logic               b_first;
  logic signed [15:0] b_v0x;
  logic signed [15:0] b_v0y;
  logic signed [15:0] b_v1x;
  logic signed [15:0] b_v1y;
  logic signed [16:0] b_dx;
  logic signed [16:0] b_dy;
  logic signed [17:0] b_difference;
  logic signed [17:0] b_total;
  logic               taller;
  logic               wider;
  logic signed [7:0]  half_window;
  logic signed [7:0]  half_width;
  logic signed [7:0]  half_height;
  logic signed [7:0]  first_x_low;
  logic signed [7:0]  first_x_high;
  logic signed [7:0]  last_x_low;
  logic signed [7:0]  last_x_high;
  logic signed [7:0]  first_y_low;
  logic signed [7:0]  first_y_high;
  logic signed [7:0]  last_y_low;
  logic signed [7:0]  last_y_high;
  logic signed [SUM-1:0] v0x_scaled;
  logic signed [SUM-1:0] v0y_scaled;
  logic signed [SUM-1:0] v1x_scaled;
  logic signed [SUM-1:0] v1y_scaled;
  logic signed [SUM-1:0] slope_difference;
  logic signed [SUM-1:0] slope_total;
  logic signed [SUM-1:0] span_x;
  logic signed [SUM-1:0] span_y;
  logic signed [SUM-1:0] mx_top_left;
  logic signed [SUM-1:0] mx_top_right;
  logic signed [SUM-1:0] mx_bottom_left;
  logic signed [SUM-1:0] mx_bottom_right;
  logic signed [SUM-1:0] my_top_left;
  logic signed [SUM-1:0] my_top_right;
  logic signed [SUM-1:0] my_bottom_left;
  logic signed [SUM-1:0] my_bottom_right;
  logic [7:0]         corner_inside;
  logic               c_full;
  logic               c_first;
  logic [7:0]         c_inside;
  logic signed [15:0] c_v0x;
  logic signed [15:0] c_v0y;
  logic signed [15:0] c_v1x;
  logic signed [15:0] c_v1y;
  logic               c_valid;
  logic               next_ready;
  logic               round_exhausted;

  // candidate output
  logic               out_full;
  logic               out_first;
  logic               accept;
  logic               out_load;
  logic               fallback;

  // pair the CU with its window
  assign seq_distance = cu_seq - window_seq;
  assign pair_present = cu_avail & window_valid;
  assign pair_match = pair_present & (seq_distance == 4'd0);
  assign drop_window = pair_present & (seq_distance != 4'd0) & ~seq_distance[3];
  assign drop_cu = pair_present & seq_distance[3];

  // form the seed relative to the window
  assign offset_x = {cu_seed_v0x[13:4], 4'b0000};
  assign offset_y = {cu_seed_v0y[13:4], 4'b0000};
  assign relative_v0x = {12'd0, cu_seed_v0x[3:0]};
  assign relative_v0y = {12'd0, cu_seed_v0y[3:0]};
  assign relative_v1x = 16'(cu_seed_v1x) - 16'(offset_x);
  assign relative_v1y = 16'(cu_seed_v1y) - 16'(offset_y);

  // choose the round that follows a drain
  always_comb begin
    next_round_kind = ROUND_SEED;
    next_exponent = refine_exponent;
    next_range = 3'd0;
    level_end = 1'b0;
    case (round_kind)
      ROUND_SEED: begin
        if (level_q == 2'd2) begin
          next_round_kind = ROUND_REFINE;
          next_exponent = full_step;
        end else begin
          next_round_kind = ROUND_TRANSLATE;
          next_range = (level_q == 2'd0) ? quarter_range : half_range;
        end
      end
      ROUND_TRANSLATE: begin
        next_round_kind = ROUND_ROTATE;
        level_end = ~rotate_allowed;
      end
      ROUND_ROTATE: begin
        level_end = 1'b1;
      end
      default: begin
        next_round_kind = ROUND_REFINE;
        next_exponent = refine_exponent - 2'd1;
        level_end = (refine_exponent == 2'd0);
      end
    endcase
  end

  // A CU of one subblock at this level has no rotation-zoom round.
  assign rotate_allowed = (level_q == 2'd0) ? (quarter_rz & (cu_width32 | cu_height32)) : half_rz;

  assign round_done = ~out_full & round_exhausted;
  assign drained = (state == STATE_DRAIN) & ~drain_wait & datapath_idle;
  assign start_level = ((state == STATE_CHECK) & config_valid)
                     | (drained & level_end & (level_q != 2'd2));
  assign start_round = drained & ~level_end;
  assign next_level = (state == STATE_CHECK) ? 2'd0 : level_q + 2'd1;

  // step the search states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      settle_wait <= 1'b0;
      drain_wait <= 1'b0;
      window_release_pulse <= 1'b0;
      cu_release_pulse <= 1'b0;
    end else begin
      window_release_pulse <= 1'b0;
      cu_release_pulse <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (pair_match) begin
            state <= STATE_CHECK;
          end else if (drop_window | drop_cu) begin
            window_release_pulse <= drop_window;
            cu_release_pulse <= drop_cu;
            settle_wait <= 1'b1;
            state <= STATE_SETTLE;
          end
        end
        STATE_CHECK: begin
          if (config_valid) begin
            state <= STATE_RUN;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_RUN: begin
          if (round_done) begin
            drain_wait <= 1'b1;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          drain_wait <= 1'b0;
          if (start_level | start_round) begin
            state <= STATE_RUN;
          end else if (drained) begin
            state <= STATE_RESULT;
          end
        end
        STATE_RESULT: begin
          if (result_ready) begin
            window_release_pulse <= 1'b1;
            state <= STATE_SENDING;
          end
        end
        // The CU's half is freed only once its cost beat has left, because the
        // cycle count of a CU is kept by half until then.
        STATE_SENDING: begin
          if (result_ready) begin
            cu_release_pulse <= 1'b1;
            settle_wait <= 1'b1;
            state <= STATE_SETTLE;
          end
        end
        default: begin
          settle_wait <= 1'b0;
          if (~settle_wait) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // set up the level for the datapath
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= 2'd0;
      log2_width_q <= 3'd2;
      log2_height_q <= 3'd2;
    end else if (start_level) begin
      level_q <= next_level;
      log2_width_q <= 3'd2 + {1'b0, next_level} + {2'b00, cu_width32};
      log2_height_q <= 3'd2 + {1'b0, next_level} + {2'b00, cu_height32};
    end
  end

  // The check sets up the quarter level, so its next seed is also the first base.
  assign next_seed_v0x = level_seed(relative_v0x, next_level);
  assign next_seed_v0y = level_seed(relative_v0y, next_level);
  assign next_seed_v1x = level_seed(relative_v1x, next_level);
  assign next_seed_v1y = level_seed(relative_v1y, next_level);

  always_ff @(posedge clk) begin
    if (start_level) begin
      seed_v0x_q <= next_seed_v0x;
      seed_v0y_q <= next_seed_v0y;
      seed_v1x_q <= next_seed_v1x;
      seed_v1y_q <= next_seed_v1y;
    end
  end

  // take the best pair at every round boundary
  always_ff @(posedge clk) begin
    if (start_level & (state == STATE_CHECK)) begin
      base_v0x <= next_seed_v0x;
      base_v0y <= next_seed_v0y;
      base_v1x <= next_seed_v1x;
      base_v1y <= next_seed_v1y;
    end else if (start_level) begin
      base_v0x <= best_v0x <<< 1;
      base_v0y <= best_v0y <<< 1;
      base_v1x <= best_v1x <<< 1;
      base_v1y <= best_v1y <<< 1;
    end else if (drained) begin
      base_v0x <= best_v0x;
      base_v0y <= best_v0y;
      base_v1x <= best_v1x;
      base_v1y <= best_v1y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_kind <= ROUND_SEED;
      refine_exponent <= 2'd0;
    end else if (start_level) begin
      round_kind <= ROUND_SEED;
    end else if (start_round) begin
      round_kind <= next_round_kind;
      refine_exponent <= next_exponent;
    end
  end

  assign seed_round = (round_kind == ROUND_SEED);
  assign seed_second = seed_round & gen_index[0];
  assign rotate_round = (round_kind == ROUND_ROTATE);

  // step through the candidates of the round
  assign gen_emit = gen_active & advance;
  assign gen_range_signed = $signed({1'b0, gen_range});
  assign gen_translate_last = (gen_dx == gen_range_signed) & (gen_dy == gen_range_signed);

  // Round 0 of the half and full levels costs the level's own seed after the
  // doubled best.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else if (start_level) begin
      gen_active <= 1'b1;
    end else if (start_round) begin
      gen_active <= (next_round_kind != ROUND_TRANSLATE) | (next_range != 3'd0);
    end else if (gen_emit) begin
      case (round_kind)
        ROUND_SEED: gen_active <= (level_q != 2'd0) & ~gen_index[0];
        ROUND_TRANSLATE: gen_active <= ~gen_translate_last;
        default: gen_active <= (gen_index != 3'd7);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_level) begin
      gen_index <= 3'd0;
    end else if (start_round) begin
      gen_range <= next_range;
      gen_dx <= -$signed({1'b0, next_range});
      gen_dy <= -$signed({1'b0, next_range});
      gen_index <= 3'd0;
    end else if (gen_emit) begin
      gen_index <= gen_index + 3'd1;
      if (gen_dx == gen_range_signed) begin
        gen_dx <= -gen_range_signed;
        gen_dy <= gen_dy + 4'sd1;
      end else if ((gen_dx == -4'sd1) & (gen_dy == 4'sd0)) begin
        gen_dx <= 4'sd1;
      end else begin
        gen_dx <= gen_dx + 4'sd1;
      end
    end
  end

  // offset the best pair by the candidate pattern
  assign translate_x = {gen_dx, 4'b0000};
  assign translate_y = {gen_dy, 4'b0000};
  assign refine_magnitude = 8'sd1 <<< refine_exponent;
  assign refine_step = gen_index[0] ? -refine_magnitude : refine_magnitude;

  always_comb begin
    offset_v0x = 8'sd0;
    offset_v0y = 8'sd0;
    offset_v1x = 8'sd0;
    offset_v1y = 8'sd0;
    if (round_kind == ROUND_TRANSLATE) begin
      offset_v0x = translate_x;
      offset_v0y = translate_y;
      offset_v1x = translate_x;
      offset_v1y = translate_y;
    end else if (round_kind == ROUND_REFINE) begin
      case (gen_index[2:1])
        2'd0: offset_v0x = refine_step;
        2'd1: offset_v0y = refine_step;
        2'd2: offset_v1x = refine_step;
        default: offset_v1y = refine_step;
      endcase
    end
  end

  assign gen_v0x = seed_second ? seed_v0x_q : base_v0x + 16'(offset_v0x);
  assign gen_v0y = seed_second ? seed_v0y_q : base_v0y + 16'(offset_v0y);
  assign gen_v1x = seed_second ? seed_v1x_q : base_v1x + 16'(offset_v1x);
  assign gen_v1y = seed_second ? seed_v1y_q : base_v1y + 16'(offset_v1y);

  // turn the best pair by a table entry
  ame_rz_table u_rz_table (
    .entry           (gen_index),
    .first_rotate    (table_first_rotate),
    .first_negative  (table_first_negative),
    .first_shift     (table_first_shift),
    .second_rotate   (table_second_rotate),
    .second_negative (table_second_negative),
    .second_shift    (table_second_shift)
  );

  ame_rz_rotator u_rz_rotator (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .in_valid        (gen_active & rotate_round),
    .first_rotate    (table_first_rotate),
    .first_negative  (table_first_negative),
    .first_shift     (table_first_shift),
    .second_rotate   (table_second_rotate),
    .second_negative (table_second_negative),
    .second_shift    (table_second_shift),
    .base_v0x        (base_v0x),
    .base_v0y        (base_v0y),
    .base_v1x        (base_v1x),
    .base_v1y        (base_v1y),
    .log2_width      (log2_width_q),
    .log2_height     (log2_height_q),
    .busy            (rotator_busy),
    .out_valid       (rotator_valid),
    .out_v0x         (rotator_v0x),
    .out_v0y         (rotator_v0y),
    .out_v1x         (rotator_v1x),
    .out_v1y         (rotator_v1y)
  );

  // The pipeline stalls only while its head holds the next valid candidate
  // behind a full output, so cand_ready reaches no further than the output.
  assign advance = ~(next_ready & out_full);

  // register the candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_full <= 1'b0;
      a_first <= 1'b0;
    end else if (advance) begin
      a_full <= rotate_round ? rotator_valid : gen_active;
      a_first <= seed_round & ~gen_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_v0x <= rotate_round ? rotator_v0x : gen_v0x;
      a_v0y <= rotate_round ? rotator_v0y : gen_v0y;
      a_v1x <= rotate_round ? rotator_v1x : gen_v1x;
      a_v1y <= rotate_round ? rotator_v1y : gen_v1y;
    end
  end

  // take the control-point differences
  assign a_dx = 17'(a_v1x) - 17'(a_v0x);
  assign a_dy = 17'(a_v1y) - 17'(a_v0y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_full <= 1'b0;
      b_first <= 1'b0;
    end else if (advance) begin
      b_full <= a_full;
      b_first <= a_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_v0x <= a_v0x;
      b_v0y <= a_v0y;
      b_v1x <= a_v1x;
      b_v1y <= a_v1y;
      b_dx <= a_dx;
      b_dy <= a_dy;
      b_difference <= 18'(a_dx) - 18'(a_dy);
      b_total <= 18'(a_dx) + 18'(a_dy);
    end
  end

  // derive the window limits of the corner blocks in whole samples
  assign taller = log2_height_q > log2_width_q;
  assign wider = log2_height_q < log2_width_q;
  assign half_window = 8'sd16 <<< level_q;
  assign half_width = 8'sd1 <<< (log2_width_q - 3'd1);
  assign half_height = 8'sd1 <<< (log2_height_q - 3'd1);
  assign first_x_low = 8'sd1 - half_window + half_width;
  assign first_x_high = half_window + half_width - 8'sd7;
  assign last_x_low = 8'sd5 - half_window - half_width;
  assign last_x_high = half_window - half_width - 8'sd3;
  assign first_y_low = 8'sd1 - half_window + half_height;
  assign first_y_high = half_window + half_height - 8'sd7;
  assign last_y_low = 8'sd5 - half_window - half_height;
  assign last_y_high = half_window - half_height - 8'sd3;

  // evaluate the corner subblock vectors before rounding
  assign v0x_scaled = SUM'(b_v0x) <<< 7;
  assign v0y_scaled = SUM'(b_v0y) <<< 7;
  assign v1x_scaled = SUM'(b_v1x) <<< 7;
  assign v1y_scaled = SUM'(b_v1y) <<< 7;
  assign slope_difference = slope(b_difference, log2_width_q);
  assign slope_total = slope(b_total, log2_width_q);
  assign span_x = span(b_dx, taller, wider);
  assign span_y = span(b_dy, taller, wider);

  assign mx_top_left = v0x_scaled + slope_difference;
  assign mx_top_right = v1x_scaled - slope_total;
  assign mx_bottom_left = v0x_scaled + slope_total - span_y;
  assign mx_bottom_right = v1x_scaled - slope_difference - span_y;
  assign my_top_left = v0y_scaled + slope_total;
  assign my_top_right = v1y_scaled + slope_difference;
  assign my_bottom_left = v0y_scaled - slope_difference + span_x;
  assign my_bottom_right = v1y_scaled - slope_total + span_x;

  // compare each corner against its limits
  assign corner_inside[0] = within_limits(mx_top_left, first_x_low, first_x_high);
  assign corner_inside[1] = within_limits(mx_top_right, last_x_low, last_x_high);
  assign corner_inside[2] = within_limits(mx_bottom_left, first_x_low, first_x_high);
  assign corner_inside[3] = within_limits(mx_bottom_right, last_x_low, last_x_high);
  assign corner_inside[4] = within_limits(my_top_left, first_y_low, first_y_high);
  assign corner_inside[5] = within_limits(my_top_right, first_y_low, first_y_high);
  assign corner_inside[6] = within_limits(my_bottom_left, last_y_low, last_y_high);
  assign corner_inside[7] = within_limits(my_bottom_right, last_y_low, last_y_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_full <= 1'b0;
      c_first <= 1'b0;
    end else if (advance) begin
      c_full <= b_full;
      c_first <= b_first;
    end else if (out_load) begin
      c_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_inside <= corner_inside;
      c_v0x <= b_v0x;
      c_v0y <= b_v0y;
      c_v1x <= b_v1x;
      c_v1y <= b_v1y;
    end
  end

  // An invalid first candidate of a level is replaced by the zero pair.
  assign c_valid = &c_inside;
  assign fallback = c_first & ~c_valid;
  assign next_ready = c_full & (c_valid | c_first);
  assign round_exhausted = ~gen_active & ~rotator_busy & ~a_full & ~b_full & ~next_ready;

  // hand the candidate to the datapath
  assign accept = cand_valid & cand_ready;
  assign out_load = next_ready & (~out_full | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_first <= 1'b0;
    end else if (out_load) begin
      out_full <= 1'b1;
      out_first <= c_first;
    end else if (accept) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      cand_v0x <= fallback ? 16'sd0 : c_v0x;
      cand_v0y <= fallback ? 16'sd0 : c_v0y;
      cand_v1x <= fallback ? 16'sd0 : c_v1x;
      cand_v1y <= fallback ? 16'sd0 : c_v1y;
    end
  end

  assign cand_valid = out_full & (next_ready | round_exhausted);
  assign cand_first = out_full & out_first;
  assign cand_round_last = out_full & round_exhausted;

  // drive the level for the datapath
  assign level = level_q;
  assign log2_width = log2_width_q;
  assign log2_height = log2_height_q;
  assign search_half = cu_half;
  assign seed_v0x = seed_v0x_q;
  assign seed_v0y = seed_v0y_q;
  assign seed_v1x = seed_v1x_q;
  assign seed_v1y = seed_v1y_q;

  // form the result
  assign result_valid = (state == STATE_RESULT);
  assign result_v0x = saturated(base_v0x, offset_x);
  assign result_v0y = saturated(base_v0y, offset_y);
  assign result_v1x = saturated(base_v1x, offset_x);
  assign result_v1y = saturated(base_v1y, offset_y);
  assign result_cost = best_cost;
  assign result_seq = cu_seq;
  assign result_pos_x = cu_pos_x;
  assign result_pos_y = cu_pos_y;
  assign result_half = cu_half;

  assign window_release = window_release_pulse;
  assign cu_release = cu_release_pulse;
  assign search_idle = (state == STATE_IDLE) | (state == STATE_SENDING) | (state == STATE_SETTLE);
  assign search_running = (state == STATE_RUN) | (state == STATE_DRAIN)
                        | (state == STATE_RESULT);

endmodule
