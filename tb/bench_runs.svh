// The bench's runs, included inside greenfinch_tb

// Mirror of both coefficient banks, kept while the engine leaves them alone
logic signed [15:0] mirror [PHASES][2][MAX_TERMS];
int mirror_active [PHASES];

task automatic mirror_reset();
  for (int p = 0; p < PHASES; p++) begin
    mirror_active[p] = 0;
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < MAX_TERMS; k++) mirror[p][b][k] = 0;
  end
endtask

task automatic load_next(input int phase, input logic signed [15:0] coefs [MAX_TERMS]);
  int inactive;
  inactive = 1 - mirror_active[phase];
  for (int k = 0; k < NUM_TERMS; k++)
    if (mirror[phase][inactive][k] != coefs[k]) begin
      reg_write(coef_next_address(phase, k), {{16{coefs[k][15]}}, coefs[k]});
      mirror[phase][inactive][k] = coefs[k];
    end
endtask

// The swap can land anywhere inside the transfer, so the checker is told first
task automatic swap_banks(input int phase, input bit announce);
  if (announce) Sets::push(phase, mirror[phase][1 - mirror_active[phase]]);
  reg_write(bank_address(phase), 32'h1);
  mirror_active[phase] = 1 - mirror_active[phase];
endtask

task automatic check_banks(input int phase);
  expect_read(bank_address(phase), 32'h1, mirror_active[phase]);
  for (int k = 0; k < NUM_TERMS; k++) begin
    expect_read(coef_live_address(phase, k), 32'hFFFF_FFFF, {{16{mirror[phase][mirror_active[phase]][k][15]}},
                mirror[phase][mirror_active[phase]][k]});
    expect_read(coef_next_address(phase, k), 32'hFFFF_FFFF, {{16{mirror[phase][1 - mirror_active[phase]][k][15]}},
                mirror[phase][1 - mirror_active[phase]][k]});
  end
endtask

task automatic random_set(output logic signed [15:0] coefs [MAX_TERMS], input int range);
  for (int k = 0; k < MAX_TERMS; k++) coefs[k] = (k < NUM_TERMS) ? ($urandom % (2 * range + 1)) - range : 0;
endtask

// Loads from a case file: (phase, k, value) triples, one bank swap per phase
task automatic loads_from_case();
  logic signed [15:0] coefs [MAX_TERMS];
  int entries;
  bit touched [PHASES];
  for (int p = 0; p < PHASES; p++) touched[p] = 1'b0;
  entries = CaseFile::word(SECTION_LOADS, 0);
  for (int p = 0; p < PHASES; p++) begin
    for (int k = 0; k < MAX_TERMS; k++) coefs[k] = mirror[p][1 - mirror_active[p]][k];
    for (int i = 0; i < entries; i++)
      if (CaseFile::word(SECTION_LOADS, 1 + 3 * i) == p) begin
        coefs[CaseFile::word(SECTION_LOADS, 2 + 3 * i)] = CaseFile::word(SECTION_LOADS, 3 + 3 * i);
        touched[p] = 1'b1;
      end
    if (touched[p]) begin
      load_next(p, coefs);
      swap_banks(p, 1'b0);
    end
  end
endtask

// The model predicts one outcome, with the first word that each update's
// coefficients correct. That word must lie after the last word that only
// the old set explains, and no later than the first that only the new one
// explains.
task automatic check_scenarios_complete();
  bit complete;
  complete = 1'b1;
  if (!Sets::alive[0]) complete = 1'b0;
  for (int p = 0; p < PHASES && complete; p++) begin
    if (Sets::index[0][p] != Sets::count[0][p] - 1) begin
      fail($sformatf("phase %0d showed %0d of its %0d predicted sets", p, Sets::index[0][p] + 1, Sets::count[0][p]));
      complete = 1'b0;
    end
    for (int m = 1; m <= Sets::index[0][p]; m++)
      if (Sets::slot_first[0][p][m] != 0 && (Sets::seen[0][p][m] < Sets::slot_first[0][p][m] ||
                                             Sets::last_old[0][p][m] >= Sets::slot_first[0][p][m])) begin
        fail($sformatf("phase %0d update %0d first corrected word %0d, seen between words %0d and %0d",
                       p, m, Sets::slot_first[0][p][m], Sets::last_old[0][p][m], Sets::seen[0][p][m]));
        complete = 1'b0;
      end
  end
  if (!complete) Sets::alive[0] = 1'b0;
  else $display("bench: every predicted update reached the output on its predicted word");
endtask

// The crossing must take a CTRL write inside the window of edges K that the
// model was given
task automatic check_ctrl_taken(input int unsigned from_cycle);
  if (transfer_edge_k < from_cycle || transfer_edge_k > from_cycle + CaseFile::param(PARAM_LAND_MAX))
    fail($sformatf("CTRL write taken on clock %0d, the model allows %0d to %0d", transfer_edge_k, from_cycle,
                   from_cycle + CaseFile::param(PARAM_LAND_MAX)));
endtask

task automatic check_counts();
  logic [31:0] value;
  bit matched;
  int first_alive;
  first_alive = -1;
  for (int s = 0; s < Sets::scenarios; s++) if (Sets::alive[s] && first_alive < 0) first_alive = s;
  if (first_alive < 0) return;
  for (int p = 0; p < PHASES; p++) begin
    reg_read(count_address(p), value);
    matched = 1'b0;
    for (int s = 0; s < Sets::scenarios; s++)
      if (Sets::alive[s] && value[15:0] == Sets::expected_updates[s][p] && value[31:16] == Sets::expected_idles[s][p]) matched = 1'b1;
    if (!matched)
      fail($sformatf("COUNT[%0d] %0d updates %0d idles, model %0d and %0d", p, value[15:0], value[31:16],
                     Sets::expected_updates[first_alive][p], Sets::expected_idles[first_alive][p]));
  end
endtask

// hresetn pulse, then an access whose address phase meets rising edge
// first_edge of hclk, counted from the first edge that samples hresetn high.
// The slave must take it, hold hreadyout low until it is out of reset and
// then do the transfer.
task automatic hreset_then_access(input int low_cycles, input int first_edge, input bit write,
                                  input logic [31:0] address, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output ahb_result_t result);
  int waited;
  string kind;
  kind = write ? "write" : "read";
  @(negedge hclk);
  #(0.4);
  hresetn = 1'b0;
  ahb_idle_bus();
  for (int i = 0; i < low_cycles; i++) begin
    @(negedge hclk);
    if (hreadyout !== 1'b1) fail("hreadyout low while hresetn is asserted");
  end
  @(negedge hclk);
  hresetn = 1'b1;
  wait_hclk(first_edge - 1);
  if (hreadyout !== 1'b1) fail($sformatf("hreadyout low before edge %0d after hresetn", first_edge));
  hsel = 1'b1;
  htrans = HTRANS_NONSEQ;
  haddr = address;
  hwrite = write;
  hsize = 3'b010;
  @(negedge hclk);
  ahb_idle_bus();
  hwdata = wdata;
  if (hreadyout !== 1'b0)
    fail($sformatf("%s of %h on edge %0d after hresetn: hreadyout high in the first cycle of its data phase",
                   kind, address, first_edge));
  waited = 0;
  while (!hreadyout && waited < AHB_TIMEOUT) begin
    @(negedge hclk);
    waited++;
  end
  if (waited >= AHB_TIMEOUT) fail("first transfer after hresetn never ended");
  rdata = hrdata;
  result = hresp ? AHB_ERROR : AHB_OKAY;
endtask

// The clk domain stays ready through hresetn, so the access on edge 1 or 2
// must be done and answered OKAY: a write must read back, a read must give
// the register's value
task automatic hreset_access_done(input int low_cycles, input int first_edge, input bit write,
                                  input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask,
                                  input string when);
  logic [31:0] rdata;
  ahb_result_t result;
  string kind;
  kind = write ? "write" : "read";
  hreset_then_access(low_cycles, first_edge, write, address, value, rdata, result);
  if (result != AHB_OKAY)
    fail($sformatf("%s of %h on edge %0d after hresetn (%s) ended with %s", kind, address, first_edge, when,
                   result.name()));
  if (write) begin
    reg_read(address, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("write of %h to %h on edge %0d after hresetn (%s) answered %s, reads back %h", value, address,
                     first_edge, when, result.name(), rdata));
  end else if ((rdata & mask) !== (value & mask)) begin
    fail($sformatf("read of %h on edge %0d after hresetn (%s) answered %s with %h, the register holds %h", address,
                   first_edge, when, result.name(), rdata, value));
  end
endtask

// The first access after a reset may be refused, but an OKAY must be right
task automatic first_access_info(input string which, input logic [31:0] rdata, input ahb_result_t result);
  if (result == AHB_OKAY && rdata[15:0] != {8'd1, 8'(NUM_TERMS)})
    fail($sformatf("first access after %s: INFO read %h with OKAY", which, rdata));
endtask

// Scenario runs: workload, long_trip and quiet
int unsigned figure_window_start;
int unsigned figure_words_start;

task automatic run_scenario_case(input string name, input bit measure, input bit settle);
  logic [31:0] value;
  int latency [PHASES];
  int worst;
  int best;
  longint early_sum [PHASES];
  longint early_count [PHASES];

  load_case(name);
  receiver_from_case();
  plan_from_case();
  directed_count = CaseFile::has(SECTION_DIRECTED) ? CaseFile::word(SECTION_DIRECTED, 0) : 0;
  watchdog_cycles = CaseFile::param(PARAM_END_CYCLE) + 6000;
  mirror_reset();
  power_on(CaseFile::param(PARAM_RELEASE));
  begin
    string problem;
    problem = Sets::from_case(SECTION_SCENARIOS);
    if (problem != "") fail(problem);
  end
  wait_init_done();
  expect_read(INFO, 32'hFFFF, {8'd1, 8'(NUM_TERMS)});

  // Latency, from the marker word sent while the coefficients are zero
  if (measure) begin
    wait_until(CaseFile::param(PARAM_MARKER_CYCLE) + 40);
    worst = 0;
    best = 1000;
    for (int p = 0; p < PHASES; p++) begin
      latency[p] = -1;
      for (int d = 1; d < 40 && latency[p] < 0; d++)
        if (ring_out_valid[(CaseFile::param(PARAM_MARKER_CYCLE) + d) % RING] &&
            Kernel::code_of(ring_out_code[(CaseFile::param(PARAM_MARKER_CYCLE) + d) % RING], p) ==
            Kernel::code_of(ring_in_code[CaseFile::param(PARAM_MARKER_CYCLE) % RING], p))
          latency[p] = d + 1;
      if (latency[p] < 0) fail($sformatf("marker of phase %0d never came out", p));
      $display("latency phase %0d: %0d clocks", p, latency[p]);
      if (latency[p] > worst) worst = latency[p];
      if (latency[p] < best) best = latency[p];
    end
    $display("latency worst: %0d clocks, spread %0d clocks", worst, worst - best);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
    if (worst != LATENCY || best != LATENCY)
      fail($sformatf("latency %0d to %0d register stages, the interface gives %0d", best, worst, LATENCY));
  end

  // Starting coefficients over AHB
  if (CaseFile::has(SECTION_LOADS)) begin
    wait_until(CaseFile::param(PARAM_LOAD_CYCLE));
    loads_from_case();
  end

  align_procedure();
  if (cycle >= CaseFile::param(PARAM_FULL_DELIVERY))
    fail($sformatf("alignment ended at %0d, after the planned %0d", cycle, CaseFile::param(PARAM_FULL_DELIVERY)));

  // Adaptation on
  wait_until(CaseFile::param(PARAM_ENABLE_CYCLE));
  reg_write(CTRL, CaseFile::param(PARAM_ENABLE_MASK));
  check_ctrl_taken(CaseFile::param(PARAM_ENABLE_CYCLE));
  figure_window_start = cycle;
  figure_words_start = valid_words_out;
  for (int p = 0; p < PHASES; p++) begin
    early_sum[p] = error_magnitude[p];
    early_count[p] = error_samples[p];
  end

  // hresetn alone while the engine works
  if (CaseFile::param(PARAM_HRESET_CYCLE) != 0) begin
    wait_until(CaseFile::param(PARAM_HRESET_CYCLE));
    hreset_access_done(2, 1, 1'b0, INFO, {8'd1, 8'(NUM_TERMS)}, 32'hFFFF, "during adaptation");
  end

  if (settle) begin
    wait_until(CaseFile::param(PARAM_ENABLE_CYCLE) + 2 * 4096);
    for (int p = 0; p < PHASES; p++) begin
      early_sum[p] = error_magnitude[p] - early_sum[p];
      early_count[p] = error_samples[p] - early_count[p];
      error_magnitude[p] = 0;
      error_samples[p] = 0;
    end
  end

  wait_until(CaseFile::param(PARAM_DISABLE_CYCLE));
  reg_write(CTRL, 32'h0);
  check_ctrl_taken(CaseFile::param(PARAM_DISABLE_CYCLE));
  if (measure)
    $display("FIGURE samples_per_cycle %0.2f",
             8.0 * real'(valid_words_out - figure_words_start) / real'(cycle - figure_window_start));

  // Settling: the mean error of the last stretch must be well below the first
  if (settle)
    for (int p = 0; p < PHASES; p++) begin
      real early_mean;
      real late_mean;
      early_mean = real'(early_sum[p]) / real'(early_count[p] > 0 ? early_count[p] : 1);
      late_mean = real'(error_magnitude[p]) / real'(error_samples[p] > 0 ? error_samples[p] : 1);
      $display("bench: phase %0d mean |error| %0.1f after enabling, %0.1f at the end", p, early_mean, late_mean);
      if (late_mean > early_mean / 2.0 + 1.0) fail($sformatf("phase %0d error did not settle", p));
    end

  wait_until(CaseFile::param(PARAM_END_CYCLE));
  check_scenarios_complete();
  check_counts();
  reg_read(UPDATE_CYCLES, value);
  if (measure) $display("FIGURE update_busy_cycles %0d", value[8:0]);
  expect_read(UPDATE_CYCLES, 32'hFFFF_FFFF, UPDATE_END + (aligned_strobe == COLLIDING_STROBE_PHASE));
  reg_read(STATUS, value);
  if (value[1] || value[15:8] != 0) fail($sformatf("STATUS %h after adaptation stopped", value));
  $display("bench: %0d words and %0d samples checked, %0d errors returned", words_checked, samples_checked, arrivals);
endtask

task automatic run_workload();
  run_scenario_case("workload", 1'b1, 1'b0);
endtask

task automatic run_long_trip();
  run_scenario_case("long_trip", 1'b0, 1'b1);
endtask

// Zero codes, then gaps, then a single tone; the engine state must stay finite
task automatic run_quiet();
  logic [31:0] value;
  run_scenario_case("quiet", 1'b0, 1'b0);
  for (int m = 0; m < 4; m++)
    for (int w = 0; w < 128; w += 9)
      for (int h = 0; h < 2; h++) begin
        reg_read(ENGINE_WINDOW + 4 * (256 * m + 2 * w + h), value);
        if (value[31:24] != 0) fail($sformatf("engine value %0d/%0d/%0d has high bits %h", m, w, h, value));
        if (value[22:15] == 8'hFF) fail($sformatf("engine value %0d/%0d/%0d saturated: %h", m, w, h, value));
      end
endtask

// Full-scale runs, saturation and swap atomicity
task automatic run_extremes();
  logic signed [15:0] coefs [MAX_TERMS];
  int entries;

  load_case("extremes");
  plan_from_case();
  directed_count = CaseFile::word(SECTION_DIRECTED, 0);
  watchdog_cycles = CaseFile::param(PARAM_END_CYCLE) + 40000;
  rx_mask = 8'h00;
  mirror_reset();
  power_on(CaseFile::param(PARAM_RELEASE));
  Sets::single();
  wait_init_done();

  // Set A from the model, in every phase
  for (int p = 0; p < PHASES; p++) begin
    for (int k = 0; k < MAX_TERMS; k++) coefs[k] = 0;
    entries = CaseFile::word(SECTION_LOADS, 0);
    for (int i = 0; i < entries; i++)
      if (CaseFile::word(SECTION_LOADS, 1 + 3 * i) == p) coefs[CaseFile::word(SECTION_LOADS, 2 + 3 * i)] = CaseFile::word(SECTION_LOADS, 3 + 3 * i);
    load_next(p, coefs);
    swap_banks(p, 1'b1);
  end
  check_banks(5);
  if (cycle >= CaseFile::param(PARAM_MARKER_CYCLE))
    fail($sformatf("set A loaded at %0d, after the directed words began at %0d", cycle, CaseFile::param(PARAM_MARKER_CYCLE)));
  directed_check = 1'b1;
  wait_until(CaseFile::param(PARAM_MARKER_CYCLE) + directed_count + OUT_DELAY + 2);
  directed_check = 1'b0;

  // Swaps under random traffic: every sample must match one whole set
  for (int p = 0; p < PHASES; p++) begin
    random_set(coefs, 20000);
    load_next(p, coefs);
    swap_banks(p, 1'b1);
  end
  for (int round = 0; round < 6; round++) begin
    swap_banks(3, 1'b1);
    swap_banks(4, 1'b1);
    wait_cycles($urandom % 37);
  end
  check_banks(3);
  check_banks(6);

  // Terms beyond NUM_TERMS read zero and ignore writes
  for (int k = NUM_TERMS; k < 16; k++) begin
    reg_write(coef_next_address(2, k), 32'h0000_1234);
    expect_read(coef_next_address(2, k), 32'hFFFF_FFFF, 32'h0);
    expect_read(coef_live_address(2, k), 32'hFFFF_FFFF, 32'h0);
  end
  wait_cycles(40);
  for (int p = 0; p < PHASES; p++)
    if (!Sets::settled(p)) fail($sformatf("phase %0d never showed its last swap", p));
  $display("bench: %0d words and %0d samples checked", words_checked, samples_checked);
endtask

// Capture of 512 pairs and its readout
int unsigned capture_armed_from;
int unsigned capture_armed_to;

task automatic check_capture(input int phase, input int unsigned armed_from, input int unsigned armed_to);
  int pairs [$];
  logic [31:0] values [$];
  logic [31:0] value;
  int hits;
  bit good;
  int unsigned out_cycle;
  int x0;
  int y;

  for (int n = 0; n < 512; n++)
    if (n < 6 || n > 505 || (n >= 250 && n < 262) || (n % 61) == 7) pairs.push_back(n);
  foreach (pairs[i]) begin
    reg_read(capture_memory_address(phase, pairs[i]), value);
    values.push_back(value);
  end

  // The pairs must be 512 consecutive samples that left after the arm write
  hits = 0;
  for (int unsigned start = armed_from + OUT_DELAY - 8; start <= armed_to + OUT_DELAY + 40; start++) begin
    good = 1'b1;
    foreach (pairs[i]) begin
      out_cycle = start + pairs[i];
      x0 = in_code_at(out_cycle - OUT_DELAY, phase);
      y = ring_out_valid[out_cycle % RING] ? Kernel::code_of(ring_out_code[out_cycle % RING], phase) : 0;
      if (values[i][13:0] != x0[13:0] || values[i][29:16] != y[13:0]) good = 1'b0;
    end
    if (good) hits++;
  end
  if (hits == 0) begin
    fail($sformatf("capture of phase %0d hits no 512 samples after the arm write", phase));
    $display("bench: pair 0 read %h", values[0]);
  end
endtask

task automatic run_capture();
  logic signed [15:0] coefs [MAX_TERMS];
  logic [31:0] value;
  int unsigned armed_from;
  int unsigned armed_to;

  watchdog_cycles = 60000;
  plan_add(0, PLAN_GAPS, seed, 1);
  rx_mask = 8'h00;
  mirror_reset();
  power_on(40);
  Sets::single();
  wait_init_done();
  for (int p = 2; p < PHASES; p += 3) begin
    random_set(coefs, 6000);
    load_next(p, coefs);
    swap_banks(p, 1'b1);
  end

  // Phase 2: a plain capture, with refused reads while it runs
  armed_from = cycle;
  reg_write(capture_address(2), 32'h1);
  armed_to = cycle;
  expect_read(capture_address(2), 32'h3, 32'h1);
  expect_read_error(capture_memory_address(2, 0), "capture memory while BUSY");

  // Phase 5: armed twice, the second arm restarts it
  reg_write(capture_address(5), 32'h1);
  wait_cycles(100);
  capture_armed_from = cycle;
  reg_write(capture_address(5), 32'h1);
  capture_armed_to = cycle;

  for (int attempt = 0; attempt < 50; attempt++) begin
    reg_read(capture_address(2), value);
    if (value[1:0] == 2'b10) break;
    wait_cycles(32);
  end
  if (value[1:0] != 2'b10) fail($sformatf("CAPTURE of phase 2 reads %h, expected DONE", value));
  check_capture(2, armed_from, armed_to);

  expect_read(capture_address(5), 32'h3, 32'h2);
  check_capture(5, capture_armed_from, capture_armed_to);

  // A new arm clears DONE
  reg_write(capture_address(2), 32'h1);
  expect_read(capture_address(2), 32'h3, 32'h1);
  wait_cycles(600);
  expect_read(capture_address(2), 32'h3, 32'h2);

  // The other six partitions, three at a time, so that their readout stays
  // inside the bench's record of the outputs
  for (int group = 0; group < 2; group++) begin
    int phases [3];
    int unsigned from [3];
    int unsigned to [3];
    if (group == 0) phases = '{0, 1, 3};
    else phases = '{4, 6, 7};
    foreach (phases[i]) begin
      random_set(coefs, 6000);
      load_next(phases[i], coefs);
      swap_banks(phases[i], 1'b1);
    end
    foreach (phases[i]) begin
      from[i] = cycle;
      reg_write(capture_address(phases[i]), 32'h1);
      to[i] = cycle;
      expect_read(capture_address(phases[i]), 32'h3, 32'h1);
    end
    wait_cycles(560);
    foreach (phases[i]) begin
      expect_read(capture_address(phases[i]), 32'h3, 32'h2);
      check_capture(phases[i], from[i], to[i]);
    end
  end
  $display("bench: %0d words and %0d samples checked", words_checked, samples_checked);
endtask

// Pipelined INCR4 write burst, taken by the slave as four single transfers
task automatic burst_write(input logic [31:0] address, input logic [31:0] data [4]);
  @(negedge hclk);
  hsel = 1'b1;
  htrans = HTRANS_NONSEQ;
  haddr = address;
  hwrite = 1'b1;
  hsize = 3'b010;
  hburst = 3'b011;
  while (!hreadyout) @(negedge hclk);
  @(negedge hclk);
  for (int beat = 1; beat <= 4; beat++) begin
    if (beat < 4) begin
      htrans = HTRANS_SEQ;
      haddr = address + 4 * beat;
    end else begin
      ahb_idle_bus();
    end
    hwdata = data[beat - 1];
    for (int waited = 0; !hreadyout && waited < AHB_TIMEOUT; waited++) @(negedge hclk);
    if (hresp) fail($sformatf("burst beat %0d ended with ERROR", beat - 1));
    @(negedge hclk);
  end
endtask

// Value 2w+h of a phase's memory words after the sweep. Column j of the
// factor takes j/2+1 words and ends with its diagonal value; the weights
// follow, as the adaptation document lays them out.
function automatic logic [31:0] initial_engine_value(input int half_word);
  int start;
  start = 0;
  for (int j = 0; j < NUM_TERMS; j++) begin
    if (half_word == 2 * start + j) return 32'h003F_8000;
    start += j / 2 + 1;
  end
  return 32'h0;
endfunction

// Registers, refusals and the AHB corner cases
task automatic run_registers();
  logic [31:0] value;
  logic [31:0] burst [4];
  logic [31:0] status;

  watchdog_cycles = 60000;
  plan_add(0, PLAN_RANDOM, seed, 2);
  power_on(40);
  Sets::single();
  expect_read_error(ENGINE_WINDOW, "engine window before INIT_DONE");
  wait_init_done();

  // Reset values and the identity
  expect_read(INFO, 32'hFFFF, {8'd1, 8'(NUM_TERMS)});
  expect_read(32'hFFFF_0000 | INFO, 32'hFFFF, {8'd1, 8'(NUM_TERMS)});
  expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
  expect_read(ALIGN, 32'hFFFF_FFFF, 32'h0);
  expect_read(STATUS, 32'h0000_FF07, 32'h1);
  expect_read(UPDATE_CYCLES, 32'hFFFF_FFFF, 32'h0);
  for (int p = 0; p < PHASES; p++) expect_read(count_address(p), 32'hFFFF_FFFF, 32'h0);
  expect_read(bank_address(6), 32'h1, 32'h0);
  expect_read(capture_address(6), 32'h3, 32'h0);

  // Size, alignment and map
  begin
    logic [31:0] rdata;
    ahb_result_t result;
    ahb_transfer(1'b0, INFO, 32'h0, 3'b000, rdata, result);
    if (result != AHB_ERROR) fail("byte read accepted");
    ahb_transfer(1'b1, ALIGN, 32'h0000_0003, 3'b001, rdata, result);
    if (result != AHB_ERROR) fail("halfword write accepted");
    ahb_transfer(1'b0, INFO | 32'h2, 32'h0, 3'b010, rdata, result);
    if (result != AHB_ERROR) fail("unaligned read accepted");
  end
  expect_read(ALIGN, 32'hFFFF_FFFF, 32'h0);
  expect_read_error(32'h0040, "unmapped global word");
  expect_read_error(32'h00FC, "unmapped global word");
  expect_read_error(32'h0100, "hole in the map");
  expect_read_error(32'h2000, "hole in the map");
  expect_read_error(32'h5000, "hole in the map");
  expect_read_error(partition_base(1) + 32'h088, "unmapped partition word");
  expect_read_error(partition_base(7) + 32'h7FC, "unmapped partition word");
  expect_write_error(INFO, 32'h0, "INFO is read-only");
  expect_write_error(STATUS, 32'h0, "STATUS is read-only");
  expect_write_error(INSTANT, 32'h0, "INSTANT is read-only");
  expect_write_error(LB_LAST, 32'h0, "LB_LAST is read-only");
  expect_write_error(LB_INSTANT, 32'h0, "LB_INSTANT is read-only");
  expect_write_error(UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES is read-only");
  expect_write_error(count_address(4), 32'h0, "COUNT is read-only");
  expect_write_error(coef_live_address(1, 0), 32'h0, "COEF_LIVE is read-only");
  expect_write_error(capture_memory_address(1, 3), 32'h0, "capture memory is read-only");
  expect_write_error(ENGINE_WINDOW + 8, 32'h0, "engine window is read-only");

  // Every partition refuses writes to its read-only words and reads back
  // both banks, with distinct sets, in either bank order
  mirror_reset();
  for (int p = 0; p < PHASES; p++) begin
    logic signed [15:0] coefs [MAX_TERMS];
    expect_write_error(coef_live_address(p, (3 * p) % NUM_TERMS), 32'h0000_0101, "COEF_LIVE is read-only");
    expect_write_error(capture_memory_address(p, 64 * p + 1), 32'h0, "capture memory is read-only");
    random_set(coefs, 32000);
    load_next(p, coefs);
    swap_banks(p, 1'b1);
    random_set(coefs, 32000);
    load_next(p, coefs);
    expect_read(bank_address(p), 32'h1, 32'h1);
    expect_read(coef_live_address(p, p), 32'hFFFF, mirror[p][1][p]);
    expect_read(coef_next_address(p, p), 32'hFFFF, mirror[p][0][p]);
    swap_banks(p, 1'b1);
    check_banks(p);
  end

  // CTRL refuses ADAPT_EN until ALIGN is written
  expect_write_error(CTRL, 32'h08, "ADAPT_EN before ALIGN");
  expect_read(CTRL, 32'hFF, 32'h0);
  reg_write(CTRL, 32'h0);
  reg_write(ALIGN, 32'hFFFF_FFFF);
  expect_read(ALIGN, 32'h000F_0FFF, 32'h000F_0FFF);
  expect_read(STATUS, 32'h5, 32'h5);
  reg_write(ALIGN, 32'h0003_0000);

  // Counters run and the receiver's errors are recorded
  reg_read(INSTANT, value);
  wait_cycles(100);
  begin
    logic [31:0] later;
    reg_read(INSTANT, later);
    if (later[11:0] == value[11:0]) fail("INSTANT counter did not move in 100 clocks");
  end
  reg_read(LB_LAST, value);
  if (!value[31]) fail("LB_LAST shows no error although the receiver sends them");
  if (value[26:24] != value[2:0]) fail($sformatf("LB_LAST %h: phase and tag disagree with the receiver", value));

  // Engine window after the sweep: the initial factor (unit triangle, diagonal
  // of one) and zero weights, for phase 0 in memory 0 and phase 3 in memory 1
  for (int half_word = 0; half_word < 40; half_word++) begin
    reg_read(ENGINE_WINDOW + 4 * half_word, value);
    if (value !== initial_engine_value(half_word))
      fail($sformatf("engine memory 0 value %0d reads %h after the sweep, expected %h", half_word, value,
                     initial_engine_value(half_word)));
    reg_read(ENGINE_WINDOW + 4 * (256 + 128 + half_word), value);
    if (value !== initial_engine_value(half_word))
      fail($sformatf("engine memory 1 value %0d reads %h after the sweep, expected %h", 128 + half_word, value,
                     initial_engine_value(half_word)));
  end

  // Phase 3 adapting: its banks and the engine window are refused
  reg_write(CTRL, 32'h08);
  reg_read(STATUS, status);
  expect_write_error(coef_next_address(3, 0), 32'h5, "COEF_NEXT while ADAPT_EN");
  expect_write_error(bank_address(3), 32'h1, "BANK while ADAPT_EN");
  expect_read_error(ENGINE_WINDOW, "engine window while ADAPT_EN");
  reg_write(coef_next_address(4, 1), 32'hFFFF_8001);
  expect_read(coef_next_address(4, 1), 32'hFFFF_FFFF, 32'hFFFF_8001);
  expect_read(coef_live_address(4, 1), 32'hFFFF, mirror[4][mirror_active[4]][1]);
  expect_read(bank_address(3), 32'h1, 32'h0);
  for (int attempt = 0; attempt < 60 && status[11]; attempt++) begin
    wait_cycles(50);
    reg_read(STATUS, status);
  end
  if (status[11]) fail("SEED_PENDING[3] never cleared");
  reg_write(CTRL, 32'h0);
  for (int attempt = 0; attempt < 20 && status[1]; attempt++) reg_read(STATUS, status);
  reg_read(ENGINE_WINDOW + 4 * (256 * 2 + 5), value);

  // IDLE and BUSY get a zero-wait OKAY
  @(negedge hclk);
  hsel = 1'b1;
  haddr = CTRL;
  for (int i = 0; i < 6; i++) begin
    htrans = (i % 2) ? HTRANS_BUSY : HTRANS_IDLE;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("IDLE or BUSY answered hreadyout %b hresp %b", hreadyout, hresp));
  end
  ahb_idle_bus();

  // A burst is four single transfers
  for (int i = 0; i < 4; i++) burst[i] = 32'(100 * i - 150);
  burst_write(coef_next_address(6, 0), burst);
  for (int i = 0; i < 4; i++) expect_read(coef_next_address(6, i), 32'hFFFF_FFFF, burst[i]);

  // haddr[31:16] is ignored
  reg_write(32'h5A5A_0000 | coef_next_address(6, 5), 32'h0000_7FFF);
  expect_read(coef_next_address(6, 5), 32'hFFFF_FFFF, 32'h0000_7FFF);

  test_mode_resets();
  $display("bench: %0d AHB transfers, longest wait %0d hclk", ahb_transfers, ahb_longest);
endtask

// Clock phase counter after a release of rst_n on a fixed clock of the
// receiver's 16. Every error arrives on the same clock of the 16, so
// LB_LAST[19:16] shows where the counter started.
task automatic counter_after_release(input bit test_mode, output int counter);
  logic [31:0] value;
  int unsigned target;
  int unsigned seen;

  scan_mode = test_mode;
  @(negedge clk);
  #(0.2);
  assert_clk_reset();
  target = cycle + 4;
  while ((target - rx_base) % 16 != 7) target++;
  release_at(target);
  seen = arrivals;
  while (arrivals < seen + 2) @(negedge clk);
  wait_cycles(4);
  reg_read_when_ready(LB_LAST, value);
  if (!value[31]) fail("LB_LAST shows no error after the release");
  counter = value[19:16];
endtask

// With scan_mode high both reset synchronizers are bypassed, so the clock
// phase counter starts two clocks earlier. The AHB slave takes a transfer on
// the first hclk edge after hresetn rises in either mode.
task automatic test_mode_resets();
  int normal;
  int bypassed;

  counter_after_release(1'b0, normal);
  counter_after_release(1'b1, bypassed);
  if (((bypassed - normal) & 15) != 2)
    fail($sformatf("clock phase counter %0d after a release in test mode, %0d in functional mode", bypassed, normal));
  wait_init_done();
  hreset_access_done(1, 1, 1'b1, coef_next_address(5, 2), 32'h0000_0155, 32'hFFFF_FFFF, "test mode");
  scan_mode = 1'b0;
  $display("bench: clock phase counter %0d in functional mode, %0d in test mode", normal, bypassed);
endtask

// One-cycle resets of each domain across a transfer
task automatic run_handshake();
  logic [31:0] value;
  logic [31:0] info;
  ahb_result_t result;
  ahb_result_t flight_result;
  logic [31:0] flight_data;
  bit flight_done;

  watchdog_cycles = 90000;
  plan_add(0, PLAN_GAPS, seed, 0);
  rx_mask = 8'h00;
  power_on(40);
  Sets::single();
  wait_init_done();

  // rst_n pulses at every step of a write and of a read
  for (int step = 0; step < 44; step++) begin
    reg_read_when_ready(INFO, value);
    flight_done = 1'b0;
    fork
      begin
        if (step % 2 == 0) ahb_write(ALIGN, 32'h0005_0100 + step, flight_result);
        else ahb_read(LB_LAST, flight_data, flight_result);
        flight_done = 1'b1;
      end
    join_none
    @(posedge hsel);
    wait_cycles(2 * (step / 2));
    clk_reset(1, 0.1 + 0.015 * step);
    wait (flight_done);
    ahb_read(INFO, info, result);
    first_access_info("rst_n", info, result);
    reg_read_when_ready(ALIGN, value);
    if (value != 0) fail($sformatf("ALIGN reads %h after rst_n", value));
    reg_write(ALIGN, 32'h0002_0000 | step);
    expect_read(ALIGN, 32'hFFFF_FFFF, 32'h0002_0000 | step);
  end

  // hresetn alone, with the AHB bus idle: a write and a read on edge 1 and on edge 2
  reg_write(coef_next_address(0, 2), 32'hFFFF_A5A5);
  for (int first_edge = 1; first_edge <= 2; first_edge++) begin
    hreset_access_done(first_edge, first_edge, 1'b1, coef_next_address(0, 1), 32'h0000_0300 + first_edge,
                       32'hFFFF_FFFF, "bus idle");
    hreset_access_done(first_edge, first_edge, 1'b0, coef_next_address(0, 2), 32'hFFFF_A5A5, 32'hFFFF_FFFF,
                       "bus idle");
  end

  // hresetn pulses while a read is in the clk domain, stepped across it; the
  // next transfer is a write or a read on edge 1 or edge 2
  for (int step = 0; step < 64; step++) begin
    bit write;
    int first_edge;
    write = (step % 2) == 0;
    first_edge = 1 + (step / 2) % 2;
    reg_write(coef_next_address(0, 0), 32'h0000_1000 + step);
    flight_done = 1'b0;
    fork
      begin
        ahb_read(coef_next_address(0, 0), flight_data, flight_result);
        flight_done = 1'b1;
      end
    join_none
    @(posedge hsel);
    wait_hclk(step / 4);
    if (write)
      hreset_access_done(1, first_edge, 1'b1, coef_next_address(0, 1), 32'h0000_0200 + step, 32'hFFFF_FFFF,
                         $sformatf("read in flight, step %0d", step));
    else
      hreset_access_done(1, first_edge, 1'b0, coef_next_address(0, 0), 32'h0000_1000 + step, 32'hFFFF_FFFF,
                         $sformatf("read in flight, step %0d", step));
    wait (flight_done);
    if (flight_result == AHB_OKAY && flight_data != 32'h0000_1000 + step)
      fail($sformatf("read before hresetn returned %h", flight_data));
  end
  $display("bench: %0d clk resets, %0d words and %0d samples checked", clk_resets, words_checked, samples_checked);
endtask

// The update of a phase that the last CTRL write enabled: its seed slot is
// the first of the phase that follows the write and its update slot comes
// 2,048 clocks later. The checker is given the first word it corrects.
task automatic expect_update_word(input int phase);
  int edge_k;
  int j;
  edge_k = int'(transfer_edge_k - release_cycle);
  j = 0;
  while (FIRST_SLOT_EDGE + 256 * j < edge_k + CTRL_TO_SLOT || j % PHASES != phase) j++;
  Sets::slot_first[0][phase][Sets::count[0][phase] - 1] = release_cycle + FIRST_SLOT_EDGE + 256 * (j + PHASES) +
                                                         FIRST_NEW_WORD + (aligned_strobe == COLLIDING_STROBE_PHASE);
endtask

task automatic check_update_word(input int phase);
  int m;
  m = Sets::count[0][phase] - 1;
  if (Sets::index[0][phase] == m && Sets::slot_first[0][phase][m] != 0 &&
      (Sets::seen[0][phase][m] < Sets::slot_first[0][phase][m] || Sets::last_old[0][phase][m] >= Sets::slot_first[0][phase][m]))
    fail($sformatf("phase %0d: the update's first corrected word is %0d, seen between words %0d and %0d", phase,
                   Sets::slot_first[0][phase][m], Sets::last_old[0][phase][m], Sets::seen[0][phase][m]));
endtask

// Trials of one update each, after rst_n alone, with the receiver running on
localparam int TRIAL_WORDS = 24;

function automatic int trial_word(input int trial, input int index);
  return CaseFile::word(SECTION_TRIALS, 1 + TRIAL_WORDS * trial + index);
endfunction

task automatic run_trials(input string name, input int first, input int last);
  logic signed [15:0] coefs [MAX_TERMS];
  logic [31:0] value;
  ahb_result_t result;
  int probe;
  bit expect_update;

  load_case(name);
  receiver_from_case();
  plan_from_case();
  if (last >= CaseFile::word(SECTION_TRIALS, 0)) last = CaseFile::word(SECTION_TRIALS, 0) - 1;
  watchdog_cycles = trial_word(last, 6) + 4000;
  mirror_reset();
  power_on(CaseFile::param(PARAM_RELEASE));
  Sets::single();
  wait_init_done();

  // Trained banks in phases 0 and 7, both banks, which rst_n must clear
  for (int p = 0; p < PHASES; p += 7) begin
    random_set(coefs, 9000);
    load_next(p, coefs);
    swap_banks(p, 1'b1);
    random_set(coefs, 9000);
    load_next(p, coefs);
  end

  for (int trial = first; trial <= last; trial++) begin
    if (cycle + 9 > trial_word(trial, 0))
      fail($sformatf("trial %0d starts at %0d, after its planned release %0d", trial, cycle, trial_word(trial, 0)));
    probe = trial_word(trial, 1);
    expect_update = trial_word(trial, 5) != 0;
    if (trial_word(trial, 7) != 0) forced_invalid[trial_word(trial, 7) % RING] = 1'b1;
    wait_until(trial_word(trial, 0) - 9);
    rx_mask = 8'hFF & ~(8'h1 << probe);
    rx_marker_tag = trial_word(trial, 2);
    rx_marker_delay = trial_word(trial, 3);

    // rst_n alone, in mid-traffic
    #(0.05 * (trial % 8));
    assert_clk_reset();
    release_at(trial_word(trial, 0));
    mirror_reset();
    if (expect_update) begin
      for (int k = 0; k < MAX_TERMS; k++) coefs[k] = (k < NUM_TERMS) ? trial_word(trial, 10 + k) : 0;
      Sets::push(probe, coefs);
    end
    ahb_read(coef_live_address(0, 0), value, result);
    if (result == AHB_OKAY && value != 0) fail($sformatf("COEF_LIVE[0] of phase 0 reads %h after rst_n", value));

    wait_init_done();
    expect_read(coef_next_address(7, 1), 32'hFFFF_FFFF, 32'h0);
    expect_write_error(CTRL, 32'h1 << probe, "ADAPT_EN after rst_n, before ALIGN");
    align_procedure();
    if (cycle + 20 >= trial_word(trial, 8))
      fail($sformatf("trial %0d: alignment ended at %0d, the marker arrives at %0d", trial, cycle, trial_word(trial, 8)));

    wait_until(trial_word(trial, 4));
    reg_write(CTRL, 32'h1 << probe);
    check_ctrl_taken(trial_word(trial, 4));
    if (expect_update) expect_update_word(probe);

    wait_until(trial_word(trial, 6));
    reg_read(count_address(probe), value);
    if (value[15:0] != (expect_update ? 1 : 0) || value[31:16] != (expect_update ? 0 : 1))
      fail($sformatf("trial %0d (release phase %0d, phase %0d): COUNT %0d updates %0d idles, expected %0d update",
                     trial, (trial_word(trial, 0) - rx_base) & 15, probe, value[15:0], value[31:16], expect_update));
    if (!Sets::settled(probe)) fail($sformatf("trial %0d: phase %0d never switched to the predicted coefficients", trial, probe));
    check_update_word(probe);
    if (expect_update) expect_read(coef_live_address(probe, 0), 32'hFFFF_FFFF, 32'(trial_word(trial, 10)));
    reg_write(CTRL, 32'h0);
    $display("bench: trial %0d done, release phase %0d, phase %0d, %s", trial, (trial_word(trial, 0) - rx_base) & 15,
             probe, expect_update ? "updated" : "idled");
  end
  rx_mask = 8'hFF;
  rx_marker_tag = -1;
endtask

// Release phases 0 to 7 are in part 0 and 8 to 15 in part 1; +first and
// +last pick release phases instead
task automatic run_align();
  int part;
  int first;
  int last;
  part = 0;
  void'($value$plusargs("part=%d", part));
  first = 8 * part;
  last = first + 7;
  void'($value$plusargs("first=%d", first));
  void'($value$plusargs("last=%d", last));
  if (first / 8 != last / 8) fail($sformatf("release phases %0d to %0d span both parts", first, last));
  run_trials($sformatf("align_%0d", first / 8), first % 8, last % 8);
endtask

task automatic run_stale();
  run_trials("stale", 0, 15);
endtask

// Engine state window against the model's memory words, from value first of
// the engine section on
task automatic check_engine_window(input int phase, input int first, input string when);
  logic [31:0] value;
  logic [31:0] expected;
  int used;
  int wrong;
  used = CaseFile::word(SECTION_ENGINE, 1);
  wrong = 0;
  for (int n = 0; n < 2 * used; n++) begin
    reg_read(ENGINE_WINDOW + 4 * (256 * (phase / 2) + 128 * (phase % 2) + n), value);
    expected = CaseFile::word(SECTION_ENGINE, first + n);
    if (value !== expected) begin
      wrong++;
      fail($sformatf("phase %0d engine value %0d %s reads %h, model %h", phase, n, when, value, expected));
    end
  end
  if (wrong == 0) $display("bench: %0d engine values of phase %0d match the model %s", 2 * used, phase, when);
endtask

task automatic wait_engine_idle();
  logic [31:0] status;
  for (int attempt = 0; attempt < 100; attempt++) begin
    reg_read(STATUS, status);
    if (!status[1] && status[15:8] == 0) return;
    wait_cycles(32);
  end
  fail("the engine stayed busy");
endtask

// COEF_NEXT writes of one phase, each read back, until no seed is pending and
// the engine is idle. Seeds take the register hub for their bank reads, so
// these transfers wait for it by a varying number of clocks.
task automatic traffic_during_seeds(input int phase);
  logic [31:0] status;
  logic [31:0] data;
  int k;
  int rounds;

  // Start as if busy, so that STATUS is first read after one pair
  status = 32'h0000_FF02;
  for (rounds = 0; rounds < 400 && (status[1] || status[15:8] != 0); rounds++) begin
    k = rounds % NUM_TERMS;
    data = $urandom;
    data = {{16{data[15]}}, data[15:0]};
    reg_write(coef_next_address(phase, k), data);
    mirror[phase][1 - mirror_active[phase]][k] = data[15:0];
    expect_read(coef_next_address(phase, k), 32'hFFFF_FFFF, data);
    reg_read(STATUS, status);
  end
  if (status[1] || status[15:8] != 0) fail("seeds still pending after 400 rounds of traffic");
  $display("bench: %0d write and read pairs while seeding", rounds);
endtask

// One update from loaded coefficients, with a window and an error that reach
// the engine's corners, then every phase but one seeded under AHB traffic
task automatic run_engine();
  logic signed [15:0] coefs [MAX_TERMS];
  logic signed [15:0] updated [MAX_TERMS];
  logic [31:0] value;
  int probe;
  int other;
  int entries;
  int used;

  load_case("engine");
  receiver_from_case();
  plan_from_case();
  directed_count = CaseFile::word(SECTION_DIRECTED, 0);
  watchdog_cycles = CaseFile::param(PARAM_END_CYCLE);
  probe = trial_word(0, 1);
  other = (probe + 4) % PHASES;
  used = CaseFile::word(SECTION_ENGINE, 1);
  for (int k = 0; k < MAX_TERMS; k++) updated[k] = (k < NUM_TERMS) ? trial_word(0, 10 + k) : 0;
  mirror_reset();
  power_on(trial_word(0, 0));
  Sets::single();
  wait_init_done();
  expect_read(UPDATE_CYCLES, 32'hFFFF_FFFF, 32'h0);

  // Seed set in the active bank, another set in the inactive one
  for (int k = 0; k < MAX_TERMS; k++) coefs[k] = 0;
  entries = CaseFile::word(SECTION_LOADS, 0);
  for (int i = 0; i < entries; i++)
    coefs[CaseFile::word(SECTION_LOADS, 2 + 3 * i)] = CaseFile::word(SECTION_LOADS, 3 + 3 * i);
  load_next(probe, coefs);
  swap_banks(probe, 1'b1);
  random_set(coefs, 30000);
  load_next(probe, coefs);
  check_banks(probe);
  Sets::push(probe, updated);

  rx_mask = 8'hFF & ~(8'h1 << probe);
  rx_marker_tag = trial_word(0, 2);
  rx_marker_delay = trial_word(0, 3);
  rx_marker_error = CaseFile::word(SECTION_ENGINE, 0);
  rx_marker_forced = 1'b1;
  align_procedure();
  if (cycle + 20 >= trial_word(0, 8))
    fail($sformatf("alignment ended at %0d, the marker arrives at %0d", cycle, trial_word(0, 8)));

  // From here only the marker error arrives, so kept errors of the other
  // phases are too old by the time they are enabled
  rx_mask = 8'h00;
  wait_until(trial_word(0, 4));
  reg_write(CTRL, 32'h1 << probe);
  check_ctrl_taken(trial_word(0, 4));
  expect_update_word(probe);
  traffic_during_seeds(other);

  // The update: counts, both banks and the engine state
  wait_until(trial_word(0, 6));
  expect_read(count_address(probe), 32'hFFFF_FFFF, 32'h1);
  if (!Sets::settled(probe)) fail($sformatf("phase %0d never switched to the predicted coefficients", probe));
  check_update_word(probe);
  for (int k = 0; k < MAX_TERMS; k++) mirror[probe][1 - mirror_active[probe]][k] = updated[k];
  mirror_active[probe] = 1 - mirror_active[probe];
  check_banks(probe);
  expect_read(UPDATE_CYCLES, 32'hFFFF_FFFF, UPDATE_END + (aligned_strobe == COLLIDING_STROBE_PHASE));
  reg_write(CTRL, 32'h0);
  wait_engine_idle();
  check_engine_window(probe, 2, "after the update");

  // Seven seeds, the probe's from its updated coefficients
  reg_write(CTRL, 32'hFF & ~(32'h1 << other));
  traffic_during_seeds(other);
  reg_write(CTRL, 32'h0);
  wait_engine_idle();
  check_engine_window(probe, 2 + 2 * used, "after its second seed");
  check_banks(probe);
  check_banks(other);
  rx_marker_forced = 1'b0;
  rx_marker_tag = -1;
  $display("bench: %0d words and %0d samples checked", words_checked, samples_checked);
endtask
