// greenfinch_dpc: eight corrector partitions around the spine
module greenfinch_dpc
  import greenfinch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PHASES*CODE_BITS-1:0] in_code,
  input  logic                        in_valid,

  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic [31:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic                        hmastlock,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,

  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  output logic [PHASES*CODE_BITS-1:0] out_code,
  output logic                        out_valid,
  input  logic [15:0]                 lb_error,
  input  logic [11:0]                 lb_tag,
  input  logic [2:0]                  lb_phase,
  input  logic                        lb_valid
);

  localparam int ROW_0 = 0;
  localparam int ROW_1 = 1;
  localparam int ROW_2 = 2;
  localparam int ROW_3 = 3;
  localparam int PART_SCAN_BITS = PHASES * PART_CHAINS;

  // Resets
  // Every spine unit registers clk_rst_n once before using it, so the net
  // that crosses the spine ends on a few flops and each unit's own reset
  // tree stays local. The whole spine therefore leaves reset one clock after
  // the synchronizer, and the partitions two clocks after the spine.
  logic clk_rst_n;
  logic ahb_rst_n;
  logic engine_rst_n;

  reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (clk_rst_n)
  );

  reset_sync u_hrst_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .scan_mode   (scan_mode),
    .rst_n       (ahb_rst_n)
  );

  // Sample path
  logic [164:0]                       window_bus;
  logic [3:0]                         clock_phase;
  logic [11:0]                        instant;
  logic [ROWS-1:0][1:0][CODE_BITS-1:0] ret_code;
  logic [ROWS-1:0]                    ret_valid;

  // Partition pins
  logic [ROWS-1:0]                    part_rst_n;
  logic [PHASES-1:0][3:0]             part_win_valid;
  logic [PHASES-1:0][WINDOW_BITS-1:0] part_win_code;
  logic [ROWS-1:0]                    part_hist_we;
  logic [ROWS-1:0][7:0]               part_hist_waddr;
  logic [PHASES-1:0]                  part_cor_valid;
  logic [PHASES-1:0][CODE_BITS-1:0]   part_cor_code;
  logic [PHASES-1:0]                  part_coef_we;
  logic [ROWS-1:0][3:0]               part_coef_addr;
  logic [ROWS-1:0][COEF_BITS-1:0]     part_coef_data;
  logic [PHASES-1:0]                  part_coef_swap;
  logic [PHASES-1:0]                  part_hist_re;
  logic [ROWS-1:0][7:0]               part_hist_raddr;
  logic [PHASES-1:0]                  part_hist_valid;
  logic [PHASES-1:0][WINDOW_BITS-1:0] part_hist_code;
  logic [PHASES-1:0]                  part_hist_code_ok;
  logic [PHASES-1:0]                  part_reg_req;
  logic [ROWS-1:0]                    part_reg_we;
  logic [ROWS-1:0][9:0]               part_reg_addr;
  logic [ROWS-1:0][31:0]              part_reg_wdata;
  logic [PHASES-1:0]                  part_reg_ack;
  logic [PHASES-1:0]                  part_reg_err;
  logic [PHASES-1:0][31:0]            part_reg_rdata;

  // Spine side paths
  logic [PHASES-1:0]                  coef_we;
  logic [3:0]                         coef_addr;
  logic [COEF_BITS-1:0]               coef_data;
  logic [PHASES-1:0]                  coef_swap;
  logic [PHASES-1:0]                  hist_re;
  logic [7:0]                         hist_addr;
  logic [ROWS-1:0]                    row_hist_valid;
  logic [ROWS-1:0][WINDOW_BITS-1:0]   row_hist_code;
  logic [ROWS-1:0]                    row_hist_ok;
  logic [PHASES-1:0]                  reg_req;
  logic                               reg_we;
  logic [9:0]                         reg_addr;
  logic [31:0]                        reg_wdata;
  logic [ROWS-1:0]                    row_reg_ack;
  logic [ROWS-1:0]                    row_reg_err;
  logic [ROWS-1:0][31:0]              row_reg_rdata;

  // Loopback
  logic [15:0]                        lb_error_q;
  logic [11:0]                        lb_tag_q;
  logic [2:0]                         lb_phase_q;
  logic                               lb_valid_q;
  logic [31:0]                        lb_last;
  logic [11:0]                        lb_instant;
  logic                               candidate_usable;
  logic [15:0]                        candidate_error;
  logic [11:0]                        candidate_tag;

  // Slot control and engine
  logic [2:0]                         select_phase;
  logic                               take;
  logic [2:0]                         take_phase;
  logic [11:0]                        take_tag;
  logic                               swap;
  logic [2:0]                         swap_phase;
  logic [2:0]                         slot_phase;
  logic [PHASES-1:0]                  seed_pending;
  logic                               phase_busy;
  logic                               idle_event;
  logic [2:0]                         idle_phase;
  logic                               update_event;
  logic [2:0]                         update_phase;
  logic [8:0]                         event_cycles;
  logic                               cmd_update;
  logic                               cmd_seed;
  logic [2:0]                         cmd_phase;
  logic [WINDOW_BITS-1:0]             cmd_window;
  logic [15:0]                        cmd_error;
  logic                               engine_busy;
  logic                               engine_init_done;
  logic                               engine_coef_we;
  logic [3:0]                         engine_coef_addr;
  logic [COEF_BITS-1:0]               engine_coef_data;
  logic                               engine_coef_swap;
  logic                               seed_req;
  logic [3:0]                         seed_addr;
  logic                               seed_ack;
  logic [15:0]                        seed_data;
  logic                               state_req;
  logic [1:0]                         state_mem;
  logic [6:0]                         state_word;
  logic                               state_half;
  logic                               state_ack;
  logic [23:0]                        state_data;

  // Registers
  logic [3:0]                         strobe_phase;
  logic [11:0]                        tag_offset;
  logic [PHASES-1:0]                  adapt_en;

  // AHB crossing
  logic                               cross_req;
  logic [15:2]                        cross_addr;
  logic                               cross_write;
  logic [31:0]                        cross_wdata;
  logic                               cross_ack;
  logic                               cross_ready;
  logic                               cross_idle;
  logic                               cross_err;
  logic [31:0]                        cross_rdata;
  logic                               access_req;
  logic [15:2]                        access_addr;
  logic                               access_write;
  logic [31:0]                        access_wdata;
  logic                               access_ack;
  logic                               access_err;
  logic [31:0]                        access_rdata;

  // North end
  north_port u_north (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .in_code      (in_code),
    .in_valid     (in_valid),
    .strobe_phase (strobe_phase),
    .window_bus   (window_bus),
    .clock_phase  (clock_phase),
    .instant      (instant)
  );

  ahb_slave u_ahb (
    .hclk        (hclk),
    .hrst_n      (ahb_rst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .cross_req   (cross_req),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_ready (cross_ready),
    .cross_idle  (cross_idle),
    .cross_err   (cross_err),
    .cross_rdata (cross_rdata)
  );

  ahb_crossing u_cross (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .cross_req    (cross_req),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_ready  (cross_ready),
    .cross_idle   (cross_idle),
    .cross_err    (cross_err),
    .cross_rdata  (cross_rdata),
    .access_req   (access_req),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_ack   (access_ack),
    .access_err   (access_err),
    .access_rdata (access_rdata)
  );

  register_hub u_hub (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .access_req       (access_req),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_err       (access_err),
    .access_rdata     (access_rdata),
    .clock_phase      (clock_phase),
    .instant          (instant),
    .strobe_phase     (strobe_phase),
    .tag_offset       (tag_offset),
    .lb_last          (lb_last),
    .lb_instant       (lb_instant),
    .adapt_en         (adapt_en),
    .slot_phase       (slot_phase),
    .seed_pending     (seed_pending),
    .phase_busy       (phase_busy),
    .cmd_phase        (cmd_phase),
    .idle_event       (idle_event),
    .idle_phase       (idle_phase),
    .update_event     (update_event),
    .update_phase     (update_phase),
    .event_cycles     (event_cycles),
    .engine_busy      (engine_busy),
    .engine_init_done (engine_init_done),
    .seed_req         (seed_req),
    .seed_addr        (seed_addr),
    .seed_ack         (seed_ack),
    .seed_data        (seed_data),
    .state_req        (state_req),
    .state_mem        (state_mem),
    .state_word       (state_word),
    .state_half       (state_half),
    .state_ack        (state_ack),
    .state_data       (state_data),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .row_reg_ack      (row_reg_ack),
    .row_reg_err      (row_reg_err),
    .row_reg_rdata    (row_reg_rdata)
  );

  // Row stations, north to south
  row_station #(
    .ROW (ROW_0)
  ) u_row0 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .window_bus       (window_bus),
    .part_rst_n       (part_rst_n[0]),
    .win_valid        (part_win_valid[1:0]),
    .win_code         (part_win_code[1:0]),
    .win_hist_we      (part_hist_we[0]),
    .win_hist_addr    (part_hist_waddr[0]),
    .cor_valid_west   (part_cor_valid[0]),
    .cor_code         (part_cor_code[1:0]),
    .coef_we          (part_coef_we[1:0]),
    .coef_addr        (part_coef_addr[0]),
    .coef_data        (part_coef_data[0]),
    .coef_swap        (part_coef_swap[1:0]),
    .hist_re          (part_hist_re[1:0]),
    .hist_addr        (part_hist_raddr[0]),
    .hist_valid       (part_hist_valid[1:0]),
    .hist_code        (part_hist_code[1:0]),
    .hist_code_ok     (part_hist_code_ok[1:0]),
    .reg_req          (part_reg_req[1:0]),
    .reg_we           (part_reg_we[0]),
    .reg_addr         (part_reg_addr[0]),
    .reg_wdata        (part_reg_wdata[0]),
    .reg_ack          (part_reg_ack[1:0]),
    .reg_err          (part_reg_err[1:0]),
    .reg_rdata        (part_reg_rdata[1:0]),
    .ret_code         (ret_code[0]),
    .ret_valid        (ret_valid[0]),
    .spine_coef_we    (coef_we[1:0]),
    .spine_coef_addr  (coef_addr),
    .spine_coef_data  (coef_data),
    .spine_coef_swap  (coef_swap[1:0]),
    .spine_hist_re    (hist_re[1:0]),
    .spine_hist_addr  (hist_addr),
    .spine_hist_valid (row_hist_valid[0]),
    .spine_hist_code  (row_hist_code[0]),
    .spine_hist_ok    (row_hist_ok[0]),
    .spine_reg_req    (reg_req[1:0]),
    .spine_reg_we     (reg_we),
    .spine_reg_addr   (reg_addr),
    .spine_reg_wdata  (reg_wdata),
    .spine_reg_ack    (row_reg_ack[0]),
    .spine_reg_err    (row_reg_err[0]),
    .spine_reg_rdata  (row_reg_rdata[0])
  );

  row_station #(
    .ROW (ROW_1)
  ) u_row1 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .window_bus       (window_bus),
    .part_rst_n       (part_rst_n[1]),
    .win_valid        (part_win_valid[3:2]),
    .win_code         (part_win_code[3:2]),
    .win_hist_we      (part_hist_we[1]),
    .win_hist_addr    (part_hist_waddr[1]),
    .cor_valid_west   (part_cor_valid[2]),
    .cor_code         (part_cor_code[3:2]),
    .coef_we          (part_coef_we[3:2]),
    .coef_addr        (part_coef_addr[1]),
    .coef_data        (part_coef_data[1]),
    .coef_swap        (part_coef_swap[3:2]),
    .hist_re          (part_hist_re[3:2]),
    .hist_addr        (part_hist_raddr[1]),
    .hist_valid       (part_hist_valid[3:2]),
    .hist_code        (part_hist_code[3:2]),
    .hist_code_ok     (part_hist_code_ok[3:2]),
    .reg_req          (part_reg_req[3:2]),
    .reg_we           (part_reg_we[1]),
    .reg_addr         (part_reg_addr[1]),
    .reg_wdata        (part_reg_wdata[1]),
    .reg_ack          (part_reg_ack[3:2]),
    .reg_err          (part_reg_err[3:2]),
    .reg_rdata        (part_reg_rdata[3:2]),
    .ret_code         (ret_code[1]),
    .ret_valid        (ret_valid[1]),
    .spine_coef_we    (coef_we[3:2]),
    .spine_coef_addr  (coef_addr),
    .spine_coef_data  (coef_data),
    .spine_coef_swap  (coef_swap[3:2]),
    .spine_hist_re    (hist_re[3:2]),
    .spine_hist_addr  (hist_addr),
    .spine_hist_valid (row_hist_valid[1]),
    .spine_hist_code  (row_hist_code[1]),
    .spine_hist_ok    (row_hist_ok[1]),
    .spine_reg_req    (reg_req[3:2]),
    .spine_reg_we     (reg_we),
    .spine_reg_addr   (reg_addr),
    .spine_reg_wdata  (reg_wdata),
    .spine_reg_ack    (row_reg_ack[1]),
    .spine_reg_err    (row_reg_err[1]),
    .spine_reg_rdata  (row_reg_rdata[1])
  );

  row_station #(
    .ROW (ROW_2)
  ) u_row2 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .window_bus       (window_bus),
    .part_rst_n       (part_rst_n[2]),
    .win_valid        (part_win_valid[5:4]),
    .win_code         (part_win_code[5:4]),
    .win_hist_we      (part_hist_we[2]),
    .win_hist_addr    (part_hist_waddr[2]),
    .cor_valid_west   (part_cor_valid[4]),
    .cor_code         (part_cor_code[5:4]),
    .coef_we          (part_coef_we[5:4]),
    .coef_addr        (part_coef_addr[2]),
    .coef_data        (part_coef_data[2]),
    .coef_swap        (part_coef_swap[5:4]),
    .hist_re          (part_hist_re[5:4]),
    .hist_addr        (part_hist_raddr[2]),
    .hist_valid       (part_hist_valid[5:4]),
    .hist_code        (part_hist_code[5:4]),
    .hist_code_ok     (part_hist_code_ok[5:4]),
    .reg_req          (part_reg_req[5:4]),
    .reg_we           (part_reg_we[2]),
    .reg_addr         (part_reg_addr[2]),
    .reg_wdata        (part_reg_wdata[2]),
    .reg_ack          (part_reg_ack[5:4]),
    .reg_err          (part_reg_err[5:4]),
    .reg_rdata        (part_reg_rdata[5:4]),
    .ret_code         (ret_code[2]),
    .ret_valid        (ret_valid[2]),
    .spine_coef_we    (coef_we[5:4]),
    .spine_coef_addr  (coef_addr),
    .spine_coef_data  (coef_data),
    .spine_coef_swap  (coef_swap[5:4]),
    .spine_hist_re    (hist_re[5:4]),
    .spine_hist_addr  (hist_addr),
    .spine_hist_valid (row_hist_valid[2]),
    .spine_hist_code  (row_hist_code[2]),
    .spine_hist_ok    (row_hist_ok[2]),
    .spine_reg_req    (reg_req[5:4]),
    .spine_reg_we     (reg_we),
    .spine_reg_addr   (reg_addr),
    .spine_reg_wdata  (reg_wdata),
    .spine_reg_ack    (row_reg_ack[2]),
    .spine_reg_err    (row_reg_err[2]),
    .spine_reg_rdata  (row_reg_rdata[2])
  );

  row_station #(
    .ROW (ROW_3)
  ) u_row3 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .window_bus       (window_bus),
    .part_rst_n       (part_rst_n[3]),
    .win_valid        (part_win_valid[7:6]),
    .win_code         (part_win_code[7:6]),
    .win_hist_we      (part_hist_we[3]),
    .win_hist_addr    (part_hist_waddr[3]),
    .cor_valid_west   (part_cor_valid[6]),
    .cor_code         (part_cor_code[7:6]),
    .coef_we          (part_coef_we[7:6]),
    .coef_addr        (part_coef_addr[3]),
    .coef_data        (part_coef_data[3]),
    .coef_swap        (part_coef_swap[7:6]),
    .hist_re          (part_hist_re[7:6]),
    .hist_addr        (part_hist_raddr[3]),
    .hist_valid       (part_hist_valid[7:6]),
    .hist_code        (part_hist_code[7:6]),
    .hist_code_ok     (part_hist_code_ok[7:6]),
    .reg_req          (part_reg_req[7:6]),
    .reg_we           (part_reg_we[3]),
    .reg_addr         (part_reg_addr[3]),
    .reg_wdata        (part_reg_wdata[3]),
    .reg_ack          (part_reg_ack[7:6]),
    .reg_err          (part_reg_err[7:6]),
    .reg_rdata        (part_reg_rdata[7:6]),
    .ret_code         (ret_code[3]),
    .ret_valid        (ret_valid[3]),
    .spine_coef_we    (coef_we[7:6]),
    .spine_coef_addr  (coef_addr),
    .spine_coef_data  (coef_data),
    .spine_coef_swap  (coef_swap[7:6]),
    .spine_hist_re    (hist_re[7:6]),
    .spine_hist_addr  (hist_addr),
    .spine_hist_valid (row_hist_valid[3]),
    .spine_hist_code  (row_hist_code[3]),
    .spine_hist_ok    (row_hist_ok[3]),
    .spine_reg_req    (reg_req[7:6]),
    .spine_reg_we     (reg_we),
    .spine_reg_addr   (reg_addr),
    .spine_reg_wdata  (reg_wdata),
    .spine_reg_ack    (row_reg_ack[3]),
    .spine_reg_err    (row_reg_err[3]),
    .spine_reg_rdata  (row_reg_rdata[3])
  );

  // Partitions: u_corrP serves phase P, west column even, east column odd
  corrector u_corr0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .win_valid     (part_win_valid[0]),
    .win_code      (part_win_code[0]),
    .win_hist_we   (part_hist_we[0]),
    .win_hist_addr (part_hist_waddr[0]),
    .cor_valid     (part_cor_valid[0]),
    .cor_code      (part_cor_code[0]),
    .coef_we       (part_coef_we[0]),
    .coef_addr     (part_coef_addr[0]),
    .coef_data     (part_coef_data[0]),
    .coef_swap     (part_coef_swap[0]),
    .hist_re       (part_hist_re[0]),
    .hist_addr     (part_hist_raddr[0]),
    .hist_valid    (part_hist_valid[0]),
    .hist_code     (part_hist_code[0]),
    .hist_code_ok  (part_hist_code_ok[0]),
    .reg_req       (part_reg_req[0]),
    .reg_we        (part_reg_we[0]),
    .reg_addr      (part_reg_addr[0]),
    .reg_wdata     (part_reg_wdata[0]),
    .reg_ack       (part_reg_ack[0]),
    .reg_err       (part_reg_err[0]),
    .reg_rdata     (part_reg_rdata[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  corrector u_corr1 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .win_valid     (part_win_valid[1]),
    .win_code      (part_win_code[1]),
    .win_hist_we   (part_hist_we[0]),
    .win_hist_addr (part_hist_waddr[0]),
    .cor_valid     (part_cor_valid[1]),
    .cor_code      (part_cor_code[1]),
    .coef_we       (part_coef_we[1]),
    .coef_addr     (part_coef_addr[0]),
    .coef_data     (part_coef_data[0]),
    .coef_swap     (part_coef_swap[1]),
    .hist_re       (part_hist_re[1]),
    .hist_addr     (part_hist_raddr[0]),
    .hist_valid    (part_hist_valid[1]),
    .hist_code     (part_hist_code[1]),
    .hist_code_ok  (part_hist_code_ok[1]),
    .reg_req       (part_reg_req[1]),
    .reg_we        (part_reg_we[0]),
    .reg_addr      (part_reg_addr[0]),
    .reg_wdata     (part_reg_wdata[0]),
    .reg_ack       (part_reg_ack[1]),
    .reg_err       (part_reg_err[1]),
    .reg_rdata     (part_reg_rdata[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  corrector u_corr2 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .win_valid     (part_win_valid[2]),
    .win_code      (part_win_code[2]),
    .win_hist_we   (part_hist_we[1]),
    .win_hist_addr (part_hist_waddr[1]),
    .cor_valid     (part_cor_valid[2]),
    .cor_code      (part_cor_code[2]),
    .coef_we       (part_coef_we[2]),
    .coef_addr     (part_coef_addr[1]),
    .coef_data     (part_coef_data[1]),
    .coef_swap     (part_coef_swap[2]),
    .hist_re       (part_hist_re[2]),
    .hist_addr     (part_hist_raddr[1]),
    .hist_valid    (part_hist_valid[2]),
    .hist_code     (part_hist_code[2]),
    .hist_code_ok  (part_hist_code_ok[2]),
    .reg_req       (part_reg_req[2]),
    .reg_we        (part_reg_we[1]),
    .reg_addr      (part_reg_addr[1]),
    .reg_wdata     (part_reg_wdata[1]),
    .reg_ack       (part_reg_ack[2]),
    .reg_err       (part_reg_err[2]),
    .reg_rdata     (part_reg_rdata[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  corrector u_corr3 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .win_valid     (part_win_valid[3]),
    .win_code      (part_win_code[3]),
    .win_hist_we   (part_hist_we[1]),
    .win_hist_addr (part_hist_waddr[1]),
    .cor_valid     (part_cor_valid[3]),
    .cor_code      (part_cor_code[3]),
    .coef_we       (part_coef_we[3]),
    .coef_addr     (part_coef_addr[1]),
    .coef_data     (part_coef_data[1]),
    .coef_swap     (part_coef_swap[3]),
    .hist_re       (part_hist_re[3]),
    .hist_addr     (part_hist_raddr[1]),
    .hist_valid    (part_hist_valid[3]),
    .hist_code     (part_hist_code[3]),
    .hist_code_ok  (part_hist_code_ok[3]),
    .reg_req       (part_reg_req[3]),
    .reg_we        (part_reg_we[1]),
    .reg_addr      (part_reg_addr[1]),
    .reg_wdata     (part_reg_wdata[1]),
    .reg_ack       (part_reg_ack[3]),
    .reg_err       (part_reg_err[3]),
    .reg_rdata     (part_reg_rdata[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  corrector u_corr4 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .win_valid     (part_win_valid[4]),
    .win_code      (part_win_code[4]),
    .win_hist_we   (part_hist_we[2]),
    .win_hist_addr (part_hist_waddr[2]),
    .cor_valid     (part_cor_valid[4]),
    .cor_code      (part_cor_code[4]),
    .coef_we       (part_coef_we[4]),
    .coef_addr     (part_coef_addr[2]),
    .coef_data     (part_coef_data[2]),
    .coef_swap     (part_coef_swap[4]),
    .hist_re       (part_hist_re[4]),
    .hist_addr     (part_hist_raddr[2]),
    .hist_valid    (part_hist_valid[4]),
    .hist_code     (part_hist_code[4]),
    .hist_code_ok  (part_hist_code_ok[4]),
    .reg_req       (part_reg_req[4]),
    .reg_we        (part_reg_we[2]),
    .reg_addr      (part_reg_addr[2]),
    .reg_wdata     (part_reg_wdata[2]),
    .reg_ack       (part_reg_ack[4]),
    .reg_err       (part_reg_err[4]),
    .reg_rdata     (part_reg_rdata[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  corrector u_corr5 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .win_valid     (part_win_valid[5]),
    .win_code      (part_win_code[5]),
    .win_hist_we   (part_hist_we[2]),
    .win_hist_addr (part_hist_waddr[2]),
    .cor_valid     (part_cor_valid[5]),
    .cor_code      (part_cor_code[5]),
    .coef_we       (part_coef_we[5]),
    .coef_addr     (part_coef_addr[2]),
    .coef_data     (part_coef_data[2]),
    .coef_swap     (part_coef_swap[5]),
    .hist_re       (part_hist_re[5]),
    .hist_addr     (part_hist_raddr[2]),
    .hist_valid    (part_hist_valid[5]),
    .hist_code     (part_hist_code[5]),
    .hist_code_ok  (part_hist_code_ok[5]),
    .reg_req       (part_reg_req[5]),
    .reg_we        (part_reg_we[2]),
    .reg_addr      (part_reg_addr[2]),
    .reg_wdata     (part_reg_wdata[2]),
    .reg_ack       (part_reg_ack[5]),
    .reg_err       (part_reg_err[5]),
    .reg_rdata     (part_reg_rdata[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  corrector u_corr6 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .win_valid     (part_win_valid[6]),
    .win_code      (part_win_code[6]),
    .win_hist_we   (part_hist_we[3]),
    .win_hist_addr (part_hist_waddr[3]),
    .cor_valid     (part_cor_valid[6]),
    .cor_code      (part_cor_code[6]),
    .coef_we       (part_coef_we[6]),
    .coef_addr     (part_coef_addr[3]),
    .coef_data     (part_coef_data[3]),
    .coef_swap     (part_coef_swap[6]),
    .hist_re       (part_hist_re[6]),
    .hist_addr     (part_hist_raddr[3]),
    .hist_valid    (part_hist_valid[6]),
    .hist_code     (part_hist_code[6]),
    .hist_code_ok  (part_hist_code_ok[6]),
    .reg_req       (part_reg_req[6]),
    .reg_we        (part_reg_we[3]),
    .reg_addr      (part_reg_addr[3]),
    .reg_wdata     (part_reg_wdata[3]),
    .reg_ack       (part_reg_ack[6]),
    .reg_err       (part_reg_err[6]),
    .reg_rdata     (part_reg_rdata[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  corrector u_corr7 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .win_valid     (part_win_valid[7]),
    .win_code      (part_win_code[7]),
    .win_hist_we   (part_hist_we[3]),
    .win_hist_addr (part_hist_waddr[3]),
    .cor_valid     (part_cor_valid[7]),
    .cor_code      (part_cor_code[7]),
    .coef_we       (part_coef_we[7]),
    .coef_addr     (part_coef_addr[3]),
    .coef_data     (part_coef_data[3]),
    .coef_swap     (part_coef_swap[7]),
    .hist_re       (part_hist_re[7]),
    .hist_addr     (part_hist_raddr[3]),
    .hist_valid    (part_hist_valid[7]),
    .hist_code     (part_hist_code[7]),
    .hist_code_ok  (part_hist_code_ok[7]),
    .reg_req       (part_reg_req[7]),
    .reg_we        (part_reg_we[3]),
    .reg_addr      (part_reg_addr[3]),
    .reg_wdata     (part_reg_wdata[3]),
    .reg_ack       (part_reg_ack[7]),
    .reg_err       (part_reg_err[7]),
    .reg_rdata     (part_reg_rdata[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Spine chains and the hclk chain are driven low until scan is inserted
  assign scan_out[SCAN_CHAINS-1:PART_SCAN_BITS] = '0;

  // Adaptation
  slot_control u_slot (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .adapt_en         (adapt_en),
    .engine_rst_n     (engine_rst_n),
    .cmd_update       (cmd_update),
    .cmd_seed         (cmd_seed),
    .cmd_phase        (cmd_phase),
    .cmd_window       (cmd_window),
    .cmd_error        (cmd_error),
    .engine_busy      (engine_busy),
    .engine_init_done (engine_init_done),
    .engine_coef_we   (engine_coef_we),
    .engine_coef_addr (engine_coef_addr),
    .engine_coef_data (engine_coef_data),
    .engine_coef_swap (engine_coef_swap),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .coef_swap        (coef_swap),
    .hist_re          (hist_re),
    .hist_addr        (hist_addr),
    .row_hist_valid   (row_hist_valid),
    .row_hist_ok      (row_hist_ok),
    .row_hist_code    (row_hist_code),
    .select_phase     (select_phase),
    .take             (take),
    .take_phase       (take_phase),
    .take_tag         (take_tag),
    .swap             (swap),
    .swap_phase       (swap_phase),
    .candidate_usable (candidate_usable),
    .candidate_error  (candidate_error),
    .candidate_tag    (candidate_tag),
    .slot_phase       (slot_phase),
    .seed_pending     (seed_pending),
    .phase_busy       (phase_busy),
    .idle_event       (idle_event),
    .idle_phase       (idle_phase),
    .update_event     (update_event),
    .update_phase     (update_phase),
    .event_cycles     (event_cycles)
  );

  rls_engine u_engine (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .scan_en    (scan_en),
    .cmd_update (cmd_update),
    .cmd_seed   (cmd_seed),
    .cmd_phase  (cmd_phase),
    .cmd_window (cmd_window),
    .cmd_error  (cmd_error),
    .busy       (engine_busy),
    .init_done  (engine_init_done),
    .coef_we    (engine_coef_we),
    .coef_addr  (engine_coef_addr),
    .coef_data  (engine_coef_data),
    .coef_swap  (engine_coef_swap),
    .seed_req   (seed_req),
    .seed_addr  (seed_addr),
    .seed_ack   (seed_ack),
    .seed_data  (seed_data),
    .state_req  (state_req),
    .state_mem  (state_mem),
    .state_word (state_word),
    .state_half (state_half),
    .state_ack  (state_ack),
    .state_data (state_data)
  );

  // South end
  south_port u_south (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .ret_code   (ret_code),
    .ret_valid  (ret_valid[0]),
    .out_code   (out_code),
    .out_valid  (out_valid),
    .lb_error   (lb_error),
    .lb_tag     (lb_tag),
    .lb_phase   (lb_phase),
    .lb_valid   (lb_valid),
    .lb_error_q (lb_error_q),
    .lb_tag_q   (lb_tag_q),
    .lb_phase_q (lb_phase_q),
    .lb_valid_q (lb_valid_q)
  );

  loopback_align u_align (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .lb_error_q       (lb_error_q),
    .lb_tag_q         (lb_tag_q),
    .lb_phase_q       (lb_phase_q),
    .lb_valid_q       (lb_valid_q),
    .north_instant    (instant),
    .north_phase      (clock_phase),
    .tag_offset       (tag_offset),
    .select_phase     (select_phase),
    .take             (take),
    .take_phase       (take_phase),
    .take_tag         (take_tag),
    .swap             (swap),
    .swap_phase       (swap_phase),
    .candidate_usable (candidate_usable),
    .candidate_error  (candidate_error),
    .candidate_tag    (candidate_tag),
    .lb_last          (lb_last),
    .lb_instant       (lb_instant)
  );

  // Ignored inputs: chains not yet stitched, AHB fields without effect, and
  // the valid bits of all but phase 0, which always equal its own
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[SCAN_CHAINS-1:PART_SCAN_BITS], hburst, hprot, hmastlock, ret_valid[ROWS-1:1], part_cor_valid[7], part_cor_valid[5], part_cor_valid[3], part_cor_valid[1]};

endmodule
