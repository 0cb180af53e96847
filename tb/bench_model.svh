// Stimulus, expected outputs, DAC and receiver models, included inside greenfinch_tb

// Case file sections and parameters, as tests/gen_cases.py writes them
localparam int SECTION_PARAMS = 1;
localparam int SECTION_PLAN = 2;
localparam int SECTION_DAC = 3;
localparam int SECTION_SCENARIOS = 4;
localparam int SECTION_DIRECTED = 5;
localparam int SECTION_TRIALS = 6;
localparam int SECTION_TONE = 7;
localparam int SECTION_LOADS = 8;
localparam int SECTION_ENGINE = 9;

localparam int PARAM_RELEASE = 0;
localparam int PARAM_RX_BASE = 1;
localparam int PARAM_RX_FIRST_TAG = 2;
localparam int PARAM_ROUND_TRIP = 3;
localparam int PARAM_ENABLE_CYCLE = 4;
localparam int PARAM_ENABLE_MASK = 5;
localparam int PARAM_DISABLE_CYCLE = 6;
localparam int PARAM_END_CYCLE = 7;
localparam int PARAM_LAND_MAX = 8;
localparam int PARAM_HRESET_CYCLE = 9;
localparam int PARAM_MARKER_CYCLE = 10;
localparam int PARAM_FULL_DELIVERY = 11;
localparam int PARAM_LOAD_CYCLE = 12;

localparam int PLAN_ZERO = 0;
localparam int PLAN_RANDOM = 1;
localparam int PLAN_TONE = 2;
localparam int PLAN_INVALID = 3;
localparam int PLAN_DIRECTED = 4;
localparam int PLAN_GAPS = 5;

task automatic load_case(input string name);
  string problem;
  problem = CaseFile::load(name);
  if (problem != "") begin
    fail(problem);
    finish_bench();
  end
endtask

// Stream plan: each entry runs from its start cycle to the next entry's
int plan_count = 0;
int unsigned plan_start [MAX_PLAN];
int plan_kind [MAX_PLAN];
int plan_arg0 [MAX_PLAN];
int plan_arg1 [MAX_PLAN];
int tone_period = 1;
int tone_table [4096];

task automatic plan_add(input int unsigned start, input int kind, input int arg0, input int arg1);
  plan_start[plan_count] = start;
  plan_kind[plan_count] = kind;
  plan_arg0[plan_count] = arg0;
  plan_arg1[plan_count] = arg1;
  plan_count++;
endtask

task automatic plan_from_case();
  int entries;
  entries = CaseFile::word(SECTION_PLAN, 0);
  plan_count = 0;
  for (int i = 0; i < entries; i++)
    plan_add(CaseFile::word(SECTION_PLAN, 1 + 4 * i), CaseFile::word(SECTION_PLAN, 2 + 4 * i),
             CaseFile::word(SECTION_PLAN, 3 + 4 * i), CaseFile::word(SECTION_PLAN, 4 + 4 * i));
  if (CaseFile::has(SECTION_TONE)) begin
    tone_period = CaseFile::word(SECTION_TONE, 0);
    for (int i = 0; i < tone_period; i++) tone_table[i] = CaseFile::word(SECTION_TONE, 1 + i);
  end
endtask

// Directed words and their expected outputs
int directed_count = 0;

function automatic void directed_word(input int index, output logic [PHASES*CODE_BITS-1:0] codes, output bit valid);
  int base;
  base = 1 + 9 * index;
  valid = CaseFile::word(SECTION_DIRECTED, base) != 0;
  for (int p = 0; p < PHASES; p++)
    codes[p*CODE_BITS +: CODE_BITS] = CaseFile::word(SECTION_DIRECTED, base + 1 + p / 2) >> (16 * (p % 2));
endfunction

function automatic int directed_expected(input int index, input int phase);
  logic signed [15:0] half;
  half = CaseFile::word(SECTION_DIRECTED, 1 + 9 * index + 5 + phase / 2) >> (16 * (phase % 2));
  return half;
endfunction

function automatic void stream_word(input int unsigned c, output logic [PHASES*CODE_BITS-1:0] codes,
                                    output bit valid, output int directed);
  int entry;
  logic [31:0] junk;

  entry = -1;
  for (int i = 0; i < plan_count; i++)
    if (plan_start[i] <= c) entry = i;
  directed = -1;
  valid = 1'b1;
  codes = '0;
  if (entry < 0) begin
    valid = 1'b0;
  end else begin
    case (plan_kind[entry])
      PLAN_ZERO: codes = '0;
      PLAN_RANDOM:
        for (int p = 0; p < PHASES; p++)
          codes[p*CODE_BITS +: CODE_BITS] = Kernel::random_code(c, p, plan_arg0[entry], plan_arg1[entry]);
      PLAN_TONE:
        for (int p = 0; p < PHASES; p++)
          codes[p*CODE_BITS +: CODE_BITS] = tone_table[(c * PHASES + p) % tone_period];
      PLAN_INVALID: valid = 1'b0;
      PLAN_DIRECTED: begin
        directed = plan_arg0[entry] + int'(c - plan_start[entry]);
        if (directed >= directed_count) begin
          directed = -1;
          valid = 1'b0;
        end else begin
          directed_word(directed, codes, valid);
        end
      end
      PLAN_GAPS: begin
        valid = Kernel::mix32(c ^ 32'h5EED_0000 ^ plan_arg0[entry]) % 8 != 0;
        for (int p = 0; p < PHASES; p++)
          codes[p*CODE_BITS +: CODE_BITS] = Kernel::random_code(c, p, plan_arg0[entry], plan_arg1[entry]);
      end
      default: valid = 1'b0;
    endcase
  end

  // An invalid word carries junk, which the design must take as zero
  if (!valid) begin
    junk = Kernel::mix32(c ^ 32'hA5A5_0F0F);
    codes = {4{junk[27:0]}};
  end
endfunction

// Rings of what went in and came out, indexed by clock. A word sampled
// before taken_from is dropped by the design and recorded as invalid.
int unsigned taken_from = NEVER;

logic [PHASES*CODE_BITS-1:0] ring_in_code [RING];
bit ring_in_valid [RING];
int ring_directed [RING];
logic [PHASES*CODE_BITS-1:0] ring_out_code [RING];
bit ring_out_valid [RING];
bit forced_invalid [RING];

always @(negedge clk) begin
  logic [PHASES*CODE_BITS-1:0] codes;
  bit valid;
  int directed;
  stream_word(cycle + 1, codes, valid, directed);
  if (forced_invalid[(cycle + 1) % RING]) begin
    valid = 1'b0;
    forced_invalid[(cycle + 1) % RING] = 1'b0;
  end
  in_code = codes;
  in_valid = valid;
  ring_in_code[(cycle + 1) % RING] = codes;
  ring_in_valid[(cycle + 1) % RING] = valid && cycle + 1 >= taken_from;
  ring_directed[(cycle + 1) % RING] = directed;
end

function automatic int in_code_at(input int unsigned c, input int phase);
  if (!ring_in_valid[c % RING]) return 0;
  return Kernel::code_of(ring_in_code[c % RING], phase);
endfunction

// Output checks
int unsigned judge_from = NEVER;
int unsigned quiet_from = NEVER;
int unsigned quiet_to = 0;
bit directed_check = 1'b0;
bit phase_held [PHASES] = '{default: 1'b0};
int unsigned words_checked = 0;
int unsigned samples_checked = 0;
int unsigned valid_words_out = 0;

task automatic check_sample(input int unsigned c0, input int phase, input int t [MAX_TERMS], input int observed);
  bit any_alive;
  string reason;
  reason = Sets::check(c0, phase, t, observed, any_alive);
  if (!any_alive) begin
    fail(reason == "" ? $sformatf("phase %0d word %0d: no scenario left", phase, c0) : reason);
    judge_from = NEVER;
  end
endtask

task automatic check_word(input int unsigned c0);
  bit valid;
  int codes [PHASES * 2];
  int t [MAX_TERMS];
  int observed;

  valid = ring_in_valid[c0 % RING];
  if (out_valid !== valid) begin
    fail($sformatf("out_valid %b for word %0d, expected %b", out_valid, c0, valid));
    return;
  end
  if (!valid) begin
    if (out_code !== '0) fail($sformatf("out_code %h while out_valid is low", out_code));
    return;
  end
  if ($isunknown(out_code)) begin
    fail($sformatf("out_code unknown for word %0d", c0));
    return;
  end
  valid_words_out++;
  words_checked++;
  for (int p = 0; p < PHASES; p++) begin
    codes[p] = in_code_at(c0 - 1, p);
    codes[PHASES + p] = in_code_at(c0, p);
  end
  for (int p = 0; p < PHASES; p++) begin
    if (phase_held[p]) continue;
    observed = Kernel::code_of(out_code, p);
    Kernel::terms(codes[PHASES + p], codes[PHASES + p - 1], codes[PHASES + p - 2], codes[PHASES + p - 3], t);
    check_sample(c0, p, t, observed);
    samples_checked++;
    if (directed_check && ring_directed[c0 % RING] >= 0 && observed != directed_expected(ring_directed[c0 % RING], p))
      fail($sformatf("directed word %0d phase %0d: out %0d, model %0d", ring_directed[c0 % RING], p,
                     observed, directed_expected(ring_directed[c0 % RING], p)));
  end
endtask

// DAC and observation receiver. The receiver is never reset.
int rx_base = 5;
int rx_first_tag = 4000;
int round_trip = 300;
bit [7:0] rx_mask = 8'hFF;
bit rx_hold = 1'b0;
int rx_pass = 0;
int rx_marker_tag = -1;
int rx_marker_delay = 0;
bit rx_marker_forced = 1'b0;
int rx_marker_error = 0;
int dac_gain [PHASES];
int dac_square [PHASES];
int dac_neighbour [PHASES];
bit pend_valid [RING];
int pend_error [RING];
int pend_tag [RING];
int unsigned arrivals = 0;
// Errors the bench sends itself, by the clock on whose falling edge they are driven
int injected_tag [int unsigned];
int injected_error [int unsigned];
int last_arrival_tag = -1;
longint error_magnitude [PHASES];
longint error_samples [PHASES];

// Rings and accumulators start clear, also when a netlist run fills
// uninitialised variables with random values
initial begin
  for (int i = 0; i < RING; i++) begin
    pend_valid[i] = 1'b0;
    forced_invalid[i] = 1'b0;
  end
  for (int p = 0; p < PHASES; p++) begin
    error_magnitude[p] = 0;
    error_samples[p] = 0;
  end
end

function automatic int dac_error(input int phase, input int unsigned c);
  int code;
  int code_before;
  longint accumulator;
  int dac_out;

  code = ring_out_valid[c % RING] ? Kernel::code_of(ring_out_code[c % RING], phase) : 0;
  if (phase > 0) code_before = ring_out_valid[c % RING] ? Kernel::code_of(ring_out_code[c % RING], phase - 1) : 0;
  else code_before = ring_out_valid[(c - 1) % RING] ? Kernel::code_of(ring_out_code[(c - 1) % RING], PHASES - 1) : 0;
  accumulator = longint'(dac_gain[phase]) * code + longint'(dac_square[phase]) * Kernel::product_term(code, code)
              + longint'(dac_neighbour[phase]) * Kernel::product_term(code, code_before);
  dac_out = code + int'((accumulator + 32768) >>> 16);
  return Kernel::sat16(dac_out - in_code_at(c - OUT_DELAY, phase));
endfunction

task automatic receiver_step(input int unsigned c);
  int tag;
  int phase;
  int unsigned k;
  bit deliver;

  // Measure
  if (c >= rx_base && (c - rx_base) % 16 == 0) begin
    k = (c - rx_base) / 16;
    tag = (rx_first_tag + k) % 4096;
    phase = tag % PHASES;
    k = c + round_trip - 1 + ((tag == rx_marker_tag) ? rx_marker_delay : 0);
    pend_valid[k % RING] = 1'b1;
    pend_error[k % RING] = (rx_marker_forced && tag == rx_marker_tag) ? rx_marker_error : dac_error(phase, c);
    pend_tag[k % RING] = tag;
  end

  // Deliver, registered by the design at the next rising edge
  deliver = 1'b0;
  if (pend_valid[c % RING]) begin
    pend_valid[c % RING] = 1'b0;
    tag = pend_tag[c % RING];
    phase = tag % PHASES;
    deliver = (rx_mask[phase] || tag == rx_marker_tag) && (!rx_hold || rx_pass > 0);
    if (deliver && rx_hold) rx_pass--;
  end
  if (deliver) begin
    lb_valid = 1'b1;
    lb_error = pend_error[c % RING];
    lb_tag = tag;
    lb_phase = phase;
    arrivals++;
    last_arrival_tag = tag;
    error_magnitude[phase] += (pend_error[c % RING] < 0) ? -pend_error[c % RING] : pend_error[c % RING];
    error_samples[phase]++;
  end else if (injected_tag.exists(c)) begin
    lb_valid = 1'b1;
    lb_error = injected_error.exists(c) ? injected_error[c] : 16'h0155;
    lb_tag = injected_tag[c];
    lb_phase = injected_tag[c] % PHASES;
    injected_tag.delete(c);
    injected_error.delete(c);
  end else begin
    lb_valid = 1'b0;
    lb_error = $urandom;
    lb_tag = $urandom;
    lb_phase = $urandom;
  end
endtask

always @(negedge clk) begin
  ring_out_code[cycle % RING] = out_code;
  ring_out_valid[cycle % RING] = (out_valid === 1'b1);
  if (cycle >= quiet_from && cycle <= quiet_to && (out_valid !== 1'b0 || out_code !== '0))
    fail($sformatf("out_valid %b out_code %h while the clk domain is in reset", out_valid, out_code));
  if (cycle >= OUT_DELAY && cycle - OUT_DELAY >= judge_from && cycle - OUT_DELAY < NEVER) check_word(cycle - OUT_DELAY);
  receiver_step(cycle);
end

// Edges of the specification and the interface document, counted from edge
// 0, the first clk edge that samples rst_n high. K is the edge on which the
// crossing takes an access and S the first edge of a slot. The first word
// and loopback error taken after the release are those of edge 3, or of
// edge 1 with the synchronizers bypassed in test mode.
localparam int FIRST_TAKEN_EDGE = 3;
localparam int READY_EDGE = 11;
localparam int INIT_DONE_EDGE = 130;
localparam int FIRST_SLOT_EDGE = 133;
localparam int STATUS_COPY = 1;
localparam int CTRL_TO_SLOT = 5;
localparam int STROBE_PHASE_EFFECT = 5;
localparam int UPDATE_END = 170;
localparam int FIRST_NEW_WORD = 169;
localparam int BANK_SELECT = 173;
localparam int PARTITION_EFFECT = 6;
localparam int BANK_REFUSED_LAST = 168;
localparam int COLLIDING_STROBE_PHASE = 2;

// Resets
int unsigned release_cycle = 0;
int clk_resets = 0;

task automatic assert_clk_reset();
  rst_n = 1'b0;
  taken_from = NEVER;
  judge_from = NEVER;
  quiet_from = cycle + 2;
  quiet_to = NEVER;
endtask

// Called on the falling edge that raises rst_n
task automatic clk_reset_released();
  release_cycle = cycle + 1;
  taken_from = release_cycle + (scan_mode ? FIRST_TAKEN_EDGE - 2 : FIRST_TAKEN_EDGE);
  quiet_to = taken_from - 1 + OUT_DELAY;
  judge_from = taken_from;
  clk_resets++;
  Sets::reset();
endtask

// rst_n falls part way into a clock and rises on a falling edge
task automatic clk_reset(input int low_cycles, input real offset_ns);
  @(negedge clk);
  #(offset_ns);
  assert_clk_reset();
  wait_cycles(low_cycles);
  @(negedge clk);
  rst_n = 1'b1;
  clk_reset_released();
endtask

task automatic release_at(input int unsigned target);
  while (cycle + 1 < target) @(negedge clk);
  rst_n = 1'b1;
  clk_reset_released();
endtask

// Power-on: both resets low from time zero, since a netlist starts from random state
task automatic power_on(input int unsigned release_target);
  assert_clk_reset();
  hresetn = 1'b0;
  ahb_idle_bus();
  quiet_from = 3;
  wait_hclk(4);
  @(negedge hclk);
  hresetn = 1'b1;
  release_at(release_target);
endtask

task automatic wait_init_done();
  logic [31:0] status;
  for (int attempt = 0; attempt < 100; attempt++) begin
    reg_read_when_ready(STATUS, status);
    if (status[0]) return;
    wait_cycles(16);
  end
  fail("INIT_DONE never rose");
endtask

int aligned_strobe = 0;

// Alignment procedure of the specification. The receiver's returns are held
// while LB_LAST and LB_INSTANT are read, because this receiver sends an
// error every 16 clocks and the three reads take longer than that.
task automatic align_procedure();
  logic [31:0] last;
  logic [31:0] again;
  logic [31:0] instant;
  int delay;
  int strobe;
  int offset;
  int unsigned seen;

  delay = round_trip + LATENCY;
  for (int attempt = 0; attempt < 100; attempt++) begin
    reg_read(LB_LAST, last);
    if (last[31]) break;
    wait_cycles(16);
  end
  if (!last[31]) fail("LB_LAST never showed an error");
  strobe = (int'(last[19:16]) - delay) & 15;
  reg_write(ALIGN, strobe << 16);

  rx_hold = 1'b1;
  wait_cycles(delay + 40);
  seen = arrivals;
  rx_pass = 1;
  while (arrivals == seen) @(negedge clk);
  wait_cycles(4);
  for (int attempt = 0; attempt < 8; attempt++) begin
    reg_read(LB_LAST, last);
    reg_read(LB_INSTANT, instant);
    reg_read(LB_LAST, again);
    if (again == last) break;
  end
  if (again != last) fail("LB_LAST kept changing during the alignment reads");
  if (int'(last[11:0]) != last_arrival_tag)
    fail($sformatf("LB_LAST tag %0d, the receiver sent %0d", last[11:0], last_arrival_tag));
  offset = (int'(instant[11:0]) - 1 - (delay - 1) / 16 - int'(last[11:0])) & 4095;
  aligned_strobe = strobe;
  reg_write(ALIGN, (strobe << 16) | offset);
  rx_hold = 1'b0;
  $display("bench: aligned at cycle %0d, strobe phase %0d, tag offset %0d", cycle, strobe, offset);
endtask

task automatic dac_from_case();
  for (int p = 0; p < PHASES; p++) begin
    dac_gain[p] = CaseFile::word(SECTION_DAC, p);
    dac_square[p] = CaseFile::word(SECTION_DAC, PHASES + p);
    dac_neighbour[p] = CaseFile::word(SECTION_DAC, 2 * PHASES + p);
  end
endtask

task automatic receiver_from_case();
  rx_base = CaseFile::param(PARAM_RX_BASE);
  rx_first_tag = CaseFile::param(PARAM_RX_FIRST_TAG);
  round_trip = CaseFile::param(PARAM_ROUND_TRIP);
  dac_from_case();
endtask
