// South port registers: stage S for the corrected codes and the loopback port
module south_port
  import greenfinch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // returns from stage U, in phase order
  input  logic [PHASES*CODE_BITS-1:0] ret_code,
  input  logic                        ret_valid,

  output logic [PHASES*CODE_BITS-1:0] out_code,
  output logic                        out_valid,

  input  logic [15:0]                 lb_error,
  input  logic [11:0]                 lb_tag,
  input  logic [2:0]                  lb_phase,
  input  logic                        lb_valid,

  output logic [15:0]                 lb_error_q,
  output logic [11:0]                 lb_tag_q,
  output logic [2:0]                  lb_phase_q,
  output logic                        lb_valid_q
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Stage S
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_code <= '0;
      out_valid <= 1'b0;
    end else begin
      out_code <= ret_code;
      out_valid <= ret_valid;
    end
  end

  // Loopback port, ignored in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lb_valid_q <= 1'b0;
    end else begin
      lb_valid_q <= lb_valid;
    end
  end

  always_ff @(posedge clk) begin
    lb_error_q <= lb_error;
    lb_tag_q <= lb_tag;
    lb_phase_q <= lb_phase;
  end

endmodule
