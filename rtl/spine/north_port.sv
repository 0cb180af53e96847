// North port registers (stage N), the window bus and the history strobe.
// N samples the upconverter's word and keeps codes 5 to 7 of the word before
// it, so every row tap can build its windows by wiring alone. The clock phase
// counter and the instant counter also live here, and the word sampled on a
// strobe clock carries the history write and its address down the bus.
module north_port
  import greenfinch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [PHASES*CODE_BITS-1:0]     in_code,
  input  logic                            in_valid,

  input  logic [3:0]                      strobe_phase,

  output logic [164:0]                    window_bus,
  output logic [3:0]                      clock_phase,
  output logic [11:0]                     instant
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int WORD_BITS = PHASES * CODE_BITS;
  localparam int KEPT_BITS = 3 * CODE_BITS;

  logic [WORD_BITS-1:0] code_q;
  logic                 valid_q;
  logic [KEPT_BITS-1:0] previous_code_q;
  logic                 previous_valid_q;
  logic                 hist_we_q;
  logic [7:0]           hist_addr_q;
  logic [3:0]           strobe_phase_q;
  logic                 strobe;

  assign strobe = (clock_phase == strobe_phase_q);

  // Stage N
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_q <= '0;
      valid_q <= 1'b0;
      previous_code_q <= '0;
      previous_valid_q <= 1'b0;
    end else begin
      code_q <= in_valid ? in_code : '0;
      valid_q <= in_valid;
      previous_code_q <= code_q[WORD_BITS-1 -: KEPT_BITS];
      previous_valid_q <= valid_q;
    end
  end

  // Clock phase, instant and history strobe
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_phase_q <= 4'd0;
      clock_phase <= 4'd0;
      instant <= 12'd0;
      hist_we_q <= 1'b0;
      hist_addr_q <= 8'd0;
    end else begin
      strobe_phase_q <= strobe_phase;
      clock_phase <= clock_phase + 4'd1;
      hist_we_q <= strobe;
      hist_addr_q <= instant[7:0];
      if (strobe) begin
        instant <= instant + 12'd1;
      end
    end
  end

  // Window bus layout
  assign window_bus[WORD_BITS-1:0] = code_q;
  assign window_bus[WORD_BITS+KEPT_BITS-1:WORD_BITS] = previous_code_q;
  assign window_bus[154] = valid_q;
  assign window_bus[155] = previous_valid_q;
  assign window_bus[156] = hist_we_q;
  assign window_bus[164:157] = hist_addr_q;

endmodule
