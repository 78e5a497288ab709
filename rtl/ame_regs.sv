// Register block

module ame_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         config_valid,
  output logic [2:0]   quarter_range,
  output logic [2:0]   half_range,
  output logic [1:0]   full_step,
  output logic         quarter_rz,
  output logic         half_rz,
  output logic [255:0] rate_table,

  input  logic         search_idle,
  input  logic         search_running,

  input  logic         perf_cand_done,
  input  logic [15:0]  perf_cand_span,
  input  logic [6:0]   perf_cand_subblocks,
  input  logic         perf_cu_start,
  input  logic         perf_cu_start_half,
  input  logic         perf_cu_done,
  input  logic         perf_cu_done_half
);

  localparam logic [31:0] BLOCK_ID = 32'h414D_4501;

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SEARCH = 8'h04;
  localparam logic [3:0] PAGE_RATE   = 4'h1;
  localparam logic [7:0] ADDR_CU_COUNT       = 8'h20;
  localparam logic [7:0] ADDR_CU_CYCLES      = 8'h21;
  localparam logic [7:0] ADDR_CAND_COUNT     = 8'h22;
  localparam logic [7:0] ADDR_CAND_CYCLES    = 8'h23;
  localparam logic [7:0] ADDR_CAND_SUBBLOCKS = 8'h24;

  // SEARCH fields from half_rz down to quarter_range
  localparam logic [9:0] DEFAULT_SEARCH = {1'b1, 1'b1, 2'd3, 3'd1, 3'd2};

  localparam int CONFIG_BITS = 10 + 256;
  localparam int STATUS_BITS = 2 + 5 * 32;

  function automatic logic [255:0] default_rates();
    logic [255:0] rates;
    for (int k = 0; k < 16; k++) begin
      rates[16*k +: 16] = 16'(8 * k);
    end
    return rates;
  endfunction

  localparam logic [CONFIG_BITS-1:0] DEFAULT_CONFIG = {DEFAULT_SEARCH, default_rates()};

  // register side
  logic                   transfer;
  logic                   write;
  logic                   search_write;
  logic                   rate_write;
  logic                   commit_write;
  logic                   write_clk;
  logic [9:0]             live_search;
  logic [255:0]           live_rates;
  logic [31:0]            read_value;

  logic [2:0]             settle_count;
  logic                   settled;
  logic                   reset_pending;
  logic                   commit_pending;
  logic                   user_flight;
  logic                   config_req;
  logic                   config_ack_seen;
  logic                   need_seen;
  logic                   idle;
  logic                   start;
  logic                   take_user;
  logic                   commit_busy;
  logic [CONFIG_BITS-1:0] committed;

  logic                   status_req_seen;
  logic                   status_ack;
  logic                   capture;
  logic                   status_clk;
  logic [STATUS_BITS-1:0] status_copy;

  // core side
  logic                   config_req_seen;
  logic                   load;
  logic                   config_ack;
  logic                   need;
  logic                   snapshot_clk;
  logic [CONFIG_BITS-1:0] snapshot;

  logic                   cand_done;
  logic [15:0]            cand_span;
  logic [6:0]             cand_subblocks;
  logic                   cu_start;
  logic                   cu_start_half;
  logic                   cu_done;
  logic                   cu_done_half;
  logic [31:0]            now;
  logic [31:0]            stamp [2];
  logic                   elapsed_valid;
  logic [31:0]            elapsed;
  logic [31:0]            cu_count;
  logic [31:0]            cu_cycles;
  logic [31:0]            cand_count;
  logic [31:0]            cand_cycles;
  logic [31:0]            cand_subblock_count;

  logic [4:0]             status_settle;
  logic                   status_quiet;
  logic                   status_ack_seen;
  logic                   status_load;
  logic                   status_req;
  logic [STATUS_BITS-1:0] status_hold;

  // accept one transfer, acknowledge in the next cycle
  assign transfer = reg_req & ~reg_ack;
  assign write = transfer & reg_we;
  assign search_write = write & (reg_addr == ADDR_SEARCH);
  assign rate_write = write & (reg_addr[7:4] == PAGE_RATE);
  assign commit_write = write & (reg_addr == ADDR_COMMIT);

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_value = {29'd0, status_copy[STATUS_BITS-1], status_copy[STATUS_BITS-2], commit_busy};
      end
      ADDR_SEARCH: begin
        read_value = {18'd0, live_search[9:8], 2'd0, live_search[7:6], 1'b0, live_search[5:3], 1'b0, live_search[2:0]};
      end
      ADDR_CU_COUNT: begin
        read_value = status_copy[31:0];
      end
      ADDR_CU_CYCLES: begin
        read_value = status_copy[63:32];
      end
      ADDR_CAND_COUNT: begin
        read_value = status_copy[95:64];
      end
      ADDR_CAND_CYCLES: begin
        read_value = status_copy[127:96];
      end
      ADDR_CAND_SUBBLOCKS: begin
        read_value = status_copy[159:128];
      end
      default: begin
        if (reg_addr[7:4] == PAGE_RATE) begin
          read_value = {16'd0, live_rates[{reg_addr[3:0], 4'd0} +: 16]};
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= transfer;
      reg_rdata <= (transfer & ~reg_we) ? read_value : 32'd0;
    end
  end

  // write the live registers
  ame_clock_gate u_write_gate (
    .clk        (reg_clk),
    .enable     (search_write | rate_write | ~reg_rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reg_rst_n) begin
      live_search <= DEFAULT_SEARCH;
      live_rates <= default_rates();
    end else begin
      if (search_write) begin
        live_search <= {reg_wdata[13:12], reg_wdata[9:8], reg_wdata[6:4], reg_wdata[2:0]};
      end
      for (int k = 0; k < 16; k++) begin
        if (rate_write && reg_addr[3:0] == 4'(k)) begin
          live_rates[16*k +: 16] <= reg_wdata[15:0];
        end
      end
    end
  end

  // Wait four cycles after a register reset before any transfer, so that the
  // acknowledge synchroniser shows the core's real acknowledge again
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count[2];

  ame_sync u_config_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (config_ack),
    .q    (config_ack_seen)
  );

  ame_sync u_need_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (need),
    .q    (need_seen)
  );

  // start a transfer: defaults after a reset, then a commit, then a resend
  assign idle = settled & ~config_req & ~config_ack_seen;
  assign start = idle & (reset_pending | commit_pending | need_seen);
  assign take_user = start & ~reset_pending & commit_pending;
  assign commit_busy = commit_pending | (user_flight & (config_req | config_ack_seen));

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_pending <= 1'b1;
      commit_pending <= 1'b0;
      user_flight <= 1'b0;
      config_req <= 1'b0;
    end else begin
      if (start) begin
        reset_pending <= 1'b0;
      end
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (take_user) begin
        commit_pending <= 1'b0;
      end
      if (start) begin
        user_flight <= take_user;
      end
      if (start) begin
        config_req <= 1'b1;
      end else if (config_ack_seen) begin
        config_req <= 1'b0;
      end
    end
  end

  // The committed copy has no reset: it must stay stable through a register
  // reset while the core may still be loading it
  always_ff @(posedge reg_clk) begin
    if (start && (reset_pending || commit_pending)) begin
      committed <= reset_pending ? DEFAULT_CONFIG : {live_search, live_rates};
    end
  end

  // capture the core status on each request toggle
  ame_sync u_status_req_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (status_req),
    .q    (status_req_seen)
  );

  assign capture = status_req_seen ^ status_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  ame_clock_gate u_status_gate (
    .clk        (reg_clk),
    .enable     (capture | ~reg_rst_n),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!reg_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

  // load the snapshot between searches
  ame_sync u_config_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_req),
    .q    (config_req_seen)
  );

  assign load = config_req_seen & ~config_ack & (search_idle | ~config_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      need <= 1'b1;
      config_valid <= 1'b0;
    end else begin
      config_ack <= load | (config_ack & config_req_seen);
      if (load) begin
        need <= 1'b0;
        config_valid <= 1'b1;
      end
    end
  end

  ame_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= committed;
    end
  end

  assign half_rz = snapshot[265];
  assign quarter_rz = snapshot[264];
  assign full_step = snapshot[263:262];
  assign half_range = snapshot[261:259];
  assign quarter_range = snapshot[258:256];
  assign rate_table = snapshot[255:0];

  // register the event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_done <= 1'b0;
      cu_start <= 1'b0;
      cu_done <= 1'b0;
    end else begin
      cand_done <= perf_cand_done;
      cu_start <= perf_cu_start;
      cu_done <= perf_cu_done;
    end
  end

  always_ff @(posedge clk) begin
    cand_span <= perf_cand_span;
    cand_subblocks <= perf_cand_subblocks;
    cu_start_half <= perf_cu_start_half;
    cu_done_half <= perf_cu_done_half;
  end

  // time each CU from its header, one stamp per buffer half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 32'd0;
    end else begin
      now <= now + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cu_start) begin
      stamp[cu_start_half] <= now;
    end
    if (cu_done) begin
      elapsed <= now - stamp[cu_done_half];
    end
  end

  // count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed_valid <= 1'b0;
      cu_count <= 32'd0;
      cu_cycles <= 32'd0;
      cand_count <= 32'd0;
      cand_cycles <= 32'd0;
      cand_subblock_count <= 32'd0;
    end else begin
      elapsed_valid <= cu_done;
      if (elapsed_valid) begin
        cu_count <= cu_count + 32'd1;
        cu_cycles <= cu_cycles + elapsed;
      end
      if (cand_done) begin
        cand_count <= cand_count + 32'd1;
        cand_cycles <= cand_cycles + {16'd0, cand_span};
        cand_subblock_count <= cand_subblock_count + {25'd0, cand_subblocks};
      end
    end
  end

  // Hold off the first status load after a core reset for 32 cycles, so that
  // a capture started before the reset has finished on the register side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_settle <= 5'd0;
    end else if (!status_quiet) begin
      status_settle <= status_settle + 5'd1;
    end
  end

  assign status_quiet = &status_settle;

  ame_sync u_status_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_ack),
    .q    (status_ack_seen)
  );

  // Send status on a toggle handshake, so that a new copy follows as soon as
  // the register side has taken the last one
  assign status_load = status_quiet & (status_ack_seen == status_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= ~status_req;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= {search_running, config_valid, cand_subblock_count, cand_cycles, cand_count, cu_cycles, cu_count};
    end
  end

endmodule
