// register_hub never raises seed_ack on two clocks in a row
module seed_ack_rule
  import greenfinch_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  access_req,
  input logic [15:2]           access_addr,
  input logic                  access_write,
  input logic [31:0]           access_wdata,
  input logic [3:0]            clock_phase,
  input logic [11:0]           instant,
  input logic [31:0]           lb_last,
  input logic [11:0]           lb_instant,
  input logic [2:0]            slot_phase,
  input logic [PHASES-1:0]     seed_pending,
  input logic                  phase_busy,
  input logic [2:0]            cmd_phase,
  input logic                  idle_event,
  input logic [2:0]            idle_phase,
  input logic                  update_event,
  input logic [2:0]            update_phase,
  input logic [8:0]            event_cycles,
  input logic                  engine_busy,
  input logic                  engine_init_done,
  input logic                  seed_req,
  input logic [3:0]            seed_addr,
  input logic                  state_ack,
  input logic [23:0]           state_data,
  input logic [ROWS-1:0]       row_reg_ack,
  input logic [ROWS-1:0]       row_reg_err,
  input logic [ROWS-1:0][31:0] row_reg_rdata
);
  logic seed_ack;

  register_hub u_hub (
    .clk (clk), .rst_n (rst_n),
    .access_req (access_req), .access_addr (access_addr), .access_write (access_write),
    .access_wdata (access_wdata), .access_ack (), .access_err (), .access_rdata (),
    .clock_phase (clock_phase), .instant (instant), .strobe_phase (),
    .tag_offset (), .lb_last (lb_last), .lb_instant (lb_instant),
    .adapt_en (), .slot_phase (slot_phase), .seed_pending (seed_pending), .phase_busy (phase_busy),
    .cmd_phase (cmd_phase), .idle_event (idle_event), .idle_phase (idle_phase),
    .update_event (update_event), .update_phase (update_phase), .event_cycles (event_cycles),
    .engine_busy (engine_busy), .engine_init_done (engine_init_done),
    .seed_req (seed_req), .seed_addr (seed_addr), .seed_ack (seed_ack), .seed_data (),
    .state_req (), .state_mem (), .state_word (), .state_half (), .state_ack (state_ack),
    .state_data (state_data),
    .reg_req (), .reg_we (), .reg_addr (), .reg_wdata (),
    .row_reg_ack (row_reg_ack), .row_reg_err (row_reg_err), .row_reg_rdata (row_reg_rdata)
  );

  logic [1:0] started = 2'd0;
  logic ack_before = 1'b0;

  always @(posedge clk) begin
    if (started != 2'd3) started <= started + 2'd1;
    ack_before <= seed_ack;
  end

  always @(*) begin
    if (started < 2'd2) assume (!rst_n);
`ifdef WRONG_RULE
    if (started == 2'd3) assert (!seed_ack);
`else
    if (started == 2'd3) assert (!(ack_before && seed_ack));
`endif
  end
endmodule
