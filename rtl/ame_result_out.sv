// Result stream output

module ame_result_out (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               result_valid,
  output logic               result_ready,
  input  logic signed [13:0] result_v0x,
  input  logic signed [13:0] result_v0y,
  input  logic signed [13:0] result_v1x,
  input  logic signed [13:0] result_v1y,
  input  logic [19:0]        result_cost,
  input  logic [3:0]         result_seq,
  input  logic [15:0]        result_pos_x,
  input  logic [15:0]        result_pos_y,
  input  logic               result_half,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,

  output logic               perf_cu_done,
  output logic               perf_cu_half
);

  logic        holding;
  logic        cost_beat;
  logic        take;
  logic        moved;
  logic [3:0]  held_seq;
  logic [15:0] held_pos_x;
  logic [15:0] held_pos_y;
  logic [19:0] held_cost;
  logic        held_half;

  assign take = result_valid & ~holding;
  assign moved = holding & res_ready;

  // send the vectors beat, then the cost beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      cost_beat <= 1'b0;
      res_data <= 64'd0;
    end else if (take) begin
      holding <= 1'b1;
      cost_beat <= 1'b0;
      res_data <= {1'b0, result_seq, 3'b000, result_v0x, result_v0y, result_v1x, result_v1y};
    end else if (moved & ~cost_beat) begin
      cost_beat <= 1'b1;
      res_data <= {1'b1, held_seq, 7'd0, held_pos_x, held_pos_y, held_cost};
    end else if (moved) begin
      holding <= 1'b0;
      cost_beat <= 1'b0;
    end
  end

  // hold the fields of the cost beat
  always_ff @(posedge clk) begin
    if (take) begin
      held_seq <= result_seq;
      held_pos_x <= result_pos_x;
      held_pos_y <= result_pos_y;
      held_cost <= result_cost;
      held_half <= result_half;
    end
  end

  // count the CU once its cost beat has moved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_cu_done <= 1'b0;
      perf_cu_half <= 1'b0;
    end else begin
      perf_cu_done <= moved & cost_beat;
      if (moved & cost_beat) begin
        perf_cu_half <= held_half;
      end
    end
  end

  assign result_ready = ~holding;
  assign res_valid = holding;

endmodule
