// Loopback alignment: keeps the newest error of each phase with its aligned
// tag, and decides whether a slot may use it. An error is usable while its
// window is still in the history (age below 255 instants) and it was measured
// after the phase's last swap reached the DAC port. The instant counter and
// clock phase arrive from the north port one clock late.
module loopback_align
  import greenfinch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // registered loopback port
  input  logic [15:0] lb_error_q,
  input  logic [11:0] lb_tag_q,
  input  logic [2:0]  lb_phase_q,
  input  logic        lb_valid_q,

  // counters from the north port
  input  logic [11:0] north_instant,
  input  logic [3:0]  north_phase,

  // ALIGN.TAG_OFFSET from the register hub
  input  logic [11:0] tag_offset,

  // slot control
  input  logic [2:0]  select_phase,
  input  logic        take,
  input  logic [2:0]  take_phase,
  input  logic [11:0] take_tag,
  input  logic        swap,
  input  logic [2:0]  swap_phase,
  output logic        candidate_usable,
  output logic [15:0] candidate_error,
  output logic [11:0] candidate_tag,

  // LB_LAST and LB_INSTANT
  output logic [31:0] lb_last,
  output logic [11:0] lb_instant
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Inputs from far units
  logic [11:0] instant_q;
  logic [3:0]  phase_q;
  logic [11:0] tag_offset_q;
  logic [2:0]  select_q;
  logic        take_q;
  logic [2:0]  take_phase_q;
  logic [11:0] take_tag_q;
  logic        swap_q;
  logic [2:0]  swap_phase_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      instant_q <= 12'd0;
      phase_q <= 4'd0;
      take_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      instant_q <= north_instant;
      phase_q <= north_phase;
      take_q <= take;
      swap_q <= swap;
    end
  end

  always_ff @(posedge clk) begin
    tag_offset_q <= tag_offset;
    select_q <= select_phase;
    take_phase_q <= take_phase;
    take_tag_q <= take_tag;
    swap_phase_q <= swap_phase;
  end

  // Aligned tag of an arriving error
  logic        arrival_valid;
  logic [15:0] arrival_error;
  logic [11:0] arrival_tag;
  logic [11:0] arrival_raw_tag;
  logic [2:0]  arrival_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= lb_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    arrival_error <= lb_error_q;
    arrival_tag <= lb_tag_q + tag_offset_q;
    arrival_raw_tag <= lb_tag_q;
    arrival_phase <= lb_phase_q;
  end

  // LB_LAST and LB_INSTANT
  // They hold the counters as they stand in the clock after the south port
  // registered the error. Our copies run one clock behind the north port,
  // so we take them one stage later, together with the arrival registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lb_last <= 32'd0;
      lb_instant <= 12'd0;
    end else if (arrival_valid) begin
      lb_last <= {1'b1, 4'd0, arrival_phase, 4'd0, phase_q, 4'd0, arrival_raw_tag};
      lb_instant <= instant_q;
    end
  end

  // Ages count from the newest stored instant, which is the instant
  // counter minus one, so n - a is formed as instant + ~a.
  logic [11:0] arrival_age;
  logic        arrival_accept;

  assign arrival_age = instant_q + ~arrival_tag;
  assign arrival_accept = arrival_valid & (arrival_age < 12'd255);

  // Kept error and swap instant of each phase
  logic [PHASES-1:0][15:0] error;
  logic [PHASES-1:0][11:0] tag;
  logic [PHASES-1:0]       flag;
  logic [PHASES-1:0][11:0] swap_instant;
  logic [PHASES-1:0]       swap_recent;
  logic [PHASES-1:0]       usable;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic [11:0] age;
    logic        expired;
    logic [11:0] since_swap;
    logic [11:0] after_swap;
    logic        fresh;

    assign age = instant_q + ~tag[p];
    assign expired = (age >= 12'd255);

    // Once the swap is 256 instants old, every error young enough to use
    // was measured after it. We drop the swap test then, because the
    // modulo-4096 comparison would refuse good errors once the swap is
    // 2048 instants old.
    assign since_swap = instant_q + ~swap_instant[p];
    assign after_swap = tag[p] - swap_instant[p];
    assign fresh = !swap_recent[p] || (after_swap < 12'd2048);

    assign usable[p] = flag[p] & !expired & fresh;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        flag[p] <= 1'b0;
      end else if (arrival_accept && arrival_phase == 3'(p)) begin
        flag[p] <= 1'b1;
      end else if (take_q && take_phase_q == 3'(p) && take_tag_q == tag[p]) begin
        flag[p] <= 1'b0;
      end else if (expired) begin
        flag[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival_accept && arrival_phase == 3'(p)) begin
        error[p] <= arrival_error;
        tag[p] <= arrival_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        swap_recent[p] <= 1'b0;
      end else if (swap_q && swap_phase_q == 3'(p)) begin
        swap_recent[p] <= 1'b1;
      end else if (since_swap >= 12'd256 && since_swap < 12'd2048) begin
        swap_recent[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (swap_q && swap_phase_q == 3'(p)) begin
        swap_instant[p] <= instant_q + 12'd2;
      end
    end
  end

  // Candidate for the next slot
  // The slot asks for its phase long before it starts, so one more register
  // after the age and swap tests costs nothing and keeps them off the mux.
  logic [PHASES-1:0] usable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      usable_q <= '0;
      candidate_usable <= 1'b0;
    end else begin
      usable_q <= usable;
      candidate_usable <= usable_q[select_q];
    end
  end

  always_ff @(posedge clk) begin
    candidate_error <= error[select_q];
    candidate_tag <= tag[select_q];
  end

endmodule
