`timescale 1ns/1ps

// Self-checking top-level testbench of greenfinch_dpc
module greenfinch_tb;
  import greenfinch_pkg::*;
  import greenfinch_bench_pkg::*;

  localparam int LATENCY = 12;
  localparam int OUT_DELAY = LATENCY - 1;
  localparam int RING = 8192;
  localparam int MAX_PLAN = 64;
  localparam int NEVER = 32'h7fff_ffff;

  // Address map
  localparam logic [31:0] INFO = 32'h00;
  localparam logic [31:0] CTRL = 32'h04;
  localparam logic [31:0] STATUS = 32'h08;
  localparam logic [31:0] ALIGN = 32'h0C;
  localparam logic [31:0] INSTANT = 32'h10;
  localparam logic [31:0] LB_LAST = 32'h14;
  localparam logic [31:0] LB_INSTANT = 32'h18;
  localparam logic [31:0] UPDATE_CYCLES = 32'h1C;
  localparam logic [31:0] ENGINE_WINDOW = 32'h4000;

  function automatic logic [31:0] count_address(input int phase);
    return 32'h20 + 4 * phase;
  endfunction

  function automatic logic [31:0] partition_base(input int phase);
    return 32'h8000 + 32'h1000 * phase;
  endfunction

  function automatic logic [31:0] coef_next_address(input int phase, input int k);
    return partition_base(phase) + 4 * k;
  endfunction

  function automatic logic [31:0] coef_live_address(input int phase, input int k);
    return partition_base(phase) + 32'h40 + 4 * k;
  endfunction

  function automatic logic [31:0] bank_address(input int phase);
    return partition_base(phase) + 32'h80;
  endfunction

  function automatic logic [31:0] capture_address(input int phase);
    return partition_base(phase) + 32'h84;
  endfunction

  function automatic logic [31:0] capture_memory_address(input int phase, input int pair);
    return partition_base(phase) + 32'h800 + 4 * pair;
  endfunction

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PHASES*CODE_BITS-1:0] in_code = '0;
  logic in_valid = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [PHASES*CODE_BITS-1:0] out_code;
  wire out_valid;
  logic [15:0] lb_error = '0;
  logic [11:0] lb_tag = '0;
  logic [2:0] lb_phase = '0;
  logic lb_valid = 1'b0;

  // A single slave, so the interconnect returns its own hreadyout
  assign hready = hreadyout;

  greenfinch_dpc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_code   (in_code),
    .in_valid  (in_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .out_code  (out_code),
    .out_valid (out_valid),
    .lb_error  (lb_error),
    .lb_tag    (lb_tag),
    .lb_phase  (lb_phase),
    .lb_valid  (lb_valid)
  );

  int unsigned cycle = 0;

  // Failures
  int failures = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 200) finish_bench();
  endfunction

  function automatic void finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", failures, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  // Clocks. hclk starts at an odd offset, so its edges drift against clk.
  real period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3137;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int unsigned target);
    while (cycle < target) @(negedge clk);
  endtask

  // Watchdog
  int watchdog_cycles = 200000;

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %s still running", test_name));
    finish_bench();
  end

  `include "ahb_master.svh"
  `include "bench_model.svh"
  `include "bench_runs.svh"
  `include "bench_directed.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":  run_workload();
      "extremes":  run_extremes();
      "capture":   run_capture();
      "registers": run_registers();
      "handshake": run_handshake();
      "align":     run_align();
      "stale":     run_stale();
      "long_trip": run_long_trip();
      "quiet":     run_quiet();
      "engine":    run_engine();
      "directed":  run_directed();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
