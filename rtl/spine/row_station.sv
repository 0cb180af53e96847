// Row station beside one partition pair: west is phase 2*ROW, east 2*ROW+1.
// Stage T picks both windows out of the window bus by wiring and registers
// them, and stage U registers the pair's corrected codes on their way south.
// Coefficient writes, history reads and register requests pass through one
// register here in each direction, and so does the partitions' reset.
module row_station
  import greenfinch_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // window bus from stage N
  input  logic [164:0]                  window_bus,

  // partition pair
  output logic                          part_rst_n,
  output logic [1:0][3:0]               win_valid,
  output logic [1:0][WINDOW_BITS-1:0]   win_code,
  output logic                          win_hist_we,
  output logic [7:0]                    win_hist_addr,
  input  logic                          cor_valid_west,
  input  logic [1:0][CODE_BITS-1:0]     cor_code,
  output logic [1:0]                    coef_we,
  output logic [3:0]                    coef_addr,
  output logic [COEF_BITS-1:0]          coef_data,
  output logic [1:0]                    coef_swap,
  output logic [1:0]                    hist_re,
  output logic [7:0]                    hist_addr,
  input  logic [1:0]                    hist_valid,
  input  logic [1:0][WINDOW_BITS-1:0]   hist_code,
  input  logic [1:0]                    hist_code_ok,
  output logic [1:0]                    reg_req,
  output logic                          reg_we,
  output logic [9:0]                    reg_addr,
  output logic [31:0]                   reg_wdata,
  input  logic [1:0]                    reg_ack,
  input  logic [1:0]                    reg_err,
  input  logic [1:0][31:0]              reg_rdata,

  // return to stage S
  output logic [1:0][CODE_BITS-1:0]     ret_code,
  output logic                          ret_valid,

  // spine side of the side paths
  input  logic [1:0]                    spine_coef_we,
  input  logic [3:0]                    spine_coef_addr,
  input  logic [COEF_BITS-1:0]          spine_coef_data,
  input  logic [1:0]                    spine_coef_swap,
  input  logic [1:0]                    spine_hist_re,
  input  logic [7:0]                    spine_hist_addr,
  output logic                          spine_hist_valid,
  output logic [WINDOW_BITS-1:0]        spine_hist_code,
  output logic                          spine_hist_ok,
  input  logic [1:0]                    spine_reg_req,
  input  logic                          spine_reg_we,
  input  logic [9:0]                    spine_reg_addr,
  input  logic [31:0]                   spine_reg_wdata,
  output logic                          spine_reg_ack,
  output logic                          spine_reg_err,
  output logic [31:0]                   spine_reg_rdata
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Partition reset
  // The pair leaves reset one clock after the spine (and may register it
  // once more inside). The return registers are held in reset until the
  // pair's own reset has certainly acted, so no word or answer that was in
  // flight before the reset reaches the spine afterwards.
  logic part_rst_delayed_n;
  logic return_rst_n;

  always_ff @(posedge clk) begin
    part_rst_n <= reset_n;
    part_rst_delayed_n <= part_rst_n;
  end

  assign return_rst_n = reset_n & part_rst_n & part_rst_delayed_n;

  // Codes by interleave position: 0 to 2 are the previous word's codes 5 to
  // 7, 3 to 10 are codes 0 to 7 of the current word
  logic [10:0][CODE_BITS-1:0] position;
  logic                       word_valid;
  logic                       previous_valid;

  assign position = {window_bus[111:0], window_bus[153:112]};
  assign word_valid = window_bus[154];
  assign previous_valid = window_bus[155];

  // Stage T
  for (genvar side = 0; side < 2; side++) begin : g_tap
    localparam int PHASE = 2 * ROW + side;

    logic [WINDOW_BITS-1:0] window;
    logic [3:0]             valid;

    for (genvar k = 0; k < 4; k++) begin : g_code
      assign window[k*CODE_BITS +: CODE_BITS] = position[PHASE + 3 - k];
      assign valid[k] = (PHASE >= k) ? word_valid : previous_valid;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        win_valid[side] <= 4'd0;
      end else begin
        win_valid[side] <= valid;
      end
    end

    always_ff @(posedge clk) begin
      win_code[side] <= window;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_hist_we <= 1'b0;
    end else begin
      win_hist_we <= window_bus[156];
    end
  end

  always_ff @(posedge clk) begin
    win_hist_addr <= window_bus[164:157];
  end

  // Stage U
  always_ff @(posedge clk) begin
    if (!return_rst_n) begin
      ret_valid <= 1'b0;
      ret_code <= '0;
    end else begin
      ret_valid <= cor_valid_west;
      ret_code <= cor_code;
    end
  end

  // Requests toward the pair
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_we <= 2'b00;
      coef_swap <= 2'b00;
      hist_re <= 2'b00;
      reg_req <= 2'b00;
    end else begin
      coef_we <= spine_coef_we;
      coef_swap <= spine_coef_swap;
      hist_re <= spine_hist_re;
      reg_req <= spine_reg_req;
    end
  end

  always_ff @(posedge clk) begin
    coef_addr <= spine_coef_addr;
    coef_data <= spine_coef_data;
    hist_addr <= spine_hist_addr;
    reg_we <= spine_reg_we;
    reg_addr <= spine_reg_addr;
    reg_wdata <= spine_reg_wdata;
  end

  // Answers from the pair
  // Only one history read and one register access are outstanding in the
  // whole spine, so at most one side answers on any clock.
  always_ff @(posedge clk) begin
    if (!return_rst_n) begin
      spine_hist_valid <= 1'b0;
      spine_reg_ack <= 1'b0;
    end else begin
      spine_hist_valid <= |hist_valid;
      spine_reg_ack <= |reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    spine_hist_code <= hist_valid[1] ? hist_code[1] : hist_code[0];
    spine_hist_ok <= hist_valid[1] ? hist_code_ok[1] : hist_code_ok[0];
    spine_reg_err <= reg_ack[1] ? reg_err[1] : reg_err[0];
    spine_reg_rdata <= reg_ack[1] ? reg_rdata[1] : reg_rdata[0];
  end

  logic unused_window_bits;
  assign unused_window_bits = ^window_bus;

endmodule
