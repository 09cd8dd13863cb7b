// Reset synchronizer
module rcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first;
  logic second;

  // Sample the asynchronous reset twice. The domain is in reset from the
  // second edge after rst_n falls to the second edge after it rises.
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign reset = ~second;

endmodule
