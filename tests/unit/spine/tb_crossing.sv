// AHB slave and crossing under random clock ratios and one-cycle resets
`timescale 1ps / 1ps
module tb_crossing;

  // Clocks
  int unsigned seed;
  int          clk_half;
  int          hclk_half;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk_half = int'($urandom_range(400, 6000));
    hclk_half = int'($urandom_range(400, 6000));
    $display("seed %0d: clk period %0d ps, hclk period %0d ps", seed, 2 * clk_half, 2 * hclk_half);
  end

  always begin
    #(clk_half);
    clk = !clk;
  end

  always begin
    #(hclk_half);
    hclk = !hclk;
  end

  // Design
  logic        clk_rst_n;
  logic        ahb_rst_n;
  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        cross_req;
  logic [15:2] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_ready;
  logic        cross_idle;
  logic        cross_err;
  logic [31:0] cross_rdata;
  logic        access_req;
  logic [15:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic        access_err;
  logic [31:0] access_rdata;

  reset_sync u_rst_sync (.clk(clk), .rst_n_async(rst_n), .scan_mode(1'b0), .rst_n(clk_rst_n));
  reset_sync u_hrst_sync (.clk(hclk), .rst_n_async(hresetn), .scan_mode(1'b0), .rst_n(ahb_rst_n));

  ahb_slave u_ahb (
    .hclk(hclk), .hrst_n(ahb_rst_n), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .cross_req(cross_req), .cross_addr(cross_addr), .cross_write(cross_write),
    .cross_wdata(cross_wdata), .cross_ack(cross_ack), .cross_ready(cross_ready),
    .cross_idle(cross_idle), .cross_err(cross_err), .cross_rdata(cross_rdata)
  );

  ahb_crossing u_cross (
    .clk(clk), .rst_n(clk_rst_n), .cross_req(cross_req), .cross_addr(cross_addr),
    .cross_write(cross_write), .cross_wdata(cross_wdata), .cross_ack(cross_ack),
    .cross_ready(cross_ready), .cross_idle(cross_idle), .cross_err(cross_err),
    .cross_rdata(cross_rdata), .access_req(access_req), .access_addr(access_addr),
    .access_write(access_write), .access_wdata(access_wdata), .access_ack(access_ack),
    .access_err(access_err), .access_rdata(access_rdata)
  );

  hub_stub u_hub (
    .clk(clk), .rst_n(clk_rst_n), .access_req(access_req), .access_addr(access_addr),
    .access_write(access_write), .access_wdata(access_wdata), .access_ack(access_ack),
    .access_err(access_err), .access_rdata(access_rdata)
  );

  // Bookkeeping
  int errors = 0;
  int transfers = 0;
  int okay_count = 0;
  int error_count = 0;
  int aborted = 0;
  int resets_injected = 0;
  int last_read_sequence = 0;
  logic [31:0] next_data = 32'h1000_0000;
  logic [31:0] written_data [$];
  bit          written_okay [$];
  bit          master_abort = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Protocol monitor: two-cycle ERROR, zero-wait OKAY for IDLE, hreadyout
  // high in reset. Outputs are sampled at the falling edge, halfway through
  // the cycle that the next rising edge ends.
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;
  logic idle_phase = 1'b0;
  logic reset_held = 1'b0;

  always @(negedge hclk) begin
    if (reset_held) begin
      if (!hreadyout) fail("hreadyout low in reset");
    end else if (ahb_rst_n) begin
      if (hresp && hreadyout && !(previous_resp && !previous_ready)) begin
        fail("ERROR response without its first cycle");
      end
      if (previous_resp && !previous_ready && !(hresp && hreadyout)) begin
        fail("first ERROR cycle not followed by the second");
      end
      if (idle_phase && !(hreadyout && !hresp)) begin
        fail("IDLE transfer did not get a zero-wait OKAY");
      end
    end
    previous_ready = hreadyout;
    previous_resp = hresp;
  end

  // The master drives just after the rising edge, so its outputs read at the
  // edge are the ones the slave samples
  always @(posedge hclk) begin
    reset_held <= !ahb_rst_n;
    idle_phase <= ahb_rst_n && previous_ready && !(hsel && htrans[1]);
  end

  // One AHB transfer, address phase after the edge that ends the previous one
  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                          output bit okay, output logic [31:0] data, output bit was_aborted);
    logic [31:0] value;
    value = next_data;
    next_data = next_data + 1;
    was_aborted = 1'b0;
    okay = 1'b0;
    data = '0;
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {16'hBEEF, address};
    hwrite = write;
    hsize = size;
    do begin
      @(negedge hclk);
    end while (!hreadyout || !ahb_rst_n);
    @(posedge hclk);
    #1;
    hsel = ($urandom_range(0, 1) == 1);
    htrans = 2'b00;
    haddr = {16'h0, address};
    hwdata = value;
    transfers++;
    if (write) begin
      written_data.push_back(value);
    end
    do begin
      @(negedge hclk);
      if (master_abort) begin
        was_aborted = 1'b1;
        break;
      end
    end while (!hreadyout);
    if (was_aborted) begin
      aborted++;
      if (write) written_okay.push_back(1'b0);
      return;
    end
    okay = !hresp;
    data = hrdata;
    if (write) written_okay.push_back(okay);
    if (okay) okay_count++; else error_count++;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
  endtask

  // Checked access: a good read must carry its own address and a newer
  // sequence number than any earlier read
  task automatic access(input bit write, input logic [15:0] address, input logic [2:0] size,
                        input bit expect_error, output bit was_aborted);
    bit okay;
    logic [31:0] data;
    transfer(write, address, size, okay, data, was_aborted);
    if (was_aborted) return;
    if (okay && expect_error) fail($sformatf("OKAY where ERROR was due, address %h size %0d", address, size));
    if (okay && !write) begin
      if (data[31:24] != address[9:2] || data[23:16] != 8'h5A) begin
        fail($sformatf("read of %h returned %h (stale or foreign answer)", address, data));
      end
      if (int'(data[15:0]) <= last_read_sequence) begin
        fail($sformatf("read of %h returned old sequence %0d", address, data[15:0]));
      end
      last_read_sequence = int'(data[15:0]);
    end
  endtask

  task automatic random_access(input bit allow_error);
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    bit expect_error;
    bit dummy;
    write = ($urandom_range(0, 1) == 1);
    address = {2'b00, ($urandom_range(0, 7) == 0 && allow_error) ? 1'b1 : 1'b0, 5'd0, 6'($urandom_range(0, 63)), 2'b00};
    size = 3'b010;
    if (allow_error && $urandom_range(0, 9) == 0) size = 3'b001;
    if (allow_error && $urandom_range(0, 9) == 0) address[1:0] = 2'b10;
    expect_error = address[13] || size != 3'b010 || address[1:0] != 2'b00;
    access(write, address, size, expect_error, dummy);
  endtask

  // Handshake steps at which a reset is injected
  task automatic wait_step(input int step);
    case (step)
      0: wait (u_ahb.state == u_ahb.SLAVE_WAIT_IDLE);
      1: wait (cross_req);
      2: wait (u_cross.state == u_cross.CROSS_ACCESS);
      3: wait (cross_ack);
      4: wait (u_ahb.ack_s);
      5: wait (cross_ack && !cross_req);
      6: wait (!cross_ack && u_cross.state == u_cross.CROSS_IDLE);
      default: wait (cross_idle);
    endcase
  endtask

  task automatic pulse_reset(input bit clk_domain);
    if (clk_domain) begin
      #(int'($urandom_range(1, 2 * clk_half - 1)));
      rst_n = 1'b0;
      #(2 * clk_half);
      rst_n = 1'b1;
    end else begin
      #(int'($urandom_range(1, 2 * hclk_half - 1)));
      hresetn = 1'b0;
      master_abort = 1'b1;
      #(2 * hclk_half);
      hresetn = 1'b1;
      @(posedge hclk);
      master_abort = 1'b0;
    end
  endtask

  // Scenario: a transfer, a one-cycle reset at one step, then an access in
  // the first cycle the slave is out of reset
  task automatic reset_scenario(input int step, input bit clk_domain);
    bit dummy;
    // Start from a crossing that has settled after the previous reset
    wait (u_ahb.ready_s && u_ahb.idle_s && !cross_req);
    @(posedge hclk);
    fork
      begin
        // A write, so that a repeated execution shows in the hub's log
        access(1'b1, 16'h0080 + 16'(4 * step), 3'b010, 1'b0, dummy);
      end
      begin
        fork
          begin
            wait_step(step);
            pulse_reset(clk_domain);
            resets_injected++;
          end
          begin
            // The step may be skipped when the transfer finishes first
            repeat (400) @(posedge hclk);
          end
        join_any
        disable fork;
      end
    join
    // A master reset with hresetn leaves reset through the same two-flop
    // synchronizer as the slave
    if (clk_domain) begin
      @(posedge hclk);
    end else begin
      wait (ahb_rst_n);
    end
    access(1'b0, 16'h0040 + 16'(4 * step), 3'b010, 1'b0, dummy);
    repeat (3) random_access(1'b1);
  endtask

  // Optional trace of the handshake
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(u_ahb.state or cross_req or u_ahb.ack_s or u_ahb.ready_s or u_ahb.idle_s or u_cross.state
           or cross_ack or cross_ready or cross_idle or rst_n or hresetn or ahb_rst_n or clk_rst_n) begin
    if (trace) begin
      $display("%0t: slave %0d req %b ack_s %b ready_s %b idle_s %b | cross %0d ack %b ready %b idle %b | rst_n %b/%b hresetn %b/%b",
               $time, u_ahb.state, cross_req, u_ahb.ack_s, u_ahb.ready_s, u_ahb.idle_s, u_cross.state,
               cross_ack, cross_ready, cross_idle, rst_n, clk_rst_n, hresetn, ahb_rst_n);
    end
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit dummy;
    #(10);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // First access right after both resets: refused or done, never stale
    access(1'b0, 16'h0010, 3'b010, 1'b0, dummy);

    repeat (40) random_access(1'b1);

    for (int step = 0; step < 8; step++) begin
      reset_scenario(step, 1'b1);
      reset_scenario(step, 1'b0);
    end

    repeat (40) random_access(1'b1);

    // Every write done at most once, and exactly once when it got OKAY
    foreach (written_data[i]) begin
      int count;
      count = u_hub.write_count.exists(written_data[i]) ? u_hub.write_count[written_data[i]] : 0;
      if (count > 1) fail($sformatf("write %h done %0d times", written_data[i], count));
      if (written_okay[i] && count != 1) fail($sformatf("write %h answered OKAY but done %0d times", written_data[i], count));
    end
    if (u_hub.requests_while_busy != 0) fail("hub saw a request while busy");

    $display("transfers %0d: OKAY %0d, ERROR %0d, abandoned in hresetn %0d", transfers, okay_count, error_count, aborted);
    $display("resets injected at a handshake step: %0d of 16", resets_injected);
    if (resets_injected < 12) fail("too few handshake steps reached");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
