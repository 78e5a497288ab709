// Awka-AME macro clock check

// cases of the 2.1 source copy, as the released testbench takes them there
`define AME_CASES "build/ame_1200_lp/src/tests/cases/"

module ame_macro_clock_tb;
  ame_tb bench ();
endmodule

// A single-port memory may be clocked only at an edge at which it is enabled
module ame_sram_clock_check (
  input logic clk,
  input logic ce_in
);

  always @(posedge clk)
    if (ce_in !== 1'b1)
      $error("BENCH FAIL: %m clocked with ce_in at %b", ce_in);

endmodule

// A register file's write clock only with wen_in, its read clock only with ren_in
module ame_rf_clock_check (
  input logic wclk,
  input logic wen_in,
  input logic rclk,
  input logic ren_in
);

  always @(posedge wclk)
    if (wen_in !== 1'b1)
      $error("BENCH FAIL: %m write clock with wen_in at %b", wen_in);

  always @(posedge rclk)
    if (ren_in !== 1'b1)
      $error("BENCH FAIL: %m read clock with ren_in at %b", ren_in);

endmodule

bind fakeram_256x128 ame_sram_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 ame_sram_clock_check u_clock_check (.clk(clk), .ce_in(ce_in));
bind fakeregfile_64x64 ame_rf_clock_check u_clock_check (.wclk(wclk), .wen_in(wen_in), .rclk(rclk), .ren_in(ren_in));
