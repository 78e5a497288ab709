// Awka-AME clock gate testbench, release 3.0

module ame_gate_compact_tb;
  // ports, clocks and monitor of the 2.2 gate testbench
  `include "gate_tb_head.svh"

  // Gates under test, the macro gates first. The checks read each macro's
  // own pins and each group's load condition by name below dut rather than
  // the gates' enable inputs, which are what is under test.
  localparam int GATES = 19;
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
    "u_cu_loader.u_fifo_gate",
    "u_cu_loader.u_merge_gate"
  };

  string gate_condition [GATES] = '{
    "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "wen_in", "wen_in", "ren_in", "ren_in",
    "b_valid & ~b_beat[0]",
    "in_valid & ~in_odd_row",
    "in_valid & ~in_odd_row",
    "in_valid & ~in_odd_row",
    "in_valid & ~in_odd_row",
    "b_header",
    "b_sample | d1_valid | d2_valid",
    "read_valid"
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
  assign gate_out[17] = dut.u_cu_loader.u_fifo_gate.gated_clk;
  assign gate_out[18] = dut.u_cu_loader.u_merge_gate.gated_clk;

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
  assign gate_enable[17] = dut.u_cu_loader.b_sample | dut.u_cu_loader.d1_valid | dut.u_cu_loader.d2_valid |
                           ~dut.u_cu_loader.rst_n;
  assign gate_enable[18] = dut.u_cu_loader.read_valid | ~dut.u_cu_loader.rst_n;

  // A loader access waits on a SAD read when the SAD stage takes the port
  // while the loader has a merged word to write or a segment at the head of
  // its FIFO
  logic loader_ready;
  logic loader_waits;

  assign loader_ready = dut.u_cu_loader.merge_waiting | dut.u_cu_loader.head_valid;
  assign loader_waits = loader_ready & dut.u_cu_loader.cu_read;

  // checks, stream engine and runs of the 2.2 gate testbench
  `include "gate_tb_tail.svh"
endmodule
