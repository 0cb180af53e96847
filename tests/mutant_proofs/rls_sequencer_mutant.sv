// Copy of rls_sequencer with mutant 95 (mode == SEED_WAIT stuck at 1 in start_seed_write), written for seed_write.sby
// Adaptation engine control: command modes, update schedule and memory walks
//
// An update follows a fixed schedule counted from the command: terms, the
// first pass over the factor words, the scalar steps (one every three
// clocks) and the second pass over the factor and weight words, then the
// coefficient writes and the swap. The record walker steps through the
// phase's records (column j has j/2 + 1 words, the weights K/2 rounded up)
// for both passes, the reset sweep and the seed writes. The first pass
// leaves a free clock ahead of every pair of words counted from a column's
// end, so two words of the same parity are always three clocks apart.
module rls_sequencer_mutant #(
  parameter int K = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_update,
  input  logic       cmd_seed,
  input  logic [2:0] cmd_phase,
  input  logic       seed_ack,

  output logic       busy,
  output logic       init_done,
  output logic [1:0] row,
  output logic       latch_command,

  // terms
  output logic       term_issue,
  output logic [3:0] term_index,

  // memory reads and writes of the walker
  output logic       read_issue,
  output logic       read_second_pass,
  output logic       write_issue,
  output logic       write_all_rows,
  output logic       write_fill,
  output logic [6:0] walk_addr,
  output logic [3:0] walk_record,
  output logic [2:0] walk_word,

  // scalar steps and the gain scale
  output logic       step_issue,
  output logic [3:0] step_index,
  output logic       scale_issue,

  // coefficients
  output logic       coef_issue,
  output logic [3:0] coef_index,
  output logic       swap_issue,

  // seed reads
  output logic       seed_req,
  output logic [3:0] seed_addr,
  output logic       seed_capture,

  output logic       running
);

  // Schedule, in clocks after the command
  localparam int FIRST_READ = 4;

  function automatic int column_words(input int j);
    return j / 2 + 1;
  endfunction

  function automatic int first_span(input int j);
    return column_words(j) + (column_words(j) - 1) / 2;
  endfunction

  function automatic int first_start(input int j);
    int total;
    total = 0;
    for (int i = 0; i < j; i++) begin
      total += first_span(i);
    end
    return total;
  endfunction

  function automatic int scalar_start();
    int latest;
    latest = 0;
    for (int j = 0; j < K; j++) begin
      if (first_start(j + 1) + 14 - 3 * j > latest) begin
        latest = first_start(j + 1) + 14 - 3 * j;
      end
    end
    return FIRST_READ + latest;
  endfunction

  function automatic int second_start();
    int by_reads;
    int by_lanes;
    by_reads = FIRST_READ + first_start(K);
    by_lanes = scalar_start() + 3 * K + 10;
    return (by_reads > by_lanes) ? by_reads : by_lanes;
  endfunction

  function automatic int weight_start();
    int total;
    total = second_start() + 1;
    for (int j = 1; j < K; j++) begin
      total += (column_words(j) > 4) ? column_words(j) : 4;
    end
    return total;
  endfunction

  localparam int WEIGHT_WORDS = (K + 1) / 2;
  localparam int STEP_START = scalar_start();
  localparam int SECOND_START = second_start();
  localparam int SCALE_CLOCK = STEP_START + 3 * K + 9;
  localparam int COEF_START = weight_start() + 12;
  localparam int SWAP_CLOCK = COEF_START + K;

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    UPDATE,
    SEED_READ,
    SEED_WAIT,
    SEED_WRITE
  } mode_t;

  mode_t       mode;
  logic [8:0]  clock_count;
  logic        walking;
  logic        walk_spaced;
  logic [3:0]  span_count;
  logic [2:0]  word_count;
  logic [3:0]  record_last;
  logic        sweep_fill;
  logic [1:0]  step_phase;
  logic        stepping;
  logic [3:0]  seed_count;
  logic [2:0]  phase;

  logic [2:0]  record_words;
  logic        first_pass;
  logic [1:0]  pair_gaps;
  logic [3:0]  record_span;
  logic [3:0]  slots_left;
  logic        free_slot;
  logic        word_slot;
  logic        record_done;
  logic        walk_done;

  assign record_words = (walk_record == 4'(K)) ? 3'(WEIGHT_WORDS) : walk_record[3:1] + 3'd1;
  assign first_pass   = (mode == UPDATE) && !walk_spaced;
  assign pair_gaps    = 2'((record_words - 3'd1) >> 1);

  always_comb begin
    if (first_pass) begin
      record_span = {1'b0, record_words} + {2'b00, pair_gaps};
    end else if (walk_spaced && walk_record != 4'd0 && record_words < 3'd4) begin
      record_span = 4'd4;
    end else begin
      record_span = {1'b0, record_words};
    end
  end

  assign slots_left  = record_span - 4'd1 - span_count;
  assign free_slot   = first_pass && (slots_left == 4'd2 || slots_left == 4'd5 || slots_left == 4'd8);
  assign word_slot   = walking && (word_count < record_words) && !free_slot && !sweep_fill;
  assign record_done = (span_count == record_span - 4'd1);
  assign walk_done   = record_done && (walk_record == record_last);

  assign busy      = (mode != IDLE) && (mode != SWEEP);
  assign walk_word = word_count;

  assign latch_command = (mode == IDLE) && init_done && (cmd_update || cmd_seed);
  assign read_issue       = (mode == UPDATE) && word_slot;
  assign read_second_pass = walk_spaced;
  assign write_issue      = ((mode == SWEEP) || (mode == SEED_WRITE)) && walking;
  assign write_all_rows   = (mode == SWEEP);
  assign write_fill       = sweep_fill;

  assign term_issue  = (mode == UPDATE) && (term_index < 4'(K));
  assign seed_capture = (mode == SEED_WAIT) && seed_ack;

  // Mode and clock count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode        <= SWEEP;
      init_done   <= 1'b0;
      clock_count <= 9'd0;
      phase       <= 3'd0;
      seed_count  <= 4'd0;
      seed_req    <= 1'b0;
      seed_addr   <= 4'd0;
    end else begin
      seed_req <= 1'b0;
      case (mode)
        IDLE: begin
          clock_count <= 9'd1;
          if (latch_command) begin
            phase      <= cmd_phase;
            seed_count <= 4'd0;
            if (cmd_update) begin
              mode <= UPDATE;
            end else begin
              mode      <= SEED_READ;
            end
          end
        end
        SWEEP: begin
          if (walking && walk_addr == 7'd127) begin
            mode      <= IDLE;
            init_done <= 1'b1;
          end
        end
        UPDATE: begin
          clock_count <= clock_count + 9'd1;
          if (clock_count == 9'(SWAP_CLOCK)) begin
            mode <= IDLE;
          end
        end
        SEED_READ: begin
          seed_req  <= 1'b1;
          seed_addr <= seed_count;
          mode      <= SEED_WAIT;
        end
        SEED_WAIT: begin
          if (seed_ack) begin
            seed_count <= seed_count + 4'd1;
            mode       <= (seed_count == 4'(K - 1)) ? SEED_WRITE : SEED_READ;
          end
        end
        SEED_WRITE: begin
          if (walk_done) begin
            mode <= IDLE;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // Record walker: the writes take each record's words back to back, and
  // the first pass leaves its free clocks. The second pass gives every record
  // after the first at least four clocks, so a row's gain is written back
  // before its next use.
  logic start_first_pass;
  logic start_second_pass;
  logic start_seed_write;

  assign start_first_pass  = (mode == UPDATE) && (clock_count == 9'(FIRST_READ - 1));
  assign start_second_pass = (mode == UPDATE) && (clock_count == 9'(SECOND_START - 1));
  assign start_seed_write  = 1'b1 && seed_ack && (seed_count == 4'(K - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking     <= 1'b1;
      walk_spaced <= 1'b0;
      walk_addr   <= 7'd0;
      walk_record <= 4'd0;
      span_count  <= 4'd0;
      word_count  <= 3'd0;
      record_last <= 4'(K);
      sweep_fill  <= 1'b0;
    end else if (start_first_pass || start_second_pass || start_seed_write) begin
      walking     <= 1'b1;
      walk_spaced <= start_second_pass;
      walk_addr   <= {phase[0], 6'd0};
      walk_record <= 4'd0;
      span_count  <= 4'd0;
      word_count  <= 3'd0;
      record_last <= start_first_pass ? 4'(K - 1) : 4'(K);
      sweep_fill  <= 1'b0;
    end else if (walking) begin
      if (word_slot || sweep_fill) begin
        walk_addr <= walk_addr + 7'd1;
      end
      if (mode == SWEEP && walk_addr == 7'd63) begin
        walk_record <= 4'd0;
        span_count  <= 4'd0;
        word_count  <= 3'd0;
        sweep_fill  <= 1'b0;
      end else if (sweep_fill) begin
        span_count <= 4'd0;
        word_count <= 3'd0;
      end else if (walk_done) begin
        span_count <= 4'd0;
        word_count <= 3'd0;
        if (mode == SWEEP) begin
          sweep_fill <= 1'b1;
        end else begin
          walking <= 1'b0;
        end
      end else if (record_done) begin
        span_count  <= 4'd0;
        word_count  <= 3'd0;
        walk_record <= walk_record + 4'd1;
      end else begin
        span_count <= span_count + 4'd1;
        if (word_slot) begin
          word_count <= word_count + 3'd1;
        end
      end
      if (mode == SWEEP && walk_addr == 7'd127) begin
        walking <= 1'b0;
      end
    end
  end

  // Terms, one a clock from the clock after the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_index <= 4'(K);
    end else if (latch_command) begin
      term_index <= 4'd0;
    end else if (term_issue) begin
      term_index <= term_index + 4'd1;
    end
  end

  // Gain scale, coefficients and swap, decoded a clock ahead so that the
  // operand select and the weight multiplexer start from registers. The
  // engine takes two more clocks from a coefficient issue to its write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_issue <= 1'b0;
      coef_issue  <= 1'b0;
      swap_issue  <= 1'b0;
    end else begin
      scale_issue <= (mode == UPDATE) && (clock_count == 9'(SCALE_CLOCK - 1));
      coef_issue  <= (mode == UPDATE) && (clock_count >= 9'(COEF_START - 3)) && (clock_count < 9'(COEF_START - 3 + K));
      swap_issue  <= (mode == UPDATE) && (clock_count == 9'(SWAP_CLOCK - 3));
    end
    coef_index <= 4'(clock_count - 9'(COEF_START - 3));
  end

  // Scalar steps, one every three clocks. The index moves on right after
  // each issue, so it names the next step two clocks ahead of it. The issue
  // itself is registered, because it selects a multiplier's operands.
  always_ff @(posedge clk) begin
    if (!rst_n || latch_command) begin
      stepping   <= 1'b0;
      step_phase <= 2'd0;
      step_index <= 4'd0;
      step_issue <= 1'b0;
    end else if ((mode == UPDATE) && (clock_count == 9'(STEP_START - 1))) begin
      stepping   <= 1'b1;
      step_phase <= 2'd0;
      step_issue <= 1'b1;
    end else if (stepping) begin
      step_issue <= (step_phase == 2'd2) && (step_index != 4'(K));
      if (step_phase == 2'd0) begin
        step_index <= step_index + 4'd1;
      end
      if (step_phase == 2'd2) begin
        step_phase <= 2'd0;
        if (step_index == 4'(K)) begin
          stepping <= 1'b0;
        end
      end else begin
        step_phase <= step_phase + 2'd1;
      end
    end else begin
      step_issue <= 1'b0;
    end
  end

  assign running = (mode != IDLE);
  assign row     = phase[2:1];

endmodule
