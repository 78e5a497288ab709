// Awka-AME CU loader completion and FIFO order checks

// Bound into ame_cu_loader. The ledger of what the loader holds is kept from
// the stream port, the stage pushes and the CU buffer port, not from the
// loader's own counts. A segment is {word[6:0], row[1:0], samples[31:0]}.
module ame_loader_check (
  input logic         clk,
  input logic         rst_n,
  input logic         cu_valid,
  input logic         cu_ready,
  input logic [127:0] cu_data,
  input logic         cu_read,
  input logic         buffer_ce,
  input logic         buffer_we,
  input logic [7:0]   buffer_addr,
  input logic [1:0]   complete,
  input logic         full_push,
  input logic         half_push,
  input logic         quarter_push,
  input logic [40:0]  full_low,
  input logic [40:0]  full_high,
  input logic [40:0]  half_segment,
  input logic [40:0]  quarter_segment
);

  // beats of the CU in load, FIFO entries, reads in flight, merged words
  int beats_due = 0;
  int entries = 0;
  int reads = 0;
  int merged = 0;

  logic loader_access;
  logic loader_read;
  logic merged_write;
  logic head_taken;
  logic [2:0] pushes;
  logic header_accept;
  logic sample_accept;
  logic holding;
  logic held = 1'b0;
  logic [1:0] complete_before = 2'b00;

  assign loader_access = buffer_ce & ~cu_read;
  assign loader_read = loader_access & ~buffer_we;
  assign merged_write = loader_access & buffer_we & (merged != 0);
  assign head_taken = loader_read | (loader_access & buffer_we & (merged == 0));
  assign pushes = {full_push, 1'b0} + {2'd0, half_push} + {2'd0, quarter_push};
  assign header_accept = cu_valid & cu_ready & cu_data[127];
  assign sample_accept = cu_valid & cu_ready & ~cu_data[127] & (beats_due != 0);
  assign holding = (beats_due != 0) || (entries != 0) || (reads != 0) || (merged != 0)
                   || full_push || half_push || quarter_push;

  // Track what the loader still holds of the CU in load
  always @(posedge clk) begin
    if (!rst_n) begin
      beats_due <= 0;
      entries <= 0;
      reads <= 0;
      merged <= 0;
    end else begin
      if (header_accept)
        beats_due <= (cu_data[122] ? 4 : 2) * (cu_data[121] ? 32 : 16);
      else if (sample_accept)
        beats_due <= beats_due - 1;
      entries <= entries + int'(pushes) - int'(head_taken);
      reads <= int'(loader_read);
      merged <= merged + reads - int'(merged_write);
    end
  end

  // keep the ledger of the cycle before, for the message
  int beats_due_before;
  int entries_before;
  int reads_before;
  int merged_before;
  logic [2:0] pushes_before;

  always @(posedge clk) begin
    beats_due_before <= beats_due;
    entries_before <= entries;
    reads_before <= reads;
    merged_before <= merged;
    pushes_before <= {full_push, half_push, quarter_push};
  end

  // A half becomes complete only when the loader holds nothing of its CU,
  // checked one edge late so that the rise is seen without the loader's next state
  always @(posedge clk) begin
    for (int half = 0; half < 2; half++)
      if (rst_n && complete[half] && !complete_before[half] && held)
        $error("BENCH FAIL: loader completion: half %0d marked complete while the loader held its CU (%0d beats due, %0d FIFO entries, %0d reads in flight, %0d merged words, pushes %b)",
               half, beats_due_before, entries_before, reads_before, merged_before, pushes_before);
    complete_before <= rst_n ? complete : 2'b00;
    held <= rst_n & holding;
  end

  // No loader write may reach a half that is marked complete
  always @(posedge clk)
    if (rst_n && loader_access && buffer_we && complete[buffer_addr[7]])
      $error("BENCH FAIL: loader completion: write of word %0d into half %0d, which is marked complete",
             buffer_addr[6:0], buffer_addr[7]);

  // Two segments pushed one after the other, at one edge (full low, full
  // high, half, quarter) or across edges, must name different words
  logic [40:0] order [4];
  logic [3:0] order_valid;
  logic last_valid = 1'b0;
  logic [40:0] last;

  assign order[0] = full_low;
  assign order[1] = full_high;
  assign order[2] = half_segment;
  assign order[3] = quarter_segment;
  assign order_valid = {quarter_push, half_push, full_push, full_push};

  always @(posedge clk) begin
    logic previous_valid;
    logic [40:0] previous;
    previous_valid = last_valid;
    previous = last;
    if (rst_n) begin
      for (int slot = 0; slot < 4; slot++)
        if (order_valid[slot]) begin
          if (previous_valid && previous[40:34] == order[slot][40:34])
            $error("BENCH FAIL: loader FIFO: adjacent segments name word %0d, rows %0d and %0d",
                   order[slot][40:34], previous[33:32], order[slot][33:32]);
          previous_valid = 1'b1;
          previous = order[slot];
        end
    end else begin
      previous_valid = 1'b0;
    end
    last_valid <= previous_valid;
    last <= previous;
  end

endmodule

bind ame_cu_loader ame_loader_check u_loader_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .cu_valid       (cu_valid),
  .cu_ready       (cu_ready),
  .cu_data        (cu_data),
  .cu_read        (cu_read),
  .buffer_ce      (buffer_ce),
  .buffer_we      (buffer_we),
  .buffer_addr    (buffer_addr),
  .complete       (complete),
  .full_push      (b_sample),
  .half_push      (d1_valid),
  .quarter_push   (d2_valid),
  .full_low       (full_low),
  .full_high      (full_high),
  .half_segment   (half_segment),
  .quarter_segment(quarter_segment)
);
