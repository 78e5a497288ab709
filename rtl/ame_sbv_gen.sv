// Subblock vector generator

module ame_sbv_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         level,
  input  logic [2:0]         log2_width,
  input  logic [2:0]         log2_height,
  input  logic               cand_valid,
  output logic               cand_ready,
  input  logic signed [15:0] cand_v0x,
  input  logic signed [15:0] cand_v0y,
  input  logic signed [15:0] cand_v1x,
  input  logic signed [15:0] cand_v1y,
  input  logic               cand_round_last,
  output logic               accept,
  output logic [1:0]         accept_tag,
  input  logic               retire_valid,
  input  logic [1:0]         retire_tag,
  output logic               next_ready,
  output logic signed [8:0]  next_x0,
  output logic signed [8:0]  next_y0,
  output logic [3:0]         next_fx,
  output logic [3:0]         next_fy,
  output logic [1:0]         next_tag,
  output logic               next_last,
  output logic               next_round_last,
  input  logic               take_next,
  output logic               cur_ready,
  output logic signed [8:0]  cur_x0,
  output logic signed [8:0]  cur_y0,
  output logic [3:0]         cur_fx,
  output logic [3:0]         cur_fy,
  output logic [5:0]         cur_index,
  output logic               cur_last,
  input  logic               take_cur,
  input  logic               abandon,
  output logic               busy
);

  localparam logic [2:0] PREP_EMPTY = 3'd0;
  localparam logic [2:0] PREP_DELTA = 3'd1;
  localparam logic [2:0] PREP_START = 3'd2;
  localparam logic [2:0] PREP_PLACE = 3'd3;
  localparam logic [2:0] PREP_READY = 3'd4;

  localparam logic [1:0] STEP_ADVANCE = 2'd0;
  localparam logic [1:0] STEP_PLACE = 2'd1;
  localparam logic [1:0] STEP_HOLD = 2'd2;

  // Vectors before rounding are kept in 1/256 sample: the 1/2048 values of the
  // derivation are always multiples of 8, because the width shift is at least 2.

  // Round a vector from 1/2048 sample and place its block. The rounding
  // constant only carries out of the low eleven bits, so the block origin needs
  // one carry chain: x0 = base + ((m + 63 + sign) >>> 11), phase = bits 10:7.
  // The origin saturates to nine bits, so that a block outside the window stays
  // outside for the fetch check.
  function automatic logic [12:0] place(input logic signed [24:0] value, input logic signed [9:0] base);
    logic [11:0]        low;
    logic signed [17:0] wide;
    logic signed [8:0]  origin;
    low = {1'b0, value[7:0], 3'b000} + 12'd63 + {11'd0, value[24]};
    wide = 18'($signed(value[24:8])) + 18'(base) + {17'd0, low[11]};
    if (wide > 18'sd255) begin
      origin = 9'sd255;
    end else if (wide < -18'sd256) begin
      origin = -9'sd256;
    end else begin
      origin = wide[8:0];
    end
    return {origin, low[10:7]};
  endfunction

  // Derive the window geometry of the level
  logic [7:0]        half_window;
  logic [5:0]        half_width;
  logic [5:0]        half_height;
  logic signed [9:0] origin_x;
  logic signed [9:0] origin_y;
  logic [2:0]        width_shift;
  logic [2:0]        last_column;
  logic [2:0]        last_row;
  logic              single_subblock;

  assign half_window = 8'd16 << level;
  assign half_width = 6'd1 << (log2_width - 3'd1);
  assign half_height = 6'd1 << (log2_height - 3'd1);
  assign origin_x = $signed({2'b00, half_window - {2'b00, half_width}}) - 10'sd2;
  assign origin_y = $signed({2'b00, half_window - {2'b00, half_height}}) - 10'sd2;
  assign width_shift = 3'd5 - log2_width;
  assign last_column = 3'((4'd1 << (log2_width - 3'd2)) - 4'd1);
  assign last_row = 3'((4'd1 << (log2_height - 3'd2)) - 4'd1);
  assign single_subblock = (log2_width == 3'd2) && (log2_height == 3'd2);

  // Allocate tags. A tag is given out again only after the cost stage has
  // retired its candidate, so the memories kept by tag are never overwritten in use.
  logic [2:0] prep_stage;
  logic [1:0] alloc_tag;
  logic [3:0] busy_tags;

  assign cand_ready = (prep_stage == PREP_EMPTY) && !busy_tags[alloc_tag];
  assign accept = cand_valid && cand_ready;
  assign accept_tag = alloc_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= 2'd0;
      busy_tags <= 4'd0;
    end else begin
      if (accept) begin
        alloc_tag <= alloc_tag + 2'd1;
      end
      for (int tag = 0; tag < 4; tag++) begin
        if (accept && alloc_tag == 2'(tag)) begin
          busy_tags[tag] <= 1'b1;
        end else if (retire_valid && retire_tag == 2'(tag)) begin
          busy_tags[tag] <= 1'b0;
        end
      end
    end
  end

  // Prepare the next candidate up to its first subblock
  logic signed [15:0] prep_v0x;
  logic signed [15:0] prep_v0y;
  logic signed [15:0] prep_v1x;
  logic signed [15:0] prep_v1y;
  logic [1:0]         prep_tag;
  logic               prep_round_last;
  logic signed [24:0] prep_hor;
  logic signed [24:0] prep_ver;
  logic signed [24:0] prep_mx;
  logic signed [24:0] prep_my;
  logic signed [8:0]  prep_x0;
  logic signed [8:0]  prep_y0;
  logic [3:0]         prep_fx;
  logic [3:0]         prep_fy;
  logic [12:0]        prep_place_x;
  logic [12:0]        prep_place_y;

  assign prep_place_x = place(prep_mx, origin_x);
  assign prep_place_y = place(prep_my, origin_y);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_stage <= PREP_EMPTY;
    end else begin
      case (prep_stage)
        PREP_EMPTY: begin
          if (accept) begin
            prep_stage <= PREP_DELTA;
          end
        end
        PREP_DELTA: begin
          prep_stage <= PREP_START;
        end
        PREP_START: begin
          prep_stage <= PREP_PLACE;
        end
        PREP_PLACE: begin
          prep_stage <= PREP_READY;
        end
        default: begin
          if (take_next) begin
            prep_stage <= PREP_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      prep_v0x <= cand_v0x;
      prep_v0y <= cand_v0y;
      prep_v1x <= cand_v1x;
      prep_v1y <= cand_v1y;
      prep_tag <= alloc_tag;
      prep_round_last <= cand_round_last;
    end
    if (prep_stage == PREP_DELTA) begin
      prep_hor <= (25'(prep_v1x) - 25'(prep_v0x)) <<< width_shift;
      prep_ver <= (25'(prep_v1y) - 25'(prep_v0y)) <<< width_shift;
    end
    if (prep_stage == PREP_START) begin
      prep_mx <= (25'(prep_v0x) <<< 4) + prep_hor - prep_ver;
      prep_my <= (25'(prep_v0y) <<< 4) + prep_ver + prep_hor;
    end
    if (prep_stage == PREP_PLACE) begin
      prep_x0 <= prep_place_x[12:4];
      prep_y0 <= prep_place_y[12:4];
      prep_fx <= prep_place_x[3:0];
      prep_fy <= prep_place_y[3:0];
    end
  end

  assign next_ready = (prep_stage == PREP_READY);
  assign next_x0 = prep_x0;
  assign next_y0 = prep_y0;
  assign next_fx = prep_fx;
  assign next_fy = prep_fy;
  assign next_tag = prep_tag;
  assign next_last = single_subblock;
  assign next_round_last = prep_round_last;

  // Step through the remaining subblocks of the candidate in fetch
  logic               engine_active;
  logic [1:0]         engine_step;
  logic signed [24:0] engine_hor;
  logic signed [24:0] engine_ver;
  logic signed [24:0] row_mx;
  logic signed [24:0] row_my;
  logic signed [24:0] engine_mx;
  logic signed [24:0] engine_my;
  logic [2:0]         engine_column;
  logic [2:0]         engine_row;
  logic [5:0]         engine_index;
  logic signed [9:0]  column_base;
  logic signed [9:0]  row_base;
  logic [12:0]        engine_place_x;
  logic [12:0]        engine_place_y;

  assign engine_place_x = place(engine_mx, column_base);
  assign engine_place_y = place(engine_my, row_base);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_step <= STEP_ADVANCE;
      cur_ready <= 1'b0;
    end else if (take_next) begin
      engine_active <= !single_subblock;
      engine_step <= STEP_ADVANCE;
      cur_ready <= 1'b0;
    end else if (abandon) begin
      engine_active <= 1'b0;
      cur_ready <= 1'b0;
    end else if (engine_active) begin
      case (engine_step)
        STEP_ADVANCE: begin
          engine_step <= STEP_PLACE;
        end
        STEP_PLACE: begin
          engine_step <= STEP_HOLD;
          cur_ready <= 1'b1;
        end
        default: begin
          if (take_cur) begin
            cur_ready <= 1'b0;
            engine_step <= STEP_ADVANCE;
            engine_active <= !cur_last;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      engine_hor <= prep_hor;
      engine_ver <= prep_ver;
      row_mx <= prep_mx;
      row_my <= prep_my;
      engine_mx <= prep_mx;
      engine_my <= prep_my;
      engine_column <= 3'd0;
      engine_row <= 3'd0;
      engine_index <= 6'd0;
      column_base <= origin_x;
      row_base <= origin_y;
    end else if (engine_active && engine_step == STEP_ADVANCE) begin
      engine_index <= engine_index + 6'd1;
      if (engine_column == last_column) begin
        engine_column <= 3'd0;
        engine_row <= engine_row + 3'd1;
        column_base <= origin_x;
        row_base <= row_base + 10'sd4;
        row_mx <= row_mx - (engine_ver <<< 1);
        row_my <= row_my + (engine_hor <<< 1);
        engine_mx <= row_mx - (engine_ver <<< 1);
        engine_my <= row_my + (engine_hor <<< 1);
      end else begin
        engine_column <= engine_column + 3'd1;
        column_base <= column_base + 10'sd4;
        engine_mx <= engine_mx + (engine_hor <<< 1);
        engine_my <= engine_my + (engine_ver <<< 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_active && engine_step == STEP_PLACE) begin
      cur_x0 <= engine_place_x[12:4];
      cur_y0 <= engine_place_y[12:4];
      cur_fx <= engine_place_x[3:0];
      cur_fy <= engine_place_y[3:0];
      cur_index <= engine_index;
      cur_last <= (engine_column == last_column) && (engine_row == last_row);
    end
  end

  assign busy = (prep_stage != PREP_EMPTY) || (busy_tags != 4'd0) || engine_active;

endmodule
