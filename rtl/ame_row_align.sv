// Row alignment

module ame_row_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   level,
  input  logic [511:0] full_data,
  input  logic [127:0] half_data,
  input  logic [127:0] quarter_data,
  input  logic         row_valid,
  input  logic         row_two,
  input  logic [1:0]   row_tag,
  input  logic [3:0]   row_index,
  input  logic [3:0]   row_fx,
  input  logic [3:0]   row_fy,
  input  logic [5:0]   row_subblock,
  input  logic         row_last_subblock,
  input  logic         row_parity,
  input  logic         row_swap,
  input  logic [3:0]   row_offset,
  output logic         align_valid,
  output logic         align_two,
  output logic [1:0]   align_tag,
  output logic [3:0]   align_index,
  output logic [5:0]   align_subblock,
  output logic         align_last_subblock,
  output logic [24:0]  align_hor_taps,
  output logic [24:0]  align_ver_taps,
  output logic [71:0]  align_row_a,
  output logic [71:0]  align_row_b
);

  // Tap magnitudes by phase, packed {t5, t4, t3, t2, t1, t0}. Taps 1 and 4 are
  // never positive and the others never negative, so the signs are fixed. Only
  // tap 2 reaches 64 (phase 0), so tap 3 is six bits wide.
  function automatic logic [24:0] filter_taps(input logic [3:0] phase);
    logic [1:0] t0;
    logic [3:0] t1;
    logic [6:0] t2;
    logic [5:0] t3;
    logic [3:0] t4;
    logic [1:0] t5;
    case (phase)
      4'd0: begin
        t0 = 2'd0;
        t1 = 4'd0;
        t2 = 7'd64;
        t3 = 6'd0;
        t4 = 4'd0;
        t5 = 2'd0;
      end
      4'd1: begin
        t0 = 2'd1;
        t1 = 4'd3;
        t2 = 7'd63;
        t3 = 6'd4;
        t4 = 4'd2;
        t5 = 2'd1;
      end
      4'd2: begin
        t0 = 2'd1;
        t1 = 4'd5;
        t2 = 7'd62;
        t3 = 6'd8;
        t4 = 4'd3;
        t5 = 2'd1;
      end
      4'd3: begin
        t0 = 2'd2;
        t1 = 4'd8;
        t2 = 7'd60;
        t3 = 6'd13;
        t4 = 4'd4;
        t5 = 2'd1;
      end
      4'd4: begin
        t0 = 2'd3;
        t1 = 4'd10;
        t2 = 7'd58;
        t3 = 6'd17;
        t4 = 4'd5;
        t5 = 2'd1;
      end
      4'd5: begin
        t0 = 2'd3;
        t1 = 4'd11;
        t2 = 7'd52;
        t3 = 6'd26;
        t4 = 4'd8;
        t5 = 2'd2;
      end
      4'd6: begin
        t0 = 2'd2;
        t1 = 4'd9;
        t2 = 7'd47;
        t3 = 6'd31;
        t4 = 4'd10;
        t5 = 2'd3;
      end
      4'd7: begin
        t0 = 2'd3;
        t1 = 4'd11;
        t2 = 7'd45;
        t3 = 6'd34;
        t4 = 4'd10;
        t5 = 2'd3;
      end
      4'd8: begin
        t0 = 2'd3;
        t1 = 4'd11;
        t2 = 7'd40;
        t3 = 6'd40;
        t4 = 4'd11;
        t5 = 2'd3;
      end
      4'd9: begin
        t0 = 2'd3;
        t1 = 4'd10;
        t2 = 7'd34;
        t3 = 6'd45;
        t4 = 4'd11;
        t5 = 2'd3;
      end
      4'd10: begin
        t0 = 2'd3;
        t1 = 4'd10;
        t2 = 7'd31;
        t3 = 6'd47;
        t4 = 4'd9;
        t5 = 2'd2;
      end
      4'd11: begin
        t0 = 2'd2;
        t1 = 4'd8;
        t2 = 7'd26;
        t3 = 6'd52;
        t4 = 4'd11;
        t5 = 2'd3;
      end
      4'd12: begin
        t0 = 2'd1;
        t1 = 4'd5;
        t2 = 7'd17;
        t3 = 6'd58;
        t4 = 4'd10;
        t5 = 2'd3;
      end
      4'd13: begin
        t0 = 2'd1;
        t1 = 4'd4;
        t2 = 7'd13;
        t3 = 6'd60;
        t4 = 4'd8;
        t5 = 2'd2;
      end
      4'd14: begin
        t0 = 2'd1;
        t1 = 4'd3;
        t2 = 7'd8;
        t3 = 6'd62;
        t4 = 4'd5;
        t5 = 2'd1;
      end
      default: begin
        t0 = 2'd1;
        t1 = 4'd2;
        t2 = 7'd4;
        t3 = 6'd63;
        t4 = 4'd3;
        t5 = 2'd1;
      end
    endcase
    return {t5, t4, t3, t2, t1, t0};
  endfunction

  // Order each word pair low word first
  logic [127:0] row_a_even;
  logic [127:0] row_a_odd;
  logic [127:0] row_b_even;
  logic [127:0] row_b_odd;
  logic [255:0] full_pair_a;
  logic [255:0] full_pair_b;
  logic [127:0] coarse_source;
  logic [127:0] coarse_pair;
  logic [255:0] pair_a;
  logic [255:0] pair_b;

  assign row_a_even = row_parity ? full_data[383:256] : full_data[127:0];
  assign row_a_odd = row_parity ? full_data[511:384] : full_data[255:128];
  assign row_b_even = row_parity ? full_data[127:0] : full_data[383:256];
  assign row_b_odd = row_parity ? full_data[255:128] : full_data[511:384];
  assign full_pair_a = row_swap ? {row_a_even, row_a_odd} : {row_a_odd, row_a_even};
  assign full_pair_b = row_swap ? {row_b_even, row_b_odd} : {row_b_odd, row_b_even};
  assign coarse_source = (level == 2'd1) ? half_data : quarter_data;
  assign coarse_pair = row_swap ? {coarse_source[63:0], coarse_source[127:64]} : coarse_source;
  assign pair_a = (level == 2'd2) ? full_pair_a : {128'd0, coarse_pair};
  assign pair_b = full_pair_b;

  // Register the nine-sample segments and the taps of both passes
  logic align_enable;
  logic align_clk;

  assign align_enable = row_valid || !rst_n;

  ame_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_enable),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= row_valid;
    end
  end

  always_ff @(posedge align_clk) begin
    align_two <= row_two;
    align_tag <= row_tag;
    align_index <= row_index;
    align_subblock <= row_subblock;
    align_last_subblock <= row_last_subblock;
    align_hor_taps <= filter_taps(row_fx);
    align_ver_taps <= filter_taps(row_fy);
    align_row_a <= pair_a[{1'b0, row_offset, 3'b000} +: 72];
    align_row_b <= pair_b[{1'b0, row_offset, 3'b000} +: 72];
  end

endmodule
