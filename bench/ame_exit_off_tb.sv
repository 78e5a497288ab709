// Awka-AME early exit off testbench

module ame_exit_off_tb;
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
  localparam int WATCHDOG_CYCLES = 300000;
  localparam longint RUN_CYCLES = 3000000;
  localparam int RESET_CYCLES = 6;
  localparam int SWEEP_TRIALS = 20;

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

  // Derive the clock timing from the period. Inputs change a quarter period
  // after the edge and resets a third, as in the released testbench.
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

  // Case storage. meta.hex holds the configuration writes and the CU count,
  // then ten words a CU: beats, completed full-level candidates and their
  // subblocks, costed candidates of each level, skipped candidates of each
  // level, and a mask of the levels whose round 0 was replaced.
  localparam int CUS = 24;
  localparam int META_CU = 10;
  localparam int CONFIG_WRITES = 64;

  logic [127:0] ref_mem [CUS * WINDOW_BEATS];
  logic [127:0] cu_mem [CUS * MAX_CU_BEATS];
  logic [63:0] res_mem [2 * CUS];
  logic [31:0] meta_mem [2 + META_CU * CUS];
  logic [39:0] config_mem [CONFIG_WRITES];
  int cu_start [CUS];
  int case_cus = 0;
  int case_writes = 0;
  string case_name = "";
  string cases_dir = "bench/cases/";

  string test_name = "";
  string test_case = "";
  int seed = 1;
  int first_cu = 0;
  int cu_limit = 0;

  function automatic int meta(input int cu, input int field);
    return int'(meta_mem[2 + META_CU * cu + field]);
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

  function automatic string shape_name(input int cu);
    return $sformatf("%0dx%0d", cu_width(cu), cu_height(cu));
  endfunction

  function automatic int case_seq(input int cu);
    logic [127:0] header;
    header = cu_header(cu);
    return int'(header[126:123]);
  endfunction

  function automatic int skipped(input int cu);
    return meta(cu, 6) + meta(cu, 7) + meta(cu, 8);
  endfunction

  function automatic int level_subblocks(input int cu, input int level);
    return ((cu_width(cu) >> (2 - level)) / 4) * ((cu_height(cu) >> (2 - level)) / 4);
  endfunction

  // Cycles that the window and the fetches of the costed candidates take
  // with no stall: one beat a cycle, then 9 cycles a subblock at the coarse
  // levels and 5 at full resolution
  function automatic longint fetch_cycles(input int cu, input bit only_skipped);
    longint cycles;
    cycles = only_skipped ? 0 : WINDOW_BEATS;
    for (int level = 0; level < 3; level++)
      cycles += longint'(meta(cu, only_skipped ? 6 + level : 3 + level)) * level_subblocks(cu, level) *
                (level == 2 ? 5 : 9);
    return cycles;
  endfunction

  // Candidates of a level by the round table, for a CU with no skip
  function automatic int round_candidates(input logic [31:0] search, input int cu, input int level);
    int side;
    if (level == 0) begin
      side = 2 * int'(search[2:0]) + 1;
      return side * side + (search[12] && level_subblocks(cu, 0) > 1 ? 8 : 0);
    end
    if (level == 1) begin
      side = 2 * int'(search[6:4]) + 1;
      return 1 + side * side + (search[13] ? 8 : 0);
    end
    return 2 + 8 * (int'(search[9:8]) + 1);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Name of the folder that holds the case's windows and CUs, from the first
  // line of stimulus.txt that is not a comment
  function automatic string stimulus_of(input string dir);
    int fd;
    string line;
    string name;
    name = "";
    fd = $fopen({dir, "stimulus.txt"}, "r");
    if (fd == 0)
      return "";
    while (name.len() == 0 && $fgets(line, fd) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" ||
                                line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && !(line.len() >= 2 && line.substr(0, 1) == "//"))
        name = line;
    end
    $fclose(fd);
    return name;
  endfunction

  // SEARCH and RATE as the case's configuration leaves them
  logic [31:0] case_search = SEARCH_DEFAULT;
  logic [31:0] case_rate [16];

  // Read the case and check that its files agree with each other
  task automatic load_case(input string name);
    string dir;
    string stimulus;
    int offset;
    dir = {cases_dir, name, "/"};
    stimulus = {cases_dir, stimulus_of(dir), "/"};
    if (!file_exists({dir, "meta.hex"}) || !file_exists({stimulus, "ref.hex"}) || !file_exists({stimulus, "cu.hex"}) ||
        !file_exists({dir, "res.hex"}) || !file_exists({dir, "config.hex"})) begin
      fail($sformatf("case %s is missing or incomplete under %s", name, cases_dir));
      finish_run();
    end
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_mem);
    case_writes = int'(meta_mem[0]);
    case_cus = int'(meta_mem[1]);
    if (case_cus < 1 || case_cus > CUS || case_writes >= CONFIG_WRITES) begin
      fail($sformatf("case %s: %0d CUs and %0d writes, the bench holds 1 to %0d and %0d", name, case_cus,
                     case_writes, CUS, CONFIG_WRITES - 1));
      finish_run();
    end
    case_name = name;

    offset = 0;
    for (int cu = 0; cu < case_cus; cu++) begin
      cu_start[cu] = offset;
      offset += meta(cu, 0);
      if (offset > CUS * MAX_CU_BEATS - 1) begin
        fail($sformatf("case %s: CU beats overflow the bench's store", name));
        finish_run();
      end
    end

    // Mark the last entry that each file must fill and the one after it, so
    // that a file with a line too few or too many shows
    ref_mem[case_cus * WINDOW_BEATS - 1] = '1;
    if (case_cus < CUS)
      ref_mem[case_cus * WINDOW_BEATS] = '1;
    cu_mem[offset - 1] = '1;
    cu_mem[offset] = '1;
    res_mem[2 * case_cus - 1] = '1;
    if (case_cus < CUS)
      res_mem[2 * case_cus] = '1;
    config_mem[case_writes > 0 ? case_writes - 1 : 0] = '1;
    config_mem[case_writes] = '1;
    $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({stimulus, "ref.hex"}, ref_mem);
    $readmemh({stimulus, "cu.hex"}, cu_mem);
    $readmemh({dir, "res.hex"}, res_mem);
    if (meta_mem[1 + META_CU * case_cus] === '1 || (case_cus < CUS && meta_mem[2 + META_CU * case_cus] !== '1))
      fail($sformatf("case %s: meta.hex does not hold %0d CUs", name, case_cus));
    if (ref_mem[case_cus * WINDOW_BEATS - 1] === '1 || (case_cus < CUS && ref_mem[case_cus * WINDOW_BEATS] !== '1))
      fail($sformatf("case %s: ref.hex does not hold %0d windows", name, case_cus));
    if (cu_mem[offset - 1] === '1 || cu_mem[offset] !== '1)
      fail($sformatf("case %s: cu.hex does not hold %0d beats", name, offset));
    if (res_mem[2 * case_cus - 1] === '1 || (case_cus < CUS && res_mem[2 * case_cus] !== '1))
      fail($sformatf("case %s: res.hex does not hold %0d beats", name, 2 * case_cus));
    if ((case_writes > 0 && config_mem[case_writes - 1] === '1) || config_mem[case_writes] !== '1)
      fail($sformatf("case %s: config.hex does not hold %0d writes", name, case_writes));

    for (int cu = 0; cu < case_cus; cu++) begin
      logic [127:0] header;
      logic [127:0] first_beat;
      int samples;
      header = cu_header(cu);
      first_beat = ref_mem[cu * WINDOW_BEATS];
      samples = cu_width(cu) * cu_height(cu) / 8;
      if (header[127] !== 1'b1 || meta(cu, 0) != samples + 1)
        fail($sformatf("case %s: CU %0d header or beat count is wrong", name, cu));
      else if (first_beat[15] !== 1'b1 || int'(first_beat[14:11]) != case_seq(cu))
        fail($sformatf("case %s: window %0d does not carry the CU's sequence number", name, cu));
      else if (res_mem[2 * cu][63] !== 1'b0 || res_mem[2 * cu + 1][63] !== 1'b1 ||
               int'(res_mem[2 * cu][62:59]) != case_seq(cu) || int'(res_mem[2 * cu + 1][62:59]) != case_seq(cu))
        fail($sformatf("case %s: result beats of CU %0d have the wrong kind or cu_seq", name, cu));
      else if (meta(cu, 2) != meta(cu, 1) * level_subblocks(cu, 2))
        fail($sformatf("case %s: CU %0d has %0d full-level subblocks for %0d candidates", name, cu, meta(cu, 2),
                       meta(cu, 1)));
    end

    case_search = SEARCH_DEFAULT;
    for (int k = 0; k < 16; k++)
      case_rate[k] = register_default(ADDR_RATE0 + 8'(k));
    for (int i = 0; i < case_writes; i++) begin
      logic [39:0] write;
      write = config_mem[i];
      if (write[39:32] == ADDR_SEARCH)
        case_search = write[31:0] & SEARCH_FIELDS;
      else if (write[39:32] >= ADDR_RATE0 && write[39:32] < ADDR_RATE0 + 8'd16)
        case_rate[write[39:32] - ADDR_RATE0] = write[31:0] & RATE_FIELDS;
      else
        fail($sformatf("case %s: configuration write to %s", name, register_name(write[39:32])));
    end

    // A CU without a skip must cost every candidate of the round table,
    // since the fixed time rests on it
    for (int cu = 0; cu < case_cus; cu++)
      if (skipped(cu) == 0)
        for (int level = 0; level < 3; level++)
          if (meta(cu, 3 + level) != round_candidates(case_search, cu, level))
            fail($sformatf("case %s: CU %0d costs %0d candidates at level %0d, the round table gives %0d", name, cu,
                           meta(cu, 3 + level), level, round_candidates(case_search, cu, level)));
    $display("[%0.3f ns] loaded case %s: %0d CUs, SEARCH %h", $realtime, name, case_cus, case_search);
  endtask

  // Stream engine
  typedef enum {SINK_READY, SINK_RANDOM} sink_t;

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
  bit ref_fire = 0;
  bit cu_fire = 0;
  longint ref_gaps = 0;
  longint cu_gaps = 0;
  longint res_stalls = 0;
  bit res_judged = 0;

  longint cycle = 0;
  longint last_activity = 0;
  longint reset_cycle = 0;

  sink_t sink_mode = SINK_READY;
  int ref_gap_percent = 0;
  int cu_gap_percent = 0;
  int res_stall_percent = 0;
  int ref_gap_left = 0;
  int cu_gap_left = 0;
  int res_stall_left = 0;
  bit noise = 0;
  logic [31:0] ref_random = 32'h1234_5678;
  logic [31:0] cu_random = 32'h9ABC_DEF1;
  logic [31:0] res_random = 32'h0F1E_2D3C;
  logic [31:0] noise_random = 32'h5A5A_1234;
  logic [31:0] reg_random = 32'h7777_1357;

  function automatic int random_below(ref logic [31:0] state, input int limit);
    state = xorshift(state);
    return int'(state % 32'(limit));
  endfunction

  function automatic logic [127:0] random_wide();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      noise_random = xorshift(noise_random);
      value[32 * i +: 32] = noise_random;
    end
    return value;
  endfunction

  function automatic logic [127:0] ref_beat(input item_t item, input int index);
    logic [127:0] beat;
    int position;
    position = item.first + index;
    beat = ref_mem[item.cu * WINDOW_BEATS + position];
    if (noise)
      beat ^= random_wide() & ref_spare_bits(position == 0);
    return beat;
  endfunction

  function automatic logic [127:0] cu_beat(input item_t item, input int index);
    logic [127:0] beat;
    int position;
    position = item.first + index;
    beat = cu_mem[cu_start[item.cu] + position];
    if (noise)
      beat ^= random_wide() & cu_spare_bits(position == 0);
    return beat;
  endfunction

  // Decide whether a source leaves a gap this cycle, with an occasional long one
  function automatic bit source_gap(ref logic [31:0] state, ref int left, input int percent);
    if (percent == 0)
      return 0;
    if (left > 0) begin
      left--;
      return 1;
    end
    if (random_below(state, 1000) < 2) begin
      left = 20 + random_below(state, 150);
      return 1;
    end
    return random_below(state, 100) < percent;
  endfunction

  // Scoreboard. Each queued search names the rule that its time from the
  // first window beat to the cost beat is held to.
  localparam int TIME_NONE = 0;
  localparam int TIME_FIXED = 1;
  localparam int TIME_EXACT = 2;
  localparam int TIME_EITHER = 3;

  typedef struct {
    int cu;
    int rule;
    string key;
    longint expected;
    longint other;
  } search_t;

  search_t expect_queue [$];
  int results_done = 0;
  int result_half = 0;
  int results_since_reset = 0;
  longint header_cycles [$];
  longint window_cycles [$];
  longint bench_cu_cycles = 0;
  longint expected_candidates = 0;
  longint expected_subblocks = 0;

  // measured times of the searches, in the order of their cost beats
  int done_cu [$];
  longint done_span [$];
  longint done_header [$];

  // fixed times by configuration and shape, and the CUs with a skip
  longint fixed_time [string];
  int fixed_count [string];
  int fixed_first [string];
  string skip_group [$];
  longint skip_span [$];
  int skip_cu [$];
  int time_misses = 0;

  function automatic string group_name(input string key, input int cu);
    return {key, " ", shape_name(cu)};
  endfunction

  task automatic time_miss(input string message);
    time_misses++;
    $display("[%0.3f ns] TIME MISS: %s", $realtime, message);
  endtask

  task automatic judge_time(input search_t entry, input longint span);
    string group;
    group = group_name(entry.key, entry.cu);
    if (entry.rule == TIME_FIXED && span < fetch_cycles(entry.cu, 0))
      time_miss($sformatf("%s CU %0d took %0d cycles, fewer than the %0d that its window and whole candidates need",
                          group, entry.cu, span, fetch_cycles(entry.cu, 0)));
    case (entry.rule)
      TIME_FIXED: begin
        if (skipped(entry.cu) > 0) begin
          skip_group.push_back(group);
          skip_span.push_back(span);
          skip_cu.push_back(entry.cu);
        end else if (!fixed_time.exists(group)) begin
          fixed_time[group] = span;
          fixed_count[group] = 1;
          fixed_first[group] = entry.cu;
        end else begin
          fixed_count[group]++;
          if (span != fixed_time[group])
            time_miss($sformatf("%s CU %0d took %0d cycles from its first window beat to its cost beat, CU %0d took %0d",
                                group, entry.cu, span, fixed_first[group], fixed_time[group]));
        end
      end
      TIME_EXACT:
        if (span != entry.expected)
          time_miss($sformatf("%s CU %0d took %0d cycles, expected exactly %0d", group, entry.cu, span, entry.expected));
      TIME_EITHER:
        if (span != entry.expected && span != entry.other)
          time_miss($sformatf("%s CU %0d took %0d cycles, expected %0d or %0d", group, entry.cu, span, entry.expected,
                              entry.other));
      default: ;
    endcase
  endtask

  task automatic take_result(input logic [63:0] beat);
    search_t entry;
    logic [63:0] want;
    longint header_span;
    longint window_span;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat %h (%s)", beat, describe_result(beat)));
      return;
    end
    entry = expect_queue[0];
    want = res_mem[2 * entry.cu + result_half];
    if (beat !== want) begin
      $display("  case %s CU %0d, %s beat", case_name, entry.cu, result_half ? "cost" : "vectors");
      $display("  expected %h  %s", want, describe_result(want));
      $display("  received %h  %s", beat, describe_result(beat));
      fail($sformatf("result mismatch for case %s CU %0d", case_name, entry.cu));
    end
    if (result_half == 0) begin
      result_half = 1;
      return;
    end
    result_half = 0;
    void'(expect_queue.pop_front());
    results_done++;
    results_since_reset++;
    expected_candidates += meta(entry.cu, 1);
    expected_subblocks += meta(entry.cu, 2);
    header_span = header_cycles.size() > 0 ? cycle - header_cycles.pop_front() : -1;
    window_span = window_cycles.size() > 0 ? cycle - window_cycles.pop_front() : -1;
    if (header_span < 0 || window_span < 0)
      fail($sformatf("%s CU %0d: cost beat without a header or a first window beat", case_name, entry.cu));
    bench_cu_cycles += header_span;
    done_cu.push_back(entry.cu);
    done_span.push_back(window_span);
    done_header.push_back(header_span);
    $display("[%0.3f ns] %s CU %0d %s matches the model: cost %0d, %0d cycles from the first window beat, %0d from the header",
             $realtime, case_name, entry.cu, shape_name(entry.cu), beat[19:0], window_span, header_span);
    judge_time(entry, window_span);
  endtask

  // Sample on the edge, then drive a quarter period later
  always @(posedge clk) begin
    cycle++;
    ref_fire = ref_valid && ref_ready;
    cu_fire = cu_valid && cu_ready;
    if (ref_fire) begin
      last_activity = cycle;
      if (ref_item.first + ref_sent == 0)
        window_cycles.push_back(cycle);
      ref_sent++;
      if (ref_sent == ref_item.count) begin
        ref_busy = 0;
        ref_items_done++;
      end
    end
    if (cu_fire) begin
      last_activity = cycle;
      if (cu_item.first + cu_sent == 0)
        header_cycles.push_back(cycle);
      cu_sent++;
      if (cu_sent == cu_item.count)
        cu_busy = 0;
    end
    if (ref_busy && !ref_valid)
      ref_gaps++;
    if (cu_busy && !cu_valid)
      cu_gaps++;
    if (core_reset_seen && res_valid && !res_ready)
      res_stalls++;
    if (core_reset_seen && res_valid && res_ready) begin
      last_activity = cycle;
      res_judged = 0;
      take_result(res_data);
    end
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
      if (ref_busy && !source_gap(ref_random, ref_gap_left, ref_gap_percent)) begin
        ref_valid = 1'b1;
        ref_data = ref_beat(ref_item, ref_sent);
      end else begin
        ref_valid = 1'b0;
        if (noise)
          ref_data = random_wide();
      end
    end

    if (!(cu_valid && !cu_fire)) begin
      if (!cu_busy && cu_queue.size() > 0) begin
        cu_item = cu_queue.pop_front();
        cu_busy = 1;
        cu_sent = 0;
      end
      if (cu_busy && !source_gap(cu_random, cu_gap_left, cu_gap_percent)) begin
        cu_valid = 1'b1;
        cu_data = cu_beat(cu_item, cu_sent);
      end else begin
        cu_valid = 1'b0;
        if (noise)
          cu_data = random_wide();
      end
    end

    // In random mode every other result beat, on average, waits up to 1500 cycles
    if (!core_reset_seen) begin
      res_ready = 1'b0;
    end else if (sink_mode == SINK_READY) begin
      res_ready = 1'b1;
    end else begin
      if (res_valid && !res_judged) begin
        res_judged = 1;
        if (random_below(res_random, 2) == 0)
          res_stall_left = 1 + random_below(res_random, 1500);
      end
      res_ready = !source_gap(res_random, res_stall_left, res_stall_percent);
    end
  end

  function automatic item_t make_item(input int cu, input int first, input int count);
    item_t item;
    item.slot = 0;
    item.cu = cu;
    item.seq = case_seq(cu);
    item.first = first;
    item.count = count;
    item.timed = 1'b0;
    return item;
  endfunction

  // Queue a CU with its window and its result. Returns the window's ticket.
  function automatic int queue_search(input int cu, input int rule = TIME_NONE, input string key = "",
                                      input longint expected = 0, input longint other = 0);
    search_t entry;
    ref_queue.push_back(make_item(cu, 0, WINDOW_BEATS));
    ref_items_queued++;
    cu_queue.push_back(make_item(cu, 0, meta(cu, 0)));
    entry.cu = cu;
    entry.rule = rule;
    entry.key = key;
    entry.expected = expected;
    entry.other = other;
    expect_queue.push_back(entry);
    return ref_items_queued;
  endfunction

  // Queue the tail of a window, which the loader must drop
  function automatic void queue_window_tail(input int cu, input int first, input int count);
    ref_queue.push_back(make_item(cu, first, count));
    ref_items_queued++;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results();
    while (expect_queue.size() > 0 || result_half != 0)
      @(posedge clk);
  endtask

  task automatic wait_ref(input int ticket);
    while (ref_items_done < ticket)
      @(posedge clk);
  endtask

  // wait until the window of a ticket has moved a number of beats
  task automatic wait_window_beats(input int ticket, input int beats);
    while (!(ref_items_done >= ticket || (ref_items_done == ticket - 1 && ref_busy && ref_sent >= beats)))
      @(posedge clk);
  endtask

  // Drop all traffic state when the core enters reset
  task automatic flush_core();
    ref_queue.delete();
    cu_queue.delete();
    ref_busy = 0;
    cu_busy = 0;
    ref_valid = 1'b0;
    cu_valid = 1'b0;
    ref_items_queued = ref_items_done;
    expect_queue.delete();
    result_half = 0;
    header_cycles.delete();
    window_cycles.delete();
    results_since_reset = 0;
    bench_cu_cycles = 0;
    expected_candidates = 0;
    expected_subblocks = 0;
    reset_cycle = cycle;
  endtask

  // Register port, driven by one process. A command queued before the
  // acknowledge of the one ahead keeps reg_req high.
  logic [31:0] shadow_search = SEARCH_DEFAULT;
  logic [31:0] shadow_rate [16];
  reg_command_t reg_commands [$];
  int reg_issued = 0;
  int reg_completed = 0;
  int reg_transfers = 0;
  int ack_reset_edges = 0;
  logic [31:0] reg_result = '0;

  task automatic shadow_defaults();
    shadow_search = SEARCH_DEFAULT;
    for (int k = 0; k < 16; k++)
      shadow_rate[k] = register_default(ADDR_RATE0 + 8'(k));
  endtask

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
        fail($sformatf("no reg_ack for %s %s", command.write ? "a write to" : "a read of",
                       register_name(command.address)));
        finish_run();
      end
      reg_result = reg_rdata;
      ack_reset_edges = reg_reset_edges;
      reg_transfers++;
      last_activity = cycle;
      if (command.write && command.address == ADDR_SEARCH)
        shadow_search = command.data & SEARCH_FIELDS;
      if (command.write && command.address >= ADDR_RATE0 && command.address < ADDR_RATE0 + 8'd16)
        shadow_rate[command.address - ADDR_RATE0] = command.data & RATE_FIELDS;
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

  // Read SEARCH in all 32 bits and every RATE against the shadow
  task automatic check_registers(input string context_text);
    reg_expect(ADDR_SEARCH, shadow_search, '1, context_text);
    for (int k = 0; k < 16; k++)
      reg_expect(ADDR_RATE0 + 8'(k), shadow_rate[k], '1, context_text);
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

  // Write SEARCH and the case's rates, then commit them
  int commits = 0;

  task automatic write_configuration(input logic [31:0] search);
    reg_write(ADDR_SEARCH, search);
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_RATE0 + 8'(k), case_rate[k]);
  endtask

  task automatic commit(input string context_text);
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
    wait_configured(context_text);
    $display("[%0.3f ns] SEARCH %h committed (commit %0d since the register reset), %s", $realtime, shadow_search,
             commits, context_text);
  endtask

  // wait for STATUS bit 0 to fall and return the reference beats moved by then
  task automatic wait_commit_done(input string context_text);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls > 20000) begin
        fail($sformatf("%s: the commit never completed (STATUS %h)", context_text, status));
        finish_run();
      end
    end while (status[STATUS_COMMIT]);
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string context_text);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS %h)", context_text, bit_index, status[bit_index], status));
  endtask

  // Counters, once the block is idle and the status crossing has caught up
  logic [31:0] counter_values [5];

  task automatic read_counters();
    wait_cycles(40);
    repeat (6) @(posedge reg_clk);
    for (int i = 0; i < 5; i++)
      reg_read(ADDR_CU_COUNT + 8'(i), counter_values[i]);
  endtask

  task automatic check_counters();
    longint elapsed;
    read_counters();
    elapsed = cycle - reset_cycle;
    $display("[%0.3f ns] counters: CU_COUNT %0d CU_CYCLES %0d CAND_COUNT %0d CAND_CYCLES %0d CAND_SUBBLOCKS %0d",
             $realtime, counter_values[0], counter_values[1], counter_values[2], counter_values[3], counter_values[4]);
    if (counter_values[0] != 32'(results_since_reset))
      fail($sformatf("CU_COUNT is %0d, %0d cost beats moved", counter_values[0], results_since_reset));
    if (longint'(counter_values[1]) < bench_cu_cycles - results_since_reset ||
        longint'(counter_values[1]) > bench_cu_cycles + results_since_reset)
      fail($sformatf("CU_CYCLES is %0d, the bench counted %0d from header to cost beat", counter_values[1],
                     bench_cu_cycles));
    if (counter_values[2] != 32'(expected_candidates))
      fail($sformatf("CAND_COUNT is %0d, the model completes %0d full-level candidates", counter_values[2],
                     expected_candidates));
    if (longint'(counter_values[3]) < 5 * longint'(counter_values[4]) || longint'(counter_values[3]) > elapsed)
      fail($sformatf("CAND_CYCLES %0d is below 5 a subblock or above the %0d cycles since reset", counter_values[3],
                     elapsed));
    if (counter_values[4] != 32'(expected_subblocks))
      fail($sformatf("CAND_SUBBLOCKS is %0d, the model's candidates have %0d", counter_values[4], expected_subblocks));
  endtask

  task automatic expect_counters_clear(input string context_text);
    wait_cycles(60);
    for (int i = 0; i < 5; i++)
      reg_expect(ADDR_CU_COUNT + 8'(i), 32'h0, '1, context_text);
  endtask

  // Resets, asserted and released a third of a cycle after an edge
  task automatic core_reset_pulse(input string context_text);
    $display("[%0.3f ns] core reset: %s", $realtime, context_text);
    @(posedge clk);
    #(clk_reset_delay);
    rst_n = 1'b0;
    do @(posedge clk); while (!core_in_reset);
    flush_core();
    wait_cycles(RESET_CYCLES);
    #(clk_reset_delay);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input string context_text);
    $display("[%0.3f ns] register reset: %s", $realtime, context_text);
    @(posedge reg_clk);
    #(REG_RESET_DELAY);
    reg_rst_n = 1'b0;
    do @(posedge reg_clk); while (!reg_in_reset);
    shadow_defaults();
    commits = 0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_RESET_DELAY);
    reg_rst_n = 1'b1;
  endtask

  // The time of the last search whose cost beat moved
  function automatic longint last_span();
    return done_span.size() > 0 ? done_span[$] : -1;
  endfunction

  function automatic longint fixed_of(input string key, input int cu);
    string group;
    group = group_name(key, cu);
    return fixed_time.exists(group) ? fixed_time[group] : -1;
  endfunction

  // Hold every CU with a skip to the fixed time of its group, then print the
  // groups and fail on any time miss
  task automatic settle_times(input int shapes_needed);
    string group;
    int shapes;
    foreach (skip_cu[i]) begin
      if (!fixed_time.exists(skip_group[i])) begin
        time_miss($sformatf("%s CU %0d has a skip, and no CU of its group without one was timed", skip_group[i],
                            skip_cu[i]));
      end else begin
        $display("  %-22s CU %2d with %0d skipped: %0d cycles, %0d fewer than without a skip (the skipped fetches take %0d)",
                 skip_group[i], skip_cu[i], skipped(skip_cu[i]), skip_span[i], fixed_time[skip_group[i]] - skip_span[i],
                 fetch_cycles(skip_cu[i], 1));
        if (skip_span[i] >= fixed_time[skip_group[i]])
          time_miss($sformatf("%s CU %0d with a skipped candidate took %0d cycles, not fewer than the %0d without one",
                              skip_group[i], skip_cu[i], skip_span[i], fixed_time[skip_group[i]]));
      end
    end
    skip_group.delete();
    skip_span.delete();
    skip_cu.delete();

    shapes = 0;
    if (fixed_time.first(group))
      do begin
        $display("TIME %-22s %6d cycles over %0d CUs, fetch %0d, rest %0d", group, fixed_time[group], fixed_count[group],
                 fetch_cycles(fixed_first[group], 0), fixed_time[group] - fetch_cycles(fixed_first[group], 0));
        if (fixed_count[group] >= 2)
          shapes++;
      end while (fixed_time.next(group));
    if (shapes < shapes_needed)
      time_miss($sformatf("%0d groups of shape and configuration had two or more CUs without a skip, %0d needed",
                          shapes, shapes_needed));
    if (time_misses > 0)
      fail($sformatf("%0d search times break the rule of the early exit off", time_misses));
  endtask

  // Run summary
  task automatic finish_run();
    if (error_count == 0 && (expect_queue.size() != 0 || result_half != 0))
      fail($sformatf("%0d results never arrived", expect_queue.size()));
    $display("[%0.3f ns] %0d results checked, %0d register transfers, %0d cycles", $realtime, results_done,
             reg_transfers, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  function automatic int last_cu();
    return cu_limit > 0 && first_cu + cu_limit < case_cus ? first_cu + cu_limit : case_cus;
  endfunction

  // Runs

  // Search every CU with the bit at 1 and then at 0, with no stall
  task automatic test_timed();
    string key_off;
    logic [31:0] previous [5];
    longint counts_off [5];
    longint counts_on [5];
    longint span_off [$];
    longint header_off [$];
    longint candidates;
    longint subblocks;
    int cus;

    load_case(test_case);
    if (!case_search[14])
      fail($sformatf("case %s does not set early_exit_off", case_name));
    key_off = $sformatf("SEARCH %h", case_search);
    write_configuration(case_search);
    commit("early exit off");
    check_registers("configuration with early_exit_off");

    $display("[%0.3f ns] pass 1: %s with early_exit_off at 1, no stall", $realtime, case_name);
    read_counters();
    previous = counter_values;
    done_cu.delete();
    done_span.delete();
    done_header.delete();
    for (int cu = first_cu; cu < last_cu(); cu++)
      void'(queue_search(cu, TIME_FIXED, key_off));
    wait_results();
    read_counters();
    for (int i = 0; i < 5; i++)
      counts_off[i] = longint'(counter_values[i] - previous[i]);
    span_off = done_span;
    header_off = done_header;
    cus = done_cu.size();

    $display("[%0.3f ns] pass 2: the same CUs with early_exit_off at 0", $realtime);
    write_configuration(case_search & ~SEARCH_EXIT_OFF);
    commit("early exit on");
    previous = counter_values;
    done_cu.delete();
    done_span.delete();
    done_header.delete();
    for (int cu = first_cu; cu < last_cu(); cu++)
      void'(queue_search(cu));
    wait_results();
    read_counters();
    for (int i = 0; i < 5; i++)
      counts_on[i] = longint'(counter_values[i] - previous[i]);

    // each CU at both values
    $display("   CU  shape  skipped  replaced   window to cost at 1 and 0   header to cost at 1 and 0   fetch   rest");
    for (int i = 0; i < cus; i++) begin
      int cu;
      cu = done_cu[i];
      $display("  %3d  %5s  %7d  %8d  %12d %12d  %12d %12d  %6d %6d", cu, shape_name(cu), skipped(cu), meta(cu, 9),
               span_off[i], done_span[i], header_off[i], done_header[i], fetch_cycles(cu, 0),
               span_off[i] - fetch_cycles(cu, 0));
      if (done_span[i] > span_off[i])
        fail($sformatf("%s CU %0d took %0d cycles from its first window beat with early_exit_off at 0, more than the %0d at 1",
                       case_name, cu, done_span[i], span_off[i]));
      if (done_header[i] > header_off[i])
        fail($sformatf("%s CU %0d took %0d cycles from its header with early_exit_off at 0, more than the %0d at 1",
                       case_name, cu, done_header[i], header_off[i]));
    end

    // counters over each pass
    candidates = 0;
    subblocks = 0;
    for (int cu = first_cu; cu < last_cu(); cu++) begin
      candidates += meta(cu, 1);
      subblocks += meta(cu, 2);
    end
    $display("[%0.3f ns] counter changes over the CUs with early_exit_off at 1 and at 0:", $realtime);
    for (int i = 0; i < 5; i++)
      $display("  %9d %9d  %s", counts_off[i], counts_on[i], register_name(ADDR_CU_COUNT + 8'(i)));
    if (counts_off[0] != cus || counts_on[0] != cus)
      fail($sformatf("CU_COUNT rose by %0d and %0d over %0d CUs", counts_off[0], counts_on[0], cus));
    if (counts_off[1] < counts_on[1])
      fail($sformatf("CU_CYCLES rose by %0d with early_exit_off at 1, less than the %0d at 0", counts_off[1],
                     counts_on[1]));
    if (counts_off[2] != candidates || counts_on[2] != candidates)
      fail($sformatf("CAND_COUNT rose by %0d and %0d, the model completes %0d", counts_off[2], counts_on[2], candidates));
    if (counts_off[3] != counts_on[3])
      fail($sformatf("CAND_CYCLES rose by %0d with early_exit_off at 1 and by %0d at 0", counts_off[3], counts_on[3]));
    if (counts_off[4] != subblocks || counts_on[4] != subblocks)
      fail($sformatf("CAND_SUBBLOCKS rose by %0d and %0d, the model's candidates have %0d", counts_off[4], counts_on[4],
                     subblocks));
    check_counters();
    settle_times(4);
  endtask

  // The streams with random gaps, long result stalls and noise in the spare bits
  bit reads_on = 0;
  bit reads_idle = 0;

  task automatic test_stalls();
    logic [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    state = xorshift(state);
    ref_random = xorshift(state ^ 32'h1111_1111);
    cu_random = xorshift(state ^ 32'h2222_2222);
    res_random = xorshift(state ^ 32'h3333_3333);
    noise_random = xorshift(state ^ 32'h4444_4444);
    ref_gap_percent = 5 + random_below(state, 35);
    cu_gap_percent = 5 + random_below(state, 35);
    res_stall_percent = 10 + random_below(state, 50);
    $display("[%0.3f ns] stalls: seed %0d, reference gaps %0d%%, CU gaps %0d%%, result stalls %0d%%", $realtime, seed,
             ref_gap_percent, cu_gap_percent, res_stall_percent);

    load_case(test_case);
    if (!case_search[14])
      fail($sformatf("case %s does not set early_exit_off", case_name));
    write_configuration(case_search);
    commit("early exit off");
    noise = 1;
    sink_mode = SINK_RANDOM;
    for (int cu = first_cu; cu < last_cu(); cu++)
      void'(queue_search(cu));

    // read registers at random times while the streams run
    reads_on = 1;
    reads_idle = 0;
    fork
      begin
        while (reads_on) begin
          int pick;
          repeat (1 + random_below(state, 40)) @(posedge reg_clk);
          pick = random_below(state, 3);
          if (pick == 0)
            reg_expect(ADDR_SEARCH, shadow_search, '1, "read of SEARCH during traffic");
          else if (pick == 1)
            expect_status(STATUS_CONFIGURED, 1, "read of STATUS during traffic");
          else begin
            int k;
            k = random_below(state, 16);
            reg_expect(ADDR_RATE0 + 8'(k), shadow_rate[k], '1, "read of a RATE during traffic");
          end
        end
        reads_idle = 1;
      end
    join_none
    wait_results();
    reads_on = 0;
    while (!reads_idle)
      @(posedge reg_clk);
    noise = 0;
    sink_mode = SINK_READY;
    ref_gap_percent = 0;
    cu_gap_percent = 0;
    $display("[%0.3f ns] gap cycles: %0d reference, %0d CU, %0d result", $realtime, ref_gaps, cu_gaps, res_stalls);
    if (ref_gaps == 0 || cu_gaps == 0 || res_stalls == 0)
      fail("a stream was never stalled");
    check_registers("after the stalls");
    check_counters();
  endtask

  // Find the CUs of one shape without a skip
  function automatic int pick_cu(input int width, input int height, input int which);
    int found;
    found = 0;
    for (int cu = 0; cu < case_cus; cu++)
      if (cu_width(cu) == width && cu_height(cu) == height && skipped(cu) == 0) begin
        if (found == which)
          return cu;
        found++;
      end
    return -1;
  endfunction

  // Core reset alone with early_exit_off at 1 in the committed copy and the snapshot
  task automatic test_core_reset();
    string key_off;
    int first;
    int second;
    int third;
    int ticket;
    longint first_on;
    logic [31:0] search_off;
    logic [31:0] search_on;

    load_case(test_case);
    search_off = case_search | SEARCH_EXIT_OFF;
    search_on = case_search & ~SEARCH_EXIT_OFF;
    key_off = $sformatf("SEARCH %h", search_off);
    first = pick_cu(16, 32, 0);
    second = pick_cu(16, 32, 1);
    third = pick_cu(16, 32, 2);
    if (third < 0) begin
      fail($sformatf("case %s has fewer than three 16x32 CUs without a skip", case_name));
      finish_run();
    end

    // times with the bit at 0 and at 1
    write_configuration(search_on);
    commit("early exit on");
    void'(queue_search(first));
    wait_results();
    first_on = last_span();
    write_configuration(search_off);
    commit("early exit off");
    void'(queue_search(first, TIME_FIXED, key_off));
    void'(queue_search(second, TIME_FIXED, key_off));
    wait_results();
    if (first_on >= fixed_of(key_off, first))
      fail($sformatf("CU %0d takes %0d cycles with early_exit_off at 0 and %0d at 1, so the bit cannot be seen", first,
                     first_on, fixed_of(key_off, first)));

    // Reset during a search after two commits. The streams restart in the
    // first cycle after release.
    ticket = queue_search(third);
    wait_ref(ticket);
    wait_cycles(300);
    expect_status(STATUS_RUNNING, 1, "search before the core reset");
    core_reset_pulse("during a search, early_exit_off 1 committed and in the snapshot, two commits");
    void'(queue_search(third, TIME_FIXED, key_off));
    check_registers("first read after a core reset");
    expect_counters_clear("after a core reset");
    wait_results();

    // Reset inside a window load after three commits, with the register
    // changed back to 0 and not committed. The core must ask for the
    // committed copy, not take the register or the defaults.
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
    wait_configured("third commit");
    reg_write(ADDR_SEARCH, search_on);
    ticket = queue_search(first);
    wait_window_beats(ticket, 700);
    core_reset_pulse("inside a window load, early_exit_off 1 committed, 0 in the register, three commits");
    queue_window_tail(first, 900, 200);
    void'(queue_search(first, TIME_FIXED, key_off));
    check_registers("first read after a core reset");
    expect_counters_clear("after a core reset");
    wait_results();

    // the register's 0 reaches the core with the next commit
    commit("early exit on after the core reset");
    void'(queue_search(first, TIME_EXACT, key_off, first_on));
    wait_results();
    check_counters();
    settle_times(1);
  endtask

  // Register reset alone with early_exit_off at 1 in the committed copy and the snapshot
  event reset_with_read;
  bit reset_with_read_done = 0;

  initial forever begin
    @(reset_with_read);
    @(posedge reg_clk);
    reg_reset_pulse("during a search, one commit, with a read of SEARCH");
    reset_with_read_done = 1;
  end

  task automatic test_reg_reset();
    string key_off;
    logic [31:0] search_off;
    logic [31:0] value;
    longint time_on [4];
    int resets_before;
    int ticket;
    string when;

    load_case(test_case);
    search_off = case_search | SEARCH_EXIT_OFF;
    key_off = $sformatf("SEARCH %h", search_off);
    if ((case_search & ~SEARCH_EXIT_OFF) != SEARCH_DEFAULT)
      fail($sformatf("case %s must differ from the defaults in early_exit_off alone", case_name));
    for (int k = 0; k < 16; k++)
      if (case_rate[k] != register_default(ADDR_RATE0 + 8'(k)))
        fail($sformatf("case %s must keep the default RATE%0d", case_name, k));
    if (case_cus < 4)
      fail($sformatf("case %s has %0d CUs, the run needs four", case_name, case_cus));

    // the defaults, committed once, and the time of each CU with them
    write_configuration(SEARCH_DEFAULT);
    commit("the defaults");
    for (int cu = 0; cu < 4; cu++) begin
      void'(queue_search(cu));
      wait_results();
      time_on[cu] = last_span();
    end
    write_configuration(search_off);
    commit("early exit off");
    void'(queue_search(0, TIME_FIXED, key_off));
    void'(queue_search(1, TIME_FIXED, key_off));
    wait_results();

    // Reset during a search after two commits. The CU in flight keeps the
    // snapshot and the next one is searched with the defaults.
    ticket = queue_search(2, TIME_FIXED, key_off);
    wait_ref(ticket);
    wait_cycles(100);
    expect_status(STATUS_RUNNING, 1, "search before the register reset");
    reg_reset_pulse("during a search, early_exit_off 1 committed and in the snapshot, two commits");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, '1, "first read after a register reset");
    check_registers("after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");
    void'(queue_search(0, TIME_EXACT, key_off, time_on[0]));
    wait_results();

    // Reset during a search after one commit, with a read of SEARCH posted
    // as the reset starts, which is taken before it, and three cycles later,
    // which must wait for the release
    for (int delay = 0; delay <= 3; delay += 3) begin
      reg_write(ADDR_SEARCH, search_off);
      commit("early exit off");
      ticket = queue_search(delay == 0 ? 3 : 0, TIME_FIXED, key_off);
      wait_ref(ticket);
      wait_cycles(100);
      resets_before = reg_reset_edges;
      reset_with_read_done = 0;
      -> reset_with_read;
      repeat (delay) @(posedge reg_clk);
      reg_read(ADDR_SEARCH, value);
      wait (reset_with_read_done);
      when = ack_reset_edges == resets_before ? "before" : "after";
      $display("[%0.3f ns] a read of SEARCH posted %0d cycles into the register reset was acknowledged %s it: %h",
               $realtime, delay, when, value);
      if (ack_reset_edges == resets_before && value !== search_off)
        fail($sformatf("a read acknowledged before the register reset returned %h, not %h", value, search_off));
      if (ack_reset_edges != resets_before && value !== SEARCH_DEFAULT)
        fail($sformatf("a read acknowledged after the register reset returned %h, not the default", value));
      if (delay > 0 && ack_reset_edges == resets_before)
        fail("a read posted inside the register reset was acknowledged before the reset ended");
      check_registers("after a register reset");
      wait_results();
      wait_configured("defaults after a register reset");
      void'(queue_search(delay == 0 ? 1 : 2, TIME_EXACT, key_off, time_on[delay == 0 ? 1 : 2]));
      wait_results();
    end

    // Reset with a commit of early_exit_off 1 in flight during a search with
    // it at 0. The CU in flight keeps 0, and the defaults follow the transfer.
    reg_write(ADDR_SEARCH, search_off);
    ticket = queue_search(2, TIME_EXACT, key_off, time_on[2]);
    wait_ref(ticket);
    wait_cycles(100);
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
    expect_status(STATUS_COMMIT, 1, "COMMIT of early_exit_off during a search");
    reg_reset_pulse("during a search at 0, a commit of early_exit_off 1 in flight");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, '1, "first read after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");
    void'(queue_search(3, TIME_EXACT, key_off, time_on[3]));
    wait_results();
    check_registers("end of run");
    check_counters();
    settle_times(1);
  endtask

  // COMMIT of early_exit_off while a window loads, before its search
  task automatic test_commit_load();
    string key_off;
    logic [31:0] search_off;
    longint time_on [2];
    longint time_off;
    int ticket;
    int early;
    int late;
    logic [31:0] state;

    load_case(test_case);
    search_off = case_search | SEARCH_EXIT_OFF;
    key_off = $sformatf("SEARCH %h", search_off);
    state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1);
    early = 64 + random_below(state, 900);
    late = WINDOW_BEATS - 1 - random_below(state, 48);
    $display("[%0.3f ns] commits at window beat %0d, and after beat %0d", $realtime, early, late);

    write_configuration(search_off & ~SEARCH_EXIT_OFF);
    commit("early exit on");
    for (int cu = 0; cu < 2; cu++) begin
      void'(queue_search(cu));
      wait_results();
      time_on[cu] = last_span();
    end
    reg_write(ADDR_SEARCH, search_off);
    commit("early exit off");
    void'(queue_search(0, TIME_FIXED, key_off));
    void'(queue_search(1, TIME_FIXED, key_off));
    wait_results();
    time_off = fixed_of(key_off, 0);
    if (time_off < 0 || time_on[0] >= time_off || time_on[1] >= time_off)
      fail($sformatf("CUs 0 and 1 take %0d and %0d cycles with early_exit_off at 0 and %0d at 1, so the bit cannot be seen",
                     time_on[0], time_on[1], time_off));
    reg_write(ADDR_SEARCH, search_off & ~SEARCH_EXIT_OFF);
    commit("early exit on");

    // Commit 1 early in the window load. The transfer must finish before
    // the window does, and the search must take the bit.
    ticket = queue_search(0, TIME_EXACT, key_off, time_off);
    wait_window_beats(ticket, early);
    reg_write(ADDR_SEARCH, search_off);
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
    wait_commit_done("COMMIT of early_exit_off 1 in a window load");
    if (ref_items_done >= ticket)
      $display("[%0.3f ns] note: the COMMIT written at window beat %0d completed after the window had loaded", $realtime,
               early);
    else
      $display("[%0.3f ns] early_exit_off 1 committed at window beat %0d, taken by beat %0d", $realtime, early, ref_sent);
    wait_results();

    // and 0 again, early in the next window load
    ticket = queue_search(1, TIME_EXACT, key_off, time_on[1]);
    wait_window_beats(ticket, early);
    reg_write(ADDR_SEARCH, search_off & ~SEARCH_EXIT_OFF);
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
    wait_commit_done("COMMIT of early_exit_off 0 in a window load");
    if (ref_items_done >= ticket)
      $display("[%0.3f ns] note: the COMMIT written at window beat %0d completed after the window had loaded", $realtime,
               early);
    else
      $display("[%0.3f ns] early_exit_off 0 committed at window beat %0d, taken by beat %0d", $realtime, early, ref_sent);
    wait_results();

    // Commit 1 at the end of a window load, where the search may start
    // first. The CU takes one value or the other, and the next one takes 1.
    ticket = queue_search(0, TIME_EITHER, key_off, time_on[0], time_off);
    void'(queue_search(1, TIME_EXACT, key_off, time_off));
    reg_write(ADDR_SEARCH, search_off);
    wait_window_beats(ticket, late);
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
    if (ref_items_done >= ticket)
      $display("[%0.3f ns] early_exit_off 1 committed after the last window beat", $realtime);
    else
      $display("[%0.3f ns] early_exit_off 1 committed at window beat %0d", $realtime, ref_sent);
    wait_results();
    $display("[%0.3f ns] the CU in flight took early_exit_off %0d", $realtime, done_span[$ - 1] == time_off);
    wait_configured("commit at the end of a window load");

    // Sweep the COMMIT across the end of the window load, flipping the bit
    // each time. A CU searched with part of each value would take neither time.
    $display("[%0.3f ns] COMMIT swept across the last window beat (offset in cycles, 0 at the last beat):", $realtime);
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      int offset;
      bit old_bit;
      longint old_time;
      longint new_time;
      offset = -36 + 3 * trial + seed % 3;
      old_bit = shadow_search[14];
      old_time = old_bit ? time_off : time_on[0];
      new_time = old_bit ? time_on[0] : time_off;
      reg_write(ADDR_SEARCH, shadow_search ^ SEARCH_EXIT_OFF);
      ticket = queue_search(0, TIME_EITHER, key_off, old_time, new_time);
      if (offset < 0) begin
        wait_window_beats(ticket, WINDOW_BEATS + offset);
      end else begin
        wait_ref(ticket);
        wait_cycles(offset);
      end
      reg_write(ADDR_COMMIT, 32'h1);
      commits++;
      wait_results();
      wait_commit_done("COMMIT swept across the end of a window load");
      $display("  %4d  early_exit_off %0d to %0d: the CU took %0d", offset, old_bit, !old_bit,
               last_span() == new_time ? !old_bit : old_bit);
    end

    // A COMMIT in the middle of a search waits for its end
    begin
      bit old_bit;
      old_bit = shadow_search[14];
      ticket = queue_search(0, TIME_EXACT, key_off, old_bit ? time_off : time_on[0]);
      void'(queue_search(1, TIME_EXACT, key_off, old_bit ? time_on[1] : time_off));
      wait_ref(ticket);
      wait_cycles(1000);
      reg_write(ADDR_SEARCH, shadow_search ^ SEARCH_EXIT_OFF);
      reg_write(ADDR_COMMIT, 32'h1);
      commits++;
      expect_status(STATUS_COMMIT, 1, "COMMIT of early_exit_off in the middle of a search");
      $display("[%0.3f ns] early_exit_off %0d committed in the middle of a search", $realtime, !old_bit);
      wait_results();
    end
    check_counters();
    settle_times(1);
  endtask

  typedef enum {RUN_NONE, RUN_TIMED, RUN_STALLS, RUN_CORE_RESET, RUN_REG_RESET, RUN_COMMIT_LOAD} run_t;
  run_t run = RUN_NONE;

  // let any stray beat show before the summary
  task automatic end_run();
    wait_cycles(200);
    finish_run();
  endtask

  // Power-up reset of both domains, then the selected run
  initial begin
    shadow_defaults();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("from=%d", first_cu));
    void'($value$plusargs("count=%d", cu_limit));
    $display("[%0.3f ns] run %s, case %s, seed %0d, clk period %0.3f ns", $realtime, test_name, test_case, seed,
             period_ns);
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
    reset_cycle = cycle;

    case (test_name)
      "timed": run = RUN_TIMED;
      "stalls": run = RUN_STALLS;
      "core_reset": run = RUN_CORE_RESET;
      "reg_reset": run = RUN_REG_RESET;
      "commit_load": run = RUN_COMMIT_LOAD;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
      end
    endcase
    if (test_case.len() == 0) begin
      fail("no case given with +case=NAME");
      finish_run();
    end
  end

  // Give each run a process of its own, which keeps the generated functions small
  initial begin
    wait (run == RUN_TIMED);
    test_timed();
    end_run();
  end

  initial begin
    wait (run == RUN_STALLS);
    test_stalls();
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
    wait (run == RUN_COMMIT_LOAD);
    test_commit_load();
    end_run();
  end

endmodule
