// Four-state reset check of the top: every control output known after reset
`timescale 1ns/1ps
module reset_check_tb;
  import greenfinch_pkg::*;

  localparam realtime CLK_HALF = 0.4444;
  localparam realtime HCLK_HALF = 1.25;
  localparam realtime RESET_TIME = 40.0;
  localparam realtime SETTLE_TIME = 12.0;
  localparam int RUN_CLOCKS = 400;

  logic                        clk = 1'b0;
  logic                        hclk = 1'b0;
  logic                        rst_n;
  logic                        hresetn;
  logic [PHASES*CODE_BITS-1:0] in_code;
  logic                        in_valid;
  logic                        hsel;
  logic [31:0]                 haddr;
  logic [1:0]                  htrans;
  logic                        hwrite;
  logic [2:0]                  hsize;
  logic [31:0]                 hwdata;
  logic                        hready;
  logic [31:0]                 hrdata;
  logic                        hreadyout;
  logic                        hresp;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic [PHASES*CODE_BITS-1:0] out_code;
  logic                        out_valid;
  logic [15:0]                 lb_error;
  logic [11:0]                 lb_tag;
  logic [2:0]                  lb_phase;
  logic                        lb_valid;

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
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hmastlock (1'b0),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .out_code  (out_code),
    .out_valid (out_valid),
    .lb_error  (lb_error),
    .lb_tag    (lb_tag),
    .lb_phase  (lb_phase),
    .lb_valid  (lb_valid)
  );

  // Clocks, asynchronous to each other
  always #(CLK_HALF) clk = !clk;

  initial begin
    #0.37;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // Checks
  bit checking = 1'b0;
  int unknown_count = 0;
  int clk_checks = 0;
  int hclk_checks = 0;

  task automatic expect_known(string name, logic [1023:0] value, int width);
    logic [1023:0] mask;
    mask = (1024'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("%0.1f ns: %s unknown", $realtime, name);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      expect_known("out_valid", out_valid, 1);
      if (out_valid === 1'b0) expect_known("out_code while out_valid low", out_code, $bits(out_code));
      expect_known("scan_out", scan_out, $bits(scan_out));

      expect_known("part_rst_n", dut.part_rst_n, $bits(dut.part_rst_n));
      expect_known("part_win_valid", dut.part_win_valid, $bits(dut.part_win_valid));
      expect_known("part_hist_we", dut.part_hist_we, $bits(dut.part_hist_we));
      expect_known("part_cor_valid", dut.part_cor_valid, $bits(dut.part_cor_valid));
      expect_known("part_coef_we", dut.part_coef_we, $bits(dut.part_coef_we));
      expect_known("part_coef_swap", dut.part_coef_swap, $bits(dut.part_coef_swap));
      expect_known("part_hist_re", dut.part_hist_re, $bits(dut.part_hist_re));
      expect_known("part_hist_valid", dut.part_hist_valid, $bits(dut.part_hist_valid));
      expect_known("part_reg_req", dut.part_reg_req, $bits(dut.part_reg_req));
      expect_known("part_reg_ack", dut.part_reg_ack, $bits(dut.part_reg_ack));
      expect_known("part_reg_err", dut.part_reg_err, $bits(dut.part_reg_err));

      expect_known("ret_valid", dut.ret_valid, $bits(dut.ret_valid));
      expect_known("lb_valid_q", dut.lb_valid_q, 1);
      expect_known("clock_phase", dut.clock_phase, $bits(dut.clock_phase));
      expect_known("instant", dut.instant, $bits(dut.instant));
      expect_known("row_hist_valid", dut.row_hist_valid, $bits(dut.row_hist_valid));
      expect_known("row_reg_ack", dut.row_reg_ack, $bits(dut.row_reg_ack));
      expect_known("row_reg_err", dut.row_reg_err, $bits(dut.row_reg_err));
      expect_known("reg_req", dut.reg_req, $bits(dut.reg_req));
      expect_known("coef_we", dut.coef_we, $bits(dut.coef_we));
      expect_known("coef_swap", dut.coef_swap, $bits(dut.coef_swap));
      expect_known("hist_re", dut.hist_re, $bits(dut.hist_re));
      expect_known("adapt_en", dut.adapt_en, $bits(dut.adapt_en));
      expect_known("take", dut.take, 1);
      expect_known("swap", dut.swap, 1);
      expect_known("seed_pending", dut.seed_pending, $bits(dut.seed_pending));
      expect_known("phase_busy", dut.phase_busy, 1);
      expect_known("idle_event", dut.idle_event, 1);
      expect_known("update_event", dut.update_event, 1);
      expect_known("cmd_update", dut.cmd_update, 1);
      expect_known("cmd_seed", dut.cmd_seed, 1);
      expect_known("engine_rst_n", dut.engine_rst_n, 1);
      expect_known("engine_busy", dut.engine_busy, 1);
      expect_known("engine_init_done", dut.engine_init_done, 1);
      expect_known("engine_coef_we", dut.engine_coef_we, 1);
      expect_known("engine_coef_swap", dut.engine_coef_swap, 1);
      expect_known("seed_req", dut.seed_req, 1);
      expect_known("seed_ack", dut.seed_ack, 1);
      expect_known("state_req", dut.state_req, 1);
      expect_known("state_ack", dut.state_ack, 1);
      expect_known("access_req", dut.access_req, 1);
      expect_known("access_ack", dut.access_ack, 1);
      expect_known("cross_ack", dut.cross_ack, 1);
      expect_known("cross_ready", dut.cross_ready, 1);
      expect_known("cross_idle", dut.cross_idle, 1);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      expect_known("hreadyout", hreadyout, 1);
      expect_known("hresp", hresp, 1);
      expect_known("cross_req", dut.cross_req, 1);
    end
  end

  // One AHB read, address phase then data phase
  // With at_once set, the address phase starts now and meets the next edge.
  task automatic ahb_read(logic [31:0] address, bit at_once = 0);
    if (!at_once) @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    hsize <= 3'b010;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    $display("%0.1f ns: read of 0x%08h ended with hresp %b, hrdata 0x%08h", $realtime, address, hresp, hrdata);
  endtask

  // Sequence
  initial begin
    // Both resets asserted from power-up, with the data inputs and the
    // valid strobes unknown, since reset must ignore them
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_code = 'x;
    in_valid = 1'bx;
    lb_error = 'x;
    lb_tag = 'x;
    lb_phase = 'x;
    lb_valid = 1'bx;
    hsel = 1'b0;
    haddr = 'x;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
    hready = 1'b1;

    // The reset synchronizers assert at once and every unit registers its
    // reset once, so a few clocks later everything must be known.
    #(SETTLE_TIME);
    checking = 1'b1;
    #(RESET_TIME - SETTLE_TIME);
    in_valid = 1'b0;
    lb_valid = 1'b0;
    in_code = '0;
    lb_error = '0;
    lb_tag = '0;
    lb_phase = '0;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    #0.13 rst_n = 1'b1;
    #1.71 hresetn = 1'b1;

    // A first AHB read, traffic on the sample path and a read after init
    // The first read's address phase meets the first hclk edge after
    // hresetn rises, while the slave's own reset is still releasing.
    fork
      begin
        ahb_read(32'h0000_0000, 1);
      end
      begin
        repeat (20) @(posedge clk);
        for (int word = 0; word < 64; word++) begin
          @(posedge clk);
          in_valid <= 1'b1;
          for (int phase = 0; phase < PHASES; phase++) begin
            in_code[phase*CODE_BITS +: CODE_BITS] <= CODE_BITS'($urandom);
          end
        end
        @(posedge clk);
        in_valid <= 1'b0;
        in_code <= '0;
      end
    join
    wait (dut.engine_init_done === 1'b1);
    ahb_read(32'h0000_0008);
    repeat (RUN_CLOCKS) @(posedge clk);

    $display("reset check: %0d clk and %0d hclk checks, %0d unknown", clk_checks, hclk_checks, unknown_count);
    if (unknown_count != 0) begin
      $error("reset check failed: control outputs unknown after reset");
    end else begin
      $display("reset check passed");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("reset check timed out");
    $finish;
  end

endmodule
