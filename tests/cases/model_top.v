// Awka-AME block as one cell, for timing through its views

module model_top (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,
    input          ref_valid,
    output         ref_ready,
    input [127:0]  ref_data,
    input          cu_valid,
    output         cu_ready,
    input [127:0]  cu_data,
    output         res_valid,
    input          res_ready,
    output [63:0]  res_data,
    input          reg_req,
    input          reg_we,
    input [7:0]    reg_addr,
    input [31:0]   reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,
    input          scan_en,
    input          scan_mode,
    input [7:0]    scan_in,
    output [7:0]   scan_out
);

  ame_top u_block (
      .clk(clk),
      .rst_n(rst_n),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .ref_valid(ref_valid),
      .ref_ready(ref_ready),
      .ref_data(ref_data),
      .cu_valid(cu_valid),
      .cu_ready(cu_ready),
      .cu_data(cu_data),
      .res_valid(res_valid),
      .res_ready(res_ready),
      .res_data(res_data),
      .reg_req(reg_req),
      .reg_we(reg_we),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

endmodule
