// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 200;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD_NS = 5.0;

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
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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

  int   length [CHAINS];
  bit   pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   cycles;
  int   failures = 0;

  // Count the cycles at which an output differs from an input delayed by the given number
  // of stages, inverted once a stage
  function automatic int mismatches(int output_chain, int input_chain, int stages);
    int count = 0;
    for (int cycle = stages - 1; cycle < cycles; cycle++) begin
      if (observed[output_chain][cycle] !== (pattern[input_chain][cycle - stages + 1] ^ stages[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the number of stages from an input that explains the whole output, 0 if none does
  function automatic int measured_length(int output_chain, int input_chain);
    for (int stages = 1; stages <= cycles - MARGIN / 2; stages++) begin
      if (mismatches(output_chain, input_chain, stages) == 0) begin
        return stages;
      end
    end
    return 0;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int seed = 1;

    // Read the chain lengths of the stitching record
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);
    end
    $display("scan: shifting %0d cycles through %0d chains, both clocks at %0.1f ns", cycles, CHAINS,
             2 * HALF_PERIOD_NS);

    // Shift a random pattern into every chain, sampling the outputs before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(HALF_PERIOD_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1.0;
      clk = 1'b0;
      reg_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Compare each output with its own input, delayed by the chain's length, and on a
    // mismatch look for the input and delay that the output does follow
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = mismatches(chain, chain, length[chain]);
      if (wrong == 0) begin
        $display("scan: chain %0d ends at scan_out[%0d] after %0d flops, %0s, %0d bits compared", chain, chain,
                 length[chain], length[chain] % 2 ? "inverted" : "not inverted", cycles - length[chain] + 1);
        continue;
      end
      failures++;
      $error("scan: chain %0d: %0d of %0d bits at scan_out[%0d] differ from scan_in[%0d] after %0d flops",
             chain, wrong, cycles - length[chain] + 1, chain, chain, length[chain]);
      found = 0;
      for (int offset = 0; offset < CHAINS && found == 0; offset++) begin
        found = measured_length(chain, (chain + offset) % CHAINS);
        if (found > 0) begin
          $display("scan: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d shifts", chain,
                   (chain + offset) % CHAINS, found);
        end
      end
      if (found == 0) begin
        $display("scan: scan_out[%0d] carries no scan input's pattern", chain);
      end
    end

    // Close the outputs in functional mode
    scan_mode = 1'b0;
    #1.0;
    if (scan_out !== 8'd0) begin
      failures++;
      $error("scan: scan_out is %b with scan_mode low, expected 0", scan_out);
    end else begin
      $display("scan: scan_out is 0 with scan_mode low");
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
