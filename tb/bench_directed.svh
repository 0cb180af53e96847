// Directed checks at exact clocks, included inside greenfinch_tb

function automatic int clock_phase_after(input int k);
  return (k < 2) ? 0 : (k - 2) % 16;
endfunction

// Instant counter after edge k. STROBE_PHASE is zero after the release and
// takes strobe_value[i] from edge strobe_from[i] on.
int strobe_from [$];
int strobe_value [$];

function automatic int instants_after(input int k);
  int count;
  int phase;
  count = 0;
  for (int e = FIRST_TAKEN_EDGE; e <= k; e++) begin
    phase = 0;
    foreach (strobe_from[i]) if (e >= strobe_from[i]) phase = strobe_value[i];
    if (clock_phase_after(e - 1) == phase) count++;
  end
  return count % 4096;
endfunction

function automatic int status_phase(input int edge_k);
  return (edge_k + STATUS_COPY < FIRST_SLOT_EDGE - 1) ? 0 : ((edge_k + STATUS_COPY - FIRST_SLOT_EDGE + 1) / 256) % 8;
endfunction

function automatic int slot_start(input int j);
  return FIRST_SLOT_EDGE + 256 * j;
endfunction

// Edge relative to the release of rst_n
function automatic int relative_k(input int unsigned absolute);
  return int'(absolute - release_cycle);
endfunction

// One transfer, its address phase driven from this falling edge of hclk. An
// ERROR must take two cycles, the first with hreadyout low.
task automatic drive_address(input bit write, input logic [31:0] address);
  transfer_edge_k = edge_k_from_here(0);
  hsel = 1'b1;
  htrans = HTRANS_NONSEQ;
  haddr = address;
  hwrite = write;
  hsize = 3'b010;
  hburst = 3'b000;
endtask

task automatic finish_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output ahb_result_t result);
  int waited;
  bit error_first;
  @(negedge hclk);
  ahb_idle_bus();
  hwdata = write ? wdata : $urandom;
  waited = 0;
  error_first = 1'b0;
  while (!hreadyout && waited < AHB_TIMEOUT) begin
    if (hresp && !error_first) answer_hclk = hclk_count;
    if (hresp) error_first = 1'b1;
    @(negedge hclk);
    waited++;
  end
  if (!error_first) answer_hclk = hclk_count;
  if (waited >= AHB_TIMEOUT) fail($sformatf("transfer to %h never ended", address));
  rdata = hrdata;
  result = hresp ? AHB_ERROR : AHB_OKAY;
  if (hresp && !error_first) fail($sformatf("ERROR to %h without its first cycle", address));
endtask

task automatic drive_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output ahb_result_t result);
  drive_address(write, address);
  finish_transfer(write, address, wdata, rdata, result);
endtask

// rst_n low for long enough that the hclk side sees the not-ready level, then
// released on a falling edge of clk a given time after a falling edge of hclk
task automatic pulse_clk_reset(input real after_hclk_ns);
  @(negedge clk);
  #(0.1);
  assert_clk_reset();
  wait_cycles(12);
  @(negedge hclk);
  #(after_hclk_ns);
  @(negedge clk);
  rst_n = 1'b1;
  clk_reset_released();
endtask

// Release of rst_n: loopback errors sampled on edges 0 to 2 are dropped and
// the one of edge 3 is the first taken; an access in the first hclk cycle
// ends with ERROR; the clk side is ready on edge 11, which the hclk side
// serves from its third edge after it. Words are checked throughout by the
// output checker, which takes the word of edge 3 as the first.
task automatic release_checks();
  logic [31:0] value;
  ahb_result_t result;
  int unsigned ready;
  longint ready_ps;
  longint next_ps;
  longint first_ps;
  int seen;
  int wanted;
  int sensitive_late;
  int sensitive_early;

  // Errors during the reset and on edges 0 to 2, and a write whose address
  // phase meets the first hclk edge after the release
  @(negedge clk);
  #(0.1);
  assert_clk_reset();
  for (int unsigned c = cycle; c < cycle + 40; c++) injected_tag[c] = 100 + c % 64;
  wait_cycles(12);
  @(negedge hclk);
  drive_address(1'b1, ALIGN);
  #(0.3);
  @(negedge clk);
  rst_n = 1'b1;
  clk_reset_released();
  for (int unsigned c = release_cycle + FIRST_TAKEN_EDGE - 1; c < release_cycle + 40; c++) injected_tag.delete(c);
  finish_transfer(1'b1, ALIGN, 32'h0003_0AAA, value, result);
  if (result != AHB_ERROR) fail($sformatf("write in the first hclk cycle after rst_n ended with %s", result.name()));
  reg_read_when_ready(LB_LAST, value);
  if (value[31]) fail($sformatf("LB_LAST %h shows an error sampled before edge %0d", value, FIRST_TAKEN_EDGE));
  expect_read(ALIGN, 32'hFFFF_FFFF, 32'h0);

  // The error of edge 3
  pulse_clk_reset(1.1);
  injected_tag[release_cycle + FIRST_TAKEN_EDGE - 1] = 2611;
  reg_read_when_ready(LB_LAST, value);
  if (!value[31] || value[11:0] != 2611 || value[26:24] != 2611 % PHASES ||
      value[19:16] != clock_phase_after(FIRST_TAKEN_EDGE))
    fail($sformatf("LB_LAST %h, the error of edge %0d had tag 2611 and clock phase %0d", value, FIRST_TAKEN_EDGE,
                   clock_phase_after(FIRST_TAKEN_EDGE)));
  expect_read(LB_INSTANT, 32'hFFF, instants_after(FIRST_TAKEN_EDGE));

  // Ready on edge 11: the address phase on the first, second or third hclk
  // edge after it. A release in which the first hclk edge after edge 11
  // comes within a clk period of it takes the third edge, where a ready
  // level one clock later would give ERROR. One in which that edge comes
  // more than 1.5 hclk periods less a clk period after it takes the second,
  // where a ready level one clock earlier would give OKAY. Releases go on
  // until each kind has been met twice.
  sensitive_late = 0;
  sensitive_early = 0;
  for (int trial = 0; trial < 24 && (sensitive_late < 2 || sensitive_early < 2); trial++) begin
    pulse_clk_reset(0.15 + 0.29 * trial);
    ready = release_cycle + READY_EDGE;
    while (cycle + 4 < ready) @(negedge clk);
    ready_ps = clk_edge_ps + 4 * clk_period_ps;
    first_ps = hclk_edge_ps;
    while (first_ps <= ready_ps) first_ps += hclk_period_ps;
    if (trial == 0) begin
      wanted = 1;
    end else if (first_ps - ready_ps <= clk_period_ps) begin
      wanted = 3;
      sensitive_late++;
    end else if (first_ps - ready_ps > hclk_period_ps - clk_period_ps) begin
      wanted = 2;
      sensitive_early++;
    end else begin
      wanted = 2 + trial % 2;
    end
    do begin
      @(negedge hclk);
      next_ps = hclk_edge_ps + hclk_period_ps;
      seen = (next_ps > ready_ps) ? int'((next_ps - ready_ps - 1) / hclk_period_ps) + 1 : 0;
    end while (seen < wanted);
    if (seen != wanted) fail($sformatf("bench missed hclk edge %0d after clk edge %0d", wanted, READY_EDGE));
    drive_transfer(1'b1, ALIGN, 32'h0001_0000 | (trial << 4), value, result);
    if (result != ((wanted <= 2) ? AHB_ERROR : AHB_OKAY))
      fail($sformatf("write on hclk edge %0d after clk edge %0d of the release ended with %s", wanted, READY_EDGE,
                     result.name()));
    expect_read(ALIGN, 32'hFFFF_FFFF, (wanted <= 2) ? 32'h0 : 32'h0001_0000 | (trial << 4));
  end
  if (sensitive_late < 2 || sensitive_early < 2) fail("no release put an hclk edge near clk edge 11");
  $display("bench: release of rst_n checked at edges 0 to %0d and %0d", FIRST_TAKEN_EDGE, READY_EDGE);
endtask

// Next falling edge of hclk from which a request is no longer held back by
// the answer to the last transfer. Aimed transfers start only from such
// edges, since a transfer that the slave refused itself sets no rule for
// the next and the bench cannot always tell one.
task automatic wait_request_free();
  do @(negedge hclk); while (hclk_count + 2 < answer_hclk + 4);
endtask

// Waits for the falling edge of hclk from which an address phase is taken
// on the edge K nearest a target: the largest at or below it, or the
// smallest at or above it
task automatic aim(input int target, input bit below);
  int k_here;
  int k_next;
  forever begin
    wait_request_free();
    k_here = relative_k(edge_k_from_here(0));
    k_next = relative_k(edge_k_from_here(1));
    if (below && k_here > target) begin
      fail($sformatf("bench aimed at edge K %0d and is already past it", target));
      return;
    end
    if (below ? k_next > target : k_here >= target) return;
  end
endtask

// The same for exactly one of two targets; gives the one met, or -1. With
// stop_below it gives up on the last edge below both.
task automatic aim_either(input int first, input int second, input bit stop_below, output int met);
  int k_here;
  met = -1;
  forever begin
    wait_request_free();
    k_here = relative_k(edge_k_from_here(0));
    if (k_here == first || k_here == second) begin
      met = k_here;
      return;
    end
    if (k_here > first && k_here > second) return;
    if (stop_below && relative_k(edge_k_from_here(1)) > first && relative_k(edge_k_from_here(1)) > second) return;
  end
endtask

// Reads checked against the counters and STATUS as the documents give them
task automatic check_instant(input string when);
  logic [31:0] value;
  ahb_result_t result;
  int k;
  drive_transfer(1'b0, INSTANT, 32'h0, value, result);
  k = relative_k(transfer_edge_k);
  if (result != AHB_OKAY) fail($sformatf("INSTANT read (%s) ended with %s", when, result.name()));
  else if (value[19:16] != clock_phase_after(k + STATUS_COPY) || value[11:0] != instants_after(k + STATUS_COPY))
    fail($sformatf("INSTANT read (%s) taken on edge %0d: clock phase %0d instant %0d, expected %0d and %0d", when, k,
                   value[19:16], value[11:0], clock_phase_after(k + STATUS_COPY), instants_after(k + STATUS_COPY)));
endtask

task automatic check_status(input bit align_set, input logic [7:0] pending_mask, input logic [7:0] pending,
                            input string when);
  logic [31:0] value;
  ahb_result_t result;
  int k;
  drive_transfer(1'b0, STATUS, 32'h0, value, result);
  k = relative_k(transfer_edge_k);
  if (result != AHB_OKAY) begin
    fail($sformatf("STATUS read (%s) ended with %s", when, result.name()));
    return;
  end
  if (value[0] != (k + STATUS_COPY >= INIT_DONE_EDGE) || value[6:4] != status_phase(k) || value[2] != align_set ||
      (value[15:8] & pending_mask) != (pending & pending_mask))
    fail($sformatf({"STATUS read (%s) taken on edge %0d: %h, expected INIT_DONE %0d, phase %0d, ALIGN_SET %0d, ",
                    "SEED_PENDING %h under %h"}, when, k, value, k + STATUS_COPY >= INIT_DONE_EDGE, status_phase(k),
                   align_set, pending, pending_mask));
endtask

// Counters and STATUS after a release: INIT_DONE either side of its edge in
// two releases, the phase field either side of slot boundaries, and the
// instant counter across strobes and two changes of STROBE_PHASE
task automatic counter_checks();
  int met;
  int found;

  // INIT_DONE read on exactly K = 128 and K = 129, one release each
  found = 0;
  for (int attempt = 0; attempt < 12 && found < 2; attempt++) begin
    pulse_clk_reset(0.7 + 0.37 * attempt);
    strobe_from.delete();
    strobe_value.delete();
    while (relative_k(edge_k_from_here(0)) < READY_EDGE + 12) @(negedge hclk);
    for (int i = 0; i < 2; i++) begin
      @(negedge hclk);
      check_instant("after the release");
      wait_hclk(i);
    end
    aim_either(INIT_DONE_EDGE - STATUS_COPY - 1 + found, INIT_DONE_EDGE - STATUS_COPY - 1 + found, 1'b0, met);
    if (met < 0) continue;
    check_status(1'b0, 8'hFF, 8'h00, found ? "INIT_DONE just after" : "INIT_DONE just before");
    found++;
  end
  if (found < 2) fail("no release let the bench read STATUS on both sides of INIT_DONE");

  // Phase field: slot 1 from below, slot 2 from above
  for (int i = 0; i < 6; i++) begin
    @(negedge hclk);
    check_instant("before slot 1");
  end
  aim(slot_start(1) - STATUS_COPY - 2, 1'b1);
  check_status(1'b0, 8'hFF, 8'h00, "phase field before slot 1");
  aim(slot_start(2) - STATUS_COPY - 1, 1'b0);
  check_status(1'b0, 8'hFF, 8'h00, "phase field at slot 2");

  // New strobe phases, chosen so that the first puts a strobe on edge K + 5
  // and the second would put one on K + 4 if it came a clock early
  for (int n = 0; n < 2; n++) begin
    logic [31:0] unused;
    ahb_result_t result;
    int strobe;
    wait_request_free();
    strobe = clock_phase_after(relative_k(edge_k_from_here(0)) + STROBE_PHASE_EFFECT - 1 - n);
    drive_transfer(1'b1, ALIGN, strobe << 16, unused, result);
    if (result != AHB_OKAY) fail($sformatf("ALIGN write ended with %s", result.name()));
    strobe_from.push_back(relative_k(transfer_edge_k) + STROBE_PHASE_EFFECT);
    strobe_value.push_back(strobe);
    for (int i = 0; i < 6; i++) begin
      @(negedge hclk);
      check_instant($sformatf("after STROBE_PHASE %0d", strobe));
      wait_hclk(i % 3);
    end
  end
  check_status(1'b1, 8'hFF, 8'h00, "after ALIGN");
  $display("bench: counters and STATUS checked at exact edges");
endtask

// CTRL writes taken 5, 4 and 3 edges before a slot of the phase they enable.
// The slot follows the first only, so only the first seeds at once; the
// other two phases are seeded at their next slot, 2,048 clocks later.
task automatic ctrl_slot_checks();
  int distance [3] = '{5, 4, 3};
  int slot [3];
  int phase [3];
  logic [7:0] mask;
  int j;
  int met;
  logic [31:0] unused;
  ahb_result_t result;

  mask = 8'h00;
  j = (relative_k(edge_k_from_here(0)) - FIRST_SLOT_EDGE) / 256 + 2;
  for (int c = 0; c < 3; c++) begin
    forever begin
      // Each phase once, and three slots between cases so that no seed delays another
      while (mask[j % PHASES]) j++;
      aim_either(slot_start(j) - distance[c], slot_start(j) - distance[c], 1'b0, met);
      if (met >= 0) break;
      j++;
    end
    slot[c] = slot_start(j);
    phase[c] = j % PHASES;
    mask[phase[c]] = 1'b1;
    drive_transfer(1'b1, CTRL, mask, unused, result);
    if (result != AHB_OKAY) fail($sformatf("CTRL write of %h ended with %s", mask, result.name()));
    $display("bench: CTRL write taken on edge %0d, slot %0d of phase %0d starts on %0d", relative_k(transfer_edge_k),
             j, phase[c], slot[c]);
    aim(slot[c] + 20, 1'b0);
    check_status(1'b1, 8'h1 << phase[c], (distance[c] >= CTRL_TO_SLOT) ? 8'h00 : 8'h1 << phase[c],
                 $sformatf("CTRL taken %0d edges before slot %0d", distance[c], j));
    j += 3;
  end

  // The two late phases are seeded 2,048 clocks on: pending just before, not after
  aim(slot[1] + 2048 - STATUS_COPY - 1, 1'b1);
  check_status(1'b1, 8'h1 << phase[1], 8'h1 << phase[1], "just before the seed slot");
  aim(slot[2] + 2048 - STATUS_COPY, 1'b0);
  check_status(1'b1, 8'h1 << phase[2], 8'h00, "on the seed slot");
  @(negedge hclk);
  drive_transfer(1'b1, CTRL, 32'h0, unused, result);
  $display("bench: CTRL writes checked against slot starts");
endtask

function automatic int corrected_with(input logic signed [15:0] coefs [MAX_TERMS], input int t [MAX_TERMS]);
  longint accumulator;
  accumulator = 0;
  for (int k = 0; k < NUM_TERMS; k++) accumulator += longint'(coefs[k]) * t[k];
  return Kernel::sat14(t[0] + ((accumulator + 32768) >>> 16));
endfunction

// Outputs of one phase over a span of words, against the set each word must
// have been corrected with: the earlier set, from first_new the update's,
// and from back on (if not NEVER) the earlier set again
task automatic check_phase_span(input int phase, input int unsigned from_word, input int unsigned to_word,
                                input int unsigned first_new, input int unsigned back,
                                input logic signed [15:0] earlier [MAX_TERMS], input logic signed [15:0] updated [MAX_TERMS]);
  int t [MAX_TERMS];
  int x [4];
  int expected;
  int observed;
  int telling;
  string which;
  telling = 0;
  for (int unsigned w = from_word; w <= to_word; w++) begin
    for (int i = 0; i < 4; i++) x[i] = (phase - i >= 0) ? in_code_at(w, phase - i) : in_code_at(w - 1, phase - i + PHASES);
    Kernel::terms(x[0], x[1], x[2], x[3], t);
    expected = (w >= first_new && w < back) ? corrected_with(updated, t) : corrected_with(earlier, t);
    if (corrected_with(updated, t) != corrected_with(earlier, t)) telling++;
    observed = ring_out_valid[(w + OUT_DELAY) % RING] ? Kernel::code_of(ring_out_code[(w + OUT_DELAY) % RING], phase) : 0;
    if (!ring_in_valid[w % RING]) expected = 0;
    if (observed != expected) begin
      which = (w >= first_new && w < back) ? "updated" : "earlier";
      fail($sformatf("phase %0d word %0d: out %0d, expected %0d with the %s set (updated from word %0d, back from %0d)",
                     phase, w, observed, expected, which, first_new, back));
      return;
    end
  end
  if (telling < 20) fail($sformatf("phase %0d: the two sets differ on only %0d words", phase, telling));
endtask

// A new STROBE_PHASE and an error for the update on slot S of a phase, sent
// 100 clocks before the slot and two instants old
task automatic prepare_update(input int phase, input int update_slot, input int strobe);
  logic [31:0] unused;
  ahb_result_t result;
  int arrival;
  int tag;
  if (cycle + 150 > release_cycle + update_slot) fail("bench fell behind the BANK cases");
  @(negedge hclk);
  drive_transfer(1'b1, ALIGN, strobe << 16, unused, result);
  strobe_from.push_back(relative_k(transfer_edge_k) + STROBE_PHASE_EFFECT);
  strobe_value.push_back(strobe);
  arrival = update_slot - 100;
  tag = instants_after(arrival) - 2;
  while (tag % PHASES != phase) tag--;
  injected_tag[release_cycle + arrival - 1] = tag;
  injected_error[release_cycle + arrival - 1] = 250;
endtask

// A BANK write that meets the engine's swap, on four phases two slots apart,
// two of them with STROBE_PHASE 2 so that the update's edges from S + 8 on
// are one later. ADAPT_EN of the phase is cleared during its update, which
// then finishes and swaps on S + 173. A BANK write taken on S + 168 or
// earlier is refused. One taken later swaps on K + 6, after the engine, so
// the set that was active before the update is active again and COEF_NEXT
// holds the update's. The first case of each strobe phase takes whichever
// edge either side of the limit it can meet exactly, the second the other
// side.
localparam int BANK_CASES = 4;

task automatic bank_swap_checks();
  logic signed [15:0] earlier [BANK_CASES][MAX_TERMS];
  logic signed [15:0] updated [MAX_TERMS];
  logic signed [15:0] coefs [MAX_TERMS];
  logic [31:0] value;
  logic [31:0] unused;
  ahb_result_t result;
  int phase [BANK_CASES];
  int update_slot [BANK_CASES];
  int bank_k [BANK_CASES];
  int late [BANK_CASES];
  bit refused [BANK_CASES];
  int enable_k;
  int limit;
  int met;
  int j;
  string outcome;
  int active;
  logic [31:0] counts [PHASES];
  logic [7:0] mask;

  // Known sets in both banks, which hold zeros since the last rst_n
  mirror_reset();
  j = (relative_k(edge_k_from_here(0)) - FIRST_SLOT_EDGE) / 256 + 2;
  mask = 8'h00;
  for (int c = 0; c < BANK_CASES; c++) begin
    phase[c] = (j + 2 * c) % PHASES;
    mask[phase[c]] = 1'b1;
    reg_read(count_address(phase[c]), counts[phase[c]]);
    random_set(coefs, 3000);
    load_next(phase[c], coefs);
    swap_banks(phase[c], 1'b1);
    earlier[c] = coefs;
    random_set(coefs, 3000);
    load_next(phase[c], coefs);
  end

  // Seeds at the next slot of each, updates 2,048 clocks later
  @(negedge hclk);
  drive_transfer(1'b1, CTRL, mask, unused, result);
  enable_k = relative_k(transfer_edge_k);
  if (result != AHB_OKAY) fail($sformatf("CTRL write of %h ended with %s", mask, result.name()));
  for (int c = 0; c < BANK_CASES; c++) begin
    j = 0;
    while (slot_start(j) < enable_k + CTRL_TO_SLOT || j % PHASES != phase[c]) j++;
    update_slot[c] = slot_start(j) + 2048;
  end
  for (int c = 0; c < BANK_CASES; c++)
    for (int d = c + 1; d < BANK_CASES; d++)
      if (update_slot[d] < update_slot[c]) begin
        {update_slot[c], update_slot[d]} = {update_slot[d], update_slot[c]};
        {phase[c], phase[d]} = {phase[d], phase[c]};
        coefs = earlier[c];
        earlier[c] = earlier[d];
        earlier[d] = coefs;
      end

  for (int c = 0; c < BANK_CASES; c++) begin
    late[c] = (c % 2 == 1) ? 1 : 0;
    prepare_update(phase[c], update_slot[c], late[c] ? COLLIDING_STROBE_PHASE : 7);
    wait_until(release_cycle + update_slot[c] - 60);
    phase_held[phase[c]] = 1'b1;

    // ADAPT_EN cleared during the update
    aim(update_slot[c] + 30, 1'b0);
    mask[phase[c]] = 1'b0;
    drive_transfer(1'b1, CTRL, mask, unused, result);

    // BANK either side of the end of the update
    limit = update_slot[c] + late[c] + BANK_REFUSED_LAST;
    if (c < 2) begin
      aim_either(limit, limit + 1, 1'b1, met);
    end else begin
      aim(limit + (refused[c - 2] ? 1 : 0), !refused[c - 2]);
    end
    drive_transfer(1'b1, bank_address(phase[c]), 32'h1, unused, result);
    bank_k[c] = relative_k(transfer_edge_k);
    refused[c] = bank_k[c] <= limit;
    if (result != (refused[c] ? AHB_ERROR : AHB_OKAY))
      fail($sformatf("BANK write of phase %0d taken on S + %0d ended with %s", phase[c], bank_k[c] - update_slot[c],
                     result.name()));
    outcome = refused[c] ? "refused" : "swapped after the engine";
    $display("bench: BANK write of phase %0d taken on S + %0d with STROBE_PHASE %0d, %s", phase[c],
             bank_k[c] - update_slot[c], late[c] ? COLLIDING_STROBE_PHASE : 7, outcome);
  end

  // Banks and outputs
  for (int c = 0; c < BANK_CASES; c++) begin
    active = mirror_active[phase[c]];
    expect_read(bank_address(phase[c]), 32'h1, refused[c] ? 1 - active : active);
    for (int k = 0; k < MAX_TERMS; k++) updated[k] = 0;
    for (int k = 0; k < NUM_TERMS; k++) begin
      reg_read(refused[c] ? coef_live_address(phase[c], k) : coef_next_address(phase[c], k), value);
      updated[k] = value[15:0];
    end
    for (int k = 0; k < NUM_TERMS; k += 6)
      expect_read(refused[c] ? coef_next_address(phase[c], k) : coef_live_address(phase[c], k), 32'hFFFF_FFFF,
                  32'(earlier[c][k]));
    check_phase_span(phase[c], release_cycle + update_slot[c] - 50, release_cycle + bank_k[c] + 40,
                     release_cycle + update_slot[c] + late[c] + FIRST_NEW_WORD,
                     refused[c] ? NEVER : release_cycle + bank_k[c] + PARTITION_EFFECT - (BANK_SELECT - FIRST_NEW_WORD),
                     earlier[c], updated);
    expect_read(count_address(phase[c]), 32'hFFFF_FFFF, counts[phase[c]] + 1);

    // The checker goes on from the set now active
    for (int k = 0; k < MAX_TERMS; k++) begin
      mirror[phase[c]][active][k] = earlier[c][k];
      mirror[phase[c]][1 - active][k] = updated[k];
    end
    if (refused[c]) mirror_active[phase[c]] = 1 - active;
    Sets::push(phase[c], refused[c] ? updated : earlier[c]);
    phase_held[phase[c]] = 1'b0;
  end
  expect_read(UPDATE_CYCLES, 32'hFFFF_FFFF, UPDATE_END + 1);
  $display("bench: BANK writes checked against the engine's swap");
endtask

task automatic run_directed();
  watchdog_cycles = 60000;
  plan_add(0, PLAN_RANDOM, seed, 1);
  rx_mask = 8'h00;
  power_on(40);
  Sets::single();
  wait_init_done();
  release_checks();
  counter_checks();
  ctrl_slot_checks();
  bank_swap_checks();
  $display("bench: %0d words and %0d samples checked", words_checked, samples_checked);
endtask
