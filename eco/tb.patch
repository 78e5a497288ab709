--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -1,5 +1,10 @@
 // Awka-AME top-level testbench
 
+// case folder, relative to where the bench runs
+`ifndef AME_CASES
+`define AME_CASES "tests/cases/"
+`endif
+
 module ame_tb;
   import ame_tb_pkg::*;
 
@@ -176,7 +181,7 @@
   endfunction
 
   function automatic bit case_exists(input string name);
-    return file_exists({"tests/cases/", name, "/meta.hex"});
+    return file_exists({`AME_CASES, name, "/meta.hex"});
   endfunction
 
   function automatic logic [127:0] cu_header(input int slot, input int cu);
@@ -227,9 +232,9 @@
     forever begin
       wait (loads_requested > loads_done);
       slot = load_slot;
-      dir = {"tests/cases/", load_name, "/"};
+      dir = {`AME_CASES, load_name, "/"};
       if (!case_exists(load_name)) begin
-        fail($sformatf("case %s not found under tests/cases", load_name));
+        fail($sformatf("case %s not found under %s", load_name, `AME_CASES));
         finish_run();
       end
       $readmemh({dir, "meta.hex"}, meta_mem, slot * SLOT_META);
@@ -440,6 +445,9 @@
   longint expected_candidates = 0;
   longint expected_subblocks = 0;
   bit cu_cycles_known = 1;
+  bit window_timing = 0;
+  longint window_cycles [$];
+  longint window_spans [$];
 
   task automatic take_result(input logic [63:0] beat);
     expect_t entry;
@@ -455,7 +463,7 @@
       $display("  case %s CU %0d, %s beat", case_name[entry.slot], entry.cu, result_half ? "cost" : "vectors");
       $display("  expected %h  %s", want, describe_result(want));
       $display("  received %h  %s", beat, describe_result(beat));
-      $display("  model trace: python3 model/ame_model.py --trace tests/cases/%s", case_name[entry.slot]);
+      $display("  model trace: python3 model/ame_model.py --trace %s%s", `AME_CASES, case_name[entry.slot]);
       fail($sformatf("result mismatch for case %s CU %0d seq %0d", case_name[entry.slot], entry.cu, entry.seq));
     end
     if (result_half == 0) begin
@@ -477,6 +485,16 @@
     end
     $display("[%0.3f ns] %s CU %0d seq %0d matches the model: cost %0d, %0d cycles from header", $realtime,
              case_name[entry.slot], entry.cu, entry.seq, beat[19:0], spent);
+    if (window_timing) begin
+      logic [127:0] header;
+      header = cu_header(entry.slot, entry.cu);
+      if (window_cycles.size() == 0) begin
+        fail($sformatf("%s CU %0d: no first window beat before its cost beat", case_name[entry.slot], entry.cu));
+      end else begin
+        window_spans.push_back(cycle - window_cycles.pop_front());
+        $display("  %3d  %2dx%2d  %7d", entry.cu, header[122] ? 32 : 16, header[121] ? 32 : 16, window_spans[$]);
+      end
+    end
   endtask
 
   // Sample on the edge, then drive a quarter period later
@@ -486,6 +504,8 @@
     cu_fire = cu_valid && cu_ready;
     if (ref_fire) begin
       last_activity = cycle;
+      if (window_timing && ref_item.first + ref_sent == 0)
+        window_cycles.push_back(cycle);
       ref_sent++;
       if (ref_sent == ref_item.count) begin
         ref_busy = 0;
@@ -643,6 +663,7 @@
     expects_queued = results_done;
     result_half = 0;
     header_cycles.delete();
+    window_cycles.delete();
     results_since_reset = 0;
     bench_cu_cycles = 0;
     expected_candidates = 0;
@@ -957,6 +978,7 @@
     // defaults, the first read in the cycle after release
     reg_expect(ADDR_ID, ID_VALUE, '1, "first read after reset");
     check_registers("reset value");
+    reg_expect(ADDR_SEARCH, 32'h0, SEARCH_EXIT_OFF, "reset value of early_exit_off");
     reg_expect(ADDR_CU_COUNT, 0, '1, "reset value");
     reg_expect(ADDR_CU_CYCLES, 0, '1, "reset value");
     reg_expect(ADDR_CAND_COUNT, 0, '1, "reset value");
@@ -979,6 +1001,26 @@
         reg_expect(address, pattern, fields, "read back");
       end
     end
+
+    // set and clear early_exit_off beside the other SEARCH fields
+    reg_write(ADDR_SEARCH, SEARCH_DEFAULT | SEARCH_EXIT_OFF);
+    reg_expect(ADDR_SEARCH, SEARCH_DEFAULT | SEARCH_EXIT_OFF, SEARCH_FIELDS, "early_exit_off set");
+    reg_write(ADDR_SEARCH, SEARCH_FIELDS);
+    reg_expect(ADDR_SEARCH, SEARCH_FIELDS, SEARCH_FIELDS, "all SEARCH fields set");
+    reg_write(ADDR_SEARCH, SEARCH_FIELDS & ~SEARCH_EXIT_OFF);
+    reg_expect(ADDR_SEARCH, SEARCH_FIELDS & ~SEARCH_EXIT_OFF, SEARCH_FIELDS, "early_exit_off cleared");
+
+    // Write all ones and compare all 32 bits, so that a bit outside the
+    // fields fails here. The reads above mask it.
+    for (int k = 0; k < 17; k++) begin
+      logic [7:0] address;
+      address = k == 0 ? ADDR_SEARCH : ADDR_RATE0 + 8'(k - 1);
+      reg_write(address, 32'hFFFF_FFFF);
+      reg_expect(address, register_fields(address), '1, "unlisted bits after all ones");
+    end
+    reg_expect(ADDR_STATUS, 32'h2, '1, "unlisted bits of STATUS");
+    $display("[%0.3f ns] unlisted bits of SEARCH, RATE0 to RATE15 and STATUS read 0", $realtime);
+
     for (int k = 0; k < 17; k++) begin
       logic [7:0] address;
       address = k == 0 ? ADDR_SEARCH : ADDR_RATE0 + 8'(k - 1);
@@ -1086,6 +1128,253 @@
     check_counters();
   endtask
 
+  // Fixed search time with the early exit off
+
+  logic [31:0] counter_values [5];
+
+  task automatic read_counters();
+    wait_cycles(40);
+    repeat (6) @(posedge reg_clk);
+    for (int i = 0; i < 5; i++)
+      reg_read(ADDR_CU_COUNT + 8'(i), counter_values[i]);
+  endtask
+
+  // SEARCH as a case's configuration leaves it
+  function automatic logic [31:0] case_search(input int slot);
+    logic [31:0] search;
+    search = SEARCH_DEFAULT;
+    for (int i = 0; i < case_writes[slot]; i++) begin
+      logic [39:0] write;
+      write = config_mem[slot * SLOT_CONFIG + i];
+      if (write[39:32] == ADDR_SEARCH)
+        search = write[31:0] & SEARCH_FIELDS;
+    end
+    return search;
+  endfunction
+
+  // Fewest cycles from the first window beat to the cost beat when every
+  // candidate is fetched whole: the window's beats, then 9 cycles a subblock
+  // at the coarse levels and at least 5 at full resolution. The candidate
+  // counts hold only while no candidate is skipped at the window edge.
+  function automatic longint fetch_bound(input logic [31:0] search, input logic [127:0] header);
+    longint cycles;
+    int width;
+    int height;
+    cycles = WINDOW_BEATS;
+    width = header[122] ? 32 : 16;
+    height = header[121] ? 32 : 16;
+    for (int level = 0; level < 3; level++) begin
+      int subblocks;
+      int side;
+      int candidates;
+      subblocks = ((width >> (2 - level)) / 4) * ((height >> (2 - level)) / 4);
+      if (level == 0) begin
+        side = 2 * int'(search[2:0]) + 1;
+        candidates = side * side + (search[12] && subblocks > 1 ? 8 : 0);
+      end else if (level == 1) begin
+        side = 2 * int'(search[6:4]) + 1;
+        candidates = 1 + side * side + (search[13] ? 8 : 0);
+      end else begin
+        candidates = 2 + 8 * (int'(search[9:8]) + 1);
+      end
+      cycles += longint'(candidates) * subblocks * (level == 2 ? 5 : 9);
+    end
+    return cycles;
+  endfunction
+
+  // Search every CU of a case with the streams never stalled, and give the
+  // spread of the window-to-cost times and the change of each counter
+  task automatic fixed_time_pass(input int slot, output longint spread, output longint counts [5]);
+    logic [31:0] search;
+    logic [31:0] previous [5];
+    longint shortest;
+    longint longest;
+    apply_configuration(slot);
+    check_registers($sformatf("configuration of %s", case_name[slot]));
+    search = shadow[ADDR_SEARCH];
+    read_counters();
+    previous = counter_values;
+
+    $display("[%0.3f ns] %s, early_exit_off %0d: cycles from the first window beat to the cost beat", $realtime,
+             case_name[slot], search[14]);
+    $display("   CU  shape   cycles");
+    window_spans.delete();
+    window_cycles.delete();
+    window_timing = 1;
+    for (int cu = 0; cu < case_cus[slot]; cu++)
+      void'(queue_search(slot, cu));
+    wait_results();
+    window_timing = 0;
+    read_counters();
+    for (int i = 0; i < 5; i++)
+      counts[i] = longint'(counter_values[i] - previous[i]);
+
+    shortest = window_spans[0];
+    longest = window_spans[0];
+    foreach (window_spans[cu]) begin
+      shortest = window_spans[cu] < shortest ? window_spans[cu] : shortest;
+      longest = window_spans[cu] > longest ? window_spans[cu] : longest;
+    end
+    spread = longest - shortest;
+    $display("[%0.3f ns] %s: %0d to %0d cycles, spread %0d, whole candidates need at least %0d", $realtime,
+             case_name[slot], shortest, longest, spread, fetch_bound(search, cu_header(slot, 0)));
+
+    // fail a CU that ends sooner than whole candidates allow
+    if (search[14])
+      foreach (window_spans[cu])
+        if (window_spans[cu] < fetch_bound(search, cu_header(slot, cu)))
+          fail($sformatf("%s CU %0d took %0d cycles with early_exit_off at 1, below the %0d that whole candidates need",
+                         case_name[slot], cu, window_spans[cu], fetch_bound(search, cu_header(slot, cu))));
+  endtask
+
+  // Commit early_exit_off 1 during the search of an exit_on CU, with the next
+  // CU queued behind it, then clear the bit again without a commit. Each time
+  // is held to that of the same CU in the passes above: the CU in flight must
+  // keep the bit at 0 and the next must take the committed 1.
+  longint exit_off_spans [$];
+  longint exit_on_spans [$];
+
+  task automatic commit_between_cus();
+    int held;
+    int next;
+    int ticket;
+    longint commit_cycle;
+    longint held_start;
+
+    // pick the shortest CU at 0 among those that the bit slows, and another one
+    held = -1;
+    next = -1;
+    foreach (exit_on_spans[cu])
+      if (exit_on_spans[cu] != exit_off_spans[cu] && (held < 0 || exit_on_spans[cu] < exit_on_spans[held]))
+        held = cu;
+    foreach (exit_on_spans[cu])
+      if (next < 0 && cu != held && exit_on_spans[cu] != exit_off_spans[cu])
+        next = cu;
+    if (next < 0) begin
+      fail($sformatf("case %s has fewer than two CUs whose time depends on early_exit_off", case_name[1]));
+      return;
+    end
+
+    $display("[%0.3f ns] %s CU %0d searched with early_exit_off 0, CU %0d queued behind it", $realtime, case_name[1],
+             held, next);
+    $display("   CU  shape   cycles");
+    window_spans.delete();
+    window_cycles.delete();
+    window_timing = 1;
+
+    // commit the bit during the first search
+    void'(queue_search(1, held));
+    ticket = ref_items_queued;
+    void'(queue_search(1, next));
+    wait_ref(ticket);
+    wait_cycles(100);
+    expect_status(STATUS_RUNNING, 1, "search before the COMMIT of early_exit_off");
+    reg_write(ADDR_SEARCH, shadow[ADDR_SEARCH] | SEARCH_EXIT_OFF);
+    reg_write(ADDR_COMMIT, 32'h1);
+    commit_cycle = cycle;
+    held_start = window_cycles.size() > 0 ? window_cycles[0] : -1;
+    if (expect_queue.size() != 2 || result_half != 0 || held_start < 0)
+      fail($sformatf("CU %0d gave a result before the COMMIT of early_exit_off was acknowledged", held));
+    expect_status(STATUS_COMMIT, 1, "COMMIT of early_exit_off during a search");
+
+    // clear the register bit again without a commit
+    reg_write(ADDR_SEARCH, shadow[ADDR_SEARCH] & ~SEARCH_EXIT_OFF);
+    wait_results();
+    window_timing = 0;
+    check_registers("early_exit_off cleared without a commit");
+
+    // compare with the same CUs in the passes above
+    $display("[%0.3f ns] CU %0d, in flight at the COMMIT %0d cycles before its cost beat: %0d cycles (%0d in %s, %0d in %s)",
+             $realtime, held, held_start + window_spans[0] - commit_cycle, window_spans[0], exit_on_spans[held],
+             case_name[1], exit_off_spans[held], case_name[0]);
+    if (window_spans[0] != exit_on_spans[held])
+      fail($sformatf("CU %0d took %0d cycles, not the %0d of early_exit_off 0, so the COMMIT reached its search",
+                     held, window_spans[0], exit_on_spans[held]));
+    $display("[%0.3f ns] CU %0d, the next CU: %0d cycles (%0d in %s, %0d in %s)", $realtime, next, window_spans[1],
+             exit_on_spans[next], case_name[1], exit_off_spans[next], case_name[0]);
+    if (window_spans[1] != exit_off_spans[next])
+      fail($sformatf("CU %0d took %0d cycles, not the %0d of early_exit_off 1, so it did not take the committed bit",
+                     next, window_spans[1], exit_off_spans[next]));
+  endtask
+
+  task automatic test_fixed_time();
+    longint exit_off_spread;
+    longint exit_on_spread;
+    longint exit_off_counts [5];
+    longint exit_on_counts [5];
+    longint candidates;
+    longint subblocks;
+    logic [31:0] exit_off_search;
+    logic [31:0] exit_on_search;
+    int cus;
+    load_case(0, "exit_off");
+    load_case(1, "exit_on");
+    cus = case_cus[0];
+    exit_off_search = case_search(0);
+    exit_on_search = case_search(1);
+
+    // check that the two cases differ only in early_exit_off
+    if (cus < 2 || case_cus[1] != cus || case_writes[1] != case_writes[0]) begin
+      fail($sformatf("cases %s and %s need the same CUs, at least two, and the same configuration writes",
+                     case_name[0], case_name[1]));
+      return;
+    end
+    if ((exit_off_search & SEARCH_EXIT_OFF) == 0 || (exit_on_search & SEARCH_EXIT_OFF) != 0 ||
+        ((exit_off_search ^ exit_on_search) & ~SEARCH_EXIT_OFF) != 0)
+      fail($sformatf("cases %s and %s set SEARCH to %h and %h, not early_exit_off 1 and 0 alone", case_name[0],
+                     case_name[1], exit_off_search, exit_on_search));
+    for (int i = 0; i < case_writes[0]; i++)
+      if (config_mem[i][39:32] != ADDR_SEARCH && config_mem[i] !== config_mem[SLOT_CONFIG + i])
+        fail($sformatf("cases %s and %s differ in configuration write %0d", case_name[0], case_name[1], i));
+    for (int cu = 0; cu < cus; cu++) begin
+      logic [127:0] header;
+      logic [127:0] first_header;
+      header = cu_header(0, cu);
+      first_header = cu_header(0, 0);
+      if (!same_cu(0, 1, cu) || case_seq(0, cu) != case_seq(1, cu))
+        fail($sformatf("cases %s and %s differ in CU %0d", case_name[0], case_name[1], cu));
+      if (header[122:121] !== first_header[122:121])
+        fail($sformatf("case %s: CU %0d has another shape than CU 0", case_name[0], cu));
+      if (res_mem[2 * cu] !== res_mem[SLOT_RES + 2 * cu] || res_mem[2 * cu + 1] !== res_mem[SLOT_RES + 2 * cu + 1])
+        fail($sformatf("cases %s and %s have different results for CU %0d", case_name[0], case_name[1], cu));
+    end
+
+    fixed_time_pass(0, exit_off_spread, exit_off_counts);
+    exit_off_spans = window_spans;
+    fixed_time_pass(1, exit_on_spread, exit_on_counts);
+    exit_on_spans = window_spans;
+
+    // hold the counters with the bit at 1 to those of the same CUs at 0
+    candidates = 0;
+    subblocks = 0;
+    for (int cu = 0; cu < cus; cu++) begin
+      candidates += meta_mem[3 + 3 * cu];
+      subblocks += meta_mem[4 + 3 * cu];
+    end
+    $display("[%0.3f ns] counter changes over the CUs with early_exit_off at 1 and at 0:", $realtime);
+    for (int i = 0; i < 5; i++)
+      $display("  %9d %9d  %s", exit_off_counts[i], exit_on_counts[i], register_name(ADDR_CU_COUNT + 8'(i)));
+    if (exit_off_counts[0] != cus || exit_on_counts[0] != cus)
+      fail($sformatf("CU_COUNT rose by %0d and %0d over %0d CUs", exit_off_counts[0], exit_on_counts[0], cus));
+    if (exit_off_counts[2] != candidates || exit_on_counts[2] != candidates)
+      fail($sformatf("CAND_COUNT rose by %0d and %0d, the model completes %0d", exit_off_counts[2], exit_on_counts[2],
+                     candidates));
+    if (exit_off_counts[4] != subblocks || exit_on_counts[4] != subblocks)
+      fail($sformatf("CAND_SUBBLOCKS rose by %0d and %0d, the model's candidates have %0d", exit_off_counts[4],
+                     exit_on_counts[4], subblocks));
+    if (exit_off_counts[3] != exit_on_counts[3])
+      fail($sformatf("CAND_CYCLES rose by %0d with early_exit_off at 1 and by %0d at 0", exit_off_counts[3],
+                     exit_on_counts[3]));
+    if (exit_off_counts[1] < exit_on_counts[1])
+      fail($sformatf("CU_CYCLES rose by %0d with early_exit_off at 1, less than the %0d at 0", exit_off_counts[1],
+                     exit_on_counts[1]));
+    commit_between_cus();
+    check_counters();
+
+    $display("FIGURE exit_off_cycle_spread %0d", exit_off_spread);
+    $display("FIGURE exit_on_cycle_spread %0d", exit_on_spread);
+  endtask
+
   task automatic test_core_reset();
     int cus;
     int next;
@@ -1435,6 +1724,7 @@
   initial begin
     wait (run == RUN_CONFIG);
     test_config();
+    test_fixed_time();
     end_run();
   end
 
--- a/tb/ame_tb_pkg.sv
+++ b/tb/ame_tb_pkg.sv
@@ -14,9 +14,10 @@
   localparam logic [7:0] ADDR_CAND_CYCLES = 8'h23;
   localparam logic [7:0] ADDR_CAND_SUBBLOCKS = 8'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'h414D4501;
+  localparam logic [31:0] ID_VALUE = 32'h414D4502;
   localparam logic [31:0] SEARCH_DEFAULT = 32'h0000_3312;
-  localparam logic [31:0] SEARCH_FIELDS = 32'h0000_3377;
+  localparam logic [31:0] SEARCH_FIELDS = 32'h0000_7377;
+  localparam logic [31:0] SEARCH_EXIT_OFF = 32'h0000_4000;
   localparam logic [31:0] RATE_FIELDS = 32'h0000_FFFF;
 
   localparam int STATUS_COMMIT = 0;
