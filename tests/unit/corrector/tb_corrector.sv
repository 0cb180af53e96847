// Unit testbench of the corrector partition

module tb_corrector;

  import greenfinch_pkg::*;

  localparam int K = NUM_TERMS;
  localparam int MAX_EDGES = 1 << 16;

  // Word addresses of the partition registers
  localparam logic [9:0] COEF_NEXT = 10'h000;
  localparam logic [9:0] COEF_LIVE = 10'h010;
  localparam logic [9:0] BANK = 10'h020;
  localparam logic [9:0] CAPTURE = 10'h021;
  localparam logic [9:0] CAPTURE_MEM = 10'h200;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [3:0]             win_valid = '0;
  logic [WINDOW_BITS-1:0] win_code = '0;
  logic                   win_hist_we = 1'b0;
  logic [7:0]             win_hist_addr = '0;
  logic                   cor_valid;
  logic [CODE_BITS-1:0]   cor_code;
  logic                   coef_we = 1'b0;
  logic [3:0]             coef_addr = '0;
  logic [COEF_BITS-1:0]   coef_data = '0;
  logic                   coef_swap = 1'b0;
  logic                   hist_re = 1'b0;
  logic [7:0]             hist_addr = '0;
  logic                   hist_valid;
  logic [WINDOW_BITS-1:0] hist_code;
  logic                   hist_code_ok;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [9:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic                   reg_err;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [3:0]             scan_in = '0;
  logic [3:0]             scan_out;

  corrector dut (.*);

  always #5 clk = !clk;

  // Check counters
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  // Reference arithmetic
  function automatic longint sat14(input longint value);
    if (value > 8191) begin
      return 8191;
    end
    if (value < -8192) begin
      return -8192;
    end
    return value;
  endfunction

  function automatic longint code_value(input logic [13:0] code);
    return longint'($signed(code));
  endfunction

  function automatic longint term_value(input int k, input logic [55:0] window);
    int first_tap[10] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3};
    int second_tap[10] = '{0, 1, 1, 2, 2, 2, 3, 3, 3, 3};
    longint a;
    longint b;
    if (k < 4) begin
      return code_value(window[14*k +: 14]);
    end
    a = code_value(window[14*first_tap[k-4] +: 14]);
    b = code_value(window[14*second_tap[k-4] +: 14]);
    return sat14((a * b + 4096) >>> 13);
  endfunction

  // Model state
  logic [15:0] model_bank [2][16];
  bit          model_select;
  bit          pending_write;
  int          pending_index;
  logic [15:0] pending_data;
  bit          pending_swap;
  bit          pending_arm;
  bit          capture_busy;
  bit          capture_done;
  int          capture_count;
  int          capture_start;
  int          edge_index = 0;

  logic [55:0] sample_window [MAX_EDGES];
  bit          sample_valid [MAX_EDGES];
  bit          expect_valid [MAX_EDGES];
  logic [13:0] expect_code [MAX_EDGES];
  logic [13:0] output_x0 [MAX_EDGES];
  logic [13:0] output_code [MAX_EDGES];

  logic [59:0] history_word [256];
  bit          history_written [256];
  bit          history_pending;
  logic [7:0]  history_read_address;
  int          history_reply_edge;
  logic [59:0] history_reply_word;
  int          history_reads;
  int          history_waits;
  int          history_not_ok;

  int          reg_reply_edge;
  bit          reg_reply_error;
  bit          reg_reply_check;
  logic [31:0] reg_reply_data;
  int          swaps_seen;
  int          valid_samples;
  int          saturated_samples;
  int          swap_sensitive;
  int          last_swap_edge;

  function automatic logic [13:0] corrected(input logic [55:0] window, input bit bank_index);
    longint sum = 0;
    for (int k = 0; k < K; k++) begin
      sum += longint'($signed(model_bank[bank_index][k])) * term_value(k, window);
    end
    return 14'(sat14(code_value(window[13:0]) + ((sum + 32768) >>> 16)));
  endfunction

  function automatic logic [31:0] coef_word(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  // Model, updated on every rising edge from the inputs that R1 registers.
  // Actions registered at edge e take effect at edge e + 1, and a sample
  // registered at edge s sees the bank select as it stands after edge s + 2.
  // The port reset clears the R1 strobes at once and the rest one edge later.
  bit reset_seen = 1'b1;

  always @(posedge clk) begin
    int e;
    bit internal_reset;
    edge_index++;
    e = edge_index;
    internal_reset = reset_seen;
    reset_seen = !rst_n;
    sample_window[e] = win_code;
    sample_valid[e] = rst_n && win_valid[0];

    if (internal_reset) begin
      for (int s = e - 7; s < e; s++) begin
        if (s > 0) begin
          sample_valid[s] = 1'b0;
          expect_valid[s] = 1'b0;
          expect_code[s] = '0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 16; k++) begin
          model_bank[b][k] = '0;
        end
      end
      model_select = 1'b0;
      capture_busy = 1'b0;
      capture_done = 1'b0;
      history_pending = 1'b0;
      history_reply_edge = 0;
      reg_reply_edge = 0;
    end else begin
      // Effects of the previous edge's requests
      if (pending_write && pending_index < K) begin
        model_bank[!model_select][pending_index] = pending_data;
      end
      if (pending_swap) begin
        model_select = !model_select;
        swaps_seen++;
        last_swap_edge = e;
      end
      if (pending_arm) begin
        capture_busy = 1'b1;
        capture_done = 1'b0;
        capture_count = 0;
        capture_start = e;
      end else if (capture_busy) begin
        if (capture_count == 511) begin
          capture_busy = 1'b0;
          capture_done = 1'b1;
        end
        capture_count++;
      end
    end
    pending_write = 1'b0;
    pending_swap = 1'b0;
    pending_arm = 1'b0;

    if (rst_n) begin
      pending_write = coef_we;
      pending_index = int'(coef_addr);
      pending_data = coef_data;
      pending_swap = coef_swap;

      // Register request decoded against the state after this edge
      if (reg_req) begin
        bit error;
        bit memory;
        logic [31:0] value;
        int k;
        error = 1'b0;
        memory = 1'b0;
        value = '0;
        k = int'(reg_addr[3:0]);
        if (reg_addr[9:4] == 6'h00) begin
          if (reg_we) begin
            if (!coef_we) begin
              pending_write = 1'b1;
              pending_index = k;
              pending_data = reg_wdata[15:0];
            end
          end else if (k < K) begin
            value = coef_word(model_bank[!model_select][k]);
          end
        end else if (reg_addr[9:4] == 6'h01) begin
          error = reg_we;
          if (k < K) begin
            value = coef_word(model_bank[model_select][k]);
          end
        end else if (reg_addr == BANK) begin
          if (reg_we && reg_wdata[0]) begin
            pending_swap = 1'b1;
          end
          value = {31'd0, model_select};
        end else if (reg_addr == CAPTURE) begin
          if (reg_we && reg_wdata[0]) begin
            pending_arm = 1'b1;
          end
          value = {30'd0, capture_done, capture_busy};
        end else if (reg_addr[9]) begin
          int pair;
          int out_edge;
          error = reg_we || capture_busy;
          memory = !error;
          pair = int'(reg_addr[8:0]);
          out_edge = capture_start + pair;
          value = {2'b00, output_code[out_edge], 2'b00, output_x0[out_edge]};
        end else begin
          error = 1'b1;
        end
        reg_reply_edge = e + (memory ? 2 : 1);
        reg_reply_error = error;
        reg_reply_check = !reg_we && !error;
        reg_reply_data = value;
      end

      // History: stores win, and a read waits while a store holds the port
      if (hist_re) begin
        history_pending = 1'b1;
        history_read_address = hist_addr;
      end
      if (history_pending && !win_hist_we) begin
        history_pending = 1'b0;
        history_reply_edge = e + 3;
        history_reply_word = history_word[history_read_address];
      end else if (history_pending) begin
        history_waits++;
      end
      if (win_hist_we) begin
        history_word[win_hist_addr] = {win_valid, win_code};
        history_written[win_hist_addr] = 1'b1;
      end
    end

    // Expected output of the sample that reaches R4 next. Samples next to a
    // swap whose result differs between the banks show that the swap is atomic.
    if (e > 2) begin
      expect_valid[e-2] = sample_valid[e-2];
      expect_code[e-2] = sample_valid[e-2] ? corrected(sample_window[e-2], model_select) : '0;
      if (sample_valid[e-2]) begin
        valid_samples++;
        if (expect_code[e-2] == 14'h1FFF || expect_code[e-2] == 14'h2000) begin
          saturated_samples++;
        end
        if (e - last_swap_edge < 2 &&
            expect_code[e-2] != corrected(sample_window[e-2], !model_select)) begin
          swap_sensitive++;
        end
      end
    end
  end

  // Output checks, half a clock after each edge
  always @(negedge clk) begin
    int s;
    s = edge_index - 7;
    if (edge_index > 1) begin
      check(!$isunknown({cor_valid, cor_code, hist_valid, reg_ack, scan_out}),
            "control outputs are known");
    end
    if (s > 0) begin
      check(cor_valid === expect_valid[s] && cor_code === expect_code[s],
            $sformatf("sample %0d: cor %b %0d, expected %b %0d", s, cor_valid,
                      $signed(cor_code), expect_valid[s], $signed(expect_code[s])));
      output_x0[edge_index] = sample_window[s][13:0];
      output_code[edge_index] = expect_code[s];
    end
    if (edge_index == history_reply_edge) begin
      check(hist_valid === 1'b1 && hist_code === history_reply_word[55:0] &&
            hist_code_ok === &history_reply_word[59:56],
            $sformatf("history reply: valid %b ok %b", hist_valid, hist_code_ok));
      history_reads++;
      if (!(&history_reply_word[59:56])) begin
        history_not_ok++;
      end
    end else if (edge_index > 1) begin
      check(hist_valid === 1'b0, "no unexpected history reply");
    end
    if (edge_index == reg_reply_edge) begin
      check(reg_ack === 1'b1 && reg_err === reg_reply_error,
            $sformatf("register answer: ack %b err %b, expected err %b",
                      reg_ack, reg_err, reg_reply_error));
      if (reg_reply_check) begin
        check(reg_rdata === reg_reply_data,
              $sformatf("register read data %h, expected %h", reg_rdata, reg_reply_data));
      end
    end else if (edge_index > 1) begin
      check(reg_ack === 1'b0, "no unexpected register answer");
    end
  end

  // Window traffic in runs of one kind
  int window_kind = 0;
  int window_run = 0;
  bit window_random_valid = 1'b0;

  function automatic logic [13:0] draw_code(input int kind);
    case (kind)
      1: return 14'h2000;
      2: return 14'h1FFF;
      3: return ($urandom_range(1) == 1) ? 14'h2000 : 14'h1FFF;
      4: return 14'($signed($urandom_range(128)) - 64);
      5: return 14'(64 * ($signed($urandom_range(16)) - 8) + $signed($urandom_range(2)) - 1);
      default: return 14'($urandom);
    endcase
  endfunction

  always @(negedge clk) begin
    if (window_run == 0) begin
      window_kind = $urandom_range(6);
      window_run = $urandom_range(80, 16);
    end
    window_run--;
    win_valid <= window_random_valid && $urandom_range(7) == 0 ? 4'($urandom) : 4'hF;
    for (int i = 0; i < 4; i++) begin
      win_code[14*i +: 14] <= draw_code(window_kind == 6 ? (i == 0 ? 3 : 0) : window_kind);
    end
  end

  // Coefficients: mostly small, some full range, and some powers of two that
  // put sums on the rounding midpoints
  function automatic logic [15:0] draw_coef();
    case ($urandom_range(7))
      0, 1:    return 16'($urandom);
      2:       return 16'h8000;
      3:       return 16'h4000;
      default: return 16'($signed($urandom_range(4096)) - 2048);
    endcase
  endfunction

  // Engine: writes of the inactive bank and swaps, never on one clock
  bit engine_on = 1'b0;

  always @(negedge clk) begin
    coef_we <= 1'b0;
    coef_swap <= 1'b0;
    if (engine_on) begin
      if ($urandom_range(5) == 0) begin
        coef_we <= 1'b1;
        coef_addr <= 4'($urandom);
        coef_data <= draw_coef();
      end else if ($urandom_range(40) == 0) begin
        coef_swap <= 1'b1;
      end
    end
  end

  // History stores on a strobe every 16 clocks plus random extra ones, and
  // reads one at a time, often on a store clock
  bit history_on = 1'b0;
  bit history_outstanding = 1'b0;
  int strobe_phase = 0;

  always @(negedge clk) begin
    bit store;
    strobe_phase = (strobe_phase + 1) % 16;
    store = history_on && (strobe_phase == 0 || $urandom_range(9) == 0);
    win_hist_we <= store;
    win_hist_addr <= 8'($urandom_range(15));
    hist_re <= 1'b0;
    if (hist_valid === 1'b1 || !rst_n) begin
      history_outstanding = 1'b0;
    end
    if (history_on && !history_outstanding && $urandom_range(store ? 1 : 5) == 0) begin
      logic [7:0] address;
      address = 8'($urandom_range(15));
      if (history_written[address]) begin
        hist_re <= 1'b1;
        hist_addr <= address;
        history_outstanding = 1'b1;
      end
    end
  end

  // Register bus master, one request at a time
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data);
    int wait_clocks;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    wait_clocks = 1;
    while (reg_ack !== 1'b1 && wait_clocks < 8) begin
      @(negedge clk);
      wait_clocks++;
    end
    check(wait_clocks >= 2 && wait_clocks <= 4,
          $sformatf("register answer after %0d clocks", wait_clocks));
  endtask

  task automatic reg_read_capture(output logic [31:0] status);
    reg_access(1'b0, CAPTURE, '0);
    status = reg_rdata;
  endtask

  task automatic random_register_access();
    int kind;
    kind = $urandom_range(9);
    case (kind)
      0: reg_access(1'b0, COEF_NEXT + 10'($urandom_range(15)), '0);
      1: reg_access(1'b0, COEF_LIVE + 10'($urandom_range(15)), '0);
      2: reg_access(1'b0, BANK, '0);
      3: reg_access(1'b0, CAPTURE, '0);
      4: reg_access(1'b1, COEF_LIVE + 10'($urandom_range(15)), $urandom);
      5: reg_access(1'b1, CAPTURE_MEM + 10'($urandom_range(511)), $urandom);
      6: reg_access($urandom_range(1) == 1, 10'($urandom_range(16'h1FF, 16'h022)), $urandom);
      default: reg_access(1'b0, 10'h022 + 10'($urandom_range(16'h1DD)), '0);
    endcase
  endtask

  task automatic run_clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_for(input int count);
    @(negedge clk);
    rst_n = 1'b0;
    run_clocks(count);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] status;
    int coef_checks;

    $display("corrector unit test, NUM_TERMS = %0d", K);
    run_clocks(10);
    rst_n = 1'b1;
    run_clocks(20);

    // Pass-through with zero coefficients
    for (int k = 0; k < 16; k++) begin
      reg_access(1'b0, COEF_NEXT + 10'(k), '0);
      reg_access(1'b0, COEF_LIVE + 10'(k), '0);
    end
    reg_access(1'b0, BANK, '0);
    reg_access(1'b0, CAPTURE, '0);
    window_random_valid = 1'b1;
    run_clocks(200);

    // Coefficients over the register bus, then a swap
    for (int k = 0; k < 16; k++) begin
      reg_access(1'b1, COEF_NEXT + 10'(k), $urandom);
    end
    for (int k = 0; k < 16; k++) begin
      reg_access(1'b0, COEF_NEXT + 10'(k), '0);
    end
    reg_access(1'b1, BANK, 32'd1);
    reg_access(1'b0, BANK, '0);
    for (int k = 0; k < 16; k++) begin
      reg_access(1'b0, COEF_LIVE + 10'(k), '0);
    end
    reg_access(1'b1, BANK, 32'd0);

    // Coefficients on multiples of 16384, so that sums land on the midpoint
    for (int k = 0; k < 16; k++) begin
      reg_access(1'b1, COEF_NEXT + 10'(k), {16'd0, 2'($urandom), 14'd0});
    end
    reg_access(1'b1, BANK, 32'd1);
    run_clocks(400);
    repeat (40) begin
      random_register_access();
    end
    run_clocks(100);

    // Engine traffic, history and register reads together
    engine_on = 1'b1;
    history_on = 1'b1;
    repeat (400) begin
      if ($urandom_range(2) == 0) begin
        reg_access(1'b0, ($urandom_range(1) == 1 ? COEF_NEXT : COEF_LIVE) + 10'($urandom_range(15)), '0);
      end else begin
        run_clocks($urandom_range(8));
      end
    end

    // Capture while the engine swaps, restarted once part-way
    reg_access(1'b1, CAPTURE, 32'd1);
    reg_read_capture(status);
    check(status[1:0] == 2'b01, "capture busy after arming");
    reg_access(1'b0, CAPTURE_MEM + 10'($urandom_range(511)), '0);
    run_clocks($urandom_range(200, 50));
    reg_access(1'b1, CAPTURE, 32'd1);
    status = 32'd1;
    while (status[1:0] != 2'b10) begin
      run_clocks(37);
      reg_read_capture(status);
    end
    engine_on = 1'b0;
    for (int pair = 0; pair < 512; pair++) begin
      reg_access(1'b0, CAPTURE_MEM + 10'(pair), '0);
    end

    // Reset in mid-traffic with live coefficients, then an access at once
    engine_on = 1'b1;
    run_clocks(300);
    engine_on = 1'b0;
    reg_access(1'b1, BANK, 32'd1);
    run_clocks(20);
    reset_for(3);
    reg_access(1'b0, COEF_LIVE, '0);
    run_clocks(20);
    for (int k = 0; k < K; k++) begin
      reg_access(1'b0, COEF_LIVE + 10'(k), '0);
      reg_access(1'b0, COEF_NEXT + 10'(k), '0);
    end
    reg_read_capture(status);
    check(status[1:0] == 2'b00, "capture idle after reset");
    run_clocks(200);

    // One-clock reset with a capture running and a write right after
    engine_on = 1'b1;
    run_clocks(100);
    reg_access(1'b1, CAPTURE, 32'd1);
    run_clocks(50);
    reset_for(1);
    reg_access(1'b1, COEF_NEXT + 10'd2, 32'h0000_1234);
    reg_access(1'b0, COEF_NEXT + 10'd2, '0);
    reg_read_capture(status);
    check(status[1:0] == 2'b00, "capture idle after a one-clock reset");
    run_clocks(100);
    engine_on = 1'b0;
    history_on = 1'b0;
    run_clocks(20);

    coef_checks = swaps_seen;
    $display("swaps %0d, history reads %0d (%0d clocks waited on a store, %0d not ok)",
             coef_checks, history_reads, history_waits, history_not_ok);
    check(history_reads > 50 && history_waits > 5, "history reads met stores");
    check(history_not_ok > 0, "history entries with an invalid code were read");
    $display("valid samples %0d, saturated %0d, next to a swap and bank-sensitive %0d",
             valid_samples, saturated_samples, swap_sensitive);
    check(swaps_seen > 20, "enough swaps");
    check(swap_sensitive > 10, "swaps fell next to bank-sensitive samples");
    check(saturated_samples > 100 && saturated_samples < valid_samples * 3 / 4,
          "outputs saturated, but not mostly");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "corrector unit test failed");
    end
    $finish;
  end

endmodule
