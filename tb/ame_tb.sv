// Awka-AME top-level testbench

module ame_tb;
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
  localparam int RESET_CYCLES = 6;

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

  // Outputs mean nothing until the first core reset has acted, since a
  // netlist starts from any state
  bit core_reset_seen = 1'b0;

  always @(posedge clk)
    if (core_in_reset)
      core_reset_seen <= 1'b1;
  int core_reset_edges;
  int reg_reset_edges;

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
  // after the edge and resets about a third, so an output that follows an
  // input or a reset without waiting for an edge shows up in the monitor.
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

  // Case storage: two slots, so that two cases can share a run
  logic [127:0] ref_mem [2 * SLOT_REF];
  logic [127:0] cu_mem [2 * SLOT_CU];
  logic [63:0] res_mem [2 * SLOT_RES];
  logic [31:0] meta_mem [2 * SLOT_META];
  logic [39:0] config_mem [2 * SLOT_CONFIG];
  string case_name [2];
  int case_cus [2];
  int case_writes [2];
  int cu_start [2][MAX_CUS];

  string test_name;
  string case_override;
  int seed;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({"tests/cases/", name, "/meta.hex"});
  endfunction

  function automatic logic [127:0] cu_header(input int slot, input int cu);
    return cu_mem[slot * SLOT_CU + cu_start[slot][cu]];
  endfunction

  function automatic int case_seq(input int slot, input int cu);
    logic [127:0] header;
    header = cu_header(slot, cu);
    return int'(header[126:123]);
  endfunction

  function automatic int cu_beats(input int slot, input int cu);
    return int'(meta_mem[slot * SLOT_META + 2 + 3 * cu]);
  endfunction

  // compare two CUs apart from their sequence numbers
  function automatic bit same_cu(input int slot_a, input int slot_b, input int cu);
    logic [127:0] header_a;
    logic [127:0] header_b;
    header_a = cu_header(slot_a, cu);
    header_b = cu_header(slot_b, cu);
    header_a[126:123] = 4'h0;
    header_b[126:123] = 4'h0;
    return header_a === header_b && cu_beats(slot_a, cu) == cu_beats(slot_b, cu);
  endfunction

  function automatic logic [63:0] expected_beat(input int slot, input int cu, input int seq, input int half);
    logic [63:0] beat;
    beat = res_mem[slot * SLOT_RES + 2 * cu + half];
    beat[62:59] = seq[3:0];
    return beat;
  endfunction

  // Read the case files in one process. Every task is inlined into each of
  // its callers by Verilator, and this keeps one copy of the loader.
  int load_slot;
  string load_name;
  bit load_whole;
  int loads_requested = 0;
  int loads_done = 0;

  initial begin : case_loader
    string dir;
    int offset;
    int seq0;
    int slot;
    forever begin
      wait (loads_requested > loads_done);
      slot = load_slot;
      dir = {"tests/cases/", load_name, "/"};
      if (!case_exists(load_name)) begin
        fail($sformatf("case %s not found under tests/cases", load_name));
        finish_run();
      end
      $readmemh({dir, "meta.hex"}, meta_mem, slot * SLOT_META);
      case_writes[slot] = int'(meta_mem[slot * SLOT_META]);
      case_cus[slot] = int'(meta_mem[slot * SLOT_META + 1]);
      if (case_cus[slot] < 1 || case_cus[slot] > MAX_CUS || case_writes[slot] > SLOT_CONFIG) begin
        fail($sformatf("case %s: %0d CUs and %0d configuration writes, the bench holds 1 to %0d and at most %0d",
                       load_name, case_cus[slot], case_writes[slot], MAX_CUS, SLOT_CONFIG));
        finish_run();
      end
      if (case_writes[slot] > 0) begin
        if (!file_exists({dir, "config.hex"})) begin
          fail($sformatf("case %s has no config.hex", load_name));
          finish_run();
        end
        $readmemh({dir, "config.hex"}, config_mem, slot * SLOT_CONFIG);
      end
      case_name[slot] = load_name;

      if (load_whole) begin
        if (!file_exists({dir, "ref.hex"}) || !file_exists({dir, "cu.hex"}) || !file_exists({dir, "res.hex"})) begin
          fail($sformatf("case %s is incomplete", load_name));
          finish_run();
        end
        $readmemh({dir, "ref.hex"}, ref_mem, slot * SLOT_REF);
        $readmemh({dir, "cu.hex"}, cu_mem, slot * SLOT_CU);
        $readmemh({dir, "res.hex"}, res_mem, slot * SLOT_RES);

        offset = 0;
        for (int cu = 0; cu < case_cus[slot]; cu++) begin
          cu_start[slot][cu] = offset;
          offset += cu_beats(slot, cu);
          if (offset > SLOT_CU) begin
            fail($sformatf("case %s: CU beats overflow the bench's store", load_name));
            finish_run();
          end
        end

        // check that the files agree with each other
        seq0 = case_seq(slot, 0);
        for (int cu = 0; cu < case_cus[slot]; cu++) begin
          logic [127:0] header;
          logic [127:0] first_beat;
          logic [63:0] vectors;
          logic [63:0] cost;
          int seq;
          int samples;
          header = cu_header(slot, cu);
          first_beat = ref_mem[slot * SLOT_REF + cu * WINDOW_BEATS];
          vectors = res_mem[slot * SLOT_RES + 2 * cu];
          cost = res_mem[slot * SLOT_RES + 2 * cu + 1];
          seq = int'(header[126:123]);
          samples = (header[122] ? 32 : 16) * (header[121] ? 32 : 16) / 8;
          if ($isunknown(header) || $isunknown(first_beat) || $isunknown(vectors) || $isunknown(cost))
            fail($sformatf("case %s: CU %0d has missing lines", load_name, cu));
          else if (header[127] !== 1'b1 || cu_beats(slot, cu) != samples + 1)
            fail($sformatf("case %s: CU %0d header or beat count (%0d) is wrong", load_name, cu, cu_beats(slot, cu)));
          else if (seq != (seq0 + cu) % 16)
            fail($sformatf("case %s: CU %0d has cu_seq %0d, not %0d", load_name, cu, seq, (seq0 + cu) % 16));
          else if (first_beat[15] !== 1'b1 || int'(first_beat[14:11]) != seq)
            fail($sformatf("case %s: window %0d does not start with first set and window_seq %0d", load_name, cu, seq));
          else if (vectors[63] !== 1'b0 || cost[63] !== 1'b1 || int'(vectors[62:59]) != seq || int'(cost[62:59]) != seq)
            fail($sformatf("case %s: result beats of CU %0d have the wrong kind or cu_seq", load_name, cu));
          for (int beat = 1; beat < WINDOW_BEATS; beat++)
            if (ref_mem[slot * SLOT_REF + cu * WINDOW_BEATS + beat][15] !== 1'b0) begin
              fail($sformatf("case %s: window %0d beat %0d has first set", load_name, cu, beat));
              break;
            end
          for (int beat = 1; beat <= samples; beat++)
            if (cu_mem[slot * SLOT_CU + cu_start[slot][cu] + beat][127] !== 1'b0) begin
              fail($sformatf("case %s: CU %0d sample beat %0d has header set", load_name, cu, beat));
              break;
            end
        end
        $display("[%0.3f ns] loaded case %s: %0d CUs, %0d configuration writes", $realtime, load_name,
                 case_cus[slot], case_writes[slot]);
      end
      loads_done++;
    end
  end

  task automatic read_case(input int slot, input string name, input bit whole);
    load_slot = slot;
    load_name = name;
    load_whole = whole;
    loads_requested++;
    wait (loads_done == loads_requested);
  endtask

  task automatic load_case(input int slot, input string name);
    read_case(slot, name, 1);
  endtask

  task automatic read_meta(input int slot, input string name);
    read_case(slot, name, 0);
  endtask

  function automatic bit default_configuration(input int slot);
    for (int i = 0; i < case_writes[slot]; i++) begin
      logic [39:0] write;
      logic [7:0] address;
      write = config_mem[slot * SLOT_CONFIG + i];
      address = write[39:32];
      if (is_default_register(address) && ((write[31:0] ^ register_default(address)) & register_fields(address)) != 0)
        return 0;
    end
    return 1;
  endfunction

  // Stream engine
  typedef enum {SINK_READY, SINK_RANDOM, SINK_HOLD, SINK_STOP_AFTER_VECTORS} sink_t;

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
  longint reset_cycle = 0;

  sink_t sink_mode = SINK_READY;
  bit sink_stopped = 0;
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
    beat = ref_mem[item.slot * SLOT_REF + item.cu * WINDOW_BEATS + position];
    if (position == 0)
      beat[14:11] = item.seq[3:0];
    if (noise)
      beat ^= random_wide() & ref_spare_bits(position == 0);
    return beat;
  endfunction

  function automatic logic [127:0] cu_beat(input item_t item, input int index);
    logic [127:0] beat;
    int position;
    position = item.first + index;
    beat = cu_mem[item.slot * SLOT_CU + cu_start[item.slot][item.cu] + position];
    if (position == 0)
      beat[126:123] = item.seq[3:0];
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

  // scoreboard
  expect_t expect_queue [$];
  int expects_queued = 0;
  int results_done = 0;
  int result_half = 0;
  int results_since_reset = 0;
  longint header_cycles [$];
  longint bench_cu_cycles = 0;
  longint expected_candidates = 0;
  longint expected_subblocks = 0;
  bit cu_cycles_known = 1;

  task automatic take_result(input logic [63:0] beat);
    expect_t entry;
    logic [63:0] want;
    longint spent;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat %h (%s)", beat, describe_result(beat)));
      return;
    end
    entry = expect_queue[0];
    want = expected_beat(entry.slot, entry.cu, entry.seq, result_half);
    if (beat !== want) begin
      $display("  case %s CU %0d, %s beat", case_name[entry.slot], entry.cu, result_half ? "cost" : "vectors");
      $display("  expected %h  %s", want, describe_result(want));
      $display("  received %h  %s", beat, describe_result(beat));
      $display("  model trace: python3 model/ame_model.py --trace tests/cases/%s", case_name[entry.slot]);
      fail($sformatf("result mismatch for case %s CU %0d seq %0d", case_name[entry.slot], entry.cu, entry.seq));
    end
    if (result_half == 0) begin
      result_half = 1;
      return;
    end
    result_half = 0;
    void'(expect_queue.pop_front());
    results_done++;
    results_since_reset++;
    expected_candidates += meta_mem[entry.slot * SLOT_META + 3 + 3 * entry.cu];
    expected_subblocks += meta_mem[entry.slot * SLOT_META + 4 + 3 * entry.cu];
    spent = -1;
    if (header_cycles.size() > 0) begin
      spent = cycle - header_cycles.pop_front();
      bench_cu_cycles += spent;
    end else begin
      cu_cycles_known = 0;
    end
    $display("[%0.3f ns] %s CU %0d seq %0d matches the model: cost %0d, %0d cycles from header", $realtime,
             case_name[entry.slot], entry.cu, entry.seq, beat[19:0], spent);
  endtask

  // Sample on the edge, then drive a quarter period later
  always @(posedge clk) begin
    cycle++;
    ref_fire = ref_valid && ref_ready;
    cu_fire = cu_valid && cu_ready;
    if (ref_fire) begin
      last_activity = cycle;
      ref_sent++;
      if (ref_sent == ref_item.count) begin
        ref_busy = 0;
        ref_items_done++;
      end
    end
    if (cu_fire) begin
      last_activity = cycle;
      if (cu_item.timed && cu_item.first + cu_sent == 0)
        header_cycles.push_back(cycle);
      cu_sent++;
      if (cu_sent == cu_item.count) begin
        cu_busy = 0;
        cu_items_done++;
      end
    end
    if (core_reset_seen && res_valid && res_ready) begin
      last_activity = cycle;
      if (sink_mode == SINK_STOP_AFTER_VECTORS && res_data[63] == 1'b0)
        sink_stopped = 1;
      take_result(res_data);
    end
    if (cycle - last_activity > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (%0d results outstanding)", WATCHDOG_CYCLES, expect_queue.size()));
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

    if (!core_reset_seen)
      res_ready = 1'b0;
    else case (sink_mode)
      SINK_READY: res_ready = 1'b1;
      SINK_HOLD: res_ready = 1'b0;
      SINK_STOP_AFTER_VECTORS: res_ready = !sink_stopped;
      default: res_ready = !source_gap(res_random, res_stall_left, res_stall_percent);
    endcase

    if (noise)
      scan_in = random_wide()[7:0];
  end

  // Queue items on the streams. Each function returns the count that the
  // matching "done" counter reaches when its item has gone.
  function automatic item_t make_item(input int slot, input int cu, input int seq, input int first, input int count,
                                      input bit timed);
    item_t item;
    item.slot = slot;
    item.cu = cu;
    item.seq = seq < 0 ? case_seq(slot, cu) : seq;
    item.first = first;
    item.count = count;
    item.timed = timed;
    return item;
  endfunction

  function automatic int queue_window(input int slot, input int cu, input int seq = -1, input int first = 0,
                                      input int count = WINDOW_BEATS);
    ref_queue.push_back(make_item(slot, cu, seq, first, count, 0));
    ref_items_queued++;
    return ref_items_queued;
  endfunction

  function automatic int queue_cu_beats(input int slot, input int cu, input int seq = -1, input int first = 0,
                                        input int count = -1, input bit timed = 0);
    cu_queue.push_back(make_item(slot, cu, seq, first, count < 0 ? cu_beats(slot, cu) - first : count, timed));
    cu_items_queued++;
    return cu_items_queued;
  endfunction

  function automatic int queue_expect(input int slot, input int cu, input int seq = -1);
    expect_t entry;
    entry.slot = slot;
    entry.cu = cu;
    entry.seq = seq < 0 ? case_seq(slot, cu) : seq;
    expect_queue.push_back(entry);
    expects_queued++;
    return expects_queued;
  endfunction

  // queue one CU with its window and its result
  function automatic int queue_search(input int slot, input int cu, input int seq = -1);
    void'(queue_window(slot, cu, seq));
    void'(queue_cu_beats(slot, cu, seq, 0, -1, 1));
    return queue_expect(slot, cu, seq);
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

  task automatic wait_cu(input int ticket);
    while (cu_items_done < ticket)
      @(posedge clk);
  endtask

  task automatic wait_streams_idle();
    while (ref_busy || cu_busy || ref_queue.size() > 0 || cu_queue.size() > 0)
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
    cu_items_queued = cu_items_done;
    expect_queue.delete();
    expects_queued = results_done;
    result_half = 0;
    header_cycles.delete();
    results_since_reset = 0;
    bench_cu_cycles = 0;
    expected_candidates = 0;
    expected_subblocks = 0;
    reset_cycle = cycle;
    sink_mode = SINK_READY;
    sink_stopped = 0;
  endtask

  // Register port
  logic [31:0] shadow [256];
  int reg_transfers = 0;
  int ack_reset_edges = 0;

  task automatic shadow_defaults();
    for (int address = 0; address < 256; address++)
      shadow[address] = register_default(8'(address));
  endtask

  // The register port is driven by one process, for the same reason as the
  // case loader. A command queued before the acknowledge of the one ahead of
  // it keeps reg_req high, so consecutive calls give back-to-back transfers.
  reg_command_t reg_commands [$];
  int reg_issued = 0;
  int reg_completed = 0;
  logic [31:0] reg_result = '0;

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
        fail($sformatf("no reg_ack for %s %s", command.write ? "a write to" : "a read of", register_name(command.address)));
        finish_run();
      end
      reg_result = reg_rdata;
      ack_reset_edges = reg_reset_edges;
      reg_transfers++;
      last_activity = cycle;
      if (command.write && is_default_register(command.address))
        shadow[command.address] = command.data & register_fields(command.address);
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

  task automatic check_registers(input string context_text);
    reg_expect(ADDR_ID, ID_VALUE, '1, context_text);
    reg_expect(ADDR_SEARCH, shadow[ADDR_SEARCH], SEARCH_FIELDS, context_text);
    for (int k = 0; k < 16; k++)
      reg_expect(ADDR_RATE0 + 8'(k), shadow[ADDR_RATE0 + k], RATE_FIELDS, context_text);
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

  task automatic write_configuration(input int slot);
    int writes;
    writes = case_writes[slot];
    reg_write(ADDR_SEARCH, SEARCH_DEFAULT);
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_RATE0 + 8'(k), register_default(ADDR_RATE0 + 8'(k)));
    for (int i = 0; i < writes; i++) begin
      logic [39:0] write;
      write = config_mem[slot * SLOT_CONFIG + i];
      reg_write(write[39:32], write[31:0]);
    end
  endtask

  // Write a case's configuration over the defaults and commit it
  task automatic apply_configuration(input int slot, input int commits = 1);
    write_configuration(slot);
    for (int i = 0; i < commits; i++) begin
      reg_write(ADDR_COMMIT, 32'h1);
      wait_configured($sformatf("commit of the %s configuration", case_name[slot]));
    end
    $display("[%0.3f ns] configuration of %s committed (%0d COMMIT writes)", $realtime, case_name[slot], commits);
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string context_text);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS %h)", context_text, bit_index, status[bit_index], status));
  endtask

  // Counters, once the block is idle and the status crossing has caught up
  task automatic check_counters(input bit figures = 0);
    logic [31:0] cu_count;
    logic [31:0] cu_cycles;
    logic [31:0] cand_count;
    logic [31:0] cand_cycles;
    logic [31:0] cand_subblocks;
    longint elapsed;
    wait_cycles(40);
    repeat (6) @(posedge reg_clk);
    reg_read(ADDR_CU_COUNT, cu_count);
    reg_read(ADDR_CU_CYCLES, cu_cycles);
    reg_read(ADDR_CAND_COUNT, cand_count);
    reg_read(ADDR_CAND_CYCLES, cand_cycles);
    reg_read(ADDR_CAND_SUBBLOCKS, cand_subblocks);
    elapsed = cycle - reset_cycle;
    $display("[%0.3f ns] counters: CU_COUNT %0d CU_CYCLES %0d CAND_COUNT %0d CAND_CYCLES %0d CAND_SUBBLOCKS %0d",
             $realtime, cu_count, cu_cycles, cand_count, cand_cycles, cand_subblocks);
    if (cu_count != 32'(results_since_reset))
      fail($sformatf("CU_COUNT is %0d, %0d cost beats moved", cu_count, results_since_reset));
    if (cand_count != 32'(expected_candidates))
      fail($sformatf("CAND_COUNT is %0d, the model completes %0d full-level candidates", cand_count, expected_candidates));
    if (cand_subblocks != 32'(expected_subblocks))
      fail($sformatf("CAND_SUBBLOCKS is %0d, the model's candidates have %0d", cand_subblocks, expected_subblocks));
    if (longint'(cand_cycles) < 5 * longint'(cand_subblocks) || longint'(cand_cycles) > elapsed)
      fail($sformatf("CAND_CYCLES %0d is below 5 a subblock or above the %0d cycles since reset", cand_cycles, elapsed));
    if (cu_cycles_known && (longint'(cu_cycles) < bench_cu_cycles - results_since_reset ||
                            longint'(cu_cycles) > bench_cu_cycles + results_since_reset))
      fail($sformatf("CU_CYCLES is %0d, the bench counted %0d from header to cost beat", cu_cycles, bench_cu_cycles));
    if (figures) begin
      if (cand_subblocks == 0 || cu_count == 0) begin
        fail("no completed candidates or CUs to give the figures");
      end else begin
        $display("FIGURE full_candidate_cycles %0d", (64 * longint'(cand_cycles) + cand_subblocks - 1) / cand_subblocks);
        $display("FIGURE cu_cycles %0d", (longint'(cu_cycles) + cu_count - 1) / cu_count);
      end
    end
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
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_RESET_DELAY);
    reg_rst_n = 1'b1;
  endtask

  // Run summary
  task automatic finish_run();
    if (error_count == 0 && (expect_queue.size() != 0 || result_half != 0))
      fail($sformatf("%0d results never arrived", expect_queue.size()));
    $display("[%0.3f ns] %0d results checked, %0d register transfers, %0d cycles", $realtime, results_done, reg_transfers, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  function automatic string case_or(input string name);
    return case_override.len() > 0 ? case_override : name;
  endfunction

  // Stream the CUs of a case as fast as the block takes them, all of them
  // unless +from and +count select a consecutive run
  int first_cu = 0;
  int cu_count = 0;

  task automatic run_case(input int slot, input string name);
    int last;
    load_case(slot, name);
    apply_configuration(slot);
    last = cu_count > 0 ? first_cu + cu_count : case_cus[slot];
    for (int cu = first_cu; cu < last && cu < case_cus[slot]; cu++)
      void'(queue_search(slot, cu));
    wait_results();
    $display("[%0.3f ns] case %s done", $realtime, name);
  endtask

  // Runs

  // Stream whole cases one after another
  string case_list [$];

  task automatic test_cases(input bit figures);
    foreach (case_list[i]) begin
      run_case(0, case_list[i]);
      if (case_list[i] == "exact_seed")
        for (int cu = 0; cu < case_cus[0]; cu++) begin
          logic [127:0] header;
          logic [63:0] vectors;
          header = cu_header(0, cu);
          vectors = res_mem[2 * cu];
          if (vectors[55:0] !== header[55:0])
            fail($sformatf("case %s: the model's result for CU %0d is not its seed", case_name[0], cu));
        end
    end
    check_counters(figures);
  endtask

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
    $display("[%0.3f ns] stalls: seed %0d, reference gaps %0d%%, CU gaps %0d%%, result stalls %0d%%", $realtime,
             seed, ref_gap_percent, cu_gap_percent, res_stall_percent);
    load_case(0, case_or("workload"));
    apply_configuration(0);
    noise = 1;
    sink_mode = SINK_RANDOM;
    for (int cu = 0; cu < case_cus[0]; cu++)
      void'(queue_search(0, cu));

    // read registers at random times while the streams run
    reads_on = 1;
    reads_idle = 0;
    fork
      begin
        while (reads_on) begin
          int pick;
          logic [7:0] address;
          repeat (1 + random_below(state, 40)) @(posedge reg_clk);
          pick = random_below(state, 4);
          address = pick == 0 ? ADDR_ID : pick == 1 ? ADDR_SEARCH : ADDR_RATE0 + 8'(random_below(state, 16));
          reg_expect(address, shadow[address], address == ADDR_SEARCH ? SEARCH_FIELDS : address == ADDR_ID ? '1 : RATE_FIELDS,
                     "read during traffic");
          if (pick == 3)
            expect_status(STATUS_CONFIGURED, 1, "read during traffic");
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
    check_counters();
  endtask

  task automatic test_regs();
    int cus;

    // defaults, the first read in the cycle after release
    reg_expect(ADDR_ID, ID_VALUE, '1, "first read after reset");
    check_registers("reset value");
    reg_expect(ADDR_CU_COUNT, 0, '1, "reset value");
    reg_expect(ADDR_CU_CYCLES, 0, '1, "reset value");
    reg_expect(ADDR_CAND_COUNT, 0, '1, "reset value");
    reg_expect(ADDR_CAND_CYCLES, 0, '1, "reset value");
    reg_expect(ADDR_CAND_SUBBLOCKS, 0, '1, "reset value");
    wait_configured("defaults after reset");
    reg_expect(ADDR_STATUS, 32'h2, 32'h7, "idle after reset");
    $display("[%0.3f ns] reset values checked", $realtime);

    // write and read back every field pattern, back to back
    for (int k = 0; k < 17; k++) begin
      logic [7:0] address;
      logic [31:0] fields;
      address = k == 0 ? ADDR_SEARCH : ADDR_RATE0 + 8'(k - 1);
      fields = register_fields(address);
      for (int p = 0; p < 4; p++) begin
        logic [31:0] pattern;
        pattern = p == 0 ? 32'hFFFF_FFFF : p == 1 ? 32'h0 : p == 2 ? 32'h5555_5555 : 32'hAAAA_AAAA;
        reg_write(address, pattern);
        reg_expect(address, pattern, fields, "read back");
      end
    end
    for (int k = 0; k < 17; k++) begin
      logic [7:0] address;
      address = k == 0 ? ADDR_SEARCH : ADDR_RATE0 + 8'(k - 1);
      reg_write(address, 32'(k * 32'h0000_1357 + 32'h0000_2101) & register_fields(address));
    end
    check_registers("distinct values");
    $display("[%0.3f ns] read and write of SEARCH and RATE0 to RATE15 checked", $realtime);

    // read-only registers ignore writes
    for (int i = 0; i < 7; i++) begin
      logic [7:0] address;
      address = i == 0 ? ADDR_ID : i == 1 ? ADDR_STATUS : ADDR_CU_COUNT + 8'(i - 2);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, i == 0 ? ID_VALUE : i == 1 ? 32'h2 : 32'h0, i == 1 ? 32'h7 : '1, "write to a read-only register");
    end

    // unlisted addresses read 0 and ignore writes
    for (int address = 0; address < 256; address++) begin
      if (is_listed(8'(address)))
        continue;
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 32'h0, '1, "unlisted address");
      reg_expect(ADDR_STATUS, 32'h2, 32'h7, $sformatf("after a write to unlisted address 0x%02h", address));
    end
    check_registers("after writes to unlisted addresses");
    $display("[%0.3f ns] unlisted addresses checked", $realtime);

    // outcomes when a write or a COMMIT meets a transfer
    load_case(0, case_or("config_a"));
    load_case(1, "config_b");
    cus = case_cus[0] < case_cus[1] ? case_cus[0] : case_cus[1];
    for (int cu = 0; cu < 3; cu++)
      if (!same_cu(0, 1, cu % cus))
        fail($sformatf("cases %s and config_b differ in CU %0d", case_name[0], cu % cus));
    apply_configuration(0);

    void'(queue_search(0, 0));
    wait_ref(ref_items_queued);
    wait_cycles(100);
    expect_status(STATUS_RUNNING, 1, "during a search");
    write_configuration(1);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_COMMIT, 1, "COMMIT during a search");
    write_configuration(0);
    check_registers("write during a transfer");
    wait_results();
    wait_configured("transfer after the search");
    void'(queue_search(1, 1 % cus));
    wait_results();
    $display("[%0.3f ns] a write during a transfer waits for the next commit", $realtime);

    void'(queue_search(1, 2 % cus));
    wait_ref(ref_items_queued);
    wait_cycles(100);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_COMMIT, 1, "COMMIT during a search");
    write_configuration(1);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_COMMIT, 1, "COMMIT during a transfer");
    wait_results();
    wait_configured("second transfer");
    expect_status(STATUS_RUNNING, 0, "idle");
    void'(queue_search(1, 0));
    wait_results();
    $display("[%0.3f ns] a COMMIT during a transfer gives a second transfer", $realtime);
    for (int cu = 0; cu < 3; cu++)
      if (res_mem[SLOT_RES + 2 * (cu % cus)] === res_mem[2 * (cu % cus)] &&
          res_mem[SLOT_RES + 2 * (cu % cus) + 1] === res_mem[2 * (cu % cus) + 1])
        $display("  note: CU %0d gives the same result under both configurations", cu % cus);
  endtask

  task automatic test_config();
    int cus;
    load_case(0, case_or("config_a"));
    load_case(1, "config_b");
    cus = case_cus[0];
    if (cus < 3 || case_cus[1] != cus) begin
      fail("config_a and config_b need the same CUs, at least three");
      return;
    end
    for (int cu = 0; cu < cus; cu++)
      if (!same_cu(0, 1, cu))
        fail($sformatf("cases %s and config_b differ in CU %0d", case_name[0], cu));
    apply_configuration(0);
    for (int cu = 0; cu < cus - 2; cu++)
      void'(queue_search(0, cu));

    // new values in the registers alone change nothing
    void'(queue_search(0, cus - 2));
    wait_ref(ref_items_queued);
    write_configuration(1);
    $display("[%0.3f ns] config_b written without a commit", $realtime);

    // a commit during the last search takes effect after it
    void'(queue_search(0, cus - 1));
    wait_ref(ref_items_queued);
    wait_cycles(100);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_COMMIT, 1, "COMMIT during a search");
    $display("[%0.3f ns] config_b committed during the search of CU %0d", $realtime, cus - 1);
    for (int cu = 0; cu < cus; cu++)
      void'(queue_search(1, cu));
    wait_results();
    check_counters();
  endtask

  task automatic test_core_reset();
    int cus;
    int next;
    int ticket;
    load_case(0, case_or("reset"));
    load_case(1, "config_b");
    cus = case_cus[0];
    if (cus < 5 || case_cus[1] < 3) begin
      fail($sformatf("the core reset run needs five CUs of %s and three of config_b", case_name[0]));
      return;
    end
    if (default_configuration(1))
      fail("config_b uses the default configuration, so a snapshot left at the defaults would go unseen");

    // Use config_b for the resets after one and after two commits, because
    // its results differ from those under the defaults
    apply_configuration(1, 1);

    // Reset inside a window load, after one commit. The reference source
    // then sends the rest of the interrupted window, which the loader must drop.
    void'(queue_search(1, 0));
    ticket = queue_window(1, 1);
    void'(queue_cu_beats(1, 1, -1, 0, -1, 1));
    void'(queue_expect(1, 1));
    while (!(ref_items_done == ticket - 1 && ref_busy && ref_sent >= 700))
      @(posedge clk);
    core_reset_pulse("inside a window load, after one commit");
    void'(queue_window(1, 1, -1, 900, 200));
    void'(queue_search(1, 1));
    check_registers("first read after a core reset");
    wait_cycles(60);
    reg_expect(ADDR_CU_COUNT, 0, '1, "after a core reset");
    reg_expect(ADDR_CU_CYCLES, 0, '1, "after a core reset");
    reg_expect(ADDR_CAND_COUNT, 0, '1, "after a core reset");
    reg_expect(ADDR_CAND_CYCLES, 0, '1, "after a core reset");
    reg_expect(ADDR_CAND_SUBBLOCKS, 0, '1, "after a core reset");
    wait_results();

    // reset during a search after two commits
    reg_write(ADDR_COMMIT, 32'h1);
    wait_configured("second commit");
    void'(queue_search(1, 2));
    wait_ref(ref_items_queued);
    wait_cycles(300);
    core_reset_pulse("during a search, after two commits");
    void'(queue_search(1, 2));
    check_registers("after a core reset that followed two commits");
    wait_results();

    // the rest under the default configuration
    apply_configuration(0, 1);

    // Reset inside a CU load. The CU source then sends the rest of the
    // interrupted CU, which the loader must drop.
    next = 2;
    void'(queue_window(0, next));
    void'(queue_cu_beats(0, next, -1, 0, -1, 1));
    ticket = queue_cu_beats(0, next + 1, -1, 0, -1, 1);
    void'(queue_expect(0, next));
    while (!(cu_items_done == ticket - 1 && cu_busy && cu_sent >= cu_beats(0, next + 1) / 2))
      @(posedge clk);
    core_reset_pulse("inside a CU load");
    void'(queue_cu_beats(0, next + 1, -1, cu_beats(0, next + 1) / 2 + 2, -1, 0));
    void'(queue_search(0, next));
    wait_results();

    // reset between the two result beats
    next = 4;
    void'(queue_search(0, next));
    sink_mode = SINK_STOP_AFTER_VECTORS;
    sink_stopped = 0;
    while (result_half == 0)
      @(posedge clk);
    wait_cycles(10);
    core_reset_pulse("between the two result beats");
    void'(queue_search(0, next));
    wait_results();

    // Reset with CU n+1 taken and window n+1 waiting. The sources resume with
    // window n+1 but CU n+2, so the pairing rule must drop window n+1.
    next = 0;
    void'(queue_search(0, next));
    ticket = queue_window(0, next + 1);
    void'(queue_cu_beats(0, next + 1, -1, 0, -1, 1));
    void'(queue_expect(0, next + 1));
    wait_cu(cu_items_queued);
    wait_ref(ticket - 1);
    while (!(ref_busy && ref_sent == 0 && ref_valid))
      @(posedge clk);
    wait_cycles(20);
    if (results_done != expects_queued - 2 || result_half != 0 || ref_sent != 0)
      fail("window 1 did not wait at the port during the search of CU 0");
    core_reset_pulse("CU n+1 taken, window n+1 waiting");
    void'(queue_window(0, next + 1));
    void'(queue_search(0, next + 2));
    wait_results();
    wait_streams_idle();
    check_counters();
  endtask

  task automatic test_reg_reset();
    string candidates [10];
    int defaults_slot;
    logic [31:0] value;
    logic [31:0] previous;
    int resets_before;
    candidates = '{"reset", "workload", "shapes", "exact_seed", "rotation", "config_a", "edges", "saturation", "exits",
                   "config_b"};

    // find a case whose results hold for the default configuration
    defaults_slot = -1;
    foreach (candidates[i]) begin
      if (!case_exists(candidates[i]))
        continue;
      read_meta(1, candidates[i]);
      if (default_configuration(1)) begin
        load_case(1, candidates[i]);
        defaults_slot = 1;
        break;
      end
    end
    if (defaults_slot < 0)
      fail("no case uses the default configuration, so the return to the defaults cannot be checked");
    load_case(0, case_or("config_b"));
    if (case_cus[0] < 3)
      fail($sformatf("case %s has %0d CUs, the register reset run needs three", case_name[0], case_cus[0]));
    if (default_configuration(0))
      fail($sformatf("case %s uses the default configuration, so a CU searched with the defaults would go unseen",
                     case_name[0]));

    // reset during a search after one commit
    apply_configuration(0, 1);
    void'(queue_search(0, 0));
    if (defaults_slot >= 0)
      void'(queue_cu_beats(1, 0, -1, 0, -1, 1));
    wait_ref(ref_items_queued);
    wait_cycles(100);
    expect_status(STATUS_RUNNING, 1, "during a search");
    reg_reset_pulse("during a search, after one commit");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
    check_registers("after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");
    if (defaults_slot >= 0) begin
      void'(queue_window(1, 0));
      void'(queue_expect(1, 0));
      wait_results();
    end

    // reset during a search after two commits, with a read waiting at the port
    apply_configuration(0, 2);
    void'(queue_search(0, 1));
    if (defaults_slot >= 0)
      void'(queue_cu_beats(1, 1 % case_cus[1], -1, 0, -1, 1));
    wait_ref(ref_items_queued);
    wait_cycles(100);
    resets_before = reg_reset_edges;
    previous = shadow[ADDR_SEARCH];
    reset_with_read_done = 0;
    -> reset_with_read;
    reg_read(ADDR_SEARCH, value);
    wait (reset_with_read_done);
    if (ack_reset_edges == resets_before && (value & SEARCH_FIELDS) !== (previous & SEARCH_FIELDS))
      fail($sformatf("a read acknowledged before the reset returned %h", value));
    if (ack_reset_edges != resets_before && (value & SEARCH_FIELDS) !== SEARCH_DEFAULT)
      fail($sformatf("a read acknowledged after the reset returned %h, not the default", value));
    check_registers("after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");
    if (defaults_slot >= 0) begin
      void'(queue_window(1, 1 % case_cus[1]));
      void'(queue_expect(1, 1 % case_cus[1]));
      wait_results();
    end

    // reset during a commit transfer
    apply_configuration(0, 1);
    void'(queue_search(0, 2));
    if (defaults_slot >= 0)
      void'(queue_cu_beats(1, 2 % case_cus[1], -1, 0, -1, 1));
    wait_ref(ref_items_queued);
    wait_cycles(100);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_status(STATUS_COMMIT, 1, "COMMIT during a search");
    reg_reset_pulse("during a commit transfer");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");
    if (defaults_slot >= 0) begin
      void'(queue_window(1, 2 % case_cus[1]));
      void'(queue_expect(1, 2 % case_cus[1]));
      wait_results();
    end
    check_registers("end of run");
    check_counters();
  endtask

  task automatic test_framing();
    load_case(0, case_or("workload"));
    if (case_cus[0] < 5) begin
      fail($sformatf("case %s has %0d CUs, the framing run needs five", case_name[0], case_cus[0]));
      return;
    end
    apply_configuration(0);

    $display("[%0.3f ns] framing: beats ahead of the framing marks", $realtime);
    void'(queue_window(0, 1, -1, 1, 200));
    void'(queue_window(0, 0));
    void'(queue_cu_beats(0, 1, -1, 1));
    void'(queue_cu_beats(0, 2, -1, 1));
    void'(queue_cu_beats(0, 0, -1, 0, -1, 1));
    void'(queue_expect(0, 0));
    wait_results();

    $display("[%0.3f ns] framing: a new window and a new CU in the middle of a partial one", $realtime);
    void'(queue_window(0, 1, -1, 0, 700));
    void'(queue_cu_beats(0, 1, -1, 0, cu_beats(0, 1) / 2));
    void'(queue_search(0, 1));
    wait_results();

    $display("[%0.3f ns] framing: window dropped at d = 1 across the wrap", $realtime);
    void'(queue_window(0, 2, 14));
    void'(queue_cu_beats(0, 3, 15, 0, -1, 1));
    void'(queue_window(0, 3, 15));
    void'(queue_expect(0, 3, 15));
    wait_results();

    $display("[%0.3f ns] framing: window dropped at d = 7", $realtime);
    void'(queue_window(0, 4, 12));
    void'(queue_cu_beats(0, 4, 3, 0, -1, 1));
    void'(queue_window(0, 4, 3));
    void'(queue_expect(0, 4, 3));
    wait_results();

    $display("[%0.3f ns] framing: CU dropped at d = 8", $realtime);
    void'(queue_cu_beats(0, 0, 13));
    void'(queue_search(0, 1, 5));
    wait_results();

    $display("[%0.3f ns] framing: CU dropped at d = 15", $realtime);
    void'(queue_cu_beats(0, 3, 4));
    void'(queue_search(0, 2, 5));
    wait_results();
    wait_streams_idle();
    check_counters();
  endtask

  typedef enum {RUN_NONE, RUN_CASES, RUN_STALLS, RUN_REGS, RUN_CORE_RESET, RUN_REG_RESET, RUN_CONFIG,
                RUN_FRAMING} run_t;
  run_t run = RUN_NONE;

  // let any stray beat show before the summary
  task automatic end_run();
    wait_cycles(200);
    finish_run();
  endtask

  // Power-up reset of both domains, then the selected run
  // pulse the register reset while a read waits at the port
  event reset_with_read;
  bit reset_with_read_done;

  initial forever begin
    @(reset_with_read);
    @(posedge reg_clk);
    reg_reset_pulse("during a search, after two commits, with a read waiting");
    reset_with_read_done = 1;
  end

  initial begin
    shadow_defaults();
    test_name = "workload";
    case_override = "";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("from=%d", first_cu));
    void'($value$plusargs("count=%d", cu_count));
    $display("[%0.3f ns] run %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, period_ns);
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
      "workload", "shapes", "edges", "rotation", "limits": run = RUN_CASES;
      "stalls": run = RUN_STALLS;
      "regs": run = RUN_REGS;
      "core_reset": run = RUN_CORE_RESET;
      "reg_reset": run = RUN_REG_RESET;
      "config": run = RUN_CONFIG;
      "framing": run = RUN_FRAMING;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // Give each run a process of its own, which keeps every generated C++
  // function small enough to compile quickly
  initial begin
    wait (run == RUN_CASES);
    case (test_name)
      "workload": case_list = '{case_or("workload")};
      "limits": case_list = '{case_or("exact_seed"), "saturation", "exits", "coarse"};
      default: case_list = '{case_or(test_name)};
    endcase
    test_cases(test_name == "workload");
    end_run();
  end

  initial begin
    wait (run == RUN_STALLS);
    test_stalls();
    end_run();
  end

  initial begin
    wait (run == RUN_REGS);
    test_regs();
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
    wait (run == RUN_CONFIG);
    test_config();
    end_run();
  end

  initial begin
    wait (run == RUN_FRAMING);
    test_framing();
    end_run();
  end

endmodule
