// Two-flop synchronizer for level signals
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The first flop takes the other domain's signal with nothing in front of
  // it, so only the second flop sees the reset.
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= meta;
    end
  end

endmodule
