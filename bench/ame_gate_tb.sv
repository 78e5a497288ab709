// Awka-AME clock gate testbench

module ame_gate_tb;
  import ame_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  real period_ns = 0.833;
  realtime clk_high;
  realtime clk_early_low;
  realtime clk_late_low;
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
  localparam longint RUN_CYCLES = 2000000;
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

  // Gates under test, the macro gates first. The checks read each macro's
  // own pins and each group's load condition by name below dut rather than
  // the gates' enable inputs, which are what is under test.
  localparam int GATES = 20;
  localparam int MACRO_GATES = 11;
  localparam int GATE_FAIL_LIMIT = 20;

  string gate_name [GATES] = '{
    "u_win_bank0.u_clock_gate",
    "u_win_bank1.u_clock_gate",
    "u_win_bank2.u_clock_gate",
    "u_win_bank3.u_clock_gate",
    "u_half_bank0.u_clock_gate",
    "u_half_bank1.u_clock_gate",
    "u_cu_buffer.u_clock_gate",
    "u_quarter_bank0.u_write_gate",
    "u_quarter_bank1.u_write_gate",
    "u_quarter_bank0.u_read_gate",
    "u_quarter_bank1.u_read_gate",
    "u_ref_loader.u_low_half_gate",
    "u_ref_loader.u_half_decimator.u_line_gate",
    "u_ref_loader.u_quarter_decimator.u_line_gate",
    "u_cu_loader.u_half_decimator.u_line_gate",
    "u_cu_loader.u_quarter_decimator.u_line_gate",
    "u_cu_loader.u_fields_gate",
    "u_cu_loader.u_full_gate",
    "u_cu_loader.u_half_gate",
    "u_cu_loader.u_quarter_gate"
  };

  string gate_condition [GATES] = '{
    "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "wen_in", "wen_in", "ren_in", "ren_in",
    "b_valid & ~b_beat[0]",
    "in_valid & ~in_odd_row",
    "in_valid & ~in_odd_row",
    "in_valid & ~in_odd_row",
    "in_valid & ~in_odd_row",
    "b_header",
    "b_sample",
    "d1_valid",
    "d2_valid"
  };

  logic [GATES-1:0] gate_out;
  logic [GATES-1:0] gate_enable;
  logic [MACRO_GATES-1:0] macro_pin;

  // gate outputs
  assign gate_out[0] = dut.u_win_bank0.u_clock_gate.gated_clk;
  assign gate_out[1] = dut.u_win_bank1.u_clock_gate.gated_clk;
  assign gate_out[2] = dut.u_win_bank2.u_clock_gate.gated_clk;
  assign gate_out[3] = dut.u_win_bank3.u_clock_gate.gated_clk;
  assign gate_out[4] = dut.u_half_bank0.u_clock_gate.gated_clk;
  assign gate_out[5] = dut.u_half_bank1.u_clock_gate.gated_clk;
  assign gate_out[6] = dut.u_cu_buffer.u_clock_gate.gated_clk;
  assign gate_out[7] = dut.u_quarter_bank0.u_write_gate.gated_clk;
  assign gate_out[8] = dut.u_quarter_bank1.u_write_gate.gated_clk;
  assign gate_out[9] = dut.u_quarter_bank0.u_read_gate.gated_clk;
  assign gate_out[10] = dut.u_quarter_bank1.u_read_gate.gated_clk;
  assign gate_out[11] = dut.u_ref_loader.u_low_half_gate.gated_clk;
  assign gate_out[12] = dut.u_ref_loader.u_half_decimator.u_line_gate.gated_clk;
  assign gate_out[13] = dut.u_ref_loader.u_quarter_decimator.u_line_gate.gated_clk;
  assign gate_out[14] = dut.u_cu_loader.u_half_decimator.u_line_gate.gated_clk;
  assign gate_out[15] = dut.u_cu_loader.u_quarter_decimator.u_line_gate.gated_clk;
  assign gate_out[16] = dut.u_cu_loader.u_fields_gate.gated_clk;
  assign gate_out[17] = dut.u_cu_loader.u_full_gate.gated_clk;
  assign gate_out[18] = dut.u_cu_loader.u_half_gate.gated_clk;
  assign gate_out[19] = dut.u_cu_loader.u_quarter_gate.gated_clk;

  // macro clock pins
  assign macro_pin[0] = dut.u_win_bank0.u_macro.clk;
  assign macro_pin[1] = dut.u_win_bank1.u_macro.clk;
  assign macro_pin[2] = dut.u_win_bank2.u_macro.clk;
  assign macro_pin[3] = dut.u_win_bank3.u_macro.clk;
  assign macro_pin[4] = dut.u_half_bank0.u_macro.clk;
  assign macro_pin[5] = dut.u_half_bank1.u_macro.clk;
  assign macro_pin[6] = dut.u_cu_buffer.u_macro.clk;
  assign macro_pin[7] = dut.u_quarter_bank0.u_macro.wclk;
  assign macro_pin[8] = dut.u_quarter_bank1.u_macro.wclk;
  assign macro_pin[9] = dut.u_quarter_bank0.u_macro.rclk;
  assign macro_pin[10] = dut.u_quarter_bank1.u_macro.rclk;

  // macro accesses
  assign gate_enable[0] = dut.u_win_bank0.u_macro.ce_in;
  assign gate_enable[1] = dut.u_win_bank1.u_macro.ce_in;
  assign gate_enable[2] = dut.u_win_bank2.u_macro.ce_in;
  assign gate_enable[3] = dut.u_win_bank3.u_macro.ce_in;
  assign gate_enable[4] = dut.u_half_bank0.u_macro.ce_in;
  assign gate_enable[5] = dut.u_half_bank1.u_macro.ce_in;
  assign gate_enable[6] = dut.u_cu_buffer.u_macro.ce_in;
  assign gate_enable[7] = dut.u_quarter_bank0.u_macro.wen_in;
  assign gate_enable[8] = dut.u_quarter_bank1.u_macro.wen_in;
  assign gate_enable[9] = dut.u_quarter_bank0.u_macro.ren_in;
  assign gate_enable[10] = dut.u_quarter_bank1.u_macro.ren_in;

  // register group loads, or the unit's core reset
  assign gate_enable[11] = (dut.u_ref_loader.b_valid & ~dut.u_ref_loader.b_beat[0]) | ~dut.u_ref_loader.rst_n;
  assign gate_enable[12] = (dut.u_ref_loader.u_half_decimator.in_valid & ~dut.u_ref_loader.u_half_decimator.in_odd_row) |
                           ~dut.u_ref_loader.rst_n;
  assign gate_enable[13] = (dut.u_ref_loader.u_quarter_decimator.in_valid &
                            ~dut.u_ref_loader.u_quarter_decimator.in_odd_row) | ~dut.u_ref_loader.rst_n;
  assign gate_enable[14] = (dut.u_cu_loader.u_half_decimator.in_valid & ~dut.u_cu_loader.u_half_decimator.in_odd_row) |
                           ~dut.u_cu_loader.rst_n;
  assign gate_enable[15] = (dut.u_cu_loader.u_quarter_decimator.in_valid &
                            ~dut.u_cu_loader.u_quarter_decimator.in_odd_row) | ~dut.u_cu_loader.rst_n;
  assign gate_enable[16] = dut.u_cu_loader.b_header | ~dut.u_cu_loader.rst_n;
  assign gate_enable[17] = dut.u_cu_loader.b_sample | ~dut.u_cu_loader.rst_n;
  assign gate_enable[18] = dut.u_cu_loader.d1_valid | ~dut.u_cu_loader.rst_n;
  assign gate_enable[19] = dut.u_cu_loader.d2_valid | ~dut.u_cu_loader.rst_n;

  // Count rising edges of every gate output and macro clock pin, and those
  // that do not fall on a rising edge of clk
  int gate_edges [GATES];
  int gate_stray [GATES];
  int pin_edges [MACRO_GATES];

  for (genvar i = 0; i < GATES; i++) begin : gate_watch
    always @(posedge gate_out[i]) begin
      gate_edges[i]++;
      if ($realtime != clk_rise_time)
        gate_stray[i]++;
    end
  end

  for (genvar i = 0; i < MACRO_GATES; i++) begin : pin_watch
    always @(posedge macro_pin[i])
      pin_edges[i]++;
  end

  // Judge each edge of clk in the low phase that follows it, against the
  // enables sampled in the low phase before it, where the gate's latch takes
  // them. Every stimulus of this bench changes in the high phase.
  logic [GATES-1:0] gate_expected = '0;
  logic [GATES-1:0] gate_expected_known = '1;
  bit gate_expected_scan = 0;
  int edges_judged [GATES];
  int stray_judged [GATES];
  int pins_judged [MACRO_GATES];
  longint gate_pulses [GATES];
  longint gate_cycles = 0;
  longint gate_first_cycle = 1;
  bit gate_armed = 0;
  int gate_failures = 0;
  bit gate_stop = 0;

  // A four-state run is unknown until its reset acts, so its checks start at
  // the first edge with the core in reset. The registers behind the macro
  // enables are reset only at that edge, so a macro gate whose enable is
  // unknown before it is not judged there.
  bit four_state = 0;
  int unjudged_at_start = 0;
  longint clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  function automatic void gate_fail(input int gate, input string message);
    string text;
    text = $sformatf("gate %s, cycle %0d: %s", gate_name[gate], clk_edges, message);
    gate_failures++;
    if (gate_failures <= GATE_FAIL_LIMIT)
      $display("[%0.3f ns] BENCH FAIL: %s", $realtime, text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (gate_failures >= GATE_FAIL_LIMIT)
      gate_stop = 1;
  endfunction

  function automatic string expected_text(input int gate, input bit pulse);
    if (gate_expected_scan)
      return "a pulse, scan_en high";
    if (gate < MACRO_GATES)
      return pulse ? {"a pulse, ", gate_condition[gate], " high"} : {"no pulse, ", gate_condition[gate], " low"};
    return pulse ? {"a pulse, ", gate_condition[gate], " or rst_n low"} :
                   {"no pulse, ", gate_condition[gate], " low and rst_n high"};
  endfunction

  // CU buffer arbitration and capture cycles, counted where the enables are sampled
  longint buffer_collisions [4];
  longint capture_cycles = 0;
  longint capture_reset_cycles = 0;
  longint capture_pulses [GATES];
  longint capture_idle [GATES];
  bit capture_now = 0;
  bit capture_reset_now = 0;

  function automatic void judge_gates();
    bit starting;
    starting = !gate_armed && (!four_state || core_in_reset || core_reset_seen);
    if (gate_armed) begin
      gate_cycles++;
      for (int i = 0; i < GATES; i++) begin
        int pulses;
        pulses = gate_edges[i] - edges_judged[i];
        gate_pulses[i] += longint'(pulses);
        if (!gate_expected_known[i]) begin
          unjudged_at_start++;
          continue;
        end
        if (capture_now) begin
          if (pulses > 0)
            capture_pulses[i]++;
          else
            capture_idle[i]++;
        end
        if (pulses != int'(gate_expected[i]))
          gate_fail(i, $sformatf("expected %s, saw %0d", expected_text(i, gate_expected[i]), pulses));
        if (gate_stray[i] != stray_judged[i])
          gate_fail(i, "a pulse away from the rising edge of clk");
        if (i < MACRO_GATES && pin_edges[i] - pins_judged[i] != pulses)
          gate_fail(i, $sformatf("the macro clock pin pulsed %0d times, the gate output %0d", pin_edges[i] - pins_judged[i],
                                 pulses));
      end
      if (capture_now)
        capture_cycles++;
      if (capture_now && capture_reset_now)
        capture_reset_cycles++;
    end
    for (int i = 0; i < GATES; i++) begin
      edges_judged[i] = gate_edges[i];
      stray_judged[i] = gate_stray[i];
      if (i < MACRO_GATES)
        pins_judged[i] = pin_edges[i];
    end
    if (!gate_armed && !starting)
      return;

    // Flag every unknown enable or output, except a macro enable before the reset has acted
    if ($isunknown(scan_en) || $isunknown(scan_mode)) begin
      if (error_count == 0)
        first_error = "scan_en or scan_mode unknown";
      error_count += report($sformatf("scan_en %b or scan_mode %b unknown", scan_en, scan_mode));
    end
    for (int i = 0; i < GATES; i++) begin
      if ($isunknown(gate_enable[i]) && (core_reset_seen || !four_state || i >= MACRO_GATES))
        gate_fail(i, $sformatf("unknown enable (%b)", gate_enable[i]));
      if ($isunknown(gate_out[i]))
        gate_fail(i, $sformatf("unknown gate output (%b) in the low phase of clk", gate_out[i]));
    end

    if (dut.u_cu_loader.write_valid === 1'b1 && dut.u_cu_loader.cu_read === 1'b1)
      buffer_collisions[dut.level]++;
    capture_now = scan_mode === 1'b1 && scan_en === 1'b0;
    capture_reset_now = rst_n === 1'b0;

    gate_expected = gate_enable | {GATES{scan_en}};
    for (int i = 0; i < GATES; i++)
      gate_expected_known[i] = !$isunknown(gate_enable[i]) || scan_en === 1'b1;
    gate_expected_scan = scan_en;
    if (starting) begin
      gate_first_cycle = clk_edges + 1;
      if (four_state)
        $display("[%0.3f ns] four-state: gate checks start at edge %0d of clk, the first with the core in reset",
                 $realtime, gate_first_cycle);
    end
    gate_armed = 1;
  endfunction

  event gate_judged;

  // Derive the clock timing from the period. Inputs change a quarter period
  // after the edge and resets a third, as in the released testbench, and
  // the gates are judged in the middle of the low phase.
  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps - period_ps / 2;
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_early_low = real'(low_ps / 2) / 1000.0;
    clk_late_low = real'(low_ps - low_ps / 2) / 1000.0;
    clk_drive = real'(period_ps / 4) / 1000.0;
    clk_reset_delay = real'(period_ps / 3) / 1000.0;
    clk_window = real'(period_ps / 8) / 1000.0;
    clk_rise_time = 0.0;
    forever begin
      #(clk_early_low);
      judge_gates();
      -> gate_judged;
      #(clk_late_low);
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

  // Case storage, one case a run
  logic [127:0] ref_mem [SLOT_REF];
  logic [127:0] cu_mem [SLOT_CU];
  logic [63:0] res_mem [SLOT_RES];
  logic [31:0] meta_mem [SLOT_META];
  logic [39:0] config_mem [SLOT_CONFIG];
  int cu_start [MAX_CUS];
  int case_cus = 0;
  int case_writes = 0;
  string case_name = "";
  string cases_dir = "build/ame_1200_lp/src/tests/cases/";

  string test_name = "";
  string test_case = "";
  int seed = 1;
  int first_cu = 0;
  int cu_limit = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int cu_beats(input int cu);
    return int'(meta_mem[2 + 3 * cu]);
  endfunction

  function automatic logic [127:0] cu_header(input int cu);
    return cu_mem[cu_start[cu]];
  endfunction

  function automatic int case_seq(input int cu);
    logic [127:0] header;
    header = cu_header(cu);
    return int'(header[126:123]);
  endfunction

  function automatic int last_cu();
    return cu_limit > 0 && first_cu + cu_limit < case_cus ? first_cu + cu_limit : case_cus;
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
    $readmemh({dir, "meta.hex"}, meta_mem);
    case_writes = int'(meta_mem[0]);
    case_cus = int'(meta_mem[1]);
    if (case_cus < 1 || case_cus > MAX_CUS || case_writes > SLOT_CONFIG) begin
      fail($sformatf("case %s: %0d CUs and %0d writes, the bench holds 1 to %0d and at most %0d", name, case_cus,
                     case_writes, MAX_CUS, SLOT_CONFIG));
      finish_run();
    end
    if (case_writes > 0) begin
      if (!file_exists({dir, "config.hex"})) begin
        fail($sformatf("case %s has no config.hex", name));
        finish_run();
      end
      $readmemh({dir, "config.hex"}, config_mem);
    end
    case_name = name;

    offset = 0;
    for (int cu = 0; cu < case_cus; cu++) begin
      cu_start[cu] = offset;
      offset += cu_beats(cu);
      if (offset > SLOT_CU) begin
        fail($sformatf("case %s: CU beats overflow the bench's store", name));
        finish_run();
      end
    end

    // Mark the last entry that each file must fill, so that a short file shows
    ref_mem[case_cus * WINDOW_BEATS - 1] = '1;
    cu_mem[offset - 1] = '1;
    res_mem[2 * case_cus - 1] = '1;
    $readmemh({dir, "ref.hex"}, ref_mem);
    $readmemh({dir, "cu.hex"}, cu_mem);
    $readmemh({dir, "res.hex"}, res_mem);
    if (ref_mem[case_cus * WINDOW_BEATS - 1] === '1 || cu_mem[offset - 1] === '1 || res_mem[2 * case_cus - 1] === '1)
      fail($sformatf("case %s: ref.hex, cu.hex or res.hex is shorter than meta.hex gives", name));

    for (int cu = 0; cu < case_cus; cu++) begin
      logic [127:0] header;
      logic [127:0] first_beat;
      logic [63:0] vectors;
      logic [63:0] cost;
      int samples;
      header = cu_header(cu);
      first_beat = ref_mem[cu * WINDOW_BEATS];
      vectors = res_mem[2 * cu];
      cost = res_mem[2 * cu + 1];
      samples = (header[122] ? 32 : 16) * (header[121] ? 32 : 16) / 8;
      if ($isunknown(header) || $isunknown(first_beat) || $isunknown(vectors) || $isunknown(cost))
        fail($sformatf("case %s: CU %0d has missing lines", name, cu));
      else if (header[127] !== 1'b1 || cu_beats(cu) != samples + 1)
        fail($sformatf("case %s: CU %0d header or beat count (%0d) is wrong", name, cu, cu_beats(cu)));
      else if (first_beat[15] !== 1'b1 || int'(first_beat[14:11]) != case_seq(cu))
        fail($sformatf("case %s: window %0d does not start with first set and its CU's window_seq", name, cu));
      else if (vectors[63] !== 1'b0 || cost[63] !== 1'b1 || int'(vectors[62:59]) != case_seq(cu) ||
               int'(cost[62:59]) != case_seq(cu))
        fail($sformatf("case %s: result beats of CU %0d have the wrong kind or cu_seq", name, cu));
    end
    $display("[%0.3f ns] loaded case %s: %0d CUs, %0d configuration writes", $realtime, name, case_cus, case_writes);
  endtask

  // Stream engine
  typedef enum {SINK_READY, SINK_RANDOM, SINK_HOLD} sink_t;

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
  longint ref_gaps = 0;
  longint cu_gaps = 0;
  longint res_stalls = 0;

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
    beat = cu_mem[cu_start[item.cu] + position];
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

  // Scoreboard
  expect_t expect_queue [$];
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
    want = res_mem[2 * entry.cu + result_half];
    want[62:59] = entry.seq[3:0];
    if (beat !== want) begin
      $display("  case %s CU %0d, %s beat", case_name, entry.cu, result_half ? "cost" : "vectors");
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
    results_since_reset++;
    expected_candidates += meta_mem[3 + 3 * entry.cu];
    expected_subblocks += meta_mem[4 + 3 * entry.cu];
    spent = -1;
    if (header_cycles.size() > 0) begin
      spent = cycle - header_cycles.pop_front();
      bench_cu_cycles += spent;
    end else begin
      cu_cycles_known = 0;
    end
    $display("[%0.3f ns] %s CU %0d seq %0d matches the model: cost %0d, %0d cycles from header", $realtime, case_name,
             entry.cu, entry.seq, beat[19:0], spent);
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
    if (ref_busy && !ref_valid)
      ref_gaps++;
    if (cu_busy && !cu_valid)
      cu_gaps++;
    if (core_reset_seen && res_valid && !res_ready)
      res_stalls++;
    if (core_reset_seen && res_valid && res_ready) begin
      last_activity = cycle;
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

    if (!core_reset_seen)
      res_ready = 1'b0;
    else case (sink_mode)
      SINK_READY: res_ready = 1'b1;
      SINK_HOLD: res_ready = 1'b0;
      default: begin
        if (res_valid && res_stall_left == 0 && random_below(res_random, 40) == 0)
          res_stall_left = 1 + random_below(res_random, 1500);
        res_ready = !source_gap(res_random, res_stall_left, res_stall_percent);
      end
    endcase

    if (noise)
      scan_in = random_wide()[7:0];
  end

  function automatic item_t make_item(input int cu, input int seq, input int first, input int count, input bit timed);
    item_t item;
    item.slot = 0;
    item.cu = cu;
    item.seq = seq < 0 ? case_seq(cu) : seq;
    item.first = first;
    item.count = count;
    item.timed = timed;
    return item;
  endfunction

  // Queue items on the streams. Each function returns the count that the
  // matching "done" counter reaches when its item has gone.
  function automatic int queue_window(input int cu, input int seq = -1, input int first = 0,
                                      input int count = WINDOW_BEATS);
    ref_queue.push_back(make_item(cu, seq, first, count, 0));
    ref_items_queued++;
    return ref_items_queued;
  endfunction

  function automatic int queue_cu_beats(input int cu, input int seq = -1, input int first = 0, input int count = -1,
                                        input bit timed = 0);
    cu_queue.push_back(make_item(cu, seq, first, count < 0 ? cu_beats(cu) - first : count, timed));
    cu_items_queued++;
    return cu_items_queued;
  endfunction

  function automatic void queue_expect(input int cu, input int seq = -1);
    expect_t entry;
    entry.slot = 0;
    entry.cu = cu;
    entry.seq = seq < 0 ? case_seq(cu) : seq;
    expect_queue.push_back(entry);
  endfunction

  // Queue one CU with its window and its result, and return the window's ticket
  function automatic int queue_search(input int cu);
    int ticket;
    ticket = queue_window(cu);
    void'(queue_cu_beats(cu, -1, 0, -1, 1));
    queue_expect(cu);
    return ticket;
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

  task automatic wait_cu_beats(input int ticket, input int beats);
    while (!(cu_items_done >= ticket || (cu_items_done == ticket - 1 && cu_busy && cu_sent >= beats)))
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
    result_half = 0;
    header_cycles.delete();
    results_since_reset = 0;
    bench_cu_cycles = 0;
    expected_candidates = 0;
    expected_subblocks = 0;
    reset_cycle = cycle;
    sink_mode = SINK_READY;
  endtask

  // Register port, driven by one process. A command queued before the
  // acknowledge of the one ahead keeps reg_req high.
  logic [31:0] shadow [256];
  reg_command_t reg_commands [$];
  int reg_issued = 0;
  int reg_completed = 0;
  int reg_transfers = 0;
  logic [31:0] reg_result = '0;

  task automatic shadow_defaults();
    for (int address = 0; address < 256; address++)
      shadow[address] = register_default(8'(address));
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

  task automatic expect_status(input int bit_index, input bit value, input string context_text);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS %h)", context_text, bit_index, status[bit_index], status));
  endtask

  // Write the case's configuration over the defaults and commit it, in the
  // order of the released testbench, so that the workload run takes the
  // same cycles
  task automatic apply_configuration(input int commits = 1);
    reg_write(ADDR_SEARCH, SEARCH_DEFAULT);
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_RATE0 + 8'(k), register_default(ADDR_RATE0 + 8'(k)));
    for (int i = 0; i < case_writes; i++) begin
      logic [39:0] write;
      write = config_mem[i];
      reg_write(write[39:32], write[31:0]);
    end
    for (int i = 0; i < commits; i++) begin
      reg_write(ADDR_COMMIT, 32'h1);
      wait_configured($sformatf("commit of the %s configuration", case_name));
    end
    $display("[%0.3f ns] configuration of %s committed (%0d COMMIT writes)", $realtime, case_name, commits);
  endtask

  // Counters, once the block is idle and the status crossing has caught up
  task automatic check_counters();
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

  // Print the gate counts and the verdict, once the last edge is judged
  task automatic finish_run();
    if (!gate_stop)
      @(gate_judged);
    if (gate_cycles != cycle - gate_first_cycle + 1)
      fail($sformatf("the gate check judged %0d edges of clk from edge %0d, the bench counted %0d", gate_cycles,
                     gate_first_cycle, cycle));
    if (four_state)
      $display("[%0.3f ns] four-state: %0d edges before edge %0d not judged, %0d macro gate pulses left unjudged at it",
               $realtime, gate_first_cycle - 1, gate_first_cycle, unjudged_at_start);
    if (four_state && unjudged_at_start > MACRO_GATES)
      fail($sformatf("%0d gate pulses were left unjudged, at most the %0d macro gates at the first edge in reset",
                     unjudged_at_start, MACRO_GATES));
    if (error_count == 0 && (expect_queue.size() != 0 || result_half != 0))
      fail($sformatf("%0d results never arrived", expect_queue.size()));
    for (int i = 0; i < GATES; i++)
      $display("GATE %s pulses %0d cycles %0d", gate_name[i], gate_pulses[i], gate_cycles);
    if (gate_failures > GATE_FAIL_LIMIT)
      $display("[%0.3f ns] %0d failing gate cycles, the first %0d printed", $realtime, gate_failures, GATE_FAIL_LIMIT);
    $display("[%0.3f ns] %0d results checked, %0d register transfers, %0d cycles, %0d CU buffer writes waited on a read",
             $realtime, results_done, reg_transfers, cycle,
             buffer_collisions[0] + buffer_collisions[1] + buffer_collisions[2] + buffer_collisions[3]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // Stop at the limit of printed gate failures
  initial begin
    wait (gate_stop);
    finish_run();
  end

  // Runs

  // The released workload run: the same stimulus, commits and reads
  task automatic test_workload();
    load_case(test_case);
    apply_configuration();
    for (int cu = 0; cu < case_cus; cu++)
      void'(queue_search(cu));
    wait_results();
    $display("[%0.3f ns] case %s done", $realtime, case_name);
    check_counters();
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
    apply_configuration();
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
          logic [7:0] address;
          repeat (1 + random_below(state, 40)) @(posedge reg_clk);
          address = random_below(state, 2) == 0 ? ADDR_SEARCH : ADDR_RATE0 + 8'(random_below(state, 16));
          reg_expect(address, shadow[address], register_fields(address), "read during traffic");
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
    check_counters();
  endtask

  // Core reset alone inside a window load, inside a CU load and during a
  // search. The streams restart in the first cycle after release.
  task automatic test_core_reset();
    int ticket;
    load_case(test_case);
    if (case_cus < 5) begin
      fail($sformatf("case %s has %0d CUs, the core reset run needs five", case_name, case_cus));
      return;
    end
    apply_configuration();

    // inside a window load, where the reference loader's groups load
    void'(queue_search(0));
    ticket = queue_window(1);
    void'(queue_cu_beats(1, -1, 0, -1, 1));
    queue_expect(1);
    wait_window_beats(ticket, 700);
    core_reset_pulse("inside a window load");
    void'(queue_window(1, -1, 900, 200));
    void'(queue_search(1));
    check_registers("first read after a core reset");
    wait_results();

    // inside a CU load, with the window of the CU before it loading
    void'(queue_window(2));
    void'(queue_cu_beats(2, -1, 0, -1, 1));
    ticket = queue_cu_beats(3, -1, 0, -1, 1);
    queue_expect(2);
    wait_cu_beats(ticket, cu_beats(3) / 2);
    core_reset_pulse("inside a CU load and a window load");
    void'(queue_cu_beats(3, -1, cu_beats(3) / 2 + 2, -1, 0));
    void'(queue_search(2));
    wait_results();

    // early and late in a search, where the macros are read
    for (int delay = 300; delay <= 2700; delay += 2400) begin
      ticket = queue_search(4);
      wait_ref(ticket);
      wait_cycles(delay);
      expect_status(STATUS_RUNNING, 1, "search before the core reset");
      core_reset_pulse($sformatf("%0d cycles after the last window beat", delay));
      void'(queue_search(4));
      wait_results();
    end
    check_counters();
  endtask

  // Register reset alone inside a window load, inside a CU load and during
  // a search. The core finishes its CU, and the first read after release
  // returns the defaults.
  task automatic test_reg_reset();
    int ticket;
    load_case(test_case);
    if (case_cus < 3) begin
      fail($sformatf("case %s has %0d CUs, the register reset run needs three", case_name, case_cus));
      return;
    end
    apply_configuration();

    ticket = queue_search(0);
    wait_window_beats(ticket, 700);
    reg_reset_pulse("inside a window load");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
    check_registers("after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");

    void'(queue_search(1));
    ticket = queue_cu_beats(2, -1, 0, -1, 1);
    wait_cu_beats(ticket, cu_beats(2) / 2);
    reg_reset_pulse("inside a CU load");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");

    ticket = queue_window(2);
    queue_expect(2);
    wait_ref(ticket);
    wait_cycles(100);
    expect_status(STATUS_RUNNING, 1, "search before the register reset");
    reg_reset_pulse("during a search");
    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT, SEARCH_FIELDS, "first read after a register reset");
    wait_results();
    wait_configured("defaults after a register reset");
    check_registers("end of run");
    check_counters();
  endtask

  // COMMIT of the same configuration early and late in a window load and
  // in the middle of a search
  task automatic test_commit_load();
    logic [31:0] state;
    int early;
    int late;
    int ticket;
    load_case(test_case);
    if (case_cus < 3) begin
      fail($sformatf("case %s has %0d CUs, the commit run needs three", case_name, case_cus));
      return;
    end
    state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1);
    early = 64 + random_below(state, 900);
    late = WINDOW_BEATS - 1 - random_below(state, 48);
    $display("[%0.3f ns] commits at window beat %0d and after beat %0d", $realtime, early, late);
    apply_configuration();

    ticket = queue_search(0);
    wait_window_beats(ticket, early);
    reg_write(ADDR_COMMIT, 32'h1);
    $display("[%0.3f ns] COMMIT written at window beat %0d", $realtime, ref_sent);
    wait_configured("COMMIT early in a window load");
    wait_results();

    ticket = queue_search(1);
    wait_window_beats(ticket, late);
    reg_write(ADDR_COMMIT, 32'h1);
    $display("[%0.3f ns] COMMIT written %s", $realtime,
             ref_items_done >= ticket ? "after the last window beat" : $sformatf("at window beat %0d", ref_sent));
    wait_results();
    wait_configured("COMMIT at the end of a window load");

    ticket = queue_search(2);
    wait_ref(ticket);
    wait_cycles(1000);
    reg_write(ADDR_COMMIT, 32'h1);
    $display("[%0.3f ns] COMMIT written in the middle of a search", $realtime);
    expect_status(STATUS_COMMIT, 1, "COMMIT in the middle of a search");
    wait_results();
    wait_configured("COMMIT in the middle of a search");
    check_registers("end of run");
    check_counters();
  endtask

  // Hold scan_en high for some cycles. The groups behind the gates load
  // every edge meanwhile, so the state after a shift is not defined: both
  // domains are reset before scan_en falls, and the next CUs are checked
  // from there.
  // Release both resets after their hold times, each on its own clock
  task automatic release_resets();
    fork
      begin
        wait_cycles(RESET_CYCLES);
        #(clk_reset_delay);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #(REG_RESET_DELAY);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic scan_shift(input int cycles, input string context_text);
    $display("[%0.3f ns] scan shift for %0d cycles, %s", $realtime, cycles, context_text);
    sink_mode = SINK_HOLD;
    @(posedge clk);
    #(clk_drive);
    scan_en = 1'b1;
    scan_mode = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      #(clk_drive);
      scan_in = random_wide()[7:0];
    end

    // leave the reset bypass before the resets start
    scan_mode = 1'b0;
    scan_in = 8'h00;
    @(posedge clk);
    #(clk_reset_delay);
    rst_n = 1'b0;
    fork
      begin
        do @(posedge clk); while (!core_in_reset);
      end
      begin
        @(posedge reg_clk);
        #(REG_RESET_DELAY);
        reg_rst_n = 1'b0;
        do @(posedge reg_clk); while (!reg_in_reset);
      end
    join
    flush_core();
    shadow_defaults();
    @(posedge clk);
    #(clk_drive);
    scan_en = 1'b0;
    release_resets();
  endtask

  task automatic test_scan();
    logic [31:0] state;
    int ticket;
    load_case(test_case);
    if (case_cus < 2) begin
      fail($sformatf("case %s has %0d CUs, the scan run needs two", case_name, case_cus));
      return;
    end
    state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h5);
    noise_random = xorshift(state ^ 32'h4444_4444);
    apply_configuration();
    void'(queue_search(0));
    wait_results();

    // shift while idle
    wait_cycles(20);
    scan_shift(20 + random_below(state, 200), "idle");
    apply_configuration();
    void'(queue_search(0));
    wait_results();

    // shift in the middle of a search
    ticket = queue_search(1);
    wait_ref(ticket);
    wait_cycles(100 + random_below(state, 3000));
    scan_shift(20 + random_below(state, 200), "during a search");
    apply_configuration();
    void'(queue_search(1));
    wait_results();
    check_counters();
  endtask

  // Hold each CU's beats back until the CU before it is in its search, so
  // that the loader's writes to the CU buffer meet the SAD stage's reads of
  // the other half. A write that meets a read waits a cycle, the only cycle
  // in which the buffer's enable depends on the arbitration.
  localparam int COLLISIONS_NEEDED = 200;

  // cycles into each level over which the beats may start
  int collide_spread [3] = '{300, 1500, 6000};
  string level_name [3] = '{"quarter", "half", "full"};

  task automatic test_collide();
    logic [31:0] state;
    int ticket;
    int passes;
    int queued;
    longint total;
    load_case(test_case);
    passes = 3;
    void'($value$plusargs("passes=%d", passes));
    state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h7);
    cu_random = xorshift(state ^ 32'h2222_2222);
    cu_gap_percent = random_below(state, 50);
    $display("[%0.3f ns] collide: seed %0d, %0d passes over %0d CUs, CU gaps %0d%%", $realtime, seed, passes,
             last_cu() - first_cu, cu_gap_percent);
    apply_configuration();

    // Start each CU's beats at a random point of a level of the search before it
    queued = 0;
    for (int pass = 0; pass < passes; pass++) begin
      for (int cu = first_cu; cu < last_cu(); cu++) begin
        int level;
        int delay;
        if (queued > 0) begin
          wait_ref(ticket);
          while (dut.level !== 2'd0)
            @(posedge clk);
          level = random_below(state, 3);
          while (dut.level !== 2'(level))
            @(posedge clk);
          delay = random_below(state, collide_spread[level]);
          wait_cycles(delay);
          $display("[%0.3f ns] CU %0d beats start %0d cycles into the %s level, %0d collisions so far", $realtime, cu,
                   delay, level_name[level], buffer_collisions[0] + buffer_collisions[1] + buffer_collisions[2]);
        end
        ticket = queue_search(cu);
        queued++;
      end
    end
    wait_results();
    cu_gap_percent = 0;

    // Collisions of the whole run, by the level searched
    total = buffer_collisions[0] + buffer_collisions[1] + buffer_collisions[2];
    $display("[%0.3f ns] collide: %0d cycles in which a CU buffer write waited on a read (quarter %0d, half %0d, full %0d)",
             $realtime, total, buffer_collisions[0], buffer_collisions[1], buffer_collisions[2]);
    if (total < COLLISIONS_NEEDED)
      fail($sformatf("collide: %0d cycles of a CU buffer write waiting on a read, the run needs %0d", total,
                     COLLISIONS_NEEDED));
    check_counters();
  endtask

  // Shift, then capture with scan_en low and scan_mode high, in rounds. The
  // last capture asserts rst_n, which reaches the units directly while
  // scan_mode is high, and scan_mode falls with rst_n still low, so the
  // synchronisers hold the core in reset from there. The register side is
  // reset after it, and the next CUs are checked.
  localparam int CAPTURE_ROUNDS = 4;

  task automatic capture_rounds(ref logic [31:0] state, input string context_text);
    int shift_cycles;
    int capture_length;
    $display("[%0.3f ns] capture: %0d rounds of shift and capture, %s", $realtime, CAPTURE_ROUNDS, context_text);
    sink_mode = SINK_HOLD;
    for (int round = 0; round < CAPTURE_ROUNDS; round++) begin
      shift_cycles = 4 + random_below(state, 40);
      capture_length = 1 + random_below(state, 30);
      @(posedge clk);
      #(clk_drive);
      scan_en = 1'b1;
      scan_mode = 1'b1;
      repeat (shift_cycles) begin
        @(posedge clk);
        #(clk_drive);
        scan_in = random_wide()[7:0];
      end
      scan_en = 1'b0;
      wait_cycles(capture_length);
    end

    // The tester drives rst_n just after an edge, so that ready and valid
    // fall inside the window after it in which the port rules allow a change
    wait_cycles(1);
    #(clk_window / 2);
    rst_n = 1'b0;
    wait_cycles(3 + random_below(state, 8));
    #(clk_drive);
    scan_mode = 1'b0;
    scan_in = 8'h00;
    do @(posedge clk); while (!core_in_reset);
    flush_core();
    @(posedge reg_clk);
    #(REG_RESET_DELAY);
    reg_rst_n = 1'b0;
    do @(posedge reg_clk); while (!reg_in_reset);
    shadow_defaults();
    release_resets();
  endtask

  task automatic test_capture();
    logic [31:0] state;
    int ticket;
    int pulsed;
    int idled;
    longint pulses;
    load_case(test_case);
    if (case_cus < 3) begin
      fail($sformatf("case %s has %0d CUs, the capture run needs three", case_name, case_cus));
      return;
    end
    state = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h9);
    apply_configuration();
    void'(queue_search(0));
    wait_results();

    // in a window load, where the reference loader and the window banks work
    ticket = queue_search(1);
    wait_window_beats(ticket, 100 + random_below(state, 1800));
    capture_rounds(state, $sformatf("in a window load at beat %0d", ref_sent));
    apply_configuration();
    void'(queue_search(1));
    wait_results();

    // in a search, with the next CU loading into the other half
    ticket = queue_search(1);
    wait_ref(ticket);
    wait_cycles(100 + random_below(state, 2000));
    void'(queue_cu_beats(2, -1, 0, -1, 0));
    wait_cycles(10 + random_below(state, 20));
    capture_rounds(state, "in a search with a CU load");
    apply_configuration();
    void'(queue_search(2));
    wait_results();

    // Each gate's capture cycles, with and without a pulse
    pulsed = 0;
    idled = 0;
    pulses = 0;
    for (int i = 0; i < GATES; i++) begin
      pulsed += capture_pulses[i] > 0;
      idled += capture_idle[i] > 0;
      pulses += capture_pulses[i];
    end
    $display("[%0.3f ns] capture: %0d capture cycles (%0d with rst_n low), %0d gate pulses in them, %0d of %0d gates %s",
             $realtime, capture_cycles, capture_reset_cycles, pulses, pulsed, GATES,
             $sformatf("pulsed, %0d stayed closed", idled));
    if (capture_cycles < 2 * CAPTURE_ROUNDS || capture_reset_cycles == 0 || pulsed == 0 || idled == 0)
      fail($sformatf("capture: %0d capture cycles, %0d with rst_n low, %0d gates pulsed and %0d stayed closed in them",
                     capture_cycles, capture_reset_cycles, pulsed, idled));
    check_counters();
  endtask

  typedef enum {RUN_NONE, RUN_WORKLOAD, RUN_STALLS, RUN_CORE_RESET, RUN_REG_RESET, RUN_COMMIT_LOAD, RUN_SCAN, RUN_COLLIDE,
                RUN_CAPTURE} run_t;
  run_t run = RUN_NONE;

  // Let any stray beat show before the summary. The released testbench
  // ends on the 200th edge without counting it, so the run stops after
  // judging the 199th, and the workload covers the cycles that the released
  // run counts (68,682 at 0.833 ns).
  task automatic end_run();
    wait_cycles(199);
    finish_run();
  endtask

  // Power-up reset of both domains, then the selected run
  initial begin
    shadow_defaults();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("from=%d", first_cu));
    void'($value$plusargs("count=%d", cu_limit));
    four_state = $test$plusargs("four_state");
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
    if (test_case.len() == 0)
      test_case = test_name == "core_reset" ? "reset" : test_name == "scan" ? "shapes" : "workload";

    case (test_name)
      "workload": run = RUN_WORKLOAD;
      "stalls": run = RUN_STALLS;
      "core_reset": run = RUN_CORE_RESET;
      "reg_reset": run = RUN_REG_RESET;
      "commit_load": run = RUN_COMMIT_LOAD;
      "scan": run = RUN_SCAN;
      "collide": run = RUN_COLLIDE;
      "capture": run = RUN_CAPTURE;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // Give each run a process of its own, which keeps the generated functions small
  initial begin
    wait (run == RUN_WORKLOAD);
    test_workload();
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

  initial begin
    wait (run == RUN_SCAN);
    test_scan();
    end_run();
  end

  initial begin
    wait (run == RUN_COLLIDE);
    test_collide();
    end_run();
  end

  initial begin
    wait (run == RUN_CAPTURE);
    test_capture();
    end_run();
  end

endmodule
