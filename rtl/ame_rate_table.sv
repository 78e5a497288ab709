// Vector rate lookup

module ame_rate_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] seed_v0x,
  input  logic signed [15:0] seed_v0y,
  input  logic signed [15:0] seed_v1x,
  input  logic signed [15:0] seed_v1y,
  input  logic [255:0]       rate_table,
  input  logic               accept,
  input  logic [1:0]         accept_tag,
  input  logic signed [15:0] cand_v0x,
  input  logic signed [15:0] cand_v0y,
  input  logic signed [15:0] cand_v1x,
  input  logic signed [15:0] cand_v1y,
  output logic               rate_valid,
  output logic [1:0]         rate_tag,
  output logic [15:0]        rate_value
);

  // Take the difference of each component from the seed
  logic        difference_valid;
  logic [1:0]  difference_tag;
  logic [16:0] difference [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      difference_tag <= accept_tag;
      difference[0] <= 17'(cand_v0x) - 17'(seed_v0x);
      difference[1] <= 17'(cand_v0y) - 17'(seed_v0y);
      difference[2] <= 17'(cand_v1x) - 17'(seed_v1x);
      difference[3] <= 17'(cand_v1y) - 17'(seed_v1y);
    end
  end

  // Sum the magnitudes. A negative difference is inverted and its one is added
  // in the same sum.
  logic        distance_valid;
  logic [1:0]  distance_tag;
  logic [17:0] distance;
  logic [17:0] magnitude_sum;

  always_comb begin
    magnitude_sum = 18'd0;
    for (int k = 0; k < 4; k++) begin
      magnitude_sum = magnitude_sum + {1'b0, difference[k] ^ {17{difference[k][16]}}} + {17'd0, difference[k][16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      distance_tag <= difference_tag;
      distance <= magnitude_sum;
    end
  end

  // Find the bit length of the distance, capped at 15
  logic       class_valid;
  logic [1:0] class_tag;
  logic [3:0] rate_class;
  logic [3:0] length;

  always_comb begin
    length = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (distance[bit_index]) begin
        length = 4'(bit_index + 1);
      end
    end
    if (distance[17:15] != 3'd0) begin
      length = 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (distance_valid) begin
      class_tag <= distance_tag;
      rate_class <= length;
    end
  end

  // Select the rate of the class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      rate_tag <= class_tag;
      rate_value <= rate_table[{rate_class, 4'd0} +: 16];
    end
  end

endmodule
