// Unit testbench of rls_engine against the model's vectors
module rls_engine_tb #(
  parameter int K = 12
);

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n;
  logic        cmd_update;
  logic        cmd_seed;
  logic [2:0]  cmd_phase;
  logic [55:0] cmd_window;
  logic [15:0] cmd_error;
  logic        busy;
  logic        init_done;
  logic        coef_we;
  logic [3:0]  coef_addr;
  logic [15:0] coef_data;
  logic        coef_swap;
  logic        seed_req;
  logic [3:0]  seed_addr;
  logic        seed_ack;
  logic [15:0] seed_data;
  logic        state_req;
  logic [1:0]  state_mem;
  logic [6:0]  state_word;
  logic        state_half;
  logic        state_ack;
  logic [23:0] state_data;

  rls_engine #(.K(K)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cmd_update (cmd_update),
    .cmd_seed   (cmd_seed),
    .cmd_phase  (cmd_phase),
    .cmd_window (cmd_window),
    .cmd_error  (cmd_error),
    .busy       (busy),
    .init_done  (init_done),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .coef_swap  (coef_swap),
    .seed_req   (seed_req),
    .seed_addr  (seed_addr),
    .seed_ack   (seed_ack),
    .seed_data  (seed_data),
    .state_req  (state_req),
    .state_mem  (state_mem),
    .state_word (state_word),
    .state_half (state_half),
    .state_ack  (state_ack),
    .state_data (state_data)
  );

  // Vectors
  logic [543:0] commands [200];
  logic [63:0]  preloads [64 * 4];
  logic [63:0]  final_image [512];
  logic [63:0]  initial_image [128];
  logic [31:0]  params [3];

  int errors = 0;
  int longest_update = 0;
  int longest_seed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Seed port: answer each request after the command's delay. The bench
  // samples and drives on the falling edge, away from the engine's edges.
  logic [223:0] seed_values;
  int           seed_delay;

  initial begin
    seed_ack  = 1'b0;
    seed_data = 16'd0;
    forever begin
      @(negedge clk);
      if (seed_req) begin
        automatic logic [3:0] address = seed_addr;
        repeat (seed_delay) @(negedge clk);
        seed_ack  = 1'b1;
        seed_data = seed_values[16 * address +: 16];
        @(negedge clk);
        seed_ack  = 1'b0;
        seed_data = 16'hxxxx;
      end
    end
  end

  // Coefficient writes are collected and checked at the swap
  logic [15:0] written [16];
  logic [15:0] write_seen;
  int          last_write;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (coef_we) begin
      if (coef_swap) begin
        fail("coef_we with coef_swap");
      end
      if (coef_addr >= 4'(K)) begin
        fail($sformatf("coefficient write to %0d", coef_addr));
      end
      written[coef_addr] = coef_data;
      write_seen[coef_addr] = 1'b1;
      last_write = cycle;
    end
  end

  // No control output may be unknown once reset has been applied
  always @(negedge clk) begin
    if (rst_n && $isunknown({busy, init_done, coef_we, coef_swap, seed_req, state_ack})) begin
      fail("unknown control output");
    end
  end

  task automatic read_state(input int mem, input int word, input int half, output logic [23:0] value);
    @(negedge clk);
    state_req  = 1'b1;
    state_mem  = 2'(mem);
    state_word = 7'(word);
    state_half = 1'(half);
    @(negedge clk);
    state_req = 1'b0;
    repeat (8) begin
      if (!state_ack) begin
        @(negedge clk);
      end
    end
    if (!state_ack) begin
      fail("no state_ack");
    end
    value = state_data;
  endtask

  task automatic check_memory(input int mem, input logic [63:0] image [], input int base, input string what);
    logic [23:0] value;
    for (int word = 0; word < 128; word++) begin
      for (int half = 0; half < 2; half++) begin
        read_state(mem, word, half, value);
        if (value !== image[base + word][24 * half +: 24]) begin
          fail($sformatf("%s: memory %0d word %0d half %0d reads %06x, model %06x", what, mem, word, half, value, image[base + word][24 * half +: 24]));
        end
      end
    end
  endtask

  initial begin
    logic [63:0] image [];
    int          count;
    int          preload_index;
    int          sweep_clocks;

    $readmemh("commands.hex", commands);
    $readmemh("final.hex", final_image);
    $readmemh("initial.hex", initial_image);
    $readmemh("params.hex", params);
    count = params[0];
    if (params[2] != 0) begin
      $readmemh("preloads.hex", preloads);
    end

    rst_n      = 1'b0;
    cmd_update = 1'b0;
    cmd_seed   = 1'b0;
    cmd_phase  = 3'd0;
    cmd_window = 56'd0;
    cmd_error  = 16'd0;
    state_req  = 1'b0;
    state_mem  = 2'd0;
    state_word = 7'd0;
    state_half = 1'b0;
    seed_delay = 4;
    write_seen = 16'd0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Reset sweep
    sweep_clocks = 0;
    while (!init_done) begin
      @(negedge clk);
      sweep_clocks++;
      if (sweep_clocks > 400) begin
        fail("init_done never rose");
        break;
      end
    end
    $display("sweep: init_done %0d clocks after reset", sweep_clocks);
    image = new[128];
    for (int n = 0; n < 128; n++) begin
      image[n] = initial_image[n];
    end
    check_memory(0, image, 0, "after sweep");
    check_memory(3, image, 0, "after sweep");

    // Commands
    preload_index = 0;
    for (int n = 0; n < count; n++) begin
      automatic logic [543:0] record = commands[n];
      automatic int kind = int'(record[535:532]);
      automatic int phase = int'(record[530:528]);
      automatic int start;
      automatic int swap_at;

      repeat (3) @(negedge clk);
      if (kind == 3) begin
        for (int word = 0; word < 64; word++) begin
          case (phase / 2)
            0: dut.g_row[0].u_rf.u_macro.mem[64 * (phase % 2) + word] = preloads[64 * preload_index + word];
            1: dut.g_row[1].u_rf.u_macro.mem[64 * (phase % 2) + word] = preloads[64 * preload_index + word];
            2: dut.g_row[2].u_rf.u_macro.mem[64 * (phase % 2) + word] = preloads[64 * preload_index + word];
            default: dut.g_row[3].u_rf.u_macro.mem[64 * (phase % 2) + word] = preloads[64 * preload_index + word];
          endcase
        end
        preload_index++;
        continue;
      end

      seed_values = record[223:0];
      seed_delay  = int'(record[455:448]);
      cmd_phase   = 3'(phase);
      cmd_window  = record[527:472];
      cmd_error   = record[471:456];
      write_seen  = 16'd0;
      if (kind == 1) begin
        cmd_update = 1'b1;
      end else begin
        cmd_seed = 1'b1;
      end
      start = cycle;
      @(negedge clk);
      cmd_update = 1'b0;
      cmd_seed   = 1'b0;
      cmd_window = 56'hx;
      cmd_error  = 16'hx;
      if (!busy) begin
        fail("busy low after the command");
      end

      swap_at = -1;
      while (busy) begin
        if (coef_swap) begin
          swap_at = cycle;
        end
        @(negedge clk);
        if (cycle - start > 2000) begin
          fail("command never finished");
          break;
        end
      end
      if (coef_swap) begin
        swap_at = cycle;
      end

      if (kind == 1) begin
        if (swap_at < 0) begin
          fail($sformatf("command %0d: no swap", n));
        end else begin
          if (swap_at - start != int'(params[1])) begin
            fail($sformatf("command %0d: swap %0d clocks after the command, schedule %0d", n, swap_at - start, params[1]));
          end
          if (swap_at - start > longest_update) begin
            longest_update = swap_at - start;
          end
          if (last_write != swap_at - 1) begin
            fail($sformatf("command %0d: last write %0d, swap %0d", n, last_write, swap_at));
          end
        end
        for (int k = 0; k < K; k++) begin
          if (!write_seen[k]) begin
            fail($sformatf("command %0d: coefficient %0d not written", n, k));
          end else if (written[k] !== record[224 + 16 * k +: 16]) begin
            fail($sformatf("command %0d: coefficient %0d is %04x, model %04x", n, k, written[k], record[224 + 16 * k +: 16]));
          end
        end
      end else begin
        if (swap_at >= 0 || write_seen != 16'd0) begin
          fail($sformatf("command %0d: seed wrote coefficients or swapped", n));
        end
        if (cycle - start > longest_seed) begin
          longest_seed = cycle - start;
        end
      end
    end

    // Final state of every phase
    image = new[512];
    for (int n = 0; n < 512; n++) begin
      image[n] = final_image[n];
    end
    for (int mem = 0; mem < 4; mem++) begin
      check_memory(mem, image, 128 * mem, "final");
    end

    // Reset in the middle of an update, then a state read on the first
    // clock after init_done and an update from the initial factor
    begin
      automatic logic [543:0] record = commands[count];
      automatic logic [23:0] value;
      automatic int swaps = 0;

      cmd_phase  = 3'd2;
      cmd_window = record[527:472];
      cmd_error  = record[471:456];
      cmd_update = 1'b1;
      @(negedge clk);
      cmd_update = 1'b0;
      repeat (60) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      while (!init_done) begin
        if (coef_we || coef_swap || busy) begin
          fail("coefficient write, swap or busy during the sweep after reset");
        end
        @(negedge clk);
      end
      read_state(1, 0, 0, value);
      if (value !== initial_image[0][23:0]) begin
        fail($sformatf("first state read after reset gives %06x", value));
      end
      write_seen = 16'd0;
      cmd_phase  = 3'd5;
      cmd_window = record[527:472];
      cmd_error  = record[471:456];
      cmd_update = 1'b1;
      @(negedge clk);
      cmd_update = 1'b0;
      while (busy) begin
        swaps += int'(coef_swap);
        @(negedge clk);
      end
      if (swaps != 1) begin
        fail("no swap after the reset");
      end
      for (int k = 0; k < K; k++) begin
        if (!write_seen[k] || written[k] !== record[224 + 16 * k +: 16]) begin
          fail($sformatf("update after reset: coefficient %0d is %04x, model %04x", k, written[k], record[224 + 16 * k +: 16]));
        end
      end
    end

    $display("K = %0d: %0d commands, longest update %0d clocks from cmd_update to coef_swap, longest seed %0d clocks", K, count, longest_update, longest_seed);
    if (errors == 0) begin
      $display("rls_engine K = %0d: 1 passed, 0 failed", K);
    end else begin
      $error("rls_engine K = %0d: %0d errors", K, errors);
    end
    $finish;
  end

endmodule
