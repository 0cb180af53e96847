// Input registers at the partition edge (R1)
module corrector_inputs
  import greenfinch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            win_valid,
  input  logic [WINDOW_BITS-1:0] win_code,
  input  logic                  win_hist_we,
  input  logic [7:0]            win_hist_addr,
  input  logic                  coef_we,
  input  logic [3:0]            coef_addr,
  input  logic [COEF_BITS-1:0]  coef_data,
  input  logic                  coef_swap,
  input  logic                  hist_re,
  input  logic [7:0]            hist_addr,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [9:0]            reg_addr,
  // Only the coefficient field of a write is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  rst_n_r1,
  output logic [3:0]            win_valid_r1,
  output logic [WINDOW_BITS-1:0] win_code_r1,
  output logic                  win_hist_we_r1,
  output logic [7:0]            win_hist_addr_r1,
  output logic                  coef_we_r1,
  output logic [3:0]            coef_addr_r1,
  output logic [COEF_BITS-1:0]  coef_data_r1,
  output logic                  coef_swap_r1,
  output logic                  hist_re_r1,
  output logic [7:0]            hist_addr_r1,
  output logic                  reg_req_r1,
  output logic                  reg_we_r1,
  output logic [9:0]            reg_addr_r1,
  output logic [COEF_BITS-1:0]  reg_wdata_r1
);

  // The rest of the partition is reset from a register, so the port's timing
  // budget only has to reach the strobes below.
  always_ff @(posedge clk) begin
    rst_n_r1 <= rst_n;
  end

  // Strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid_r1 <= '0;
      win_hist_we_r1 <= 1'b0;
      coef_we_r1 <= 1'b0;
      coef_swap_r1 <= 1'b0;
      hist_re_r1 <= 1'b0;
      reg_req_r1 <= 1'b0;
    end else begin
      win_valid_r1 <= win_valid;
      win_hist_we_r1 <= win_hist_we;
      coef_we_r1 <= coef_we;
      coef_swap_r1 <= coef_swap;
      hist_re_r1 <= hist_re;
      reg_req_r1 <= reg_req;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    win_code_r1 <= win_code;
    win_hist_addr_r1 <= win_hist_addr;
    coef_addr_r1 <= coef_addr;
    coef_data_r1 <= coef_data;
    hist_addr_r1 <= hist_addr;
    reg_we_r1 <= reg_we;
    reg_addr_r1 <= reg_addr;
    reg_wdata_r1 <= reg_wdata[COEF_BITS-1:0];
  end

endmodule
