// rls_sequencer against its mutant 95, with the register hub's seed_ack rule
module seed_write_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_update,
  input logic       cmd_seed,
  input logic [2:0] cmd_phase,
  input logic       seed_ack
);
  localparam int K = 14;
  localparam int OUT_BITS = 2 + 2 + 1 + 1 + 4 + 1 + 1 + 1 + 1 + 1 + 7 + 4 + 3 + 1 + 4 + 1 + 1 + 4 + 1 + 1 + 4 + 1 + 1;

  logic [OUT_BITS-1:0] original;
  logic [OUT_BITS-1:0] mutant;

  rls_sequencer #(.K(K)) u_original (
    .clk (clk), .rst_n (rst_n), .cmd_update (cmd_update), .cmd_seed (cmd_seed), .cmd_phase (cmd_phase),
    .seed_ack (seed_ack),
    .busy (original[0]), .init_done (original[1]), .row (original[3:2]), .latch_command (original[4]),
    .term_issue (original[5]), .term_index (original[9:6]), .read_issue (original[10]),
    .read_second_pass (original[11]), .write_issue (original[12]), .write_all_rows (original[13]),
    .write_fill (original[14]), .walk_addr (original[21:15]), .walk_record (original[25:22]),
    .walk_word (original[28:26]), .step_issue (original[29]), .step_index (original[33:30]),
    .scale_issue (original[34]), .coef_issue (original[35]), .coef_index (original[39:36]),
    .swap_issue (original[40]), .seed_req (original[41]), .seed_addr (original[45:42]),
    .seed_capture (original[46]), .running (original[47])
  );

  rls_sequencer_mutant #(.K(K)) u_mutant (
    .clk (clk), .rst_n (rst_n), .cmd_update (cmd_update), .cmd_seed (cmd_seed), .cmd_phase (cmd_phase),
    .seed_ack (seed_ack),
    .busy (mutant[0]), .init_done (mutant[1]), .row (mutant[3:2]), .latch_command (mutant[4]),
    .term_issue (mutant[5]), .term_index (mutant[9:6]), .read_issue (mutant[10]),
    .read_second_pass (mutant[11]), .write_issue (mutant[12]), .write_all_rows (mutant[13]),
    .write_fill (mutant[14]), .walk_addr (mutant[21:15]), .walk_record (mutant[25:22]),
    .walk_word (mutant[28:26]), .step_issue (mutant[29]), .step_index (mutant[33:30]),
    .scale_issue (mutant[34]), .coef_issue (mutant[35]), .coef_index (mutant[39:36]),
    .swap_issue (mutant[40]), .seed_req (mutant[41]), .seed_addr (mutant[45:42]),
    .seed_capture (mutant[46]), .running (mutant[47])
  );

  // The hub raises seed_ack for one clock at a time
  logic [1:0] started = 2'd0;
  logic ack_before = 1'b0;

  always @(posedge clk) begin
    if (started != 2'd3) started <= started + 2'd1;
    ack_before <= seed_ack;
  end

  // Two clocks of reset first, so that both copies' unreset registers agree
  always @(*) begin
    if (started < 2'd2) assume (!rst_n);
`ifndef NO_ACK_RULE
    assume (!(ack_before && seed_ack));
`endif
    if (started == 2'd3) assert (original[47:0] == mutant[47:0]);
  end
endmodule
