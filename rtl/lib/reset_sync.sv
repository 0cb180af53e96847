// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the tester drives the reset port directly
  assign rst_n = scan_mode ? rst_n_async : stages[1];

endmodule
