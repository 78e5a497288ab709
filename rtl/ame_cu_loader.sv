// Current-CU loader

module ame_cu_loader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               cu_valid,
  output logic               cu_ready,
  input  logic [127:0]       cu_data,

  output logic               cu_avail,
  output logic               cu_half,
  output logic [3:0]         cu_seq,
  output logic               cu_width32,
  output logic               cu_height32,
  output logic [15:0]        cu_pos_x,
  output logic [15:0]        cu_pos_y,
  output logic signed [13:0] cu_seed_v0x,
  output logic signed [13:0] cu_seed_v0y,
  output logic signed [13:0] cu_seed_v1x,
  output logic signed [13:0] cu_seed_v1y,
  input  logic               cu_release,

  input  logic               cu_read,
  input  logic [7:0]         cu_read_addr,

  output logic               buffer_ce,
  output logic               buffer_we,
  output logic [7:0]         buffer_addr,
  output logic [127:0]       buffer_wdata,

  output logic               perf_cu_start,
  output logic               perf_cu_half
);

  localparam int FULL_SLOTS    = 8;
  localparam int HALF_SLOTS    = 4;
  localparam int QUARTER_SLOTS = 2;
  localparam int SLOTS         = FULL_SLOTS + HALF_SLOTS + QUARTER_SLOTS;
  localparam int HALF_FIRST    = FULL_SLOTS;
  localparam int QUARTER_FIRST = FULL_SLOTS + HALF_SLOTS;

  // header fields as stored for each buffer half
  typedef struct packed {
    logic [3:0]  seq;
    logic        width32;
    logic        height32;
    logic [15:0] pos_x;
    logic [15:0] pos_y;
    logic [13:0] seed_v0x;
    logic [13:0] seed_v0y;
    logic [13:0] seed_v1x;
    logic [13:0] seed_v1y;
  } header_t;

  logic         accept;
  logic         header_mark;
  logic         header_accept;
  logic         sample_accept;
  logic         last_sample;

  logic         loading;
  logic         draining;
  logic         load_half;
  logic         load_width32;
  logic         load_height32;
  logic [4:0]   row;
  logic [1:0]   column;
  logic         row_end;
  logic         at_last;
  logic [4:0]   next_row;
  logic [1:0]   next_column;

  logic [1:0]   complete;
  logic         present_half;
  logic [1:0]   complete_next;
  logic         written_out;
  logic         new_half;

  logic         beat_clk;
  logic [127:0] beat;
  logic [63:0]  beat_samples;
  header_t      beat_header;
  header_t      fields [2];

  logic         b_sample;
  logic         b_header;
  logic [4:0]   b_row;
  logic [1:0]   b_column;

  logic [127:0] full_store [FULL_SLOTS];
  logic [127:0] half_store [HALF_SLOTS];
  logic [127:0] quarter_store [QUARTER_SLOTS];
  logic [5:0]   full_band;
  logic [3:0]   half_band;
  logic [1:0]   quarter_band;

  logic         d1_valid;
  logic [3:0]   d1_row;
  logic [1:0]   d1_column;
  logic [31:0]  d1_samples;
  logic [31:0]  pair_hold;

  logic         d2_valid;
  logic [2:0]   d2_row;
  logic         d2_slot;
  logic [31:0]  d2_samples;

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_set;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pending_next;
  logic         write_valid;
  logic         write_fire;
  logic         write_load;
  logic [6:0]   write_addr;
  logic [127:0] write_data;
  logic [6:0]   pick_addr;
  logic [127:0] pick_data;

  logic         stall_here;
  logic         stall_advance;
  logic         stall_start;

  assign accept = cu_valid & cu_ready;
  assign header_mark = cu_data[127];
  assign header_accept = accept & header_mark;
  assign sample_accept = accept & ~header_mark & loading;
  assign row_end = column == {load_width32, 1'b1};
  assign at_last = row_end & (row == {load_height32, 4'hf});
  assign last_sample = sample_accept & at_last;
  assign next_row = row_end ? row + 5'd1 : row;
  assign next_column = row_end ? 2'd0 : column + 2'd1;

  // capture every accepted beat
  ame_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= cu_data;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      beat_samples[8*lane +: 8] = beat[16*lane+2 +: 8];
    end
  end

  assign beat_header.seq = beat[126:123];
  assign beat_header.width32 = beat[122];
  assign beat_header.height32 = beat[121];
  assign beat_header.pos_y = beat[111:96];
  assign beat_header.pos_x = beat[95:80];
  assign beat_header.seed_v0x = beat[55:42];
  assign beat_header.seed_v0y = beat[41:28];
  assign beat_header.seed_v1x = beat[27:14];
  assign beat_header.seed_v1y = beat[13:0];

  // choose the free half for a new CU
  assign new_half = complete[present_half] ? ~present_half : present_half;

  // frame CUs on the header mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      draining <= 1'b0;
      load_half <= 1'b0;
      load_width32 <= 1'b0;
      load_height32 <= 1'b0;
      row <= 5'd0;
      column <= 2'd0;
    end else begin
      if (header_accept) begin
        loading <= 1'b1;
      end else if (last_sample) begin
        loading <= 1'b0;
      end
      if (last_sample) begin
        draining <= 1'b1;
      end else if (written_out) begin
        draining <= 1'b0;
      end
      if (header_accept && !loading) begin
        load_half <= new_half;
      end
      if (header_accept) begin
        load_width32 <= cu_data[122];
        load_height32 <= cu_data[121];
        row <= 5'd0;
        column <= 2'd0;
      end else if (sample_accept) begin
        row <= next_row;
        column <= next_column;
      end
    end
  end

  // register the beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_sample <= 1'b0;
      b_header <= 1'b0;
    end else begin
      b_sample <= sample_accept;
      b_header <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    b_row <= row;
    b_column <= column;
  end

  assign perf_cu_start = b_header;
  assign perf_cu_half = load_half;

  always_ff @(posedge clk) begin
    if (b_header) begin
      fields[load_half] <= beat_header;
    end
  end

  // stage full-resolution subblock rows
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (b_sample && b_row[1:0] == 2'(row)) begin
        full_store[{b_column, 1'b0}][32*row +: 32] <= beat_samples[31:0];
        full_store[{b_column, 1'b1}][32*row +: 32] <= beat_samples[63:32];
      end
    end
    if (b_sample && b_row[1:0] == 2'd3) begin
      full_band <= load_width32 ? {b_row[4:2], 3'd0} : {1'b0, b_row[4:2], 2'd0};
    end
  end

  // decimate to half resolution
  ame_decimator #(
    .INDEX_BITS(2),
    .TAG_BITS  (6)
  ) u_half_decimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (b_sample),
    .in_odd_row (b_row[0]),
    .in_index   (b_column),
    .in_tag     ({b_row[4:1], b_column}),
    .in_samples (beat_samples),
    .out_valid  (d1_valid),
    .out_tag    ({d1_row, d1_column}),
    .out_samples(d1_samples)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (d1_valid && d1_row[1:0] == 2'(row)) begin
        half_store[d1_column][32*row +: 32] <= d1_samples;
      end
    end
    if (d1_valid && d1_row[1:0] == 2'd3) begin
      half_band <= load_width32 ? {d1_row[3:2], 2'd0} : {1'b0, d1_row[3:2], 1'b0};
    end
    if (d1_valid && !d1_column[0]) begin
      pair_hold <= d1_samples;
    end
  end

  // decimate to quarter resolution
  ame_decimator #(
    .INDEX_BITS(1),
    .TAG_BITS  (4)
  ) u_quarter_decimator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (d1_valid & d1_column[0]),
    .in_odd_row (d1_row[0]),
    .in_index   (d1_column[1]),
    .in_tag     ({d1_row[3:1], d1_column[1]}),
    .in_samples ({d1_samples, pair_hold}),
    .out_valid  (d2_valid),
    .out_tag    ({d2_row, d2_slot}),
    .out_samples(d2_samples)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (d2_valid && d2_row[1:0] == 2'(row)) begin
        quarter_store[d2_slot][32*row +: 32] <= d2_samples;
      end
    end
    if (d2_valid && d2_row[1:0] == 2'd3) begin
      quarter_band <= load_width32 ? {d2_row[2], 1'b0} : {1'b0, d2_row[2]};
    end
  end

  // mark staged words complete
  always_comb begin
    pending_set = '0;
    if (b_sample && b_row[1:0] == 2'd3) begin
      pending_set[int'({b_column, 1'b0})] = 1'b1;
      pending_set[int'({b_column, 1'b1})] = 1'b1;
    end
    if (d1_valid && d1_row[1:0] == 2'd3) begin
      pending_set[HALF_FIRST + int'(d1_column)] = 1'b1;
    end
    if (d2_valid && d2_row[1:0] == 2'd3) begin
      pending_set[QUARTER_FIRST + int'(d2_slot)] = 1'b1;
    end
  end

  // pick the lowest pending word
  always_comb begin
    pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (pending[slot]) begin
        pick = '0;
        pick[slot] = 1'b1;
      end
    end
  end

  always_comb begin
    pick_addr = '0;
    pick_data = '0;
    for (int slot = 0; slot < FULL_SLOTS; slot++) begin
      if (pick[slot]) begin
        pick_addr = {1'b0, full_band | 6'(slot)};
        pick_data = full_store[slot];
      end
    end
    for (int slot = 0; slot < HALF_SLOTS; slot++) begin
      if (pick[HALF_FIRST + slot]) begin
        pick_addr = 7'd64 | {3'd0, half_band | 4'(slot)};
        pick_data = half_store[slot];
      end
    end
    for (int slot = 0; slot < QUARTER_SLOTS; slot++) begin
      if (pick[QUARTER_FIRST + slot]) begin
        pick_addr = 7'd80 | {5'd0, quarter_band | 2'(slot)};
        pick_data = quarter_store[slot];
      end
    end
  end

  // Let the SAD read take the port, and write from the staging in the free cycles
  assign write_fire = write_valid & ~cu_read;
  assign write_load = (~write_valid | write_fire) & (|pending);
  assign pending_next = (pending & ~(write_load ? pick : '0)) | pending_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      write_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      if (write_load) begin
        write_valid <= 1'b1;
      end else if (write_fire) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_addr <= pick_addr;
      write_data <= pick_data;
    end
  end

  assign buffer_ce = cu_read | write_valid;
  assign buffer_we = write_fire;
  assign buffer_addr = cu_read ? cu_read_addr : {load_half, write_addr};
  assign buffer_wdata = write_data;

  // complete the CU once its last word is written
  assign written_out = draining & ~b_sample & ~d1_valid & ~d2_valid & ~(|pending) & ~write_valid;

  always_comb begin
    complete_next = complete;
    if (cu_release && complete[present_half]) begin
      complete_next[present_half] = 1'b0;
    end
    if (written_out) begin
      complete_next[load_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 2'b00;
      present_half <= 1'b0;
    end else begin
      complete <= complete_next;
      if (cu_release && complete[present_half]) begin
        present_half <= ~present_half;
      end
    end
  end

  assign cu_avail = complete[present_half];
  assign cu_half = present_half;
  assign cu_seq = fields[present_half].seq;
  assign cu_width32 = fields[present_half].width32;
  assign cu_height32 = fields[present_half].height32;
  assign cu_pos_x = fields[present_half].pos_x;
  assign cu_pos_y = fields[present_half].pos_y;
  assign cu_seed_v0x = fields[present_half].seed_v0x;
  assign cu_seed_v0y = fields[present_half].seed_v0y;
  assign cu_seed_v1x = fields[present_half].seed_v1x;
  assign cu_seed_v1y = fields[present_half].seed_v1y;

  // Stall before a beat would open a staging word that still waits for the port.
  // The same rule covers a header in the middle of a CU: words left from the
  // lost CU go to the same half before the new CU can reuse their slots.
  function automatic logic opens_pending(input logic [3:0] at_row, input logic [1:0] at_column,
                                         input logic [SLOTS-1:0] busy);
    logic full_open;
    logic half_open;
    logic quarter_open;
    full_open = (at_row[1:0] == 2'd0) & (busy[int'({at_column, 1'b0})] | busy[int'({at_column, 1'b1})]);
    half_open = (at_row[2:0] == 3'd1) & busy[HALF_FIRST + int'(at_column)];
    quarter_open = (at_row[3:0] == 4'd3) & at_column[0] & busy[QUARTER_FIRST + int'(at_column[1])];
    return full_open | half_open | quarter_open;
  endfunction

  assign stall_here = opens_pending(row[3:0], column, pending_next);
  assign stall_advance = opens_pending(next_row[3:0], next_column, pending_next);
  assign stall_start = pending_next[0] | pending_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_ready <= 1'b0;
    end else if (header_accept) begin
      cu_ready <= ~stall_start;
    end else if (last_sample) begin
      cu_ready <= 1'b0;
    end else if (sample_accept) begin
      cu_ready <= ~stall_advance;
    end else if (loading) begin
      cu_ready <= ~stall_here;
    end else if (draining && !written_out) begin
      cu_ready <= 1'b0;
    end else begin
      cu_ready <= ~(complete_next[0] & complete_next[1]);
    end
  end

endmodule
