// corrector_history against its mutant 11, as the row station reads it
module history_ok_miter
  import greenfinch_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
`ifdef MEMORY_CLOCK_GATE
  input logic                   scan_en,
`endif
  input logic                   store_r1,
  input logic [7:0]             store_address_r1,
  input logic [3:0]             window_valid_r1,
  input logic [WINDOW_BITS-1:0] window_code_r1,
  input logic                   read_r1,
  input logic [7:0]             read_address_r1
);
  logic                   valid_original;
  logic [WINDOW_BITS-1:0] code_original;
  logic                   ok_original;
  logic                   valid_mutant;
  logic [WINDOW_BITS-1:0] code_mutant;
  logic                   ok_mutant;

  corrector_history u_original (
    .clk (clk), .rst_n (rst_n),
`ifdef MEMORY_CLOCK_GATE
    .scan_en (scan_en),
`endif
    .store_r1 (store_r1), .store_address_r1 (store_address_r1),
    .window_valid_r1 (window_valid_r1), .window_code_r1 (window_code_r1),
    .read_r1 (read_r1), .read_address_r1 (read_address_r1),
    .hist_valid (valid_original), .hist_code (code_original), .hist_code_ok (ok_original)
  );

  corrector_history_mutant u_mutant (
    .clk (clk), .rst_n (rst_n),
`ifdef MEMORY_CLOCK_GATE
    .scan_en (scan_en),
`endif
    .store_r1 (store_r1), .store_address_r1 (store_address_r1),
    .window_valid_r1 (window_valid_r1), .window_code_r1 (window_code_r1),
    .read_r1 (read_r1), .read_address_r1 (read_address_r1),
    .hist_valid (valid_mutant), .hist_code (code_mutant), .hist_code_ok (ok_mutant)
  );

  // Slot control sends one read a slot, and the north strobe stores at most
  // twice in a row (an ALIGN write that moves the strobe by one clock)
  logic [2:0] started = 3'd0;
  logic [7:0] reads_before = 8'd0;
  logic [1:0] stores_before = 2'd0;

  always @(posedge clk) begin
    if (started != 3'd7) started <= started + 3'd1;
    reads_before <= {reads_before[6:0], read_r1};
    stores_before <= {stores_before[0], store_r1};
  end

  always @(*) begin
    if (started < 3'd2) assume (!rst_n);
`ifndef NO_READ_RULE
    assume (!(read_r1 && reads_before != 8'd0));
`endif
    assume (!(store_r1 && stores_before == 2'b11));
    if (started >= 3'd3) begin
      assert (valid_original == valid_mutant);
      if (valid_original) assert (code_original == code_mutant);
      if (valid_original) assert (ok_original == ok_mutant);
    end
  end
endmodule
