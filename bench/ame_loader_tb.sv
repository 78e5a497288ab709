// Awka-AME CU loader testbench

// The CU buffer as the probe in its memory model sees it
package ame_loader_pkg;

  logic bench_clk = 1'b0;
  int probes = 0;
  logic buffer_ce = 1'b0;
  logic buffer_we = 1'b0;
  logic [7:0] buffer_addr = '0;
  logic [127:0] buffer_wdata = '0;
  logic [127:0] image [256];
  int snapshot_request = 0;
  int snapshot_done = 0;

endpackage

// Bound into every 256x128 memory model. Only the instance whose path holds
// u_cu_buffer reports, so that no name inside the design is needed.
module ame_loader_buffer_probe (
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in,
  input logic [127:0] memory [0:255]
);

  bit selected = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 11 <= path.len(); i++)
      if (path.substr(i, i + 10) == "u_cu_buffer")
        selected = 1;
    if (selected) begin
      ame_loader_pkg::probes++;
      $display("[%0.3f ns] CU buffer found at %s", $realtime, path);
    end
  end

  // Present the port in the middle of each cycle, ahead of the edge that samples it
  always @(negedge ame_loader_pkg::bench_clk)
    if (selected) begin
      ame_loader_pkg::buffer_ce = ce_in;
      ame_loader_pkg::buffer_we = we_in;
      ame_loader_pkg::buffer_addr = addr_in;
      ame_loader_pkg::buffer_wdata = wd_in;
    end

  // Copy the contents on request
  initial
    if (selected)
      forever begin
        wait (ame_loader_pkg::snapshot_request != ame_loader_pkg::snapshot_done);
        for (int i = 0; i < 256; i++)
          ame_loader_pkg::image[i] = memory[i];
        ame_loader_pkg::snapshot_done = ame_loader_pkg::snapshot_request;
      end

endmodule

bind fakeram_256x128 ame_loader_buffer_probe u_loader_probe (
  .ce_in  (ce_in),
  .we_in  (we_in),
  .addr_in(addr_in),
  .wd_in  (wd_in),
  .memory (memory)
);

module ame_loader_tb;
  import ame_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  real period_ns = 0.943;
  realtime clk_high;
  realtime clk_low;
  realtime clk_drive;
  realtime clk_reset_delay;
  realtime clk_window;
  realtime clk_rise_time;
  realtime reg_rise_time;

  localparam realtime REG_HALF = 2.5;
  localparam realtime REG_PHASE = 1.7;
  localparam realtime REG_DRIVE = 1.25;
  localparam realtime REG_RESET_DELAY = 0.4;
  localparam realtime REG_WINDOW = 0.2;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam longint RUN_CYCLES = 1500000;
  localparam int RESET_CYCLES = 6;

  // loader figures of the specification
  localparam int FIFO_ENTRIES = 16;
  localparam int WORD_ACCESSES = 7;
  localparam int COLLIDE_FLOOR = 200;
  localparam int BACKPRESSURE_FLOOR = 200;

  // block ports
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [127:0] ref_data = '0;
  logic         cu_valid = 1'b0;
  logic         cu_ready;
  logic [127:0] cu_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ame_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .cu_valid  (cu_valid),
    .cu_ready  (cu_ready),
    .cu_data   (cu_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic core_in_reset;
  logic reg_in_reset;
  int core_reset_edges;
  int reg_reset_edges;

  // A netlist starts from any state, so outputs are judged only after the
  // first core reset has acted
  bit core_reset_seen = 1'b0;

  always @(posedge clk)
    if (core_in_reset)
      core_reset_seen <= 1'b1;

  ame_tb_monitor monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .clk_rise_time    (clk_rise_time),
    .reg_rise_time    (reg_rise_time),
    .clk_window       (clk_window),
    .reg_window       (REG_WINDOW),
    .ref_valid        (ref_valid),
    .ref_ready        (ref_ready),
    .ref_data         (ref_data),
    .cu_valid         (cu_valid),
    .cu_ready         (cu_ready),
    .cu_data          (cu_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_out         (scan_out),
    .core_in_reset    (core_in_reset),
    .reg_in_reset     (reg_in_reset),
    .core_reset_edges (core_reset_edges),
    .reg_reset_edges  (reg_reset_edges)
  );

  // Derive the clock timing from the period, as the released testbench does
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    clk_drive = real'(period_ps / 4) / 1000.0;
    clk_reset_delay = real'(period_ps / 3) / 1000.0;
    clk_window = real'(period_ps / 8) / 1000.0;
    clk_rise_time = 0.0;
    forever begin
      #(clk_low);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  always @(clk)
    ame_loader_pkg::bench_clk = clk;

  initial begin
    reg_rise_time = 0.0;
    #(REG_PHASE);
    forever begin
      reg_rise_time = $realtime;
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  // Case storage: meta.hex holds the configuration writes and the CU count,
  // then three words a CU (beats, completed full-level candidates, their
  // subblocks)
  localparam int CUS = 20;

  logic [127:0] ref_mem [CUS * WINDOW_BEATS];
  logic [127:0] cu_mem [CUS * MAX_CU_BEATS];
  logic [63:0] res_mem [2 * CUS];
  logic [31:0] meta_mem [2 + 3 * CUS];
  logic [39:0] config_mem [SLOT_CONFIG];
  int cu_start [CUS];
  int case_cus = 0;
  int case_writes = 0;
  string case_name = "";
  string cases_dir = "build/ame_compact/src/tests/cases/";
  string test_name = "";
  string test_case = "";
  int seed = 1;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic logic [127:0] cu_header(input int cu);
    return cu_mem[cu_start[cu]];
  endfunction

  function automatic int cu_width(input int cu);
    logic [127:0] header;
    header = cu_header(cu);
    return header[122] ? 32 : 16;
  endfunction

  function automatic int cu_height(input int cu);
    logic [127:0] header;
    header = cu_header(cu);
    return header[121] ? 32 : 16;
  endfunction

  function automatic int cu_beats(input int cu);
    return 1 + cu_width(cu) * cu_height(cu) / 8;
  endfunction

  function automatic string shape_of(input int width, input int height);
    return $sformatf("%0dx%0d", width, height);
  endfunction

  // first CU of the case with the given shape
  function automatic int pick_cu(input int width, input int height);
    int found;
    found = -1;
    for (int cu = case_cus - 1; cu >= 0; cu--)
      if (cu_width(cu) == width && cu_height(cu) == height)
        found = cu;
    return found;
  endfunction

  // Read a case and check that its files agree with each other
  task automatic load_case(input string name);
    string dir;
    int offset;
    dir = {cases_dir, name, "/"};
    if (!file_exists({dir, "meta.hex"}) || !file_exists({dir, "ref.hex"}) || !file_exists({dir, "cu.hex"}) ||
        !file_exists({dir, "res.hex"})) begin
      fail($sformatf("case %s is missing or incomplete under %s", name, cases_dir));
      finish_run();
    end
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_mem);
    case_writes = int'(meta_mem[0]);
    case_cus = int'(meta_mem[1]);
    if (case_cus < 1 || case_cus > CUS || case_writes > SLOT_CONFIG) begin
      fail($sformatf("case %s: %0d CUs and %0d writes, the bench holds 1 to %0d and %0d", name, case_cus,
                     case_writes, CUS, SLOT_CONFIG));
      finish_run();
    end
    if (case_writes > 0) begin
      if (!file_exists({dir, "config.hex"})) begin
        fail($sformatf("case %s has no config.hex", name));
        finish_run();
      end
      $readmemh({dir, "config.hex"}, config_mem);
    end
    $readmemh({dir, "ref.hex"}, ref_mem);
    $readmemh({dir, "cu.hex"}, cu_mem);
    $readmemh({dir, "res.hex"}, res_mem);
    case_name = name;
    offset = 0;
    for (int cu = 0; cu < case_cus; cu++) begin
      cu_start[cu] = offset;
      if ($isunknown(cu_mem[offset]) || cu_mem[offset][127] !== 1'b1) begin
        fail($sformatf("case %s: CU %0d does not start with a header", name, cu));
        finish_run();
      end
      if (int'(meta_mem[2 + 3 * cu]) != cu_beats(cu)) begin
        fail($sformatf("case %s: CU %0d has %0d beats in meta.hex, its shape needs %0d", name, cu,
                       meta_mem[2 + 3 * cu], cu_beats(cu)));
        finish_run();
      end
      offset += cu_beats(cu);
      if (offset > CUS * MAX_CU_BEATS) begin
        fail($sformatf("case %s: CU beats overflow the bench's store", name));
        finish_run();
      end
    end
    for (int cu = 0; cu < case_cus; cu++) begin
      logic [127:0] first_beat;
      first_beat = ref_mem[cu * WINDOW_BEATS];
      if ($isunknown(first_beat) || $isunknown(res_mem[2 * cu]) || $isunknown(res_mem[2 * cu + 1]) ||
          $isunknown(cu_mem[cu_start[cu] + cu_beats(cu) - 1]))
        fail($sformatf("case %s: CU %0d has missing lines", name, cu));
      else if (first_beat[15] !== 1'b1 || res_mem[2 * cu][63] !== 1'b0 || res_mem[2 * cu + 1][63] !== 1'b1)
        fail($sformatf("case %s: window or result beats of CU %0d are malformed", name, cu));
    end
    $display("[%0.3f ns] loaded case %s: %0d CUs, %0d configuration writes", $realtime, name, case_cus, case_writes);
  endtask

  // Pyramid of a CU as the specification's decimation gives it: the full
  // level from bits 9:2 of each lane, each coarser level the rounded mean of
  // 2x2 blocks of the level above, one 4x4 subblock a word
  localparam int WORDS = 84;
  localparam int HALF_BASE = 64;
  localparam int QUARTER_BASE = 80;

  function automatic int level_words(input int width, input int height, input int level);
    return (width >> (level + 2)) * (height >> (level + 2));
  endfunction

  function automatic int level_base(input int level);
    return level == 0 ? 0 : level == 1 ? HALF_BASE : QUARTER_BASE;
  endfunction

  // level of a word of a CU of this shape, or -1 if the shape does not use it
  function automatic int word_level(input int width, input int height, input int word);
    int found;
    found = -1;
    for (int level = 0; level < 3; level++)
      if (word >= level_base(level) && word < level_base(level) + level_words(width, height, level))
        found = level;
    return found;
  endfunction

  function automatic string access_kind(input bit write);
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    return kind;
  endfunction

  function automatic string level_label(input int level);
    string label;
    label = "quarter";
    if (level == 0)
      label = "full";
    else if (level == 1)
      label = "half";
    return label;
  endfunction

  function automatic string word_name(input int width, input int height, input int word);
    int level;
    level = word_level(width, height, word);
    if (level < 0)
      return $sformatf("word %0d (unused by %s)", word, shape_of(width, height));
    return $sformatf("word %0d (%s subblock %0d)", word, level_label(level), word - level_base(level));
  endfunction

  // CUs as the loader takes them. A record starts at each accepted header.
  localparam int RECORDS = 64;

  int records = 0;
  int rec_cu [RECORDS];
  int rec_seq [RECORDS];
  int rec_width [RECORDS];
  int rec_height [RECORDS];
  int rec_half [RECORDS];
  int rec_beats [RECORDS];
  bit rec_lost [RECORDS];
  bit rec_checked [RECORDS];
  bit rec_resulted [RECORDS];
  bit rec_expected [RECORDS];
  longint rec_header_edge [RECORDS];
  int rec_done_words [RECORDS];
  logic [127:0] rec_words [RECORDS][WORDS];
  int rec_accesses [RECORDS][WORDS];
  int loading = -1;
  int half_owner [2] = '{-1, -1};
  int checked_halves [string];
  int content_requests [$];
  longint window_done_edge [16];

  logic [7:0] samples [3][32][32];

  task automatic build_pyramid(input int cu, input int record);
    int width;
    int height;
    width = cu_width(cu);
    height = cu_height(cu);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        logic [127:0] beat;
        beat = cu_mem[cu_start[cu] + 1 + y * (width / 8) + x / 8];
        samples[0][y][x] = beat[16 * (x % 8) + 2 +: 8];
      end
    for (int level = 1; level < 3; level++)
      for (int y = 0; y < (height >> level); y++)
        for (int x = 0; x < (width >> level); x++)
          samples[level][y][x] = 8'((10'(samples[level - 1][2 * y][2 * x]) + 10'(samples[level - 1][2 * y][2 * x + 1]) +
                                     10'(samples[level - 1][2 * y + 1][2 * x]) +
                                     10'(samples[level - 1][2 * y + 1][2 * x + 1]) + 10'd2) >> 2);
    for (int word = 0; word < WORDS; word++)
      rec_words[record][word] = '0;
    for (int level = 0; level < 3; level++)
      for (int y = 0; y < (height >> level); y++)
        for (int x = 0; x < (width >> level); x++)
          rec_words[record][level_base(level) + (y / 4) * ((width >> level) / 4) + x / 4][8 * (4 * (y % 4) + x % 4) +: 8] =
              samples[level][y][x];
  endtask

  // Stream engine
  item_t ref_queue [$];
  item_t cu_queue [$];
  item_t ref_item;
  item_t cu_item;
  bit ref_busy = 0;
  bit cu_busy = 0;
  int ref_sent = 0;
  int cu_sent = 0;
  int ref_items_queued = 0;
  int ref_items_done = 0;
  int cu_items_queued = 0;
  int cu_items_done = 0;
  bit ref_fire = 0;
  bit cu_fire = 0;

  longint cycle = 0;
  longint last_activity = 0;

  function automatic logic [127:0] ref_beat(input item_t item, input int index);
    logic [127:0] beat;
    int position;
    position = item.first + index;
    beat = ref_mem[item.cu * WINDOW_BEATS + position];
    if (position == 0)
      beat[14:11] = item.seq[3:0];
    return beat;
  endfunction

  function automatic logic [127:0] cu_beat(input item_t item, input int index);
    logic [127:0] beat;
    int position;
    position = item.first + index;
    beat = cu_mem[cu_start[item.cu] + position];
    if (position == 0)
      beat[126:123] = item.seq[3:0];
    return beat;
  endfunction

  function automatic item_t make_item(input int cu, input int seq, input int first, input int count);
    item_t item;
    item.slot = 0;
    item.cu = cu;
    item.seq = seq;
    item.first = first;
    item.count = count;
    item.timed = 1'b0;
    return item;
  endfunction

  function automatic int queue_window(input int cu, input int seq);
    ref_queue.push_back(make_item(cu, seq, 0, WINDOW_BEATS));
    ref_items_queued++;
    return ref_items_queued;
  endfunction

  // Queue beats of a CU, by default all of them
  function automatic int queue_cu(input int cu, input int seq, input int first = 0, input int count = -1);
    cu_queue.push_back(make_item(cu, seq, first, count < 0 ? cu_beats(cu) - first : count));
    cu_items_queued++;
    return cu_items_queued;
  endfunction

  // Scoreboard of result beats
  expect_t expect_queue [$];
  int results_done = 0;
  int result_half = 0;

  function automatic void queue_expect(input int cu, input int seq);
    expect_t entry;
    entry.slot = 0;
    entry.cu = cu;
    entry.seq = seq;
    expect_queue.push_back(entry);
  endfunction

  int next_seq = 0;

  // queue one CU with its window and its result, under the next sequence number
  function automatic int queue_search(input int cu);
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % 16;
    void'(queue_window(cu, seq));
    void'(queue_cu(cu, seq));
    queue_expect(cu, seq);
    return seq;
  endfunction

  function automatic int take_seq();
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % 16;
    return seq;
  endfunction

  task automatic take_result(input logic [63:0] beat);
    expect_t entry;
    logic [63:0] want;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat %h (%s)", beat, describe_result(beat)));
      return;
    end
    entry = expect_queue[0];
    want = res_mem[2 * entry.cu + result_half];
    want[62:59] = entry.seq[3:0];
    if (beat !== want) begin
      $display("  case %s CU %0d, beat %0d (0 vectors, 1 cost)", case_name, entry.cu, result_half);
      $display("  expected %h  %s", want, describe_result(want));
      $display("  received %h  %s", beat, describe_result(beat));
      fail($sformatf("result mismatch for case %s CU %0d seq %0d", case_name, entry.cu, entry.seq));
    end
    if (result_half == 0) begin
      result_half = 1;
      return;
    end
    result_half = 0;
    void'(expect_queue.pop_front());
    results_done++;
    searched_done(entry.seq);
    $display("[%0.3f ns] %s CU %0d (%s) seq %0d matches the model: cost %0d", $realtime, case_name, entry.cu,
             shape_of(cu_width(entry.cu), cu_height(entry.cu)), entry.seq, beat[19:0]);
  endtask

  function automatic int samples_of(input int record);
    return rec_width[record] * rec_height[record] / 8;
  endfunction

  function automatic int words_of(input int record);
    return level_words(rec_width[record], rec_height[record], 0) + level_words(rec_width[record], rec_height[record], 1)
           + level_words(rec_width[record], rec_height[record], 2);
  endfunction

  function automatic string record_name(input int record);
    return $sformatf("CU %0d (%s, seq %0d)", rec_cu[record], shape_of(rec_width[record], rec_height[record]),
                     rec_seq[record]);
  endfunction

  // the oldest record that waits for its result
  function automatic int searched_record();
    int found;
    found = -1;
    for (int record = records - 1; record >= 0; record--)
      if (!rec_lost[record] && !rec_resulted[record] && rec_expected[record])
        found = record;
    return found;
  endfunction

  function automatic void searched_done(input int seq);
    for (int record = 0; record < records; record++)
      if (!rec_lost[record] && !rec_resulted[record] && rec_expected[record] && rec_seq[record] == seq) begin
        rec_resulted[record] = 1;
        break;
      end
    window_done_edge[seq] = -1;
  endfunction

  // Run switches
  bit check_content = 0;
  bit check_fifo = 0;
  bit check_accesses = 0;

  // Segment model of the specification: a sample beat accepted at one edge
  // pushes two full-level segments at the next edge, a half-level segment at
  // the edge after on an odd row, and a quarter-level segment at the edge
  // after that on every other beat of every fourth row. Each segment is
  // written exactly once.
  int scheduled [3] = '{0, 0, 0};
  longint pushed = 0;
  longint loader_writes = 0;
  longint last_loader_read = -10;
  longint last_sad_read = -10;
  longint sad_reads = 0;
  longint loader_reads = 0;
  longint collide_cycles = 0;
  longint backpressure_cycles = 0;
  longint backpressure_in_search = 0;
  int most_pending = 0;
  int held_before = 0;
  int least_room = FIFO_ENTRIES;
  int due_before = 0;
  longint enable_cycles = 0;

  // A segment leaves the FIFO at its row-0 write or at its read
  longint fifo_pops = 0;
  bit read_open [256];

  function automatic int pending_segments();
    return int'(pushed - loader_writes);
  endfunction

  function automatic int fifo_entries();
    return int'(pushed - fifo_pops);
  endfunction

  function automatic int due_segments();
    return scheduled[0] + scheduled[1] + scheduled[2];
  endfunction

  // A new header: close the record before it, open a new one
  task automatic header_taken(input logic [127:0] beat);
    int record;
    if (records >= RECORDS) begin
      fail($sformatf("more than %0d CUs in one run", RECORDS));
      finish_run();
    end
    if (loading >= 0 && !rec_lost[loading]) begin
      if (rec_beats[loading] < samples_of(loading)) begin
        rec_lost[loading] = 1;
        $display("[%0.3f ns] header in mid-CU: %s lost after %0d of %0d sample beats", $realtime,
                 record_name(loading), rec_beats[loading], samples_of(loading));
      end else begin
        content_requests.push_back(loading);
        if (check_accesses && rec_done_words[loading] != words_of(loading))
          fail($sformatf("accesses: the header of the next CU was taken with %0d of %0d words of %s complete",
                         rec_done_words[loading], words_of(loading), record_name(loading)));
      end
    end
    record = records;
    records++;
    rec_cu[record] = cu_item.cu;
    rec_seq[record] = int'(beat[126:123]);
    rec_width[record] = beat[122] ? 32 : 16;
    rec_height[record] = beat[121] ? 32 : 16;
    rec_half[record] = -1;
    rec_beats[record] = 0;
    rec_lost[record] = 0;
    rec_checked[record] = 0;
    rec_resulted[record] = 0;
    rec_expected[record] = 0;
    rec_header_edge[record] = cycle;
    rec_done_words[record] = 0;
    build_pyramid(cu_item.cu, record);
    for (int word = 0; word < WORDS; word++)
      rec_accesses[record][word] = 0;
    foreach (expect_queue[i])
      if (expect_queue[i].seq == rec_seq[record] && expect_queue[i].cu == cu_item.cu)
        rec_expected[record] = 1;
    loading = record;
  endtask

  // A sample beat of the CU that is loading
  task automatic sample_taken();
    int beat;
    int row;
    int column;
    if (loading < 0 || rec_lost[loading])
      return;
    beat = rec_beats[loading];
    if (beat >= samples_of(loading))
      return;
    row = beat / (rec_width[loading] / 8);
    column = beat % (rec_width[loading] / 8);
    rec_beats[loading]++;
    scheduled[0] += 2;
    if (row % 2 == 1)
      scheduled[1] += 1;
    if (row % 4 == 3 && column % 2 == 1)
      scheduled[2] += 1;
  endtask

  // Core reset acting: every CU and segment is dropped
  task automatic core_reset_acts();
    for (int record = 0; record < records; record++)
      rec_lost[record] = 1;
    loading = -1;
    half_owner = '{-1, -1};
    scheduled = '{0, 0, 0};
    pushed = 0;
    loader_writes = 0;
    fifo_pops = 0;
    foreach (read_open[address])
      read_open[address] = 0;
    content_requests.delete();
    for (int seq = 0; seq < 16; seq++)
      window_done_edge[seq] = -1;
  endtask

  // Compare the CU buffer with the pyramid of a record

  task automatic take_snapshot();
    ame_loader_pkg::snapshot_request++;
    wait (ame_loader_pkg::snapshot_done == ame_loader_pkg::snapshot_request);
  endtask

  task automatic check_record(input int record, input string moment);
    int mismatches;
    int half;
    half = rec_half[record];
    if (half < 0) begin
      fail($sformatf("pyramid: %s complete %s, but nothing was written for it", record_name(record), moment));
      return;
    end
    take_snapshot();
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      logic [127:0] held;
      if (word_level(rec_width[record], rec_height[record], word) < 0)
        continue;
      held = ame_loader_pkg::image[128 * half + word];
      if (held !== rec_words[record][word]) begin
        if (mismatches < 4)
          $display("  half %0d %s: expected %h, holds %h", half, word_name(rec_width[record], rec_height[record], word),
                   rec_words[record][word], held);
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("pyramid: %s in half %0d has %0d wrong words %s", record_name(record), half, mismatches, moment));
      return;
    end
    if (!rec_checked[record]) begin
      $display("[%0.3f ns] pyramid: %s in half %0d exact in its %0d words %s", $realtime, record_name(record), half,
               words_of(record), moment);
      checked_halves[$sformatf("%s half %0d", shape_of(rec_width[record], rec_height[record]), half)] = 1;
    end
    rec_checked[record] = 1;
  endtask

  // Accesses of the specification's read-modify-write: a row-0 write with
  // rows 1 to 3 zero, then a read and a write for each of rows 1 to 3, the
  // write of row k with zeros above it. The sample values are the pyramid
  // runs' to judge.
  task automatic loader_access(input int record, input int word, input bit write, input logic [127:0] data);
    int count;
    int row;
    string what;
    count = rec_accesses[record][word];
    what = $sformatf("%s %s", record_name(record), word_name(rec_width[record], rec_height[record], word));
    if (word_level(rec_width[record], rec_height[record], word) < 0) begin
      fail($sformatf("accesses: %s at edge %0d to %s", access_kind(write), cycle + 1, what));
      return;
    end
    if (count >= WORD_ACCESSES) begin
      fail($sformatf("accesses: %s at edge %0d is access %0d of %s, after its last", access_kind(write),
                     cycle + 1, count + 1, what));
      return;
    end
    if (write != (count % 2 == 0)) begin
      fail($sformatf("accesses: access %0d of %s at edge %0d is a %s, expected a %s", count + 1, what, cycle + 1,
                     access_kind(write), access_kind(!write)));
      return;
    end
    if (write) begin
      row = count / 2;
      if ((data & ~((128'd1 << (32 * (row + 1))) - 128'd1)) !== '0) begin
        fail($sformatf("accesses: the row %0d write of %s at edge %0d is %h, rows %0d to 3 not zero", row, what,
                       cycle + 1, data, row + 1));
        return;
      end
    end
    rec_accesses[record][word] = count + 1;
    if (count + 1 == WORD_ACCESSES) begin
      rec_done_words[record]++;
      if (rec_done_words[record] == words_of(record)) begin
        $display("[%0.3f ns] accesses: %s complete at edge %0d, %0d words in %0d accesses, %0d cycles after its header",
                 $realtime, record_name(record), cycle + 1, words_of(record), WORD_ACCESSES * words_of(record),
                 cycle + 1 - rec_header_edge[record]);
      end
    end
  endtask

  // A read that is not the loader's must be a read of the SAD stage: of the
  // CU in search, one of its words, after its window has arrived, and never
  // in the cycle after another
  int level_reads [3] = '{0, 0, 0};

  task automatic sad_read(input int half, input int word);
    int record;
    record = searched_record();
    if (record < 0) begin
      fail($sformatf("accesses: read of half %0d word %0d at edge %0d with no CU in search", half, word, cycle + 1));
      return;
    end
    if (rec_half[record] != half || word_level(rec_width[record], rec_height[record], word) < 0) begin
      fail($sformatf("accesses: read of half %0d %s at edge %0d, while %s is searched in half %0d", half,
                     word_name(rec_width[record], rec_height[record], word), cycle + 1, record_name(record),
                     rec_half[record]));
      return;
    end
    if (rec_done_words[record] != words_of(record) || window_done_edge[rec_seq[record]] < 0) begin
      fail($sformatf("accesses: read of half %0d word %0d at edge %0d before %s and its window were complete", half,
                     word, cycle + 1, record_name(record)));
      return;
    end
    if (last_sad_read == cycle) begin
      fail($sformatf("accesses: reads of the present half at edges %0d and %0d, one cycle apart", cycle, cycle + 1));
      return;
    end
    level_reads[word_level(rec_width[record], rec_height[record], word)]++;
  endtask

  // Watch the CU buffer port in the middle of each cycle. What it shows is
  // the access at the next edge, cycle + 1.
  bit reset_before = 0;
  int last_sad_level = -1;

  always @(negedge clk) begin
    int half;
    int word;
    bit write;
    logic [127:0] data;

    // after the probe has taken the port
    #(clk_window);

    // complete CUs whose next header was taken at the last edge
    while (content_requests.size() > 0) begin
      int record;
      record = content_requests.pop_front();
      if (check_content && !rec_lost[record])
        check_record(record, "when the next header was taken");
    end

    if (ame_loader_pkg::buffer_ce === 1'b1 || ame_loader_pkg::buffer_ce === 1'bx) begin
      half = int'(ame_loader_pkg::buffer_addr[7]);
      word = int'(ame_loader_pkg::buffer_addr[6:0]);
      write = ame_loader_pkg::buffer_we === 1'b1;
      data = ame_loader_pkg::buffer_wdata;
      enable_cycles++;

      // No access while the loader is in reset
      if (reset_before)
        fail($sformatf("CU buffer %s of half %0d word %0d at edge %0d, with the core in reset since the edge before",
                       access_kind(write), half, word, cycle + 1));
      else if ($isunknown({ame_loader_pkg::buffer_ce, ame_loader_pkg::buffer_we, ame_loader_pkg::buffer_addr}))
        fail($sformatf("CU buffer enable, write enable or address unknown at edge %0d", cycle + 1));

      if (write) begin
        if (loading < 0) begin
          fail($sformatf("CU buffer write of half %0d word %0d at edge %0d with no CU loading", half, word, cycle + 1));
        end else begin
          if (rec_half[loading] < 0) begin
            if (half_owner[half] >= 0 && check_content && rec_checked[half_owner[half]] && !rec_lost[half_owner[half]])
              check_record(half_owner[half], "until the first write of the next CU into its half");
            rec_half[loading] = half;
            half_owner[half] = loading;
          end else if (rec_half[loading] != half) begin
            fail($sformatf("CU buffer write of half %0d word %0d at edge %0d, while %s loads into half %0d", half,
                           word, cycle + 1, record_name(loading), rec_half[loading]));
          end
          loader_writes++;
          if (read_open[ame_loader_pkg::buffer_addr])
            read_open[ame_loader_pkg::buffer_addr] = 0;
          else
            fifo_pops++;
          if (check_accesses)
            loader_access(loading, word, 1, data);
        end
      end else if (loading >= 0 && rec_half[loading] == half && rec_done_words[loading] != words_of(loading) &&
                   (check_accesses || rec_beats[loading] < samples_of(loading) || pending_segments() > 0)) begin
        loader_reads++;
        last_loader_read = cycle + 1;
        if (check_fifo && read_open[ame_loader_pkg::buffer_addr])
          fail($sformatf("FIFO: second read of half %0d word %0d at edge %0d before the write of the first", half, word,
                         cycle + 1));
        read_open[ame_loader_pkg::buffer_addr] = 1;
        fifo_pops++;
        if (check_accesses)
          loader_access(loading, word, 0, data);
      end else begin
        sad_reads++;
        if (check_accesses)
          sad_read(half, word);
        if (check_fifo && pending_segments() > 0)
          collide_cycles++;
        last_sad_read = cycle + 1;
        last_sad_level = word_level(32, 32, word);
      end
    end
    reset_before = core_in_reset;
  end

  // Sample the streams on the edge, then drive a quarter period later
  always @(posedge clk) begin
    cycle++;
    ref_fire = ref_valid && ref_ready;
    cu_fire = cu_valid && cu_ready;

    // segments pushed at this edge
    pushed += scheduled[0];
    scheduled[0] = scheduled[1];
    scheduled[1] = scheduled[2];
    scheduled[2] = 0;

    if (ref_fire) begin
      last_activity = cycle;
      ref_sent++;
      if (ref_sent == ref_item.count) begin
        ref_busy = 0;
        ref_items_done++;
        if (ref_item.first == 0 && ref_item.count == WINDOW_BEATS)
          window_done_edge[ref_item.seq] = cycle;
      end
    end
    if (cu_fire) begin
      last_activity = cycle;
      if (cu_data[127])
        header_taken(cu_data);
      else
        sample_taken();
      cu_sent++;
      if (cu_sent == cu_item.count) begin
        cu_busy = 0;
        cu_items_done++;
      end
    end
    if (core_reset_seen && res_valid && res_ready) begin
      last_activity = cycle;
      take_result(res_data);
    end

    // FIFO rule: the FIFO never holds more than its entries, and cu_ready is
    // high after an edge only while the entries free after that edge cover
    // every push still due and the four of one more beat
    if (check_fifo && core_reset_seen && !core_in_reset) begin
      if (cu_ready === 1'b1 && FIFO_ENTRIES - held_before - due_before - 4 < least_room)
        least_room = FIFO_ENTRIES - held_before - due_before - 4;
      if (cu_ready === 1'b1 && FIFO_ENTRIES - held_before < due_before + 4)
        fail($sformatf("FIFO: cu_ready high after edge %0d with %0d of %0d entries free and %0d pushes due, no room for one more beat",
                       cycle - 1, FIFO_ENTRIES - held_before, FIFO_ENTRIES, due_before));
      if (fifo_entries() > most_pending)
        most_pending = fifo_entries();
      if (fifo_entries() > FIFO_ENTRIES || fifo_entries() < 0)
        fail($sformatf("FIFO: %0d segments pushed and neither written as row 0 nor read after edge %0d, the FIFO holds %0d",
                       fifo_entries(), cycle, FIFO_ENTRIES));
      if (cu_valid && !cu_ready && loading >= 0 && !rec_lost[loading] && rec_beats[loading] > 0 &&
          rec_beats[loading] < samples_of(loading)) begin
        backpressure_cycles++;
        if (cycle - last_sad_read < 16)
          backpressure_in_search++;
      end
    end
    held_before = fifo_entries();
    due_before = due_segments();

    if (cycle - last_activity > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (%0d results outstanding)", WATCHDOG_CYCLES,
                     expect_queue.size()));
      finish_run();
    end
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", RUN_CYCLES));
      finish_run();
    end

    #(clk_drive);

    if (!(ref_valid && !ref_fire)) begin
      if (!ref_busy && ref_queue.size() > 0) begin
        ref_item = ref_queue.pop_front();
        ref_busy = 1;
        ref_sent = 0;
      end
      if (ref_busy) begin
        ref_valid = 1'b1;
        ref_data = ref_beat(ref_item, ref_sent);
      end else begin
        ref_valid = 1'b0;
      end
    end

    if (!(cu_valid && !cu_fire)) begin
      if (!cu_busy && cu_queue.size() > 0) begin
        cu_item = cu_queue.pop_front();
        cu_busy = 1;
        cu_sent = 0;
      end
      if (cu_busy) begin
        cu_valid = 1'b1;
        cu_data = cu_beat(cu_item, cu_sent);
      end else begin
        cu_valid = 1'b0;
      end
    end

    res_ready = core_reset_seen;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results();
    while (expect_queue.size() > 0 || result_half != 0)
      @(posedge clk);
  endtask

  // A search takes at most about 12,000 cycles, so a result missing for
  // longer means that the CU was lost
  task automatic wait_results_within(input int limit, input string context_text);
    longint start;
    start = cycle;
    while (expect_queue.size() > 0 || result_half != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d results missing %0d cycles later", context_text, expect_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_cu(input int ticket);
    while (cu_items_done < ticket)
      @(posedge clk);
  endtask

  task automatic wait_ref(input int ticket);
    while (ref_items_done < ticket)
      @(posedge clk);
  endtask

  // Register port, driven by one process as in the released testbench
  reg_command_t reg_commands [$];
  int reg_issued = 0;
  int reg_completed = 0;
  int reg_transfers = 0;
  logic [31:0] reg_result = '0;
  logic [31:0] reg_random = 32'h7777_1357;

  initial begin : register_server
    reg_command_t command;
    int waited;
    forever begin
      wait (reg_issued > reg_completed);
      command = reg_commands.pop_front();
      if (!reg_req) begin
        @(posedge reg_clk);
        #(REG_DRIVE);
      end
      reg_req = 1'b1;
      reg_we = command.write;
      reg_addr = command.address;
      reg_random = xorshift(reg_random);
      reg_wdata = command.write ? command.data : reg_random;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 2000);
      if (waited >= 2000) begin
        fail($sformatf("no reg_ack for a %s of %s", access_kind(command.write), register_name(command.address)));
        finish_run();
      end
      reg_result = reg_rdata;
      reg_transfers++;
      last_activity = cycle;
      if (command.check && ((reg_result ^ command.expected) & command.mask) != 0)
        fail($sformatf("%s: %s reads %h, expected %h (mask %h)", command.context_text, register_name(command.address),
                       reg_result, command.expected, command.mask));
      reg_completed++;
      #(REG_DRIVE);
      if (reg_issued == reg_completed)
        reg_req = 1'b0;
    end
  end

  task automatic reg_post(input reg_command_t command);
    reg_commands.push_back(command);
    reg_issued++;
    wait (reg_completed == reg_issued);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_post('{1'b1, address, data, 1'b0, 32'h0, 32'h0, ""});
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_post('{1'b0, address, 32'h0, 1'b0, 32'h0, 32'h0, ""});
    data = reg_result;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string context_text);
    reg_post('{1'b0, address, 32'h0, 1'b1, expected, mask, context_text});
  endtask

  task automatic wait_configured(input string context_text);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 20000) begin
        fail($sformatf("%s: the configuration never reached the core (STATUS %h)", context_text, status));
        finish_run();
      end
    end while (status[STATUS_COMMIT] || !status[STATUS_CONFIGURED]);
  endtask

  // Write the defaults, then the case's writes, and commit them
  task automatic apply_configuration();
    reg_write(ADDR_SEARCH, SEARCH_DEFAULT);
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_RATE0 + 8'(k), register_default(ADDR_RATE0 + 8'(k)));
    for (int i = 0; i < case_writes; i++)
      reg_write(config_mem[i][39:32], config_mem[i][31:0]);
    reg_write(ADDR_COMMIT, 32'h1);
    wait_configured($sformatf("commit of the %s configuration", case_name));
    $display("[%0.3f ns] configuration of %s committed", $realtime, case_name);
  endtask

  // The reset runs need results that do not depend on the register reset
  task automatic require_defaults();
    for (int i = 0; i < case_writes; i++)
      if (is_default_register(config_mem[i][39:32]) &&
          ((config_mem[i][31:0] ^ register_default(config_mem[i][39:32])) & register_fields(config_mem[i][39:32])) != 0) begin
        fail($sformatf("case %s changes the default configuration, which a register reset would undo", case_name));
        finish_run();
      end
  endtask

  // Resets, asserted and released a third of a cycle after an edge. The CU
  // source keeps its beat on the port throughout, so that a transfer is
  // offered in the first cycle after release.
  task automatic core_reset_pulse(input string context_text, input bit drop_cu);
    int open_reads;
    $display("[%0.3f ns] core reset: %s, %0d segments not written, loader read at edge %0d", $realtime, context_text,
             pending_segments(), last_loader_read);
    @(posedge clk);
    #(clk_reset_delay);
    rst_n = 1'b0;
    do @(posedge clk); while (!core_in_reset);
    open_reads = 0;
    foreach (read_open[address])
      open_reads += int'(read_open[address]);
    $display("[%0.3f ns] core reset acts at edge %0d: %0d FIFO entries, %0d words read and not yet written back",
             $realtime, cycle, fifo_entries(), open_reads);
    if (pending_segments() == 0)
      fail("core reset: no segment was waiting when the reset acted, so it did not meet a load");
    core_reset_acts();

    // Drop the rest of the interrupted CU, so that the next queued item
    // starts on the port before release
    if (drop_cu) begin
      cu_queue.delete();
      cu_busy = 0;
      cu_valid = 1'b0;
      cu_items_done = cu_items_queued;
    end
    ref_queue.delete();
    ref_busy = 0;
    ref_valid = 1'b0;
    ref_items_queued = ref_items_done;
    expect_queue.delete();
    result_half = 0;
    wait_cycles(RESET_CYCLES);
    #(clk_reset_delay);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input string context_text);
    $display("[%0.3f ns] register reset: %s, %0d segments not written, loader read at edge %0d", $realtime,
             context_text, pending_segments(), last_loader_read);
    @(posedge reg_clk);
    #(REG_RESET_DELAY);
    reg_rst_n = 1'b0;
    do @(posedge reg_clk); while (!reg_in_reset);
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_RESET_DELAY);
    reg_rst_n = 1'b1;
  endtask

  // Wait until the loading CU has taken some beats and holds segments not
  // yet written, then for a loader read and a few cycles more
  task automatic wait_mid_load(input int beats, input int segments, input int after_read);
    longint start;
    while (!(loading >= 0 && rec_beats[loading] >= beats && pending_segments() >= segments))
      @(posedge clk);
    start = cycle;
    while (last_loader_read < cycle - 1) begin
      @(posedge clk);
      if (cycle - start > 64) begin
        fail($sformatf("no loader read within 64 cycles in mid-load of %s, so no read-modify-write is in flight",
                       record_name(loading)));
        finish_run();
      end
    end
    wait_cycles(after_read);
  endtask

  // Wait until the SAD stage reads a word of the given level
  task automatic wait_level(input int level);
    longint seen;
    seen = last_sad_read;
    forever begin
      @(posedge clk);
      if (last_sad_read != seen && last_sad_level == level)
        break;
      seen = last_sad_read;
    end
  endtask

  // Runs

  // Every shape twice, each time in the other half
  task automatic test_pyramid();
    int order [8];
    string shapes [4];
    check_content = 1;
    load_case(test_case.len() > 0 ? test_case : "shapes");
    apply_configuration();
    shapes = '{"16x16", "16x32", "32x16", "32x32"};
    for (int i = 0; i < 4; i++)
      if (pick_cu(i >= 2 ? 32 : 16, i % 2 == 1 ? 32 : 16) < 0) begin
        fail($sformatf("case %s has no %s CU", case_name, shapes[i]));
        return;
      end
    order[0] = pick_cu(16, 16);
    order[1] = pick_cu(16, 32);
    order[2] = pick_cu(32, 16);
    order[3] = pick_cu(32, 32);
    order[4] = order[1];
    order[5] = order[0];
    order[6] = order[3];
    order[7] = order[2];
    foreach (order[i])
      void'(queue_search(order[i]));
    wait_results();
    wait_cycles(50);
    check_last("at the end of the run");
    foreach (shapes[i])
      for (int half = 0; half < 2; half++)
        if (!checked_halves.exists($sformatf("%s half %0d", shapes[i], half)))
          fail($sformatf("pyramid: no %s CU was checked in half %0d", shapes[i], half));
  endtask

  // A header after rows 0 to 3 of a word at each level: after full row R,
  // the full level is at row (R - 1) % 4, the half level has finished half
  // row R / 2 - 1 for even R, and the quarter level quarter row R / 4 - 1
  // for R a multiple of four
  task automatic test_mid_header();
    int lost_shapes [12][2];
    int rows [12];
    int extra [12];
    int drained [12];
    int next_shapes [12][2];
    check_content = 1;
    load_case(test_case.len() > 0 ? test_case : "shapes");
    apply_configuration();
    lost_shapes = '{'{32, 32}, '{32, 32}, '{32, 32}, '{32, 32}, '{32, 32}, '{32, 32}, '{32, 32}, '{32, 32},
                    '{16, 16}, '{32, 16}, '{16, 32}, '{16, 16}};
    rows = '{1, 2, 3, 4, 6, 8, 12, 16, 3, 6, 12, 5};
    extra = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    drained = '{0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    next_shapes = '{'{16, 16}, '{16, 32}, '{32, 16}, '{32, 32}, '{16, 16}, '{32, 32}, '{16, 32}, '{32, 16},
                    '{32, 32}, '{16, 16}, '{32, 32}, '{16, 32}};
    for (int i = 0; i < 12; i++) begin
      int lost;
      int kept;
      int seq;
      string detail;
      lost = pick_cu(lost_shapes[i][0], lost_shapes[i][1]);
      kept = pick_cu(next_shapes[i][0], next_shapes[i][1]);
      if (lost < 0 || kept < 0) begin
        fail($sformatf("case %s lacks a shape that the mid-header run needs", case_name));
        return;
      end
      detail = $sformatf("%s cut after full row %0d", shape_of(lost_shapes[i][0], lost_shapes[i][1]), rows[i] - 1);
      if (extra[i] > 0)
        detail = {detail, " and one beat"};
      if (drained[i] > 0)
        detail = {detail, ", the segments drained first"};
      $display("[%0.3f ns] mid_header: %s, then %s", $realtime, detail, shape_of(next_shapes[i][0], next_shapes[i][1]));
      void'(queue_cu(lost, take_seq(), 0, 1 + rows[i] * (lost_shapes[i][0] / 8) + extra[i]));
      if (drained[i] > 0) begin
        wait_cu(cu_items_queued);
        wait_cycles(300);
      end
      seq = take_seq();
      void'(queue_window(kept, seq));
      void'(queue_cu(kept, seq));
      queue_expect(kept, seq);
      wait_cu(cu_items_queued);
    end
    wait_results();
  endtask

  // Core reset alone: four times with the loader alone, each a cycle later
  // after a loader read, then during a search with the next CU loading
  task automatic test_core_reset();
    int big;
    int other;
    check_content = 1;
    load_case(test_case.len() > 0 ? test_case : "shapes");
    apply_configuration();
    big = pick_cu(32, 32);
    other = pick_cu(16, 32);
    if (big < 0 || other < 0) begin
      fail($sformatf("case %s needs a 32x32 and a 16x32 CU", case_name));
      return;
    end
    // The sample beats left of the interrupted CU are offered first after
    // an even phase and must be dropped. After an odd phase the next header
    // is on the port at release.
    for (int phase = 0; phase < 4; phase++) begin
      int seq;
      void'(queue_cu(big, take_seq()));
      wait_mid_load(40 + 8 * phase, 8, phase);
      core_reset_pulse($sformatf("in a load with the loader alone, %0d cycles after a loader read", phase), phase % 2);
      seq = take_seq();
      void'(queue_window(phase % 2 == 0 ? other : big, seq));
      void'(queue_cu(phase % 2 == 0 ? other : big, seq));
      queue_expect(phase % 2 == 0 ? other : big, seq);
      wait_results();
    end

    // during the search of one CU with the next loading
    void'(queue_search(big));
    wait_ref(ref_items_queued);
    wait_level(0);
    void'(queue_cu(other, take_seq()));
    wait_mid_load(24, 8, 1);
    core_reset_pulse("during a search, with the next CU loading", 0);
    void'(queue_search(big));
    void'(queue_search(other));
    wait_results();
  endtask

  // Register reset alone in a load: with the loader alone, then during a
  // search. The loader must go on, and a read in the first cycle after
  // release must return the default.
  task automatic test_reg_reset();
    int big;
    int other;
    check_content = 1;
    load_case(test_case.len() > 0 ? test_case : "shapes");
    require_defaults();
    apply_configuration();
    big = pick_cu(32, 32);
    other = pick_cu(32, 16);
    if (big < 0 || other < 0) begin
      fail($sformatf("case %s needs a 32x32 and a 32x16 CU", case_name));
      return;
    end
    for (int phase = 0; phase < 2; phase++) begin
      int seq;
      seq = take_seq();
      void'(queue_cu(big, seq));
      queue_expect(big, seq);
      wait_mid_load(40 + 8 * phase, 8, phase);
      reg_reset_pulse($sformatf("in a load with the loader alone, %0d cycles after a loader read", phase));
      reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
      void'(queue_window(big, seq));
      wait_results_within(30000, "register reset in a load");
    end

    begin
      int seq;
      void'(queue_search(big));
      wait_ref(ref_items_queued);
      wait_level(0);
      seq = take_seq();
      void'(queue_cu(other, seq));
      queue_expect(other, seq);
      wait_mid_load(24, 8, 1);
      reg_reset_pulse("during a search, with the next CU loading");
      reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
      void'(queue_window(other, seq));
      wait_results_within(40000, "register reset during a search");
    end
  endtask

  // Hold each CU back until the CU before it is in a chosen level of its
  // search, then offer every beat at once
  task automatic overlapped_loads(input int count, input int levels [4]);
    logic [31:0] state;
    int window_before;
    state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1);
    void'(queue_search(0));
    window_before = ref_items_queued;
    for (int cu = 1; cu < count; cu++) begin
      int seq;
      int level;
      level = levels[(cu - 1) % 4];
      seq = take_seq();
      wait_cu(cu_items_queued);
      wait_ref(window_before);
      void'(queue_window(cu % case_cus, seq));
      window_before = ref_items_queued;
      queue_expect(cu % case_cus, seq);
      wait_level(level);
      state = xorshift(state);
      wait_cycles(int'(state % 32'd64));
      $display("[%0.3f ns] CU %0d offered in the %s level of the search before it", $realtime, cu % case_cus,
               level_label(level));
      void'(queue_cu(cu % case_cus, seq));
    end
    wait_results();
  endtask

  task automatic test_collide();
    check_fifo = 1;
    load_case(test_case.len() > 0 ? test_case : "workload");
    apply_configuration();
    overlapped_loads(2 * case_cus, '{0, 2, 0, 1});
    $display("[%0.3f ns] collide: %0d cycles in which a SAD read met segments not yet written, %0d cycles of cu_ready low in mid-CU (%0d of them during a search), %0d loader writes and %0d reads, at most %0d FIFO entries held, at least %0d entries to spare with cu_ready high",
             $realtime, collide_cycles, backpressure_cycles, backpressure_in_search, loader_writes, loader_reads,
             most_pending, least_room);
    if (collide_cycles < COLLIDE_FLOOR)
      fail($sformatf("collide: %0d cycles in which the loader waited on a SAD read, fewer than %0d", collide_cycles,
                     COLLIDE_FLOOR));
    if (backpressure_in_search < BACKPRESSURE_FLOOR)
      fail($sformatf("collide: cu_ready low in mid-CU during a search in %0d cycles, fewer than %0d",
                     backpressure_in_search, BACKPRESSURE_FLOOR));
  endtask

  task automatic test_accesses();
    longint loader_total;
    check_accesses = 1;
    load_case(test_case.len() > 0 ? test_case : "shapes");
    apply_configuration();
    overlapped_loads(case_cus + 1, '{0, 1, 2, 0});
    wait_cycles(50);
    loader_total = 0;
    for (int record = 0; record < records; record++) begin
      if (rec_done_words[record] != words_of(record))
        fail($sformatf("accesses: %s ended with %0d of %0d words complete", record_name(record),
                       rec_done_words[record], words_of(record)));
      loader_total += WORD_ACCESSES * words_of(record);
    end
    $display("[%0.3f ns] accesses: %0d CU buffer enable cycles, %0d loader accesses and %0d SAD reads (%0d quarter, %0d half, %0d full)",
             $realtime, enable_cycles, loader_total, sad_reads, level_reads[2], level_reads[1], level_reads[0]);
    if (enable_cycles != loader_total + sad_reads)
      fail($sformatf("accesses: %0d enable cycles, not the %0d loader accesses and %0d SAD reads", enable_cycles,
                     loader_total, sad_reads));
  endtask

  // Run summary
  task automatic finish_run();
    if (error_count == 0 && (expect_queue.size() != 0 || result_half != 0))
      fail($sformatf("%0d results never arrived", expect_queue.size()));
    $display("[%0.3f ns] %0d results checked, %0d register transfers, %0d cycles, %0d CU buffer enable cycles",
             $realtime, results_done, reg_transfers, cycle, enable_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  typedef enum {RUN_NONE, RUN_PYRAMID, RUN_MID_HEADER, RUN_CORE_RESET, RUN_REG_RESET, RUN_COLLIDE,
                RUN_ACCESSES} run_t;
  run_t run = RUN_NONE;

  // let any stray beat or access show before the summary
  task automatic end_run();
    wait_cycles(200);
    check_last("at the end of the run");
    finish_run();
  endtask

  // the last CU of a run has no header after it
  task automatic check_last(input string moment);
    if (check_content && loading >= 0 && !rec_lost[loading] && rec_beats[loading] == samples_of(loading))
      check_record(loading, moment);
  endtask

  // Power-up reset of both domains, then the selected run
  initial begin
    for (int seq = 0; seq < 16; seq++)
      window_done_edge[seq] = -1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    $display("[%0.3f ns] run %s, seed %0d, clk period %0.3f ns, cases in %s", $realtime, test_name, seed, period_ns,
             cases_dir);
    fork
      begin
        repeat (12) @(posedge clk);
        #(clk_reset_delay);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(REG_RESET_DELAY);
        reg_rst_n = 1'b1;
      end
    join
    if (ame_loader_pkg::probes != 1) begin
      fail($sformatf("%0d memory models with u_cu_buffer in their path, expected one", ame_loader_pkg::probes));
      finish_run();
    end
    case (test_name)
      "pyramid": run = RUN_PYRAMID;
      "mid_header": run = RUN_MID_HEADER;
      "core_reset": run = RUN_CORE_RESET;
      "reg_reset": run = RUN_REG_RESET;
      "collide": run = RUN_COLLIDE;
      "accesses": run = RUN_ACCESSES;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
      end
    endcase
  end

  // Give each run a process of its own, which keeps the generated functions small
  initial begin
    wait (run == RUN_PYRAMID);
    test_pyramid();
    end_run();
  end

  initial begin
    wait (run == RUN_MID_HEADER);
    test_mid_header();
    end_run();
  end

  initial begin
    wait (run == RUN_CORE_RESET);
    test_core_reset();
    end_run();
  end

  initial begin
    wait (run == RUN_REG_RESET);
    test_reg_reset();
    end_run();
  end

  initial begin
    wait (run == RUN_COLLIDE);
    test_collide();
    end_run();
  end

  initial begin
    wait (run == RUN_ACCESSES);
    test_accesses();
    end_run();
  end

endmodule
