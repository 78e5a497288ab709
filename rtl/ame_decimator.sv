// 2:1 decimator

module ame_decimator #(
  parameter int INDEX_BITS = 4,
  parameter int TAG_BITS   = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_odd_row,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [63:0]           in_samples,

  output logic                  out_valid,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic [31:0]           out_samples
);

  localparam int GROUPS = 1 << INDEX_BITS;

  logic [35:0] pair_sum;
  logic [35:0] line [GROUPS];
  logic [35:0] stored;

  // add horizontal pairs
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_sum[9*k +: 9] = {1'b0, in_samples[16*k +: 8]} + {1'b0, in_samples[16*k+8 +: 8]};
    end
  end

  // keep the pair sums of an even row
  always_ff @(posedge clk) begin
    if (in_valid && !in_odd_row) begin
      line[in_index] <= pair_sum;
    end
  end

  assign stored = line[in_index];

  // emit rounded means on an odd row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & in_odd_row;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_odd_row) begin
      out_tag <= in_tag;
      for (int k = 0; k < 4; k++) begin
        out_samples[8*k +: 8] <= 8'(({1'b0, pair_sum[9*k +: 9]} + {1'b0, stored[9*k +: 9]} + 10'd2) >> 2);
      end
    end
  end

endmodule
