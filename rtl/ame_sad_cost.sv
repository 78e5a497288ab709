// SAD and cost

module ame_sad_cost (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         level,
  input  logic [2:0]         log2_width,
  input  logic [2:0]         log2_height,
  input  logic               search_half,
  input  logic               accept,
  input  logic [1:0]         accept_tag,
  input  logic signed [15:0] cand_v0x,
  input  logic signed [15:0] cand_v0y,
  input  logic signed [15:0] cand_v1x,
  input  logic signed [15:0] cand_v1y,
  input  logic               cand_first,
  input  logic               rate_valid,
  input  logic [1:0]         rate_tag,
  input  logic [15:0]        rate_value,
  input  logic               cu_request,
  input  logic [5:0]         cu_request_subblock,
  output logic               cu_read,
  output logic [7:0]         cu_read_addr,
  input  logic [127:0]       cu_rdata,
  input  logic               pred_valid,
  input  logic [1:0]         pred_tag,
  input  logic [1:0]         pred_row,
  input  logic               pred_first,
  input  logic               pred_last,
  input  logic [31:0]        pred_data,
  input  logic               start_valid,
  input  logic [1:0]         start_tag,
  input  logic               span_valid,
  input  logic [1:0]         span_tag,
  input  logic [15:0]        span_cycles,
  input  logic [5:0]         stage_busy,
  output logic               kill_valid,
  output logic [1:0]         kill_tag,
  output logic               retire_valid,
  output logic [1:0]         retire_tag,
  output logic [3:0]         dead,
  output logic               datapath_idle,
  output logic [19:0]        best_cost,
  output logic signed [15:0] best_v0x,
  output logic signed [15:0] best_v0y,
  output logic signed [15:0] best_v1x,
  output logic signed [15:0] best_v1y,
  output logic               perf_cand_done,
  output logic [15:0]        perf_cand_span,
  output logic [6:0]         perf_cand_subblocks
);

  // Hold each candidate's vectors, rate and first flag by tag
  logic [63:0] vector_memory [4];
  logic [15:0] rate_memory [4];
  logic [3:0]  first_memory;

  always_ff @(posedge clk) begin
    if (accept) begin
      vector_memory[accept_tag] <= {cand_v0x, cand_v0y, cand_v1x, cand_v1y};
      first_memory[accept_tag] <= cand_first;
    end
    if (rate_valid) begin
      rate_memory[rate_tag] <= rate_value;
    end
  end

  // Read the CU subblock once for its four rows
  logic [6:0]   cu_base;
  logic         cu_capture;
  logic [127:0] cu_word;

  assign cu_base = (level == 2'd2) ? 7'd0 : ((level == 2'd1) ? 7'd64 : 7'd80);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_read <= 1'b0;
      cu_capture <= 1'b0;
    end else begin
      cu_read <= cu_request;
      cu_capture <= cu_read;
    end
  end

  always_ff @(posedge clk) begin
    if (cu_request) begin
      cu_read_addr <= {search_half, cu_base + {1'b0, cu_request_subblock}};
    end
    if (cu_capture) begin
      cu_word <= cu_rdata;
    end
  end

  // Sum the four absolute differences of the row, both differences formed at
  // once and picked by the borrow
  logic [31:0] cu_row;
  logic [9:0]  row_sad;

  assign cu_row = cu_word[{pred_row, 5'd0} +: 32];

  always_comb begin
    row_sad = 10'd0;
    for (int x = 0; x < 4; x++) begin
      logic [8:0] forward;
      logic [8:0] backward;
      forward = {1'b0, pred_data[8 * x +: 8]} - {1'b0, cu_row[8 * x +: 8]};
      backward = {1'b0, cu_row[8 * x +: 8]} - {1'b0, pred_data[8 * x +: 8]};
      row_sad = row_sad + {2'b00, forward[8] ? backward[7:0] : forward[7:0]};
    end
  end

  logic        cost_valid;
  logic [1:0]  cost_tag;
  logic [9:0]  cost_sad;
  logic        cost_first;
  logic        cost_last;
  logic [15:0] cost_rate;
  logic        cost_cand_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= pred_valid && !dead[pred_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      cost_tag <= pred_tag;
      cost_sad <= row_sad;
      cost_first <= pred_first;
      cost_last <= pred_last;
      cost_rate <= rate_memory[pred_tag];
      cost_cand_first <= first_memory[pred_tag];
    end
  end

  // Cost loop: add the row, compare with the best and update, all in one cycle.
  // The compare uses its own three-input sum so that it does not wait for the
  // saturated total.
  logic [19:0] running;
  logic        live;
  logic [19:0] base;
  logic [20:0] total;
  logic [21:0] margin;
  logic        reach;
  logic        abandon;
  logic        complete;
  logic [19:0] saturated;

  assign live = cost_valid && !dead[cost_tag];
  assign base = cost_first ? {4'd0, cost_rate} : running;
  assign total = {1'b0, base} + {11'd0, cost_sad};
  assign margin = {2'b00, base} + {12'd0, cost_sad} - {2'b00, best_cost};
  assign reach = !margin[21];
  assign saturated = total[20] ? 20'hfffff : total[19:0];
  assign abandon = live && reach && !cost_cand_first;
  assign complete = live && cost_last && !abandon;

  always_ff @(posedge clk) begin
    if (live) begin
      running <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_cost <= 20'hfffff;
      best_v0x <= 16'sd0;
      best_v0y <= 16'sd0;
      best_v1x <= 16'sd0;
      best_v1y <= 16'sd0;
    end else if (complete) begin
      best_cost <= saturated;
      {best_v0x, best_v0y, best_v1x, best_v1y} <= vector_memory[cost_tag];
    end
  end

  // Mark an abandoned tag so that its rows still in flight are dropped. The mark
  // clears at the first fetch of the tag's next candidate. Three other candidates
  // are fetched in between, at least 27 cycles, and the abandoned rows drain sooner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead <= 4'd0;
      kill_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      for (int tag = 0; tag < 4; tag++) begin
        if (abandon && cost_tag == 2'(tag)) begin
          dead[tag] <= 1'b1;
        end else if (start_valid && start_tag == 2'(tag)) begin
          dead[tag] <= 1'b0;
        end
      end
      kill_valid <= abandon;
      retire_valid <= abandon || complete;
    end
  end

  logic [1:0] decision_tag;

  always_ff @(posedge clk) begin
    decision_tag <= cost_tag;
  end

  assign kill_tag = decision_tag;
  assign retire_tag = decision_tag;

  // Report completed full-level candidates with their spans
  logic        complete_full;
  logic [15:0] span_memory [4];
  logic [3:0]  span_known;
  logic        span_pending;
  logic [1:0]  pending_tag;
  logic        span_now;

  assign span_now = span_valid && (span_tag == decision_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_full <= 1'b0;
      span_known <= 4'd0;
      span_pending <= 1'b0;
      perf_cand_done <= 1'b0;
    end else begin
      complete_full <= complete && (level == 2'd2);
      for (int tag = 0; tag < 4; tag++) begin
        if (span_valid && span_tag == 2'(tag)) begin
          span_known[tag] <= 1'b1;
        end else if (accept && accept_tag == 2'(tag)) begin
          span_known[tag] <= 1'b0;
        end
      end
      perf_cand_done <= 1'b0;
      if (complete_full && (span_known[decision_tag] || span_now)) begin
        perf_cand_done <= 1'b1;
      end else if (complete_full) begin
        span_pending <= 1'b1;
      end
      if (span_pending && span_valid && span_tag == pending_tag) begin
        perf_cand_done <= 1'b1;
        span_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      span_memory[span_tag] <= span_cycles;
    end
    if (complete_full) begin
      pending_tag <= decision_tag;
    end
    if (complete_full && span_known[decision_tag]) begin
      perf_cand_span <= span_memory[decision_tag];
    end else if (complete_full && span_now) begin
      perf_cand_span <= span_cycles;
    end
    if (span_pending && span_valid && span_tag == pending_tag) begin
      perf_cand_span <= span_cycles;
    end
    perf_cand_subblocks <= 7'd1 << ({1'b0, log2_width} + {1'b0, log2_height} - 4'd4);
  end

  // Report idle once nothing is held or in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_idle <= 1'b1;
    end else begin
      datapath_idle <= !(accept || (stage_busy != 6'd0) || cost_valid);
    end
  end

endmodule
