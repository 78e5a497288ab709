diff -ru a/rtl/ame_datapath.sv b/rtl/ame_datapath.sv
--- a/rtl/ame_datapath.sv
+++ b/rtl/ame_datapath.sv
@@ -7,6 +7,7 @@
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic [1:0]         level,
+  input  logic               early_exit_off,
   input  logic [2:0]         log2_width,
   input  logic [2:0]         log2_height,
   input  logic               search_half,
@@ -342,6 +343,7 @@
     .clk                 (clk),
     .rst_n               (rst_n),
     .level               (level),
+    .early_exit_off      (early_exit_off),
     .log2_width          (log2_width),
     .log2_height         (log2_height),
     .search_half         (search_half),
diff -ru a/rtl/ame_regs.sv b/rtl/ame_regs.sv
--- a/rtl/ame_regs.sv
+++ b/rtl/ame_regs.sv
@@ -20,6 +20,7 @@
   output logic [1:0]   full_step,
   output logic         quarter_rz,
   output logic         half_rz,
+  output logic         early_exit_off,
   output logic [255:0] rate_table,
 
   input  logic         search_idle,
@@ -34,7 +35,7 @@
   input  logic         perf_cu_done_half
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h414D_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h414D_4502;
 
   localparam logic [7:0] ADDR_ID     = 8'h00;
   localparam logic [7:0] ADDR_COMMIT = 8'h01;
@@ -47,10 +48,10 @@
   localparam logic [7:0] ADDR_CAND_CYCLES    = 8'h23;
   localparam logic [7:0] ADDR_CAND_SUBBLOCKS = 8'h24;
 
-  // SEARCH fields from half_rz down to quarter_range
-  localparam logic [9:0] DEFAULT_SEARCH = {1'b1, 1'b1, 2'd3, 3'd1, 3'd2};
+  // SEARCH fields from early_exit_off down to quarter_range
+  localparam logic [10:0] DEFAULT_SEARCH = {1'b0, 1'b1, 1'b1, 2'd3, 3'd1, 3'd2};
 
-  localparam int CONFIG_BITS = 10 + 256;
+  localparam int CONFIG_BITS = 11 + 256;
   localparam int STATUS_BITS = 2 + 5 * 32;
 
   function automatic logic [255:0] default_rates();
@@ -70,7 +71,7 @@
   logic                   rate_write;
   logic                   commit_write;
   logic                   write_clk;
-  logic [9:0]             live_search;
+  logic [10:0]            live_search;
   logic [255:0]           live_rates;
   logic [31:0]            read_value;
 
@@ -143,7 +144,7 @@
         read_value = {29'd0, status_copy[STATUS_BITS-1], status_copy[STATUS_BITS-2], commit_busy};
       end
       ADDR_SEARCH: begin
-        read_value = {18'd0, live_search[9:8], 2'd0, live_search[7:6], 1'b0, live_search[5:3], 1'b0, live_search[2:0]};
+        read_value = {17'd0, live_search[10:8], 2'd0, live_search[7:6], 1'b0, live_search[5:3], 1'b0, live_search[2:0]};
       end
       ADDR_CU_COUNT: begin
         read_value = status_copy[31:0];
@@ -192,7 +193,7 @@
       live_rates <= default_rates();
     end else begin
       if (search_write) begin
-        live_search <= {reg_wdata[13:12], reg_wdata[9:8], reg_wdata[6:4], reg_wdata[2:0]};
+        live_search <= {reg_wdata[14:12], reg_wdata[9:8], reg_wdata[6:4], reg_wdata[2:0]};
       end
       for (int k = 0; k < 16; k++) begin
         if (rate_write && reg_addr[3:0] == 4'(k)) begin
@@ -340,6 +341,7 @@
     end
   end
 
+  assign early_exit_off = snapshot[266];
   assign half_rz = snapshot[265];
   assign quarter_rz = snapshot[264];
   assign full_step = snapshot[263:262];
diff -ru a/rtl/ame_sad_cost.sv b/rtl/ame_sad_cost.sv
--- a/rtl/ame_sad_cost.sv
+++ b/rtl/ame_sad_cost.sv
@@ -4,6 +4,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic [1:0]         level,
+  input  logic               early_exit_off,
   input  logic [2:0]         log2_width,
   input  logic [2:0]         log2_height,
   input  logic               search_half,
@@ -155,7 +156,7 @@
   assign margin = {2'b00, base} + {12'd0, cost_sad} - {2'b00, best_cost};
   assign reach = !margin[21];
   assign saturated = total[20] ? 20'hfffff : total[19:0];
-  assign abandon = live && reach && !cost_cand_first;
+  assign abandon = live && reach && !cost_cand_first && (cost_last || !early_exit_off);
   assign complete = live && cost_last && !abandon;
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/ame_top.sv b/rtl/ame_top.sv
--- a/rtl/ame_top.sv
+++ b/rtl/ame_top.sv
@@ -100,6 +100,7 @@
   logic [1:0]         full_step;
   logic               quarter_rz;
   logic               half_rz;
+  logic               early_exit_off;
   logic [255:0]       rate_table;
   logic               search_idle;
   logic               search_running;
@@ -385,6 +386,7 @@
     .rst_n              (core_rst_n),
     .scan_en            (scan_en),
     .level              (level),
+    .early_exit_off     (early_exit_off),
     .log2_width         (log2_width),
     .log2_height        (log2_height),
     .search_half        (search_half),
@@ -465,6 +467,7 @@
     .full_step          (full_step),
     .quarter_rz         (quarter_rz),
     .half_rz            (half_rz),
+    .early_exit_off     (early_exit_off),
     .rate_table         (rate_table),
     .search_idle        (search_idle),
     .search_running     (search_running),
