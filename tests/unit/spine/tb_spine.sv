// Whole top with the real partitions and the engine stand-in
`timescale 1ps / 1ps
module tb_spine;

  import greenfinch_pkg::*;

  localparam int CLK_HALF = 444;
  localparam int HCLK_HALF = 1250;
  localparam int RING = 8192;

  logic                        clk = 1'b0;
  logic                        hclk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        hresetn = 1'b0;
  logic [PHASES*CODE_BITS-1:0] in_code = '0;
  logic                        in_valid = 1'b0;
  logic                        hsel = 1'b0;
  logic [31:0]                 haddr = '0;
  logic [1:0]                  htrans = 2'b00;
  logic                        hwrite = 1'b0;
  logic [2:0]                  hsize = 3'b010;
  logic [2:0]                  hburst = 3'b000;
  logic [3:0]                  hprot = 4'b0011;
  logic                        hmastlock = 1'b0;
  logic [31:0]                 hwdata = '0;
  logic [31:0]                 hrdata;
  logic                        hreadyout;
  logic                        hresp;
  logic                        scan_en = 1'b0;
  logic                        scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic [PHASES*CODE_BITS-1:0] out_code;
  logic                        out_valid;
  logic [15:0]                 lb_error = '0;
  logic [11:0]                 lb_tag = '0;
  logic [2:0]                  lb_phase = '0;
  logic                        lb_valid = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  greenfinch_dpc dut (
    .clk, .rst_n, .in_code, .in_valid, .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize,
    .hburst, .hprot, .hmastlock, .hwdata, .hready(hreadyout), .hrdata, .hreadyout, .hresp,
    .scan_en, .scan_mode, .scan_in, .scan_out, .out_code, .out_valid, .lb_error, .lb_tag,
    .lb_phase, .lb_valid
  );

  int errors = 0;
  bit coefficients_loaded = 1'b0;
  bit checking = 1'b1;

  task automatic fail(input string text);
    errors++;
    if (errors < 40) $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Cycle history, taken at each rising edge for the cycle it ends. The
  // reset is read there too, because its assertion is asynchronous and can
  // fall after the middle of a cycle.
  int                          cycle = 0;
  logic [PHASES*CODE_BITS-1:0] code_at [RING];
  logic                        valid_at [RING];
  logic                        reset_at [RING];
  logic [3:0]                  phase_at [RING];
  int                          instant_at [RING];
  bit                          strobe_at [RING];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int slot(input int c);
    return ((c % RING) + RING) % RING;
  endfunction

  // Word that stage N holds after the edge that ends cycle c
  function automatic logic [PHASES*CODE_BITS-1:0] n_code(input int c);
    return (c >= 0 && reset_at[slot(c)] && valid_at[slot(c)]) ? code_at[slot(c)] : '0;
  endfunction

  function automatic logic n_valid(input int c);
    return c >= 0 && reset_at[slot(c)] && valid_at[slot(c)];
  endfunction

  // Model of the clock phase counter, the instant counter and the strobe
  always @(posedge clk) begin
    int c;
    c = cycle;
    code_at[slot(c)] = in_code;
    valid_at[slot(c)] = in_valid;
    reset_at[slot(c)] = dut.u_north.reset_n;
    if (c == 0 || !reset_at[slot(c - 1)]) begin
      phase_at[slot(c)] = 4'd0;
      instant_at[slot(c)] = 0;
    end else begin
      phase_at[slot(c)] = phase_at[slot(c - 1)] + 4'd1;
      instant_at[slot(c)] = (instant_at[slot(c - 1)] + (strobe_at[slot(c - 1)] ? 1 : 0)) % 4096;
    end
    strobe_at[slot(c)] = reset_at[slot(c)] && (phase_at[slot(c)] == dut.u_north.strobe_phase_q);
  end

  // Output and partition pins
  int checked_words = 0;
  int valid_words = 0;

  always @(negedge clk) begin
    int c;
    bit survived;
    logic [PHASES*CODE_BITS-1:0] expect_code;
    c = cycle;
    if (c > 16 && checking) begin
      survived = 1'b1;
      for (int k = 1; k <= 12; k++) survived &= reset_at[slot(c - k)];
      expect_code = (survived && valid_at[slot(c - 12)]) ? code_at[slot(c - 12)] : '0;
      if (dut.u_engine.updates_done == 0 && !coefficients_loaded) begin
        if (out_valid !== (survived && valid_at[slot(c - 12)]) || out_code !== expect_code) begin
          fail($sformatf("cycle %0d: out %b %h, expected %b %h", c, out_valid, out_code,
                         survived && valid_at[slot(c - 12)], expect_code));
        end
        checked_words++;
        if (out_valid) valid_words++;
      end else if (out_valid !== (survived && valid_at[slot(c - 12)])) begin
        fail($sformatf("cycle %0d: out_valid %b, expected %b", c, out_valid, survived && valid_at[slot(c - 12)]));
      end
      if (!out_valid && out_code !== '0) fail("out_code not zero while out_valid is low");
      if (scan_out !== '0) fail("scan_out not low");

      // Windows at the partition pins, from the words N took two and three
      // clocks ago
      for (int p = 0; p < PHASES; p++) begin
        logic [10:0][CODE_BITS-1:0] position;
        logic [3:0]  expect_valid;
        logic [55:0] expect_window;
        position = {n_code(c - 2), n_code(c - 3)[PHASES*CODE_BITS-1 -: 3*CODE_BITS]};
        for (int k = 0; k < 4; k++) begin
          expect_window[k*CODE_BITS +: CODE_BITS] = position[p + 3 - k];
          expect_valid[k] = (p >= k) ? n_valid(c - 2) : n_valid(c - 3);
        end
        if (!reset_at[slot(c - 1)]) expect_valid = 4'd0;
        if (part_win_valid(p) !== expect_valid) begin
          fail($sformatf("cycle %0d phase %0d: win_valid %b, expected %b", c, p, part_win_valid(p), expect_valid));
        end
        if (reset_at[slot(c - 1)] && part_win_code(p) !== expect_window) begin
          fail($sformatf("cycle %0d phase %0d: window %h, expected %h", c, p, part_win_code(p), expect_window));
        end
        if (part_hist_we(p) !== (reset_at[slot(c - 1)] && strobe_at[slot(c - 2)])) begin
          fail($sformatf("cycle %0d phase %0d: history strobe %b", c, p, part_hist_we(p)));
        end
        if (part_hist_we(p) && part_hist_addr(p) !== 8'(instant_at[slot(c - 2)])) begin
          fail($sformatf("cycle %0d phase %0d: history address %0d, expected %0d", c, p,
                         part_hist_addr(p), 8'(instant_at[slot(c - 2)])));
        end
        if (part_cor_valid(p) !== part_cor_valid(0)) begin
          fail($sformatf("cycle %0d: cor_valid of phase %0d differs from phase 0", c, p));
        end
      end
    end
  end

  // Partition pins by phase
  function automatic logic [3:0] part_win_valid(input int p);
    case (p)
      0: return dut.u_corr0.win_valid;
      1: return dut.u_corr1.win_valid;
      2: return dut.u_corr2.win_valid;
      3: return dut.u_corr3.win_valid;
      4: return dut.u_corr4.win_valid;
      5: return dut.u_corr5.win_valid;
      6: return dut.u_corr6.win_valid;
      default: return dut.u_corr7.win_valid;
    endcase
  endfunction

  function automatic logic [55:0] part_win_code(input int p);
    case (p)
      0: return dut.u_corr0.win_code;
      1: return dut.u_corr1.win_code;
      2: return dut.u_corr2.win_code;
      3: return dut.u_corr3.win_code;
      4: return dut.u_corr4.win_code;
      5: return dut.u_corr5.win_code;
      6: return dut.u_corr6.win_code;
      default: return dut.u_corr7.win_code;
    endcase
  endfunction

  function automatic logic part_hist_we(input int p);
    case (p)
      0: return dut.u_corr0.win_hist_we;
      1: return dut.u_corr1.win_hist_we;
      2: return dut.u_corr2.win_hist_we;
      3: return dut.u_corr3.win_hist_we;
      4: return dut.u_corr4.win_hist_we;
      5: return dut.u_corr5.win_hist_we;
      6: return dut.u_corr6.win_hist_we;
      default: return dut.u_corr7.win_hist_we;
    endcase
  endfunction

  function automatic logic [7:0] part_hist_addr(input int p);
    case (p)
      0: return dut.u_corr0.win_hist_addr;
      1: return dut.u_corr1.win_hist_addr;
      2: return dut.u_corr2.win_hist_addr;
      3: return dut.u_corr3.win_hist_addr;
      4: return dut.u_corr4.win_hist_addr;
      5: return dut.u_corr5.win_hist_addr;
      6: return dut.u_corr6.win_hist_addr;
      default: return dut.u_corr7.win_hist_addr;
    endcase
  endfunction

  function automatic logic part_cor_valid(input int p);
    case (p)
      0: return dut.u_corr0.cor_valid;
      1: return dut.u_corr1.cor_valid;
      2: return dut.u_corr2.cor_valid;
      3: return dut.u_corr3.cor_valid;
      4: return dut.u_corr4.cor_valid;
      5: return dut.u_corr5.cor_valid;
      6: return dut.u_corr6.cor_valid;
      default: return dut.u_corr7.cor_valid;
    endcase
  endfunction

  // Upconverter: random codes, mostly valid
  int valid_percent = 95;
  bit zero_codes = 1'b0;

  always @(posedge clk) begin
    #1;
    for (int p = 0; p < PHASES; p++) in_code[p*CODE_BITS +: CODE_BITS] = zero_codes ? 14'd0 : 14'($urandom);
    in_valid = ($urandom_range(0, 99) < valid_percent);
  end

  // Observation receiver: samples out_code every 16 clocks on its own phase,
  // numbers its instants with its own counter, and returns one phase's
  // error after a fixed round trip. We keep each sampled word's windows.
  int          receiver_phase = 7;
  int          receiver_count = 3000;
  int          round_trip = 80;
  int          receiver_every = 1;
  bit          receiver_on = 1'b0;
  logic [55:0] window_of [int];
  bit          window_ok_of [int];
  int          sent_errors = 0;

  always @(negedge clk) begin
    int c;
    c = cycle;
    if (receiver_on && (c % 16) == receiver_phase) begin
      int phase;
      int tag;
      logic [10:0][CODE_BITS-1:0] position;
      tag = receiver_count;
      receiver_count = (receiver_count + 1) % 4096;
      phase = tag % PHASES;
      // The word on out_code in cycle c entered in cycle c - 12
      position = {n_code(c - 12), n_code(c - 13)[PHASES*CODE_BITS-1 -: 3*CODE_BITS]};
      for (int p = 0; p < PHASES; p++) begin
        logic [55:0] window;
        for (int k = 0; k < 4; k++) window[k*CODE_BITS +: CODE_BITS] = position[p + 3 - k];
        window_of[tag * 8 + p] = window;
        window_ok_of[tag * 8 + p] = n_valid(c - 12) && (p >= 3 || n_valid(c - 13));
      end
      if ((tag % receiver_every) == 0) begin
        fork
          begin
            automatic int t = tag;
            automatic int ph = phase;
            repeat (round_trip) @(posedge clk);
            #1;
            lb_valid = 1'b1;
            lb_tag = 12'(t);
            lb_phase = 3'(ph);
            lb_error = {1'b0, 3'(ph), 12'(t)};
            sent_errors++;
            @(posedge clk);
            #1;
            lb_valid = 1'b0;
          end
        join_none
      end
    end
  end

  // Engine commands: every update uses the window of its error's word
  int updates_checked = 0;
  int history_answers = 0;
  int invalid_answers = 0;
  int alignment_offset = 0;
  logic [15:0] last_coef [PHASES][16];

  always @(posedge clk) begin
    if (dut.cmd_update) begin
      int tag;
      int phase;
      tag = int'(dut.cmd_error[11:0]);
      phase = int'(dut.cmd_error[14:12]);
      if (phase != int'(dut.cmd_phase)) fail($sformatf("update of phase %0d with an error of phase %0d", dut.cmd_phase, phase));
      if (!window_of.exists(tag * 8 + phase)) begin
        fail($sformatf("update with unknown tag %0d", tag));
      end else if (dut.cmd_window !== window_of[tag * 8 + phase]) begin
        fail($sformatf("update of phase %0d tag %0d: window %h, expected %h", phase, tag, dut.cmd_window, window_of[tag * 8 + phase]));
      end
      updates_checked++;
    end
    // Every history answer the slot receives is the window of its error
    if (dut.u_slot.step == dut.u_slot.STEP_HISTORY && dut.u_slot.answer_valid) begin
      int tag;
      tag = (int'(dut.u_slot.take_tag) - alignment_offset + 4096) % 4096;
      if (!window_of.exists(tag * 8 + int'(dut.cmd_phase))) begin
        fail($sformatf("history read for unknown tag %0d", tag));
      end else begin
        if (dut.u_slot.answer_code !== window_of[tag * 8 + int'(dut.cmd_phase)]) fail("history answer holds another window");
        if (dut.u_slot.answer_ok !== window_ok_of[tag * 8 + int'(dut.cmd_phase)]) fail("history answer with the wrong valid flag");
      end
      history_answers++;
      if (!dut.u_slot.answer_ok) invalid_answers++;
    end
    if (dut.engine_coef_we) last_coef[dut.cmd_phase][dut.engine_coef_addr] = dut.engine_coef_data;
  end

  // Optional trace of the slots
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && dut.u_slot.slot_start) begin
      $display("%0t slot phase %0d enabled %b seed %b usable %b step %0d busy %b", $time, dut.u_slot.slot_phase,
               dut.u_slot.enabled, dut.u_slot.wants_seed, dut.u_slot.usable_q, dut.u_slot.step, dut.u_slot.busy_q);
    end
    if (trace && dut.u_slot.idle_event) $display("%0t   idle phase %0d", $time, dut.u_slot.idle_phase);
    if (trace && dut.u_slot.update_event) $display("%0t   update phase %0d cycles %0d", $time, dut.u_slot.update_phase, dut.u_slot.event_cycles);
  end

  // AHB master, sampling at the falling edge
  int wait_states;
  int shortest_read = 1000;
  int longest_read = 0;

  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output bit okay, output logic [31:0] rdata, input logic [2:0] size = 3'b010);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {16'h5000, address};
    hwrite = write;
    hsize = size;
    do @(negedge hclk); while (!hreadyout);
    @(posedge hclk);
    #1;
    htrans = 2'b00;
    hsel = 1'b0;
    hwdata = data;
    wait_states = 0;
    while (1) begin
      @(negedge hclk);
      if (hreadyout) break;
      wait_states++;
    end
    okay = !hresp;
    if (okay && !write) begin
      if (wait_states + 1 < shortest_read) shortest_read = wait_states + 1;
      if (wait_states + 1 > longest_read) longest_read = wait_states + 1;
    end
    rdata = hrdata;
    @(posedge hclk);
    #1;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, input bit expect_okay = 1'b1);
    bit okay;
    logic [31:0] rdata;
    ahb(1'b1, address, data, okay, rdata);
    if (okay !== expect_okay) fail($sformatf("write %h to %h: %s, expected %s", data, address,
                                            okay ? "OKAY" : "ERROR", expect_okay ? "OKAY" : "ERROR"));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, input bit expect_okay = 1'b1);
    bit okay;
    ahb(1'b0, address, 32'd0, okay, data);
    if (okay !== expect_okay) fail($sformatf("read of %h: %s, expected %s", address,
                                            okay ? "OKAY" : "ERROR", expect_okay ? "OKAY" : "ERROR"));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %h reads %h, expected %h", address, data, value & mask));
  endtask

  // Waits until the clk side answers again after a reset
  task automatic wait_ready();
    bit okay;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ahb(1'b0, 16'h0000, 32'd0, okay, data);
      tries++;
    end while (!okay && tries < 100);
    if (!okay) fail("clk side never became ready");
  endtask

  localparam logic [15:0] INFO = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ALIGN = 16'h000C;
  localparam logic [15:0] INSTANT = 16'h0010;
  localparam logic [15:0] LB_LAST = 16'h0014;
  localparam logic [15:0] LB_INSTANT = 16'h0018;
  localparam logic [15:0] UPDATE_CYCLES = 16'h001C;

  function automatic logic [15:0] count_reg(input int p);
    return 16'h0020 + 16'(4 * p);
  endfunction

  function automatic logic [15:0] part_reg(input int p, input int offset);
    return 16'h8000 + 16'(p * 16'h1000) + 16'(offset);
  endfunction

  function automatic logic [15:0] state_reg(input int m, input int w, input int h);
    return 16'h4000 + 16'(4 * (256 * m + 2 * w + h));
  endfunction

  initial begin
    #(64'd300_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // A seed picks the receiver's phase, numbering and round trip
  int unsigned seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      receiver_phase = int'($urandom_range(0, 15));
      receiver_count = int'($urandom_range(0, 4095));
      round_trip = int'($urandom_range(30, 600));
    end
    $display("receiver phase %0d, first instant %0d, round trip %0d", receiver_phase, receiver_count, round_trip);
  end

  initial begin
    logic [31:0] data;
    logic [31:0] last;
    int d;
    int strobe_phase;
    int offset;
    int enabled;

    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    // Global registers
    expect_reg(INFO, {16'd0, 8'd1, 8'(NUM_TERMS)});
    expect_reg(CTRL, 32'd0);
    write_reg(CTRL, 32'h01, 1'b0);
    write_reg(INFO, 32'h1234, 1'b0);
    write_reg(LB_LAST, 32'h1, 1'b0);
    read_reg(16'h0040, data, 1'b0);
    read_reg(16'h0100, data, 1'b0);
    read_reg(16'h2000, data, 1'b0);
    begin
      bit okay;
      ahb(1'b0, INFO, 32'd0, okay, data, 3'b001);
      if (okay) fail("halfword read answered OKAY");
      ahb(1'b0, INFO + 16'd2, 32'd0, okay, data);
      if (okay) fail("misaligned read answered OKAY");
    end

    // Engine sweep, then state reads
    do read_reg(STATUS, data); while (!data[0]);
    read_reg(state_reg(1, 5, 1), data);
    if (data !== {8'd0, 12'hA5C, 2'b00, 2'd1, 7'd5, 1'b1}) fail($sformatf("state read %h", data));
    read_reg(state_reg(3, 127, 0), data);
    if (data !== {8'd0, 12'hA5C, 2'b00, 2'd3, 7'd127, 1'b0}) fail($sformatf("state read %h", data));
    write_reg(state_reg(0, 0, 0), 32'h1, 1'b0);

    // Partition registers
    write_reg(part_reg(3, 16'h000), 32'h0005);
    expect_reg(part_reg(3, 16'h000), 32'h0000_0005);
    write_reg(part_reg(3, 16'h004), 32'h8000);
    expect_reg(part_reg(3, 16'h004), 32'hFFFF_8000);
    expect_reg(part_reg(3, 16'h040), 32'h0);
    write_reg(part_reg(3, 16'h000), 32'h0);
    write_reg(part_reg(3, 16'h004), 32'h0);
    expect_reg(part_reg(3, 16'h080), 32'h0, 32'h1);
    write_reg(part_reg(3, 16'h080), 32'h1);
    expect_reg(part_reg(3, 16'h080), 32'h1, 32'h1);
    write_reg(part_reg(3, 16'h044), 32'h1, 1'b0);
    for (int p = 0; p < PHASES; p++) begin
      write_reg(part_reg(p, 16'h000 + 4 * p), 32'h0);
      expect_reg(part_reg(p, 16'h000 + 4 * p), 32'h0);
    end

    // The instant counter counts strobes
    read_reg(INSTANT, data);
    if (int'(data[11:0]) > instant_at[slot(cycle - 1)] || int'(data[11:0]) + 4 < instant_at[slot(cycle - 1)]) begin
      fail($sformatf("INSTANT %0d, model %0d", data[11:0], instant_at[slot(cycle - 1)]));
    end

    // Alignment as the specification's software procedure finds it
    receiver_on = 1'b1;
    receiver_every = 97;
    d = round_trip + 13;
    do read_reg(LB_LAST, data); while (!data[31]);
    strobe_phase = (int'(data[19:16]) - d + 1600) % 16;
    write_reg(ALIGN, {12'd0, 4'(strobe_phase), 4'd0, 12'd0});
    expect_reg(ALIGN, {12'd0, 4'(strobe_phase), 4'd0, 12'd0});
    expect_reg(STATUS, 32'h5, 32'h7);
    repeat (d + 40) @(posedge clk);
    read_reg(LB_LAST, last);
    forever begin
      read_reg(LB_LAST, data);
      if (data != last) break;
    end
    read_reg(LB_INSTANT, last);
    offset = (int'(last[11:0]) - 1 - (d - 1) / 16 - int'(data[11:0]) + 8192) % 4096;
    write_reg(ALIGN, {12'd0, 4'(strobe_phase), 4'd0, 12'(offset)});
    alignment_offset = offset;

    // Adaptation: seeds, then updates on the enabled phases
    receiver_every = 1;
    coefficients_loaded = 1'b1;
    enabled = 8'b1010_0111;
    write_reg(part_reg(1, 16'h000), 32'h0123);
    write_reg(part_reg(1, 16'h080), 32'h1);
    write_reg(CTRL, enabled);
    expect_reg(CTRL, enabled);
    write_reg(part_reg(0, 16'h000), 32'h1, 1'b0);
    write_reg(part_reg(0, 16'h080), 32'h1, 1'b0);
    write_reg(part_reg(3, 16'h000), 32'h0);
    read_reg(state_reg(0, 0, 0), data, 1'b0);
    repeat (2048 * 5) @(posedge clk);

    for (int p = 0; p < PHASES; p++) begin
      read_reg(count_reg(p), data);
      $display("COUNT[%0d]: updates %0d, idle %0d", p, data[15:0], data[31:16]);
      if (enabled[p] && data[15:0] < 2) fail($sformatf("phase %0d had only %0d updates", p, data[15:0]));
      if (!enabled[p] && data !== 32'd0) fail($sformatf("disabled phase %0d counted %h", p, data));
    end
    read_reg(UPDATE_CYCLES, data);
    $display("UPDATE_CYCLES %0d", data);
    if (data < 200 || data > 230) fail($sformatf("UPDATE_CYCLES %0d out of range", data));
    if (dut.u_engine.seeds_done != 5) fail($sformatf("%0d seeds for 5 enabled phases", dut.u_engine.seeds_done));
    if (dut.u_engine.seeded[1][0] !== 16'h0123) fail($sformatf("phase 1 seeded with %h", dut.u_engine.seeded[1][0]));
    if (dut.u_engine.commands_while_busy != 0) fail("command while the engine was busy");

    // Turn adaptation off, let the last update finish, and read back the
    // engine's last coefficients from the live banks
    write_reg(CTRL, 32'd0);
    repeat (600) @(posedge clk);
    for (int k = 0; k < NUM_TERMS; k++) begin
      logic [15:0] value;
      value = last_coef[2][k];
      expect_reg(part_reg(2, 16'h040 + 4 * k), {{16{value[15]}}, value});
    end

    // A phase whose windows are all invalid only idles
    valid_percent = 0;
    write_reg(CTRL, 32'h10);
    repeat (2048 * 2 + 300) @(posedge clk);
    read_reg(count_reg(4), data);
    $display("COUNT[4] with invalid windows: updates %0d, idle %0d", data[15:0], data[31:16]);
    if (data[15:0] != 0 || data[31:16] == 0) fail("phase 4 updated from invalid windows");
    write_reg(CTRL, 32'd0);
    valid_percent = 95;

    // and one whose windows are valid but all zero
    valid_percent = 100;
    zero_codes = 1'b1;
    write_reg(CTRL, 32'h40);
    repeat (2048 * 2 + 300) @(posedge clk);
    read_reg(count_reg(6), data);
    $display("COUNT[6] with zero windows: updates %0d, idle %0d", data[15:0], data[31:16]);
    if (data[15:0] != 0 || data[31:16] == 0) fail("phase 6 updated from all-zero windows");
    write_reg(CTRL, 32'd0);
    zero_codes = 1'b0;
    valid_percent = 95;

    // rst_n alone in mid-traffic: no old word comes out, registers clear,
    // AHB refused until ready, adaptation needs ALIGN again
    receiver_on = 1'b0;
    repeat (round_trip + 20) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b0;
    #(2 * CLK_HALF);
    rst_n = 1'b1;
    begin
      bit okay;
      ahb(1'b0, INFO, 32'd0, okay, data);
      if (okay) fail("access in the first cycle after rst_n answered OKAY");
    end
    wait_ready();

    // Enabling is refused before INIT_DONE even with ALIGN written
    write_reg(ALIGN, 32'h0);
    write_reg(CTRL, 32'h1, 1'b0);
    if (dut.u_engine.init_done) fail("INIT_DONE rose before the refused write, so the test proves nothing");
    expect_reg(CTRL, 32'd0);
    expect_reg(LB_LAST, 32'd0);
    do read_reg(STATUS, data); while (!data[0]);

    // and after a second rst_n, without ALIGN
    rst_n = 1'b0;
    #(2 * CLK_HALF);
    rst_n = 1'b1;
    wait_ready();
    expect_reg(STATUS, 32'h0, 32'h4);
    do read_reg(STATUS, data); while (!data[0]);
    write_reg(CTRL, 32'h1, 1'b0);
    coefficients_loaded = 1'b0;
    repeat (200) @(posedge clk);

    // hresetn alone in mid-transfer: the clk domain keeps going, and the
    // first transfer after it proceeds
    fork
      begin
        bit okay;
        ahb(1'b1, part_reg(5, 16'h000), 32'h0, okay, data);
      end
      begin
        repeat (3) @(posedge hclk);
        #(HCLK_HALF / 3);
        hresetn = 1'b0;
        #(2 * HCLK_HALF);
        hresetn = 1'b1;
      end
    join_any
    disable fork;
    hsel = 1'b0;
    htrans = 2'b00;
    wait (dut.ahb_rst_n);
    expect_reg(INFO, {16'd0, 8'd1, 8'(NUM_TERMS)});
    repeat (300) @(posedge clk);

    // Test mode drives the synchronized resets straight from the ports. The
    // pulse also clears the synchronizers, which the cycle model can't
    // follow, so the pipeline checks end here.
    checking = 1'b0;
    scan_mode = 1'b1;
    #(CLK_HALF / 3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    if (dut.clk_rst_n !== 1'b0 || dut.ahb_rst_n !== 1'b0) fail("reset ports not passed through in test mode");
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    if (dut.clk_rst_n !== 1'b1 || dut.ahb_rst_n !== 1'b1) fail("reset release not passed through in test mode");
    scan_mode = 1'b0;

    $display("words checked %0d (valid %0d), updates checked %0d, errors sent %0d",
             checked_words, valid_words, updates_checked, sent_errors);
    $display("history answers %0d, with an invalid code %0d", history_answers, invalid_answers);
    $display("OKAY reads took %0d to %0d hclk cycles in their data phase", shortest_read, longest_read);
    if (updates_checked < 10) fail("too few updates checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
