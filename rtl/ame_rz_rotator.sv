// Rotation-zoom rotator

module ame_rz_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               in_valid,
  input  logic               first_rotate,
  input  logic               first_negative,
  input  logic [2:0]         first_shift,
  input  logic               second_rotate,
  input  logic               second_negative,
  input  logic [2:0]         second_shift,
  input  logic signed [15:0] base_v0x,
  input  logic signed [15:0] base_v0y,
  input  logic signed [15:0] base_v1x,
  input  logic signed [15:0] base_v1y,
  input  logic [2:0]         log2_width,
  input  logic [2:0]         log2_height,
  output logic               busy,
  output logic               out_valid,
  output logic signed [15:0] out_v0x,
  output logic signed [15:0] out_v0y,
  output logic signed [15:0] out_v1x,
  output logic signed [15:0] out_v1y
);

  // A corner is 16W plus a 17-bit difference and grows by at most 1/16 a step,
  // so 18 bits hold it and 15 bits hold the sum of both steps.
  localparam int CORNER = 18;
  localparam int TURN = 15;

  function automatic logic signed [CORNER-1:0] scaled_down(input logic signed [CORNER-1:0] value,
                                                          input logic [2:0] amount);
    case (amount)
      3'd4: scaled_down = value >>> 4;
      3'd5: scaled_down = value >>> 5;
      default: scaled_down = value >>> 6;
    endcase
  endfunction

  logic signed [CORNER-1:0] width_sixteenths;
  logic                     tall;
  logic                     wide;
  logic signed [CORNER-1:0] corner_x;
  logic signed [CORNER-1:0] corner_y;

  logic signed [CORNER-1:0] first_source_x;
  logic signed [CORNER-1:0] first_source_y;
  logic signed [CORNER-1:0] first_step_x;
  logic signed [CORNER-1:0] first_step_y;
  logic                     first_subtract_x;
  logic                     first_subtract_y;

  logic                     stage1_valid;
  logic signed [CORNER-1:0] stage1_corner_x;
  logic signed [CORNER-1:0] stage1_corner_y;
  logic signed [TURN-1:0]   stage1_turn_x;
  logic signed [TURN-1:0]   stage1_turn_y;
  logic                     stage1_rotate;
  logic                     stage1_negative;
  logic [2:0]               stage1_shift;

  logic signed [CORNER-1:0] second_source_x;
  logic signed [CORNER-1:0] second_source_y;
  logic signed [CORNER-1:0] second_step_x;
  logic signed [CORNER-1:0] second_step_y;
  logic                     second_subtract_x;
  logic                     second_subtract_y;
  logic signed [CORNER-1:0] second_corner_x;
  logic signed [15:0]       second_corner_y;
  logic signed [TURN-1:0]   second_turn_x;
  logic signed [TURN-1:0]   second_turn_y;

  logic                     stage2_valid;
  logic signed [TURN-1:0]   stage2_turn_x;
  logic signed [TURN-1:0]   stage2_turn_y;
  logic signed [15:0]       stage2_span_x;
  logic signed [15:0]       stage2_span_y;

  logic signed [15:0]       scaled_turn_x;
  logic signed [15:0]       scaled_turn_y;
  logic signed [15:0]       centre_shift_x;
  logic signed [15:0]       centre_shift_y;

  // decode the CU shape at this level
  always_comb begin
    case (log2_width)
      3'd2: width_sixteenths = CORNER'(64);
      3'd3: width_sixteenths = CORNER'(128);
      3'd4: width_sixteenths = CORNER'(256);
      default: width_sixteenths = CORNER'(512);
    endcase
  end

  assign tall = log2_height > log2_width;
  assign wide = log2_height < log2_width;

  // place the top-right corner relative to the top-left one
  assign corner_x = width_sixteenths + CORNER'(base_v1x) - CORNER'(base_v0x);
  assign corner_y = CORNER'(base_v1y) - CORNER'(base_v0y);

  // apply the first micro-operation
  assign first_source_x = first_rotate ? corner_y : corner_x;
  assign first_source_y = first_rotate ? corner_x : corner_y;
  assign first_step_x = scaled_down(first_source_x, first_shift);
  assign first_step_y = scaled_down(first_source_y, first_shift);
  assign first_subtract_x = first_rotate ^ first_negative;
  assign first_subtract_y = first_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_corner_x <= first_subtract_x ? corner_x - first_step_x : corner_x + first_step_x;
      stage1_corner_y <= first_subtract_y ? corner_y - first_step_y : corner_y + first_step_y;
      stage1_turn_x <= TURN'(first_subtract_x ? -first_step_x : first_step_x);
      stage1_turn_y <= TURN'(first_subtract_y ? -first_step_y : first_step_y);
      stage1_rotate <= second_rotate;
      stage1_negative <= second_negative;
      stage1_shift <= second_shift;
    end
  end

  // apply the second micro-operation
  assign second_source_x = stage1_rotate ? stage1_corner_y : stage1_corner_x;
  assign second_source_y = stage1_rotate ? stage1_corner_x : stage1_corner_y;
  assign second_step_x = scaled_down(second_source_x, stage1_shift);
  assign second_step_y = scaled_down(second_source_y, stage1_shift);
  assign second_subtract_x = stage1_rotate ^ stage1_negative;
  assign second_subtract_y = stage1_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  assign second_corner_x = second_subtract_x ? stage1_corner_x - second_step_x
                                             : stage1_corner_x + second_step_x;
  assign second_corner_y = 16'(second_subtract_y ? stage1_corner_y - second_step_y
                                                 : stage1_corner_y + second_step_y);
  assign second_turn_x = second_subtract_x ? stage1_turn_x - TURN'(second_step_x)
                                           : stage1_turn_x + TURN'(second_step_x);
  assign second_turn_y = second_subtract_y ? stage1_turn_y - TURN'(second_step_y)
                                           : stage1_turn_y + TURN'(second_step_y);

  // keep the change of the corner and the new span
  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_turn_x <= second_turn_x;
      stage2_turn_y <= second_turn_y;
      stage2_span_x <= 16'(second_corner_x - width_sixteenths);
      stage2_span_y <= second_corner_y;
    end
  end

  // scale the change by the height over the width
  always_comb begin
    if (tall) begin
      scaled_turn_x = 16'(stage2_turn_x) <<< 1;
      scaled_turn_y = 16'(stage2_turn_y) <<< 1;
    end else if (wide) begin
      scaled_turn_x = 16'(stage2_turn_x >>> 1);
      scaled_turn_y = 16'(stage2_turn_y >>> 1);
    end else begin
      scaled_turn_x = 16'(stage2_turn_x);
      scaled_turn_y = 16'(stage2_turn_y);
    end
  end

  // move both points to hold the centre vector
  assign centre_shift_x = (16'(stage2_turn_x) - scaled_turn_y) >>> 1;
  assign centre_shift_y = (16'(stage2_turn_y) + scaled_turn_x) >>> 1;

  assign out_v0x = base_v0x - centre_shift_x;
  assign out_v0y = base_v0y - centre_shift_y;
  assign out_v1x = base_v0x + stage2_span_x - centre_shift_x;
  assign out_v1y = base_v0y + stage2_span_y - centre_shift_y;

  assign out_valid = stage2_valid;
  assign busy = stage1_valid | stage2_valid;

endmodule
