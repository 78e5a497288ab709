// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real REG_CLK_HALF_NS = 2.5;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [127:0] ref_data = '0;
  logic         cu_valid = 1'b0;
  logic         cu_ready;
  logic [127:0] cu_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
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
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data (ref_data),
    .cu_valid (cu_valid),
    .cu_ready (cu_ready),
    .cu_data  (cu_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clocks, asynchronous to each other
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;
  end

  // Checks
  bit    core_armed = 1'b0;
  bit    reg_armed = 1'b0;
  bit    core_held = 1'b0;
  bit    reg_held = 1'b0;
  int    faults = 0;
  int    core_samples = 0;
  int    reg_samples = 0;
  int    reads = 0;
  int    sent = 0;
  bit    res_data_known = 1'b1;
  string skip = "";

  task automatic fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("reset: %0s at %0.3f ns", text, $realtime);
    end
  endtask

  // Check the core outputs between edges, once the core reset has acted
  always @(negedge clk) begin
    if (scan_out !== 8'd0) begin
      fault($sformatf("scan_out is %b with scan_mode low", scan_out));
    end
    if (core_armed) begin
      core_samples++;
      if ($isunknown({ref_ready, cu_ready, res_valid})) begin
        fault($sformatf("ref_ready %b, cu_ready %b, res_valid %b", ref_ready, cu_ready, res_valid));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        fault($sformatf("res_data is %h while res_valid is high", res_data));
      end
      if ($isunknown(res_data)) begin
        res_data_known = 1'b0;
      end
      if (core_held && {ref_ready, cu_ready, res_valid} !== 3'b000) begin
        fault($sformatf("a core handshake output is high in reset: ref_ready %b, cu_ready %b, res_valid %b",
                        ref_ready, cu_ready, res_valid));
      end
    end
  end

  // Check the register port between edges, once the register reset has acted
  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        fault("reg_ack is X");
      end else if (reg_ack === 1'b0 && reg_rdata !== 32'd0) begin
        fault($sformatf("reg_rdata is %h without reg_ack, expected 0", reg_rdata));
      end else if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fault($sformatf("reg_rdata is %h with reg_ack", reg_rdata));
      end
      if (reg_held && reg_ack !== 1'b0) begin
        fault("reg_ack is high in reset");
      end
    end
  end

  // Registers of every kind, and two unlisted addresses
  logic [7:0] register_addresses [] = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h10, 8'h17, 8'h1F,
                                         8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'hFF};

  // Read one register, checking that the acknowledge comes
  task automatic read_register(logic [7:0] address);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        reg_req = 1'b0;
        reads++;
        return;
      end
    end
    reg_req = 1'b0;
    fault($sformatf("no acknowledge for a read of 0x%02h", address));
  endtask

  task automatic read_every_register();
    foreach (register_addresses[index]) begin
      read_register(register_addresses[index]);
    end
  endtask

  // Send one beat on a stream once it is ready, sampling ready at the rising edge
  task automatic send_cu_beat(logic [127:0] data);
    @(negedge clk);
    cu_valid = 1'b1;
    cu_data = data;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      if (cu_ready === 1'b1) begin
        @(negedge clk);
        cu_valid = 1'b0;
        return;
      end
    end
    cu_valid = 1'b0;
    fault("cu_ready stayed low for 400 cycles");
  endtask

  task automatic send_ref_beat(logic [127:0] data);
    @(negedge clk);
    ref_valid = 1'b1;
    ref_data = data;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      if (ref_ready === 1'b1) begin
        @(negedge clk);
        ref_valid = 1'b0;
        return;
      end
    end
    ref_valid = 1'b0;
    fault("ref_ready stayed low for 400 cycles");
  endtask

  // Send a whole 16x16 CU and the first rows of its window, so that the loaders count
  task automatic send_traffic(logic [3:0] sequence_number);
    fork
      begin
        send_cu_beat({1'b1, sequence_number, 123'd0});
        repeat (32) send_cu_beat({8{16'h0200}});
      end
      begin
        send_ref_beat({{7{16'h0100}}, 1'b1, sequence_number, 11'h100});
        repeat (63) send_ref_beat({8{16'h0100}});
      end
    join
    sent++;
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skip));
    $display("reset: both resets low from an all-X start%0s",
             skip == "" ? "" : $sformatf(", except the %0s reset, which the run leaves out", skip));

    // Assert both resets from the start and let them act
    if (skip != "core") begin
      rst_n = 1'b0;
    end
    if (skip != "register") begin
      reg_rst_n = 1'b0;
    end
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        core_held = 1'b1;
        core_armed = 1'b1;
      end
      begin
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_held = 1'b1;
        reg_armed = 1'b1;
      end
    join
    repeat (5) @(posedge reg_clk);

    // Release both off the clock edges and read every register
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_held = 1'b0;
    reg_held = 1'b0;
    repeat (3) @(posedge reg_clk);
    $display("reset: both released, reading the registers and loading a CU");
    fork
      read_every_register();
      send_traffic(4'd0);
    join
    repeat (100) @(posedge clk);

    // Core reset alone, with a read in the first cycle after it ends
    $display("reset: core reset alone");
    #0.13;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    core_held = 1'b1;
    repeat (6) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    core_held = 1'b0;
    repeat (3) @(posedge clk);
    read_register(8'h02);
    fork
      read_every_register();
      send_traffic(4'd1);
    join

    // Register reset alone, with a read in the first cycle after it ends
    $display("reset: register reset alone");
    #0.37;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_held = 1'b1;
    repeat (4) @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;
    reg_held = 1'b0;
    repeat (2) @(posedge reg_clk);
    read_register(8'h04);
    fork
      read_every_register();
      send_traffic(4'd2);
    join
    repeat (4) @(posedge reg_clk);

    $display("reset: %0d core and %0d register samples checked, %0d reads, %0d CUs sent", core_samples,
             reg_samples, reads, sent);
    $display("reset: res_data %0s while res_valid was low, which the interface leaves free",
             res_data_known ? "stayed known" : "was X at times");
    if (faults == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d faults", faults);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("RESET FAIL: the run did not finish");
    $fatal(1, "reset: watchdog");
  end

endmodule
