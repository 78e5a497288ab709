// Awka-AME top level

module ame_top #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [127:0] cu_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               core_rst_n;
  logic               regs_rst_n;

  logic               loader_ref_ready;
  logic               loader_cu_ready;
  logic               result_res_valid;
  logic               regs_reg_ack;
  logic [31:0]        regs_reg_rdata;

  logic               window_valid;
  logic [3:0]         window_seq;
  logic               window_release;

  logic               cu_avail;
  logic               cu_half;
  logic [3:0]         cu_seq;
  logic               cu_width32;
  logic               cu_height32;
  logic [15:0]        cu_pos_x;
  logic [15:0]        cu_pos_y;
  logic signed [13:0] cu_seed_v0x;
  logic signed [13:0] cu_seed_v0y;
  logic signed [13:0] cu_seed_v1x;
  logic signed [13:0] cu_seed_v1y;
  logic               cu_release;

  logic [1:0]         level;
  logic [2:0]         log2_width;
  logic [2:0]         log2_height;
  logic               search_half;
  logic signed [15:0] seed_v0x;
  logic signed [15:0] seed_v0y;
  logic signed [15:0] seed_v1x;
  logic signed [15:0] seed_v1y;
  logic               cand_valid;
  logic               cand_ready;
  logic signed [15:0] cand_v0x;
  logic signed [15:0] cand_v0y;
  logic signed [15:0] cand_v1x;
  logic signed [15:0] cand_v1y;
  logic               cand_first;
  logic               cand_round_last;
  logic               datapath_idle;
  logic [19:0]        best_cost;
  logic signed [15:0] best_v0x;
  logic signed [15:0] best_v0y;
  logic signed [15:0] best_v1x;
  logic signed [15:0] best_v1y;

  logic               result_valid;
  logic               result_ready;
  logic signed [13:0] result_v0x;
  logic signed [13:0] result_v0y;
  logic signed [13:0] result_v1x;
  logic signed [13:0] result_v1y;
  logic [19:0]        result_cost;
  logic [3:0]         result_seq;
  logic [15:0]        result_pos_x;
  logic [15:0]        result_pos_y;
  logic               result_half;

  logic               config_valid;
  logic [2:0]         quarter_range;
  logic [2:0]         half_range;
  logic [1:0]         full_step;
  logic               quarter_rz;
  logic               half_rz;
  logic [255:0]       rate_table;
  logic               search_idle;
  logic               search_running;

  logic               perf_cand_done;
  logic [15:0]        perf_cand_span;
  logic [6:0]         perf_cand_subblocks;
  logic               perf_cu_start;
  logic               perf_cu_start_half;
  logic               perf_cu_done;
  logic               perf_cu_done_half;

  logic [3:0]         win_read;
  logic [31:0]        win_addr;
  logic [511:0]       win_rdata;
  logic [1:0]         half_read;
  logic [15:0]        half_addr;
  logic [127:0]       half_rdata;
  logic [1:0]         quarter_read;
  logic [11:0]        quarter_addr;
  logic [127:0]       quarter_rdata;
  logic               cu_read;
  logic [7:0]         cu_read_addr;
  logic [127:0]       cu_rdata;

  logic [3:0]         win_ce;
  logic [3:0]         win_we;
  logic [31:0]        win_bank_addr;
  logic [511:0]       win_wdata;
  logic [1:0]         half_ce;
  logic [1:0]         half_we;
  logic [15:0]        half_bank_addr;
  logic [127:0]       half_wdata;
  logic [1:0]         quarter_wen;
  logic [11:0]        quarter_waddr;
  logic [127:0]       quarter_wdata;
  logic [1:0]         quarter_ren;
  logic [11:0]        quarter_raddr;

  logic               buffer_ce;
  logic               buffer_we;
  logic [7:0]         buffer_addr;
  logic [127:0]       buffer_wdata;

  // synchronise the resets
  ame_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_rst_n)
  );

  ame_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .reset_in_n (reg_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(regs_rst_n)
  );

  // Close every handshake output, and the read data with reg_ack, one edge
  // before its domain resets, so that no transfer moves while the logic
  // behind the port is in reset
  assign ref_ready = loader_ref_ready & core_rst_n;
  assign cu_ready = loader_cu_ready & core_rst_n;
  assign res_valid = result_res_valid & core_rst_n;
  assign reg_ack = regs_reg_ack & regs_rst_n;
  assign reg_rdata = regs_reg_rdata & {32{regs_rst_n}};

  // The scan chains are stitched after synthesis and drive these outputs then
  assign scan_out = 8'd0;

  // reference window
  ame_ref_loader u_ref_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ref_valid     (ref_valid),
    .ref_ready     (loader_ref_ready),
    .ref_data      (ref_data),
    .window_valid  (window_valid),
    .window_seq    (window_seq),
    .window_release(window_release),
    .win_read      (win_read),
    .win_addr      (win_addr),
    .half_read     (half_read),
    .half_addr     (half_addr),
    .quarter_read  (quarter_read),
    .quarter_addr  (quarter_addr),
    .win_ce        (win_ce),
    .win_we        (win_we),
    .win_bank_addr (win_bank_addr),
    .win_wdata     (win_wdata),
    .half_ce       (half_ce),
    .half_we       (half_we),
    .half_bank_addr(half_bank_addr),
    .half_wdata    (half_wdata),
    .quarter_wen   (quarter_wen),
    .quarter_waddr (quarter_waddr),
    .quarter_wdata (quarter_wdata),
    .quarter_ren   (quarter_ren),
    .quarter_raddr (quarter_raddr)
  );

  ame_sram_256x128 u_win_bank0 (
    .clk  (clk),
    .ce   (win_ce[0]),
    .we   (win_we[0]),
    .addr (win_bank_addr[7:0]),
    .wdata(win_wdata[127:0]),
    .rdata(win_rdata[127:0])
  );

  ame_sram_256x128 u_win_bank1 (
    .clk  (clk),
    .ce   (win_ce[1]),
    .we   (win_we[1]),
    .addr (win_bank_addr[15:8]),
    .wdata(win_wdata[255:128]),
    .rdata(win_rdata[255:128])
  );

  ame_sram_256x128 u_win_bank2 (
    .clk  (clk),
    .ce   (win_ce[2]),
    .we   (win_we[2]),
    .addr (win_bank_addr[23:16]),
    .wdata(win_wdata[383:256]),
    .rdata(win_rdata[383:256])
  );

  ame_sram_256x128 u_win_bank3 (
    .clk  (clk),
    .ce   (win_ce[3]),
    .we   (win_we[3]),
    .addr (win_bank_addr[31:24]),
    .wdata(win_wdata[511:384]),
    .rdata(win_rdata[511:384])
  );

  ame_sram_256x64 u_half_bank0 (
    .clk  (clk),
    .ce   (half_ce[0]),
    .we   (half_we[0]),
    .addr (half_bank_addr[7:0]),
    .wdata(half_wdata[63:0]),
    .rdata(half_rdata[63:0])
  );

  ame_sram_256x64 u_half_bank1 (
    .clk  (clk),
    .ce   (half_ce[1]),
    .we   (half_we[1]),
    .addr (half_bank_addr[15:8]),
    .wdata(half_wdata[127:64]),
    .rdata(half_rdata[127:64])
  );

  ame_rf_64x64 u_quarter_bank0 (
    .clk  (clk),
    .wen  (quarter_wen[0]),
    .waddr(quarter_waddr[5:0]),
    .wdata(quarter_wdata[63:0]),
    .ren  (quarter_ren[0]),
    .raddr(quarter_raddr[5:0]),
    .rdata(quarter_rdata[63:0])
  );

  ame_rf_64x64 u_quarter_bank1 (
    .clk  (clk),
    .wen  (quarter_wen[1]),
    .waddr(quarter_waddr[11:6]),
    .wdata(quarter_wdata[127:64]),
    .ren  (quarter_ren[1]),
    .raddr(quarter_raddr[11:6]),
    .rdata(quarter_rdata[127:64])
  );

  // current CU
  ame_cu_loader u_cu_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cu_valid     (cu_valid),
    .cu_ready     (loader_cu_ready),
    .cu_data      (cu_data),
    .cu_avail     (cu_avail),
    .cu_half      (cu_half),
    .cu_seq       (cu_seq),
    .cu_width32   (cu_width32),
    .cu_height32  (cu_height32),
    .cu_pos_x     (cu_pos_x),
    .cu_pos_y     (cu_pos_y),
    .cu_seed_v0x  (cu_seed_v0x),
    .cu_seed_v0y  (cu_seed_v0y),
    .cu_seed_v1x  (cu_seed_v1x),
    .cu_seed_v1y  (cu_seed_v1y),
    .cu_release   (cu_release),
    .cu_read      (cu_read),
    .cu_read_addr (cu_read_addr),
    .buffer_ce    (buffer_ce),
    .buffer_we    (buffer_we),
    .buffer_addr  (buffer_addr),
    .buffer_wdata (buffer_wdata),
    .perf_cu_start(perf_cu_start),
    .perf_cu_half (perf_cu_start_half)
  );

  ame_sram_256x128 u_cu_buffer (
    .clk  (clk),
    .ce   (buffer_ce),
    .we   (buffer_we),
    .addr (buffer_addr),
    .wdata(buffer_wdata),
    .rdata(cu_rdata)
  );

  // search
  ame_level_seq u_level_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .window_valid   (window_valid),
    .window_seq     (window_seq),
    .window_release (window_release),
    .cu_avail       (cu_avail),
    .cu_half        (cu_half),
    .cu_seq         (cu_seq),
    .cu_width32     (cu_width32),
    .cu_height32    (cu_height32),
    .cu_pos_x       (cu_pos_x),
    .cu_pos_y       (cu_pos_y),
    .cu_seed_v0x    (cu_seed_v0x),
    .cu_seed_v0y    (cu_seed_v0y),
    .cu_seed_v1x    (cu_seed_v1x),
    .cu_seed_v1y    (cu_seed_v1y),
    .cu_release     (cu_release),
    .level          (level),
    .log2_width     (log2_width),
    .log2_height    (log2_height),
    .search_half    (search_half),
    .seed_v0x       (seed_v0x),
    .seed_v0y       (seed_v0y),
    .seed_v1x       (seed_v1x),
    .seed_v1y       (seed_v1y),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_v0x       (cand_v0x),
    .cand_v0y       (cand_v0y),
    .cand_v1x       (cand_v1x),
    .cand_v1y       (cand_v1y),
    .cand_first     (cand_first),
    .cand_round_last(cand_round_last),
    .datapath_idle  (datapath_idle),
    .best_cost      (best_cost),
    .best_v0x       (best_v0x),
    .best_v0y       (best_v0y),
    .best_v1x       (best_v1x),
    .best_v1y       (best_v1y),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_v0x     (result_v0x),
    .result_v0y     (result_v0y),
    .result_v1x     (result_v1x),
    .result_v1y     (result_v1y),
    .result_cost    (result_cost),
    .result_seq     (result_seq),
    .result_pos_x   (result_pos_x),
    .result_pos_y   (result_pos_y),
    .result_half    (result_half),
    .config_valid   (config_valid),
    .quarter_range  (quarter_range),
    .half_range     (half_range),
    .full_step      (full_step),
    .quarter_rz     (quarter_rz),
    .half_rz        (half_rz),
    .search_idle    (search_idle),
    .search_running (search_running)
  );

  ame_datapath #(
    .LANES(LANES)
  ) u_datapath (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .level              (level),
    .log2_width         (log2_width),
    .log2_height        (log2_height),
    .search_half        (search_half),
    .seed_v0x           (seed_v0x),
    .seed_v0y           (seed_v0y),
    .seed_v1x           (seed_v1x),
    .seed_v1y           (seed_v1y),
    .rate_table         (rate_table),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_v0x           (cand_v0x),
    .cand_v0y           (cand_v0y),
    .cand_v1x           (cand_v1x),
    .cand_v1y           (cand_v1y),
    .cand_first         (cand_first),
    .cand_round_last    (cand_round_last),
    .datapath_idle      (datapath_idle),
    .best_cost          (best_cost),
    .best_v0x           (best_v0x),
    .best_v0y           (best_v0y),
    .best_v1x           (best_v1x),
    .best_v1y           (best_v1y),
    .win_read           (win_read),
    .win_addr           (win_addr),
    .win_rdata          (win_rdata),
    .half_read          (half_read),
    .half_addr          (half_addr),
    .half_rdata         (half_rdata),
    .quarter_read       (quarter_read),
    .quarter_addr       (quarter_addr),
    .quarter_rdata      (quarter_rdata),
    .cu_read            (cu_read),
    .cu_read_addr       (cu_read_addr),
    .cu_rdata           (cu_rdata),
    .perf_cand_done     (perf_cand_done),
    .perf_cand_span     (perf_cand_span),
    .perf_cand_subblocks(perf_cand_subblocks)
  );

  // results
  ame_result_out u_result_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_v0x  (result_v0x),
    .result_v0y  (result_v0y),
    .result_v1x  (result_v1x),
    .result_v1y  (result_v1y),
    .result_cost (result_cost),
    .result_seq  (result_seq),
    .result_pos_x(result_pos_x),
    .result_pos_y(result_pos_y),
    .result_half (result_half),
    .res_valid   (result_res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .perf_cu_done(perf_cu_done),
    .perf_cu_half(perf_cu_done_half)
  );

  // registers and crossings
  ame_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (regs_rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (regs_reg_ack),
    .reg_rdata          (regs_reg_rdata),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .quarter_range      (quarter_range),
    .half_range         (half_range),
    .full_step          (full_step),
    .quarter_rz         (quarter_rz),
    .half_rz            (half_rz),
    .rate_table         (rate_table),
    .search_idle        (search_idle),
    .search_running     (search_running),
    .perf_cand_done     (perf_cand_done),
    .perf_cand_span     (perf_cand_span),
    .perf_cand_subblocks(perf_cand_subblocks),
    .perf_cu_start      (perf_cu_start),
    .perf_cu_start_half (perf_cu_start_half),
    .perf_cu_done       (perf_cu_done),
    .perf_cu_done_half  (perf_cu_done_half)
  );

endmodule
