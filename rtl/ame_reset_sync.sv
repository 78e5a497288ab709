// Reset synchroniser

module ame_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  // Sample assertion and release alike, so the domain leaves and enters reset on edges
  always_ff @(posedge clk) begin
    first <= reset_in_n;
    second <= first;
  end

  // Bypass in test mode so the tester drives the reset directly
  assign reset_out_n = scan_mode ? reset_in_n : second;

endmodule
