// Slot control: divides time after INIT_DONE into 256-clock slots, slot j for
// phase j mod 8, and starts the engine's work for that phase. At a slot's
// first clock it seeds a newly enabled phase, or reads the history entry of
// the phase's usable error, or idles. A history entry with an invalid or
// all-zero window also idles the slot. Otherwise the engine updates the
// phase, and its coefficient writes are sent to the phase's row station.
module slot_control
  import greenfinch_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // CTRL.ADAPT_EN from the register hub
  input  logic [PHASES-1:0]            adapt_en,

  // engine
  output logic                         engine_rst_n,
  output logic                         cmd_update,
  output logic                         cmd_seed,
  output logic [2:0]                   cmd_phase,
  output logic [WINDOW_BITS-1:0]       cmd_window,
  output logic [15:0]                  cmd_error,
  input  logic                         engine_busy,
  input  logic                         engine_init_done,
  input  logic                         engine_coef_we,
  input  logic [3:0]                   engine_coef_addr,
  input  logic [COEF_BITS-1:0]         engine_coef_data,
  input  logic                         engine_coef_swap,

  // row stations
  output logic [PHASES-1:0]            coef_we,
  output logic [3:0]                   coef_addr,
  output logic [COEF_BITS-1:0]         coef_data,
  output logic [PHASES-1:0]            coef_swap,
  output logic [PHASES-1:0]            hist_re,
  output logic [7:0]                   hist_addr,
  input  logic [ROWS-1:0]              row_hist_valid,
  input  logic [ROWS-1:0]              row_hist_ok,
  input  logic [ROWS-1:0][WINDOW_BITS-1:0] row_hist_code,

  // loopback alignment
  output logic [2:0]                   select_phase,
  output logic                         take,
  output logic [2:0]                   take_phase,
  output logic [11:0]                  take_tag,
  output logic                         swap,
  output logic [2:0]                   swap_phase,
  input  logic                         candidate_usable,
  input  logic [15:0]                  candidate_error,
  input  logic [11:0]                  candidate_tag,

  // register hub
  output logic [2:0]                   slot_phase,
  output logic [PHASES-1:0]            seed_pending,
  output logic                         phase_busy,
  output logic                         idle_event,
  output logic [2:0]                   idle_phase,
  output logic                         update_event,
  output logic [2:0]                   update_phase,
  output logic [8:0]                   event_cycles
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The engine sits beside us and shares our reset flop
  assign engine_rst_n = reset_n;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SEED,
    STEP_HISTORY,
    STEP_UPDATE
  } step_t;

  // Inputs from far units
  logic [PHASES-1:0]                 adapt_en_q;
  logic [PHASES-1:0]                 adapt_en_previous;
  logic                              busy_q;
  logic                              init_done_q;
  logic [ROWS-1:0]                   hist_valid_q;
  logic [ROWS-1:0]                   hist_ok_q;
  logic [ROWS-1:0][WINDOW_BITS-1:0]  hist_code_q;
  logic                              usable_q;
  logic [15:0]                       error_q;
  logic [11:0]                       tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      adapt_en_q <= '0;
      adapt_en_previous <= '0;
      busy_q <= 1'b0;
      init_done_q <= 1'b0;
      hist_valid_q <= '0;
      usable_q <= 1'b0;
    end else begin
      adapt_en_q <= adapt_en;
      adapt_en_previous <= adapt_en_q;
      busy_q <= engine_busy;
      init_done_q <= engine_init_done;
      hist_valid_q <= row_hist_valid;
      usable_q <= candidate_usable;
    end
  end

  always_ff @(posedge clk) begin
    hist_ok_q <= row_hist_ok;
    hist_code_q <= row_hist_code;
    error_q <= candidate_error;
    tag_q <= candidate_tag;
  end

  // Slot timing
  logic       running;
  logic [7:0] slot_clock;
  logic       slot_start;

  assign slot_start = running && (slot_clock == 8'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      slot_clock <= 8'd0;
      slot_phase <= 3'd0;
      select_phase <= 3'd0;
    end else if (running) begin
      slot_clock <= slot_clock + 8'd1;
      if (slot_clock == 8'd255) begin
        slot_phase <= slot_phase + 3'd1;
      end
      if (slot_start) begin
        select_phase <= slot_phase + 3'd1;
      end
    end else if (init_done_q) begin
      running <= 1'b1;
    end
  end

  // Seed requests
  // A phase enabled on the very clock of its slot start is seeded at once.
  logic [PHASES-1:0] enabled_now;
  logic [PHASES-1:0] seed_clear;

  assign enabled_now = adapt_en_q & ~adapt_en_previous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_pending <= '0;
    end else begin
      seed_pending <= (seed_pending | enabled_now) & ~seed_clear;
    end
  end

  // Slot sequence
  step_t                  step;
  logic                   enabled;
  logic                   wants_seed;
  logic [1:0]             answer_row;
  logic                   answer_valid;
  logic [WINDOW_BITS-1:0] answer_code;
  logic                   answer_ok;
  logic [8:0]             cycles;
  logic [15:0]            taken_error;
  logic                   seed_started;

  assign enabled = adapt_en_q[slot_phase];
  assign wants_seed = seed_pending[slot_phase] | enabled_now[slot_phase];
  assign answer_row = cmd_phase[2:1];
  assign answer_valid = hist_valid_q[answer_row];
  assign answer_code = hist_code_q[answer_row];
  assign answer_ok = hist_ok_q[answer_row];

  always_comb begin
    seed_clear = '0;
    if (slot_start && enabled && step == STEP_IDLE && !busy_q && wants_seed) begin
      seed_clear[slot_phase] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
      cmd_update <= 1'b0;
      cmd_seed <= 1'b0;
      cmd_phase <= 3'd0;
      hist_re <= '0;
      take <= 1'b0;
      swap <= 1'b0;
      idle_event <= 1'b0;
      update_event <= 1'b0;
      idle_phase <= 3'd0;
      update_phase <= 3'd0;
      event_cycles <= 9'd0;
      cycles <= 9'd0;
      seed_started <= 1'b0;
    end else begin
      cmd_update <= 1'b0;
      cmd_seed <= 1'b0;
      hist_re <= '0;
      take <= 1'b0;
      swap <= 1'b0;
      idle_event <= 1'b0;
      update_event <= 1'b0;

      if (cycles != 9'h1FF) begin
        cycles <= cycles + 9'd1;
      end

      // Slot start
      if (slot_start && enabled) begin
        if (step != STEP_IDLE || busy_q) begin
          idle_event <= 1'b1;
          idle_phase <= slot_phase;
        end else if (wants_seed) begin
          cmd_seed <= 1'b1;
          cmd_phase <= slot_phase;
          seed_started <= 1'b0;
          step <= STEP_SEED;
        end else if (usable_q) begin
          hist_re[slot_phase] <= 1'b1;
          take <= 1'b1;
          cmd_phase <= slot_phase;
          cycles <= 9'd1;
          step <= STEP_HISTORY;
        end else begin
          idle_event <= 1'b1;
          idle_phase <= slot_phase;
        end
      end

      // Seed ends when the engine drops busy. Our copy of busy lags the
      // command by two clocks, so we wait to see it rise first.
      if (step == STEP_SEED) begin
        if (busy_q) begin
          seed_started <= 1'b1;
        end else if (seed_started) begin
          step <= STEP_IDLE;
        end
      end

      // History answer
      if (step == STEP_HISTORY && answer_valid) begin
        if (!answer_ok || answer_code == '0) begin
          idle_event <= 1'b1;
          idle_phase <= cmd_phase;
          step <= STEP_IDLE;
        end else begin
          cmd_update <= 1'b1;
          step <= STEP_UPDATE;
        end
      end

      // Swap ends the update
      if (step == STEP_UPDATE && engine_coef_swap) begin
        update_event <= 1'b1;
        update_phase <= cmd_phase;
        event_cycles <= cycles;
        swap <= 1'b1;
        step <= STEP_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start && enabled && step == STEP_IDLE && !busy_q && !wants_seed) begin
      hist_addr <= tag_q[7:0];
      take_phase <= slot_phase;
      take_tag <= tag_q;
      taken_error <= error_q;
    end
    if (step == STEP_HISTORY) begin
      cmd_window <= answer_code;
      cmd_error <= taken_error;
    end
  end

  assign swap_phase = cmd_phase;
  assign phase_busy = (step != STEP_IDLE);

  // Coefficient writes to the phase being updated
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_we <= '0;
      coef_swap <= '0;
    end else begin
      for (int p = 0; p < PHASES; p++) begin
        coef_we[p] <= engine_coef_we && (cmd_phase == 3'(p));
        coef_swap[p] <= engine_coef_swap && (cmd_phase == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    coef_addr <= engine_coef_addr;
    coef_data <= engine_coef_data;
  end

endmodule
