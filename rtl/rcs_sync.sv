// Two-register synchronizer
module rcs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Leave both registers without reset, so that each side sees the other's
  // true state as soon as its own reset ends.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
