// Corrector partition: one phase of the precorrector.
// A window of four codes is registered at R1, turned into NUM_TERMS kernel
// terms by R3, weighted with the active coefficient bank by R5, summed by R7
// and added to x0 with rounding and saturation at R8, which drives cor_code.
// Beside the sample path sit the coefficient banks, the window history, the
// capture memory and the register slave.
module corrector
  import greenfinch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [3:0]             win_valid,
  input  logic [WINDOW_BITS-1:0] win_code,
  input  logic                   win_hist_we,
  input  logic [7:0]             win_hist_addr,

  output logic                   cor_valid,
  output logic [CODE_BITS-1:0]   cor_code,

  input  logic                   coef_we,
  input  logic [3:0]             coef_addr,
  input  logic [COEF_BITS-1:0]   coef_data,
  input  logic                   coef_swap,

  input  logic                   hist_re,
  input  logic [7:0]             hist_addr,
  output logic                   hist_valid,
  output logic [WINDOW_BITS-1:0] hist_code,
  output logic                   hist_code_ok,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_err,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  logic                                rst_n_r1;
  logic [3:0]                          win_valid_r1;
  logic [WINDOW_BITS-1:0]              win_code_r1;
  logic                                win_hist_we_r1;
  logic [7:0]                          win_hist_addr_r1;
  logic                                coef_we_r1;
  logic [3:0]                          coef_addr_r1;
  logic [COEF_BITS-1:0]                coef_data_r1;
  logic                                coef_swap_r1;
  logic                                hist_re_r1;
  logic [7:0]                          hist_addr_r1;
  logic                                reg_req_r1;
  logic                                reg_we_r1;
  logic [9:0]                          reg_addr_r1;
  logic [COEF_BITS-1:0]                reg_wdata_r1;

  logic                                term_valid_r3;
  logic [NUM_TERMS-1:0][CODE_BITS-1:0] term_r3;
  logic [NUM_TERMS-1:0][COEF_BITS-1:0] live_coef;
  logic                                product_valid_r5;
  logic [NUM_TERMS-1:0][29:0]          product_r5;
  logic                                sum_valid_r7;
  logic [33:0]                         sum_r7;
  logic [CODE_BITS-1:0]                x0_r8;

  logic                                register_coef_write;
  logic [3:0]                          register_coef_index;
  logic [COEF_BITS-1:0]                register_coef_data;
  logic                                register_swap;
  logic                                coef_read_live;
  logic [COEF_BITS-1:0]                coef_read_value;
  logic                                bank_select;
  logic                                capture_arm;
  logic                                capture_read;
  logic [7:0]                          capture_read_address;
  logic [63:0]                         capture_read_word;
  logic                                capture_busy;
  logic                                capture_done;

  // Chains are stitched after placement
  assign scan_out = '0;

  corrector_inputs u_inputs (
    .clk              (clk),
    .rst_n            (rst_n),
    .win_valid        (win_valid),
    .win_code         (win_code),
    .win_hist_we      (win_hist_we),
    .win_hist_addr    (win_hist_addr),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .coef_swap        (coef_swap),
    .hist_re          (hist_re),
    .hist_addr        (hist_addr),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .rst_n_r1         (rst_n_r1),
    .win_valid_r1     (win_valid_r1),
    .win_code_r1      (win_code_r1),
    .win_hist_we_r1   (win_hist_we_r1),
    .win_hist_addr_r1 (win_hist_addr_r1),
    .coef_we_r1       (coef_we_r1),
    .coef_addr_r1     (coef_addr_r1),
    .coef_data_r1     (coef_data_r1),
    .coef_swap_r1     (coef_swap_r1),
    .hist_re_r1       (hist_re_r1),
    .hist_addr_r1     (hist_addr_r1),
    .reg_req_r1       (reg_req_r1),
    .reg_we_r1        (reg_we_r1),
    .reg_addr_r1      (reg_addr_r1),
    .reg_wdata_r1     (reg_wdata_r1)
  );

  // Sample path
  corrector_terms u_terms (
    .clk      (clk),
    .rst_n    (rst_n_r1),
    .valid_r1 (win_valid_r1[0]),
    .code_r1  (win_code_r1),
    .valid_r3 (term_valid_r3),
    .term_r3  (term_r3)
  );

  corrector_coef_products u_coef_products (
    .clk        (clk),
    .rst_n      (rst_n_r1),
    .valid_r3   (term_valid_r3),
    .term_r3    (term_r3),
    .coef       (live_coef),
    .valid_r5   (product_valid_r5),
    .product_r5 (product_r5)
  );

  corrector_sum_tree u_sum_tree (
    .clk        (clk),
    .rst_n      (rst_n_r1),
    .valid_r5   (product_valid_r5),
    .product_r5 (product_r5),
    .valid_r7   (sum_valid_r7),
    .sum_r7     (sum_r7)
  );

  corrector_round_sat u_round_sat (
    .clk       (clk),
    .rst_n     (rst_n_r1),
    .x0_r3     (term_r3[0]),
    .valid_r7  (sum_valid_r7),
    .sum_r7    (sum_r7),
    .cor_valid (cor_valid),
    .cor_code  (cor_code),
    .x0_r8     (x0_r8)
  );

  // Coefficients
  corrector_coef_banks u_coef_banks (
    .clk            (clk),
    .rst_n          (rst_n_r1),
    .scan_en        (scan_en),
    .engine_write   (coef_we_r1),
    .engine_index   (coef_addr_r1),
    .engine_data    (coef_data_r1),
    .engine_swap    (coef_swap_r1),
    .register_write (register_coef_write),
    .register_index (register_coef_index),
    .register_data  (register_coef_data),
    .register_swap  (register_swap),
    .read_index     (reg_addr_r1[3:0]),
    .read_live      (coef_read_live),
    .read_value     (coef_read_value),
    .bank_select    (bank_select),
    .live           (live_coef)
  );

  // History and capture memories
  corrector_history u_history (
    .clk              (clk),
    .rst_n            (rst_n_r1),
    .store_r1         (win_hist_we_r1),
    .store_address_r1 (win_hist_addr_r1),
    .window_valid_r1  (win_valid_r1),
    .window_code_r1   (win_code_r1),
    .read_r1          (hist_re_r1),
    .read_address_r1  (hist_addr_r1),
    .hist_valid       (hist_valid),
    .hist_code        (hist_code),
    .hist_code_ok     (hist_code_ok)
  );

  corrector_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n_r1),
    .scan_en       (scan_en),
    .arm           (capture_arm),
    .sample_input  (x0_r8),
    .sample_output (cor_code),
    .read_request  (capture_read),
    .read_address  (capture_read_address),
    .read_word     (capture_read_word),
    .busy          (capture_busy),
    .done          (capture_done)
  );

  // Register slave
  corrector_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n_r1),
    .request_r1           (reg_req_r1),
    .write_r1             (reg_we_r1),
    .address_r1           (reg_addr_r1),
    .write_data_r1        (reg_wdata_r1),
    .coef_write           (register_coef_write),
    .coef_index           (register_coef_index),
    .coef_data            (register_coef_data),
    .coef_swap            (register_swap),
    .coef_read_live       (coef_read_live),
    .coef_read_value      (coef_read_value),
    .bank_select          (bank_select),
    .capture_arm          (capture_arm),
    .capture_read         (capture_read),
    .capture_read_address (capture_read_address),
    .capture_read_word    (capture_read_word),
    .capture_busy         (capture_busy),
    .capture_done         (capture_done),
    .reg_ack              (reg_ack),
    .reg_err              (reg_err),
    .reg_rdata            (reg_rdata)
  );

endmodule
