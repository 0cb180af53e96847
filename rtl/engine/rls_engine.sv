// Inverse-QR RLS adaptation engine (square-root-free U-D form)
//
// Each phase keeps P = U D U^T and its weights as 24-bit floating-point
// values in one rf_128x64. An update forms the terms, reads the factor once
// for the prepass f = U^T t, runs the running sum and the reciprocals as
// scalar steps, reads the factor again to rotate it and to build the gain,
// updates the weights and writes them as coefficients, all on a fixed
// schedule. Four multipliers, four adders and one reciprocal unit are shared
// by the passes through small operand multiplexers.
module rls_engine #(
  parameter int K = greenfinch_pkg::NUM_TERMS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_update,
  input  logic        cmd_seed,
  input  logic [2:0]  cmd_phase,
  input  logic [55:0] cmd_window,
  input  logic [15:0] cmd_error,
  output logic        busy,
  output logic        init_done,
  output logic        coef_we,
  output logic [3:0]  coef_addr,
  output logic [15:0] coef_data,
  output logic        coef_swap,
  output logic        seed_req,
  output logic [3:0]  seed_addr,
  input  logic        seed_ack,
  input  logic [15:0] seed_data,
  input  logic        state_req,
  input  logic [1:0]  state_mem,
  input  logic [6:0]  state_word,
  input  logic        state_half,
  output logic        state_ack,
  output logic [23:0] state_data
);

  localparam logic [23:0] LAMBDA     = 24'h3F7E00;
  localparam logic [23:0] INV_LAMBDA = 24'h3F8102;
  localparam logic [23:0] D0         = 24'h3F8000;
  localparam logic [23:0] CEILING    = 24'h3F8000;

  // Clock gate
  logic [3:0] mem_write;
  logic gated_clk;
  logic running;
  logic state_busy;
  logic gate_enable;

  assign gate_enable = !rst_n || cmd_update || cmd_seed || state_req || running || state_busy || coef_we || coef_swap || (|mem_write);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequencer
  logic [1:0] phase_row;
  logic       latch_command;
  logic       seeding;
  logic       term_issue;
  logic [3:0] term_index;
  logic       read_issue;
  logic       read_second_pass;
  logic       write_issue;
  logic       write_all_rows;
  logic       write_fill;
  logic [6:0] walk_addr;
  logic [3:0] walk_record;
  logic [2:0] walk_word;
  logic       step_issue;
  logic [3:0] step_index;
  logic       scale_issue;
  logic       coef_issue;
  logic [3:0] coef_index;
  logic       swap_issue;
  logic       seed_capture;

  rls_sequencer #(.K(K)) u_sequencer (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .cmd_update       (cmd_update),
    .cmd_seed         (cmd_seed),
    .cmd_phase        (cmd_phase),
    .seed_ack         (seed_ack),
    .busy             (busy),
    .init_done        (init_done),
    .row              (phase_row),
    .latch_command    (latch_command),
    .seeding          (seeding),
    .term_issue       (term_issue),
    .term_index       (term_index),
    .read_issue       (read_issue),
    .read_second_pass (read_second_pass),
    .write_issue      (write_issue),
    .write_all_rows   (write_all_rows),
    .write_fill       (write_fill),
    .walk_addr        (walk_addr),
    .walk_record      (walk_record),
    .walk_word        (walk_word),
    .step_issue       (step_issue),
    .step_index       (step_index),
    .scale_issue      (scale_issue),
    .coef_issue       (coef_issue),
    .coef_index       (coef_index),
    .swap_issue       (swap_issue),
    .seed_req         (seed_req),
    .seed_addr        (seed_addr),
    .seed_capture     (seed_capture),
    .running          (running)
  );

  // Command registers
  logic [55:0] window;
  logic [15:0] error_code;

  always_ff @(posedge gated_clk) begin
    if (latch_command) begin
      window     <= cmd_window;
      error_code <= cmd_error;
    end
  end

  // Value registers, one entry per column
  logic [23:0] term_value [K];
  logic [23:0] f_value [K];
  logic [23:0] d_value [K];
  logic [23:0] v_value [K];
  logic [23:0] b_value [K];
  logic [K-1:0] skipped;

  logic [23:0] alpha;
  logic [23:0] alpha_prev;
  logic [23:0] r_value;
  logic [23:0] r_prev;
  logic [23:0] epsilon;
  logic [23:0] gain_scale;
  logic [23:0] d1_value;

  localparam int INDEX_BITS = $clog2(K);

  function automatic logic [INDEX_BITS-1:0] clamp_index(input logic [4:0] index);
    return (index < 5'(K)) ? INDEX_BITS'(index) : '0;
  endfunction

  // Arithmetic units
  logic [23:0] mul_a [4];
  logic [23:0] mul_b [4];
  logic [23:0] mul_result [4];
  logic [23:0] add_a [4];
  logic [23:0] add_b [4];
  logic [23:0] add_result [4];
  logic [23:0] recip_result;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fp24_mul u_mul (
      .clk    (gated_clk),
      .a      (mul_a[lane]),
      .b      (mul_b[lane]),
      .result (mul_result[lane])
    );

    fp24_add u_add (
      .clk    (gated_clk),
      .a      (add_a[lane]),
      .b      (add_b[lane]),
      .result (add_result[lane])
    );
  end

  fp24_recip u_recip (
    .clk    (gated_clk),
    .a      (add_result[2]),
    .result (recip_result)
  );

  // Terms
  logic [23:0] term_result;
  logic [1:0]  term_valid;
  logic [3:0]  term_slot [2];

  rls_term u_term (
    .clk    (gated_clk),
    .window (window),
    .index  (term_index),
    .term   (term_result)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      term_valid <= 2'b00;
    end else begin
      term_valid <= {term_valid[0], term_issue};
    end
    term_slot[0] <= term_index;
    term_slot[1] <= term_slot[0];
    if (term_valid[1]) begin
      term_value[clamp_index({1'b0, term_slot[1]})] <= term_result;
    end
  end

  // Error and seed conversion
  logic [16:0] convert_in;
  logic [23:0] converted;

  assign convert_in = seeding ? {seed_data[15], seed_data} : (17'd0 - {error_code[15], error_code});

  fp24_from_int u_convert (
    .value   (convert_in),
    .scale16 (seeding),
    .result  (converted)
  );

  always_ff @(posedge gated_clk) begin
    if (term_issue && term_index == 4'd0) begin
      epsilon <= converted;
    end
  end

  // Memories: one per row, the phase's half selected by the address
  logic [6:0]  mem_write_addr;
  logic [63:0] mem_write_data;
  logic [3:0]  mem_read;
  logic [6:0]  mem_read_addr;
  logic [63:0] mem_read_data [4];
  logic [1:0]  read_row;
  logic [47:0] read_word;

  for (genvar row = 0; row < 4; row++) begin : g_row
    rf_128x64 u_rf (
      .clk          (gated_clk),
      .write_enable (mem_write[row]),
      .write_addr   (mem_write_addr),
      .write_data   (mem_write_data),
      .write_mask   ({64{1'b1}}),
      .read_enable  (mem_read[row]),
      .read_addr    (mem_read_addr),
      .read_data    (mem_read_data[row])
    );
  end

  // State window reads
  logic [2:0]  state_stage;
  logic [1:0]  state_row;
  logic [6:0]  state_addr;
  logic        state_upper;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_stage <= 3'd0;
      state_ack   <= 1'b0;
    end else begin
      state_stage <= {state_stage[1:0], state_req && !running && init_done};
      state_ack   <= state_stage[2];
    end
    if (state_req) begin
      state_row   <= state_mem;
      state_addr  <= state_word;
      state_upper <= state_half;
    end
    if (state_stage[2]) begin
      state_data <= state_upper ? read_word[47:24] : read_word[23:0];
    end
  end

  assign state_busy = |state_stage || state_ack;

  always_comb begin
    mem_read      = 4'd0;
    mem_read_addr = state_stage[0] ? state_addr : walk_addr;
    if (state_stage[0]) begin
      mem_read[state_row] = 1'b1;
    end else if (read_issue) begin
      mem_read[phase_row] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_stage[0]) begin
      read_row <= state_row;
    end else if (read_issue) begin
      read_row <= phase_row;
    end
  end

  // Read data one clock after the macro, so no logic follows its output
  always_ff @(posedge gated_clk) begin
    read_word <= mem_read_data[read_row][47:0];
  end

  // Word tags: issue, macro, then the data clock D and D + 1 to D + 8
  typedef struct packed {
    logic       valid;
    logic       second;
    logic [3:0] record;
    logic [2:0] word;
  } word_tag_t;

  word_tag_t tag [10];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 10; n++) begin
        tag[n].valid <= 1'b0;
      end
    end else begin
      tag[0].valid <= read_issue;
      for (int n = 1; n < 10; n++) begin
        tag[n].valid <= tag[n - 1].valid;
      end
    end
    tag[0].second <= read_second_pass;
    tag[0].record <= walk_record;
    tag[0].word   <= walk_word;
    for (int n = 1; n < 10; n++) begin
      tag[n].second <= tag[n - 1].second;
      tag[n].record <= tag[n - 1].record;
      tag[n].word   <= tag[n - 1].word;
    end
  end

  // tag[1] is the data clock D, tag[1 + n] is D + n
  word_tag_t at_d4;
  word_tag_t at_d6;
  word_tag_t at_d8;

  assign at_d4 = tag[5];
  assign at_d6 = tag[7];
  assign at_d8 = tag[9];

  logic [4:0] lo_index_d;
  logic [4:0] hi_index_d;
  logic [4:0] lo_index_d4;
  logic [4:0] hi_index_d4;
  logic [4:0] lo_index_d6;
  logic [4:0] hi_index_d6;

  assign lo_index_d  = {1'b0, tag[1].word, 1'b0};
  assign hi_index_d  = {1'b0, tag[1].word, 1'b1};
  assign lo_index_d4 = {1'b0, at_d4.word, 1'b0};
  assign hi_index_d4 = {1'b0, at_d4.word, 1'b1};
  assign lo_index_d6 = {1'b0, at_d6.word, 1'b0};
  assign hi_index_d6 = {1'b0, at_d6.word, 1'b1};

  // Factor values held for the second pass's additions on D + 4
  logic [47:0] word_delay [4];

  always_ff @(posedge gated_clk) begin
    word_delay[0] <= read_word;
    for (int n = 1; n < 4; n++) begin
      word_delay[n] <= word_delay[n - 1];
    end
  end

  // Second-pass word kinds
  logic second_d4;
  logic weights_d6;

  assign second_d4 = at_d4.valid && at_d4.second;
  assign weights_d6 = (at_d6.record == 4'(K));

  // Scalar step tags: step j issues on T and is tracked to T + 15
  logic [14:0] step_valid;
  logic [3:0]  step_slot [15];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step_valid <= 15'd0;
    end else begin
      step_valid <= {step_valid[13:0], step_issue};
    end
    step_slot[0] <= step_index;
    for (int n = 1; n < 15; n++) begin
      step_slot[n] <= step_slot[n - 1];
    end
  end

  // step_slot[n - 1] belongs to T + n
  logic [INDEX_BITS-1:0] step_t2;
  logic [INDEX_BITS-1:0] step_t12;
  logic [INDEX_BITS-1:0] step_t15;

  assign step_t2  = clamp_index({1'b0, step_slot[1]});
  assign step_t12 = clamp_index({1'b0, step_slot[11]});
  assign step_t15 = clamp_index({1'b0, step_slot[14]});

  logic [1:0] scale_pending;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scale_pending <= 2'b00;
    end else begin
      scale_pending <= {scale_pending[0], scale_issue};
    end
  end

  // Operand selects, decoded a clock ahead from the tags
  // Values are read a clock ahead as well. A gain b may be written back by
  // the previous column on that very clock, so its new value is taken from
  // the adder instead.
  logic gain_write_lo;
  logic gain_write_hi;

  assign gain_write_lo = second_d4 && (lo_index_d4 < {1'b0, at_d4.record}) && (at_d4.word == tag[2].word);
  assign gain_write_hi = second_d4 && (hi_index_d4 < {1'b0, at_d4.record}) && (at_d4.word == tag[2].word);

  logic        pass1_d;
  logic        lo_mask_d;
  logic        hi_mask_d;
  logic [23:0] lo_term_d;
  logic [23:0] hi_term_d;
  logic        pass2_d;
  logic [23:0] v_staged;
  logic        pass1_d2;
  logic        pass2_d2;
  logic [23:0] lo_gain_d2;
  logic [23:0] hi_gain_d2;
  logic [23:0] p_staged;
  logic        pass1_d4;
  logic        acc_restart_d4;
  logic [23:0] acc_start_d4;
  logic        combine_d6;
  logic        combine_two_d6;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pass1_d    <= 1'b0;
      pass2_d    <= 1'b0;
      pass1_d2   <= 1'b0;
      pass2_d2   <= 1'b0;
      pass1_d4   <= 1'b0;
      combine_d6 <= 1'b0;
    end else begin
      pass1_d    <= tag[0].valid && !tag[0].second;
      pass2_d    <= tag[0].valid && tag[0].second;
      pass1_d2   <= tag[2].valid && !tag[2].second;
      pass2_d2   <= tag[2].valid && tag[2].second;
      pass1_d4   <= tag[4].valid && !tag[4].second;
      combine_d6 <= tag[6].valid && !tag[6].second && ({1'b0, tag[6].word} == 4'(tag[6].record / 2));
    end
    lo_mask_d      <= ({1'b0, tag[0].word, 1'b0} < {1'b0, tag[0].record});
    hi_mask_d      <= ({1'b0, tag[0].word, 1'b1} < {1'b0, tag[0].record});
    lo_term_d      <= term_value[clamp_index({1'b0, tag[0].word, 1'b0})];
    hi_term_d      <= term_value[clamp_index({1'b0, tag[0].word, 1'b1})];
    v_staged       <= v_value[clamp_index({1'b0, tag[0].record})];
    lo_gain_d2     <= gain_write_lo ? add_result[1] : b_value[clamp_index({1'b0, tag[2].word, 1'b0})];
    hi_gain_d2     <= gain_write_hi ? add_result[3] : b_value[clamp_index({1'b0, tag[2].word, 1'b1})];
    p_staged       <= (tag[2].record == 4'(K)) ? gain_scale : f_value[clamp_index({1'b0, tag[2].record})];
    acc_restart_d4 <= (tag[4].word < 3'd2);
    acc_start_d4   <= (tag[4].word == 3'd0) ? term_value[clamp_index({1'b0, tag[4].record})] : 24'd0;
    combine_two_d6 <= (tag[6].word != 3'd0);
  end

  // Scalar operands read a clock ahead
  logic [23:0] d_staged_t;
  logic [23:0] f_staged_t;
  logic [23:0] f_staged_t2;
  logic [23:0] f_staged_t10;
  logic [23:0] d_staged_t11;

  always_ff @(posedge gated_clk) begin
    d_staged_t   <= d_value[clamp_index({1'b0, step_index})];
    f_staged_t   <= f_value[clamp_index({1'b0, step_index})];
    f_staged_t2  <= f_value[clamp_index({1'b0, step_slot[0]})];
    f_staged_t10 <= f_value[clamp_index({1'b0, step_slot[8]})];
    d_staged_t11 <= d_value[clamp_index({1'b0, step_slot[9]})];
  end

  // Multiplier operands
  logic [23:0] lo_d;
  logic [23:0] hi_d;

  assign lo_d = read_word[23:0];
  assign hi_d = read_word[47:24];

  always_comb begin
    mul_a[0] = lo_gain_d2;
    mul_b[0] = p_staged;
    if (pass1_d) begin
      mul_a[0] = lo_mask_d ? lo_d : 24'd0;
      mul_b[0] = lo_term_d;
    end

    mul_a[1] = hi_mask_d ? hi_d : 24'd0;
    mul_b[1] = hi_term_d;
    if (pass2_d) begin
      mul_a[1] = lo_d;
      mul_b[1] = v_staged;
    end

    mul_a[2] = d_staged_t;
    mul_b[2] = f_staged_t;
    if (step_valid[9]) begin
      mul_a[2] = f_staged_t10;
      mul_b[2] = r_prev;
    end else if (step_valid[10]) begin
      mul_a[2] = d_staged_t11;
      mul_b[2] = mul_result[3];
    end else if (scale_issue) begin
      mul_a[2] = epsilon;
      mul_b[2] = r_value;
    end else if (pass2_d) begin
      mul_a[2] = hi_d;
      mul_b[2] = v_staged;
    end

    mul_a[3] = mul_result[2];
    mul_b[3] = f_staged_t2;
    if (step_valid[8]) begin
      mul_a[3] = alpha_prev;
      mul_b[3] = recip_result;
    end else if (step_valid[12]) begin
      mul_a[3] = mul_result[2];
      mul_b[3] = INV_LAMBDA;
    end else if (pass2_d2) begin
      mul_a[3] = hi_gain_d2;
      mul_b[3] = p_staged;
    end
  end

  // Adder operands
  // A2 takes the running sum, which its own result gives on the clock
  // before, or the factor value of the second pass.
  logic [23:0] acc_prev;
  logic [23:0] alpha_or_word;

  always_ff @(posedge gated_clk) begin
    acc_prev <= add_result[1];
    if (!step_valid[2]) begin
      alpha_or_word <= word_delay[2][47:24];
    end else if (step_valid[5]) begin
      alpha_or_word <= add_result[2];
    end else begin
      alpha_or_word <= alpha;
    end
  end

  always_comb begin
    add_a[0] = word_delay[3][23:0];
    add_b[0] = mul_result[0];
    if (pass1_d2) begin
      add_a[0] = mul_result[0];
      add_b[0] = mul_result[1];
    end

    add_a[1] = lo_gain_d2;
    add_b[1] = mul_result[1];
    if (pass1_d4) begin
      add_a[1] = add_result[0];
      add_b[1] = acc_restart_d4 ? acc_start_d4 : add_result[1];
    end

    add_a[2] = alpha_or_word;
    add_b[2] = mul_result[3];

    add_a[3] = hi_gain_d2;
    add_b[3] = mul_result[2];
    if (combine_d6) begin
      add_a[3] = add_result[1];
      add_b[3] = combine_two_d6 ? acc_prev : 24'd0;
    end
  end

  // Scalar results
  always_ff @(posedge gated_clk) begin
    if (latch_command) begin
      alpha      <= LAMBDA;
      alpha_prev <= LAMBDA;
      r_value    <= INV_LAMBDA;
      r_prev     <= INV_LAMBDA;
    end else begin
      if (step_valid[5]) begin
        alpha      <= add_result[2];
        alpha_prev <= alpha;
      end
      if (step_valid[8]) begin
        r_value <= recip_result;
        r_prev  <= r_value;
        skipped[clamp_index({1'b0, step_slot[8]})] <= (recip_result[22:15] == 8'd0);
      end
    end
    if (scale_pending[1]) begin
      gain_scale <= mul_result[2];
    end
    if (step_valid[12]) begin
      d1_value <= mul_result[2];
    end
  end

  // Value registers
  logic [23:0] p_next;
  logic [23:0] d_next;

  assign p_next = (skipped[step_t12] || mul_result[2][22:15] == 8'd0) ? 24'd0 : {~mul_result[2][23], mul_result[2][22:0]};
  assign d_next = skipped[step_t15] ? d_value[step_t15] : ((d1_value[22:0] > CEILING[22:0]) ? d1_value : mul_result[3]);

  always_ff @(posedge gated_clk) begin
    if (pass1_d && lo_index_d == {1'b0, tag[1].record}) begin
      d_value[clamp_index(lo_index_d)] <= lo_d;
    end
    if (pass1_d && hi_index_d == {1'b0, tag[1].record}) begin
      d_value[clamp_index(hi_index_d)] <= hi_d;
    end
    if (step_valid[14]) begin
      d_value[step_t15] <= d_next;
    end

    if (at_d8.valid && !at_d8.second && {1'b0, at_d8.word} == 4'(at_d8.record / 2)) begin
      f_value[clamp_index({1'b0, at_d8.record})] <= add_result[3];
    end
    if (step_valid[11]) begin
      f_value[step_t12] <= p_next;
    end

    if (step_valid[1]) begin
      v_value[step_t2] <= mul_result[2];
      b_value[step_t2] <= mul_result[2];
    end

    if (second_d4 && at_d4.record != 4'(K)) begin
      if (lo_index_d4 < {1'b0, at_d4.record}) begin
        b_value[clamp_index(lo_index_d4)] <= add_result[1];
      end
      if (hi_index_d4 < {1'b0, at_d4.record}) begin
        b_value[clamp_index(hi_index_d4)] <= add_result[3];
      end
    end
    if (at_d6.valid && at_d6.second && weights_d6) begin
      if (lo_index_d6 < 5'(K)) begin
        b_value[clamp_index(lo_index_d6)] <= add_result[0];
      end
      if (hi_index_d6 < 5'(K)) begin
        b_value[clamp_index(hi_index_d6)] <= add_result[2];
      end
    end

    if (seed_capture) begin
      b_value[clamp_index({1'b0, seed_addr})] <= converted;
    end
  end

  // Memory writes: second-pass results on D + 6, sweep and seed patterns from the walker
  logic [23:0] lo_write;
  logic [23:0] hi_write;
  logic [23:0] lo_pattern;
  logic [23:0] hi_pattern;
  logic [4:0]  lo_walk;
  logic [4:0]  hi_walk;

  always_comb begin
    if (weights_d6) begin
      lo_write = (lo_index_d6 < 5'(K)) ? add_result[0] : 24'd0;
      hi_write = (hi_index_d6 < 5'(K)) ? add_result[2] : 24'd0;
    end else begin
      lo_write = 24'd0;
      hi_write = 24'd0;
      if (lo_index_d6 < {1'b0, at_d6.record}) begin
        lo_write = add_result[0];
      end else if (lo_index_d6 == {1'b0, at_d6.record}) begin
        lo_write = d_value[clamp_index({1'b0, at_d6.record})];
      end
      if (hi_index_d6 < {1'b0, at_d6.record}) begin
        hi_write = add_result[2];
      end else if (hi_index_d6 == {1'b0, at_d6.record}) begin
        hi_write = d_value[clamp_index({1'b0, at_d6.record})];
      end
    end
  end

  assign lo_walk = {1'b0, walk_word, 1'b0};
  assign hi_walk = {1'b0, walk_word, 1'b1};

  always_comb begin
    lo_pattern = 24'd0;
    hi_pattern = 24'd0;
    if (walk_record == 4'(K)) begin
      if (!write_all_rows && lo_walk < 5'(K)) begin
        lo_pattern = b_value[clamp_index(lo_walk)];
      end
      if (!write_all_rows && hi_walk < 5'(K)) begin
        hi_pattern = b_value[clamp_index(hi_walk)];
      end
    end else begin
      if (lo_walk == {1'b0, walk_record}) begin
        lo_pattern = D0;
      end
      if (hi_walk == {1'b0, walk_record}) begin
        hi_pattern = D0;
      end
    end
  end

  logic [6:0] write_addr_delay [8];

  always_ff @(posedge gated_clk) begin
    write_addr_delay[0] <= walk_addr;
    for (int n = 1; n < 8; n++) begin
      write_addr_delay[n] <= write_addr_delay[n - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mem_write <= 4'd0;
    end else begin
      mem_write <= 4'd0;
      if (write_issue && write_all_rows) begin
        mem_write <= 4'b1111;
      end else if (write_issue) begin
        mem_write[phase_row] <= 1'b1;
      end else if (at_d6.valid && at_d6.second) begin
        mem_write[phase_row] <= 1'b1;
      end
    end
    if (write_issue) begin
      mem_write_addr <= walk_addr;
      mem_write_data <= write_fill ? 64'd0 : {16'd0, hi_pattern, lo_pattern};
    end else begin
      mem_write_addr <= write_addr_delay[7];
      mem_write_data <= {16'd0, hi_write, lo_write};
    end
  end

  // Coefficients and swap
  logic [15:0] coef_next;

  fp24_to_coef u_coef (
    .value (b_value[clamp_index({1'b0, coef_index})]),
    .coef  (coef_next)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      coef_we   <= 1'b0;
      coef_swap <= 1'b0;
      coef_addr <= 4'd0;
      coef_data <= 16'd0;
    end else begin
      coef_we   <= coef_issue;
      coef_swap <= swap_issue;
      if (coef_issue) begin
        coef_addr <= coef_index;
        coef_data <= coef_next;
      end
    end
  end

endmodule
