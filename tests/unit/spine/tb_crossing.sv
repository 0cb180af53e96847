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
    void'($value$plusargs("clk_half=%d", clk_half));
    void'($value$plusargs("hclk_half=%d", hclk_half));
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
  int window_cases = 0;
  int last_read_sequence = 0;
  logic [31:0] next_data = 32'h1000_0000;
  logic [31:0] written_data [$];
  bit          written_okay [$];
  logic [31:0] dropped_data [$];
  bit          master_abort = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Protocol monitor: two-cycle ERROR, zero-wait OKAY for IDLE, hreadyout
  // high in reset unless a transfer was taken on one of the last two edges.
  // Outputs are sampled at the falling edge, halfway through the cycle that
  // the next rising edge ends.
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;
  logic idle_phase = 1'b0;
  logic reset_held = 1'b0;
  int   edges_since_taken = 2;

  always @(negedge hclk) begin
    if (reset_held) begin
      if (!hreadyout && edges_since_taken >= 2) fail("hreadyout low in reset");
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
    if (previous_ready && hsel && htrans[1]) begin
      edges_since_taken <= 0;
    end else if (edges_since_taken < 2) begin
      edges_since_taken <= edges_since_taken + 1;
    end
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

  // Transfers at the reset release
  // Edge 1 is the first rising edge of hclk that samples hresetn high. The
  // slave's synchronizer still holds it in reset on edges 1 and 2, and a
  // master released by hresetn may start a transfer on either.
  int release_edge = 0;
  int hresetn_falls = 0;
  int first_done [1:2] = '{1000, 1000};
  int last_done [1:2] = '{0, 0};

  always @(posedge hresetn) begin
    release_edge = 0;
  end

  always @(negedge hresetn) begin
    hresetn_falls++;
  end

  always @(posedge hclk) begin
    if (hresetn) release_edge++;
  end

  task automatic assert_hresetn();
    hresetn = 1'b0;
    master_abort = 1'b1;
  endtask

  // Released at a random point of the cycle after a rising edge
  task automatic release_hresetn();
    #(int'($urandom_range(2, 2 * hclk_half - 2)));
    hresetn = 1'b1;
    master_abort = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // One transfer started now. hreadyout changes only just after a rising
  // edge, so the level read 1 ps after an edge is the one the next edge
  // samples. Edges are numbered from the last release of hresetn.
  task automatic window_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                                 output int taken_edge, output int done_edge, output bit okay,
                                 output logic [31:0] data, output logic [31:0] value,
                                 output bit was_aborted);
    int falls;
    falls = hresetn_falls;
    value = next_data;
    next_data = next_data + 1;
    okay = 1'b0;
    data = '0;
    was_aborted = 1'b0;
    taken_edge = 0;
    done_edge = 0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {16'hBEEF, address};
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      @(posedge hclk);
      #1;
    end
    taken_edge = release_edge + 1;
    @(posedge hclk);
    #1;
    hsel = ($urandom_range(0, 1) == 1);
    htrans = 2'b00;
    haddr = {16'h0, address};
    hwdata = value;
    transfers++;
    forever begin
      if (hresetn_falls != falls) begin
        was_aborted = 1'b1;
        aborted++;
        return;
      end
      if (hreadyout) break;
      @(posedge hclk);
      #1;
    end
    done_edge = release_edge + 1;
    okay = !hresp;
    data = hrdata;
    if (write) begin
      written_data.push_back(value);
      written_okay.push_back(okay);
    end
    if (okay) okay_count++; else error_count++;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
  endtask

  function automatic string direction(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // A good transfer done once: OKAY, a write counted once by the hub, a read
  // with its own address and a new sequence number
  task automatic check_done(input string name, input bit write, input logic [15:0] address,
                            input bit okay, input logic [31:0] data, input logic [31:0] value);
    int count;
    if (!okay) begin
      fail($sformatf("%s: ERROR where OKAY was due", name));
      return;
    end
    if (write) begin
      count = u_hub.write_count.exists(value) ? u_hub.write_count[value] : 0;
      if (count != 1) fail($sformatf("%s: write %h answered OKAY and done %0d times", name, value, count));
    end else begin
      if (data[31:24] != address[9:2] || data[23:16] != 8'h5A) begin
        fail($sformatf("%s: read of %h returned %h", name, address, data));
      end else if (int'(data[15:0]) <= last_read_sequence) begin
        fail($sformatf("%s: read of %h returned old sequence %0d", name, address, data[15:0]));
      end
      last_read_sequence = int'(data[15:0]);
    end
  endtask

  // Scenario: hresetn with the bus idle or in mid-traffic, then a transfer
  // whose address phase meets edge 1 or 2
  task automatic window_scenario(input int edge_number, input bit write, input bit traffic);
    bit dummy;
    bit okay;
    bit was_aborted;
    int step;
    int taken_edge;
    int done_edge;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    string name;

    wait (u_ahb.ready_s && u_ahb.idle_s && !cross_req);
    @(posedge hclk);

    // Traffic: hresetn at a handshake step of a write, or just after it ends
    step = int'($urandom_range(1, 5));
    if (!traffic) begin
      #(int'($urandom_range(1, 2 * hclk_half - 1)));
      assert_hresetn();
    end else if (step == 5) begin
      access(1'b1, 16'h0100 + 16'(4 * window_cases), 3'b010, 1'b0, dummy);
      #(int'($urandom_range(1, 2 * hclk_half - 1)));
      assert_hresetn();
    end else begin
      fork
        access(1'b1, 16'h0100 + 16'(4 * window_cases), 3'b010, 1'b0, dummy);
        begin
          wait_step(step);
          #(int'($urandom_range(1, 2 * hclk_half - 1)));
          assert_hresetn();
        end
      join
    end
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (int'($urandom_range(1, 3))) @(posedge hclk);
    release_hresetn();

    if (edge_number == 2) begin
      @(posedge hclk);
    end
    #1;
    address = 16'h0180 + 16'(4 * window_cases);
    window_transfer(write, address, 3'b010, taken_edge, done_edge, okay, data, value, was_aborted);

    name = $sformatf("%s at edge %0d", direction(write), edge_number);
    if (traffic) name = $sformatf("%s after traffic (step %0d)", name, step);
    $display("- %s: taken at edge %0d, done at edge %0d", name, taken_edge, done_edge);
    if (taken_edge != edge_number) fail($sformatf("%s: taken at edge %0d", name, taken_edge));
    if (was_aborted) fail($sformatf("%s: aborted", name));
    if (done_edge <= 3) fail($sformatf("%s: done at edge %0d, before the slave left reset", name, done_edge));
    check_done(name, write, address, okay, data, value);
    if (!traffic) begin
      if (done_edge < first_done[edge_number]) first_done[edge_number] = done_edge;
      if (done_edge > last_done[edge_number]) last_done[edge_number] = done_edge;
    end
    window_cases++;

    access(1'b0, 16'h0040, 3'b010, 1'b0, dummy);
  endtask

  // Scenario: a transfer held at the release is met by hresetn again before
  // the slave starts it on edge 3. Its master is reset too, so it must be
  // dropped, and the transfer after the second release must be done once.
  // The second pulse is either shorter than a cycle or one to two cycles.
  task automatic window_again_scenario(input int edge_number, input bit write);
    bit dummy;
    bit okay;
    bit was_aborted;
    bit short_pulse;
    int offset;
    int taken_edge;
    int done_edge;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] held_value;
    logic [15:0] address;
    string name;

    wait (u_ahb.ready_s && u_ahb.idle_s && !cross_req);
    @(posedge hclk);
    #(int'($urandom_range(1, 2 * hclk_half - 1)));
    assert_hresetn();
    repeat (int'($urandom_range(1, 2))) @(posedge hclk);
    release_hresetn();

    if (edge_number == 2) begin
      @(posedge hclk);
    end
    #1;
    short_pulse = ($urandom_range(0, 1) == 1);
    fork
      window_transfer(write, 16'h01C0, 3'b010, taken_edge, done_edge, okay, data, held_value, was_aborted);
      begin
        @(posedge hclk);
        if (short_pulse) begin
          offset = int'($urandom_range(2, 2 * hclk_half - 3));
          #(offset);
          assert_hresetn();
          #(int'($urandom_range(1, 2 * hclk_half - 2 - offset)));
          hresetn = 1'b1;
          master_abort = 1'b0;
        end else begin
          #(int'($urandom_range(2, (3 - edge_number) * 2 * hclk_half - 2)));
          assert_hresetn();
          repeat (int'($urandom_range(1, 2))) @(posedge hclk);
          release_hresetn();
        end
      end
    join
    if (taken_edge != edge_number) fail($sformatf("held transfer at edge %0d taken at edge %0d", edge_number, taken_edge));
    if (!was_aborted) fail($sformatf("held transfer at edge %0d finished although hresetn came first", edge_number));
    if (write) dropped_data.push_back(held_value);
    hsel = 1'b0;
    htrans = 2'b00;

    #1;
    address = 16'h01D0 + 16'(4 * window_cases);
    window_transfer(write, address, 3'b010, taken_edge, done_edge, okay, data, value, was_aborted);
    name = $sformatf("%s after hresetn again from edge %0d", direction(write), edge_number);
    if (short_pulse) name = {name, ", pulse shorter than a cycle"};
    $display("- %s: taken at edge %0d, done at edge %0d", name, taken_edge, done_edge);
    if (was_aborted) fail($sformatf("%s: aborted", name));
    if (done_edge <= 3) fail($sformatf("%s: done at edge %0d, before the slave left reset", name, done_edge));
    check_done(name, write, address, okay, data, value);
    window_cases++;

    access(1'b0, 16'h0040, 3'b010, 1'b0, dummy);
  endtask

  // Scenario: a transfer on edge 1 or 2 that must be refused, because of its
  // size, its alignment, or a clk reset that came with hresetn
  task automatic window_refused_scenario(input int edge_number, input bit write, input int cause);
    bit dummy;
    bit okay;
    bit was_aborted;
    int taken_edge;
    int done_edge;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    logic [2:0] size;
    string name;

    wait (u_ahb.ready_s && u_ahb.idle_s && !cross_req);
    @(posedge hclk);
    #(int'($urandom_range(1, 2 * hclk_half - 1)));
    assert_hresetn();
    if (cause == 2) rst_n = 1'b0;
    repeat (int'($urandom_range(1, 3))) @(posedge hclk);
    release_hresetn();
    rst_n = 1'b1;

    if (edge_number == 2) begin
      @(posedge hclk);
    end
    #1;
    address = 16'h0200 + 16'(4 * window_cases);
    size = 3'b010;
    if (cause == 0) size = 3'b001;
    if (cause == 1) address[1:0] = 2'b10;
    window_transfer(write, address, size, taken_edge, done_edge, okay, data, value, was_aborted);
    name = $sformatf("%s at edge %0d refused (cause %0d)", direction(write), edge_number, cause);
    $display("- %s: taken at edge %0d, done at edge %0d", name, taken_edge, done_edge);
    if (taken_edge != edge_number) fail($sformatf("%s: taken at edge %0d", name, taken_edge));
    if (was_aborted) fail($sformatf("%s: aborted", name));
    if (done_edge <= 4) fail($sformatf("%s: done at edge %0d, before the slave left reset", name, done_edge));
    if (okay) fail($sformatf("%s: OKAY where ERROR was due", name));
    if (write) dropped_data.push_back(value);
    window_cases++;

    access(1'b0, 16'h0040, 3'b010, 1'b0, dummy);
  endtask

  // Optional trace of the handshake
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(hreadyout or u_ahb.state or cross_req or u_ahb.ack_s or u_ahb.ready_s or u_ahb.idle_s or u_cross.state
           or cross_ack or cross_ready or cross_idle or rst_n or hresetn or ahb_rst_n or clk_rst_n) begin
    if (trace) begin
      $display("%0t: hreadyout %b slave %0d req %b ack_s %b ready_s %b idle_s %b | cross %0d ack %b ready %b idle %b | rst_n %b/%b hresetn %b/%b",
               $time, hreadyout, u_ahb.state, cross_req, u_ahb.ack_s, u_ahb.ready_s, u_ahb.idle_s, u_cross.state,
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

    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      for (int kind = 0; kind < 4; kind++) begin
        window_scenario(edge_number, kind[0], kind[1]);
      end
      window_again_scenario(edge_number, 1'b1);
      window_again_scenario(edge_number, 1'b0);
      for (int cause = 0; cause < 3; cause++) begin
        window_refused_scenario(edge_number, cause != 1, cause);
      end
    end

    repeat (40) random_access(1'b1);

    // Every write done at most once, and exactly once when it got OKAY
    foreach (written_data[i]) begin
      int count;
      count = u_hub.write_count.exists(written_data[i]) ? u_hub.write_count[written_data[i]] : 0;
      if (count > 1) fail($sformatf("write %h done %0d times", written_data[i], count));
      if (written_okay[i] && count != 1) fail($sformatf("write %h answered OKAY but done %0d times", written_data[i], count));
    end
    foreach (dropped_data[i]) begin
      if (u_hub.write_count.exists(dropped_data[i])) fail($sformatf("write %h done although it was dropped or refused", dropped_data[i]));
    end
    if (u_hub.requests_while_busy != 0) fail("hub saw a request while busy");

    $display("transfers %0d: OKAY %0d, ERROR %0d, abandoned in hresetn %0d", transfers, okay_count, error_count, aborted);
    $display("resets injected at a handshake step: %0d of 16", resets_injected);
    $display("transfers at the reset release: %0d; alone, done at edges %0d to %0d from edge 1 and %0d to %0d from edge 2",
             window_cases, first_done[1], last_done[1], first_done[2], last_done[2]);
    if (resets_injected < 12) fail("too few handshake steps reached");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
