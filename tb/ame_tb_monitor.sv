// Awka-AME port rules

module ame_tb_monitor
  import ame_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  var realtime  clk_rise_time,
  input  var realtime  reg_rise_time,
  input  var realtime  clk_window,
  input  var realtime  reg_window,
  input  logic         ref_valid,
  input  logic         ref_ready,
  input  logic [127:0] ref_data,
  input  logic         cu_valid,
  input  logic         cu_ready,
  input  logic [127:0] cu_data,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic [63:0]  res_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic [7:0]   scan_out,
  output logic         core_in_reset,
  output logic         reg_in_reset,
  output int           core_reset_edges,
  output int           reg_reset_edges
);

  // Model each reset synchroniser. The domain counts as in reset at an edge
  // when the modelled synchroniser output was low before that edge, which is
  // from the third edge that samples the reset low up to the second edge
  // that samples it high.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] reg_sync = 2'b11;
  bit core_armed = 0;
  bit reg_armed = 0;

  assign core_in_reset = !core_sync[1];
  assign reg_in_reset = !reg_sync[1];

  initial begin
    core_reset_edges = 0;
    reg_reset_edges = 0;
  end

  always @(posedge clk)
    core_sync <= {core_sync[0], rst_n};

  always @(posedge reg_clk)
    reg_sync <= {reg_sync[0], reg_rst_n};

  // Core streams
  bit ref_held = 0;
  bit cu_held = 0;
  bit res_held = 0;
  logic [127:0] ref_held_data;
  logic [127:0] cu_held_data;
  logic [63:0] res_held_data;

  always @(posedge clk) begin
    if (core_in_reset) begin
      core_armed = 1;
      core_reset_edges++;
      if (ref_ready !== 1'b0)
        fail("ref_ready is not low while the core is in reset");
      if (cu_ready !== 1'b0)
        fail("cu_ready is not low while the core is in reset");
      if (res_valid !== 1'b0)
        fail("res_valid is not low while the core is in reset");
      ref_held = 0;
      cu_held = 0;
      res_held = 0;
    end else if (core_armed) begin
      if ($isunknown({ref_ready, cu_ready, res_valid}))
        fail($sformatf("unknown handshake output: ref_ready %b cu_ready %b res_valid %b", ref_ready, cu_ready, res_valid));
      if (res_held && !(res_valid === 1'b1 && res_data === res_held_data))
        fail($sformatf("result beat %h withdrawn or changed before it moved (res_valid %b, res_data %h)",
                       res_held_data, res_valid, res_data));
      if (ref_held && !(ref_valid === 1'b1 && ref_data === ref_held_data))
        fail("testbench reference source dropped or changed a beat before it moved");
      if (cu_held && !(cu_valid === 1'b1 && cu_data === cu_held_data))
        fail("testbench CU source dropped or changed a beat before it moved");
      ref_held = ref_valid && !ref_ready;
      cu_held = cu_valid && !cu_ready;
      res_held = res_valid && !res_ready;
      ref_held_data = ref_data;
      cu_held_data = cu_data;
      res_held_data = res_data;
    end
    if (core_armed && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h with scan_mode low", scan_out));
  end

  // Register port
  int request_seen = 0;
  bit ack_before = 0;
  logic [40:0] request_held;

  always @(posedge reg_clk) begin
    if (reg_in_reset) begin
      reg_armed = 1;
      reg_reset_edges++;
      if (reg_ack !== 1'b0)
        fail("reg_ack is not low while the register side is in reset");
      request_seen = 0;
      ack_before = 0;
    end else if (reg_armed) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1) begin
        if (ack_before)
          fail("reg_ack high in two consecutive cycles");
        if (!reg_req)
          fail("reg_ack without a request");
        else if (request_seen == 0)
          fail("reg_ack in the cycle that the request was first seen");
        request_seen = 0;
      end else begin
        if (reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
        if (reg_req && request_seen > 0 && {reg_we, reg_addr, reg_wdata} !== request_held)
          fail("testbench changed a register request before its acknowledge");
        request_seen = reg_req ? request_seen + 1 : 0;
      end
      ack_before = reg_ack === 1'b1;
      request_held = {reg_we, reg_addr, reg_wdata};
    end
  end

  // Outputs change only at a rising edge of their own clock
  always @(ref_ready or cu_ready or res_valid or res_data)
    if (core_armed && $realtime - clk_rise_time > clk_window)
      fail($sformatf("core output changed %0.3f ns after the last clk edge (ref_ready %b cu_ready %b res_valid %b)",
                     $realtime - clk_rise_time, ref_ready, cu_ready, res_valid));

  always @(reg_ack or reg_rdata)
    if (reg_armed && $realtime - reg_rise_time > reg_window)
      fail($sformatf("register output changed %0.3f ns after the last reg_clk edge (reg_ack %b)",
                     $realtime - reg_rise_time, reg_ack));

endmodule
