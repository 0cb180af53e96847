Release 3.2's spine unit tests: the hclk reset synchronizer registered as in the top, with a check that no slave next value moves between hclk edges when hresetn falls inside a cycle; the refresh input of loopback alignment; file lists and a lint waiver for the 3.x library; the spine bench on release 3.x's INFO, symmetric code and hreadyout in hresetn.

--- a/tests/unit/spine/run.py
+++ b/tests/unit/spine/run.py
@@ -12,8 +12,20 @@
 THREADS = "3"
 
 PACKAGE = [ROOT / "rtl" / "greenfinch_pkg.sv"]
-SYNCHRONIZERS = [ROOT / "rtl" / "lib" / "sync_2ff.sv", ROOT / "rtl" / "lib" / "reset_sync.sv"]
-SPINE = sorted((ROOT / "rtl" / "spine").glob("*.sv"))
+CELLS = ROOT / "sim" / "cells"
+SYNCHRONIZERS = [
+    CELLS / "INVx1_ASAP7_75t_L.v",
+    CELLS / "AO22x1_ASAP7_75t_L.v",
+    ROOT / "rtl" / "lib" / "reset_bypass.sv",
+    ROOT / "rtl" / "lib" / "sync_2ff.sv",
+    ROOT / "rtl" / "lib" / "reset_sync.sv",
+]
+SPINE = [
+    CELLS / "TIEHIx1_ASAP7_75t_L.v",
+    CELLS / "TIELOx1_ASAP7_75t_L.v",
+    ROOT / "rtl" / "lib" / "revision_ties.sv",
+    *sorted((ROOT / "rtl" / "spine").glob("*.sv")),
+]
 TOP = ROOT / "rtl" / "greenfinch_dpc.sv"
 WAIVERS = HERE / "lint.vlt"
 
--- a/tests/unit/spine/lint.vlt
+++ b/tests/unit/spine/lint.vlt
@@ -4,3 +4,6 @@
 // The partition and the engine are linted by their own tests
 lint_off -file "*/rtl/corrector/*"
 lint_off -file "*/rtl/engine/*"
+// With REGISTERED set the copy flop takes the place of the second stage,
+// so the second stage's output is left unused
+lint_off -rule UNUSEDSIGNAL -file "*/rtl/lib/reset_sync.sv" -match "*'stages'*"
--- a/tests/unit/spine/tb_crossing.sv
+++ b/tests/unit/spine/tb_crossing.sv
@@ -63,10 +63,10 @@
   logic [31:0] access_rdata;
 
   reset_sync u_rst_sync (.clk(clk), .rst_n_async(rst_n), .scan_mode(1'b0), .rst_n(clk_rst_n));
-  reset_sync u_hrst_sync (.clk(hclk), .rst_n_async(hresetn), .scan_mode(1'b0), .rst_n(ahb_rst_n));
+  reset_sync #(.REGISTERED(1'b1)) u_hrst_sync (.clk(hclk), .rst_n_async(hresetn), .scan_mode(1'b0), .rst_n(ahb_rst_n));
 
   ahb_slave u_ahb (
-    .hclk(hclk), .hrst_n(ahb_rst_n), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
+    .hclk(hclk), .hrst_n(ahb_rst_n), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
     .hsize(hsize), .hwdata(hwdata), .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout),
     .hresp(hresp), .cross_req(cross_req), .cross_addr(cross_addr), .cross_write(cross_write),
     .cross_wdata(cross_wdata), .cross_ack(cross_ack), .cross_ready(cross_ready),
@@ -232,6 +232,96 @@
     access(write, address, size, expect_error, dummy);
   endtask
 
+  // Slave flops that keep state through hresetn
+  // hresetn clears the slave's reset synchronizer asynchronously. If that
+  // reached these next values between hclk edges, a fall close to an edge
+  // could load the request and its held word (address, direction and data,
+  // no reset) apart from each other in silicon. So with scan_mode low each
+  // of them must only change at a rising edge of hclk.
+  logic       slave_reset;
+  logic       request_next;
+  logic       held_load;
+  logic       early_held_next;
+  logic [1:0] answer_next;
+  logic [5:0] edge_bound;
+  logic [5:0] edge_bound_last = '0;
+  time        last_hclk_edge = 0;
+  bit         edge_check = 1'b0;
+  int         edge_check_errors = 0;
+
+  assign slave_reset = u_ahb.hrst_n;
+  assign request_next = cross_req ? u_ahb.keep : u_ahb.raise;
+  assign held_load = u_ahb.raise && !cross_req;
+  assign early_held_next = u_ahb.early && !u_ahb.hrst_n;
+  assign answer_next = u_ahb.hrst_n ? u_ahb.u_sync_answer.meta : 2'b00;
+  assign edge_bound = {slave_reset, request_next, held_load, early_held_next, answer_next};
+
+  always @(posedge hclk) begin
+    last_hclk_edge = $time;
+    edge_check = 1'b1;
+  end
+
+  always @(edge_bound) begin
+    if (edge_check && $time != last_hclk_edge) begin
+      edge_check_errors++;
+      fail($sformatf("between hclk edges (hresetn %b): {hrst_n, request next, held word load, early_held next, answer next} %b -> %b",
+                     hresetn, edge_bound_last, edge_bound));
+    end
+    edge_bound_last = edge_bound;
+  end
+
+  // The rest of the next values also follow the bus inputs, which the master
+  // changes just after each rising edge. They are compared across each
+  // hresetn fall that the scenario below places inside a cycle.
+  function automatic logic [2:0] state_next();
+    if (!u_ahb.hrst_n) return 3'(u_ahb.SLAVE_IDLE);
+    case (u_ahb.state)
+      u_ahb.SLAVE_IDLE, u_ahb.SLAVE_ERROR_SECOND: begin
+        if (!u_ahb.start) return 3'(u_ahb.SLAVE_IDLE);
+        return 3'(u_ahb.refused ? u_ahb.SLAVE_ERROR_FIRST : u_ahb.SLAVE_WAIT_IDLE);
+      end
+      u_ahb.SLAVE_WAIT_IDLE: begin
+        if (!u_ahb.ready_s) return 3'(u_ahb.SLAVE_ERROR_FIRST);
+        if (u_ahb.raise && !cross_req) return 3'(u_ahb.SLAVE_REQUEST);
+        return 3'(u_ahb.state);
+      end
+      u_ahb.SLAVE_REQUEST: begin
+        if (!u_ahb.ready_s) return 3'(u_ahb.SLAVE_ERROR_FIRST);
+        if (!u_ahb.idle_s) return 3'(u_ahb.SLAVE_WAIT_ACK);
+        return 3'(u_ahb.state);
+      end
+      u_ahb.SLAVE_WAIT_ACK: begin
+        if (!u_ahb.ready_s) return 3'(u_ahb.SLAVE_ERROR_FIRST);
+        if (u_ahb.ack_s) return 3'(cross_err ? u_ahb.SLAVE_ERROR_FIRST : u_ahb.SLAVE_IDLE);
+        return 3'(u_ahb.state);
+      end
+      u_ahb.SLAVE_ERROR_FIRST: return 3'(u_ahb.SLAVE_ERROR_SECOND);
+      default: return 3'(u_ahb.SLAVE_IDLE);
+    endcase
+  endfunction
+
+  typedef struct packed {
+    logic       request;
+    logic       held_load;
+    logic       pending_load;
+    logic       early;
+    logic       early_held;
+    logic [2:0] state;
+    logic [1:0] answer;
+  } slave_next_t;
+
+  function automatic slave_next_t slave_next();
+    slave_next_t next;
+    next.request = request_next;
+    next.held_load = held_load;
+    next.pending_load = u_ahb.transfer;
+    next.early = u_ahb.transfer && !u_ahb.hrst_n;
+    next.early_held = early_held_next;
+    next.state = state_next();
+    next.answer = answer_next;
+    return next;
+  endfunction
+
   // Handshake steps at which a reset is injected
   task automatic wait_step(input int step);
     case (step)
@@ -596,6 +686,125 @@
     access(1'b0, 16'h0040, 3'b010, 1'b0, dummy);
   endtask
 
+  // Scenario: hresetn falls at a chosen point inside an hclk cycle, either in
+  // the cycle in which a held write raises its request or at a handshake step.
+  // The slave's next values are compared 1 ps before and 1 ps after the fall.
+  int inside_falls = 0;
+  int raise_falls = 0;
+  int held_falls = 0;
+
+  task automatic fall_inside_cycle(input int delay, input string name);
+    slave_next_t ahead;
+    slave_next_t behind;
+    #(delay - 1);
+    ahead = slave_next();
+    if (ahead.held_load) raise_falls++;
+    #1;
+    assert_hresetn();
+    #1;
+    behind = slave_next();
+    inside_falls++;
+    if (behind != ahead) begin
+      fail($sformatf("%s: the hresetn fall changed the slave's next values", name));
+      if (behind.request != ahead.request) fail($sformatf("%s: request next %b -> %b", name, ahead.request, behind.request));
+      if (behind.held_load != ahead.held_load) fail($sformatf("%s: held word load %b -> %b", name, ahead.held_load, behind.held_load));
+      if (behind.pending_load != ahead.pending_load) fail($sformatf("%s: address phase load %b -> %b", name, ahead.pending_load, behind.pending_load));
+      if (behind.early != ahead.early) fail($sformatf("%s: early next %b -> %b", name, ahead.early, behind.early));
+      if (behind.early_held != ahead.early_held) fail($sformatf("%s: early_held next %b -> %b", name, ahead.early_held, behind.early_held));
+      if (behind.state != ahead.state) fail($sformatf("%s: state next %0d -> %0d", name, ahead.state, behind.state));
+      if (behind.answer != ahead.answer) fail($sformatf("%s: answer synchronizer next %b -> %b", name, ahead.answer, behind.answer));
+    end
+  endtask
+
+  // Two writes back to back. The second address phase is on the bus during
+  // the first data phase, so the slave takes it on the edge after it answers
+  // the first, and holds it until the clk side reports idle again.
+  task automatic write_pair(input logic [15:0] address);
+    logic [31:0] first_value;
+    logic [31:0] second_value;
+    first_value = next_data;
+    second_value = next_data + 1;
+    next_data = next_data + 2;
+    #1;
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = 3'b010;
+    haddr = {16'hBEEF, address};
+    do begin
+      @(negedge hclk);
+    end while (!hreadyout || !ahb_rst_n);
+    @(posedge hclk);
+    #1;
+    hwdata = first_value;
+    haddr = {16'hBEEF, address + 16'd4};
+    transfers += 2;
+    written_data.push_back(first_value);
+    do begin
+      @(negedge hclk);
+    end while (!hreadyout);
+    if (hresp) fail($sformatf("write pair at %h: ERROR where OKAY was due", address));
+    written_okay.push_back(!hresp);
+    okay_count++;
+    @(posedge hclk);
+    #1;
+    hwdata = second_value;
+    hsel = 1'b0;
+    htrans = 2'b00;
+    haddr = '0;
+    written_data.push_back(second_value);
+    do begin
+      @(negedge hclk);
+    end while (!hreadyout && !master_abort);
+    written_okay.push_back(hreadyout && !hresp && !master_abort);
+    if (master_abort) aborted++;
+    else if (hresp) error_count++;
+    else okay_count++;
+  endtask
+
+  task automatic torn_request_scenario(input int offset, input bit held_write, input int step);
+    bit dummy;
+    int held_cycles;
+    string name;
+    wait (u_ahb.ready_s && u_ahb.idle_s && !cross_req);
+    @(posedge hclk);
+    if (held_write) begin
+      name = $sformatf("held write, fall %0d ps after the edge", offset);
+      fork
+        write_pair(16'h0300);
+        begin
+          wait (u_ahb.state == u_ahb.SLAVE_WAIT_ACK);
+          wait (u_ahb.state == u_ahb.SLAVE_WAIT_IDLE);
+          held_cycles = 0;
+          #2;
+          while (!held_load) begin
+            held_cycles++;
+            @(posedge hclk);
+            #2;
+          end
+          if (held_cycles > 0) held_falls++;
+          fall_inside_cycle(offset - 2, name);
+        end
+      join
+    end else begin
+      name = $sformatf("step %0d, fall %0d ps after the edge", step, offset);
+      fork
+        access(1'b1, 16'h0308, 3'b010, 1'b0, dummy);
+        begin
+          wait_step(step);
+          @(posedge hclk);
+          fall_inside_cycle(offset, name);
+        end
+      join
+    end
+    hsel = 1'b0;
+    htrans = 2'b00;
+    repeat (2) @(posedge hclk);
+    release_hresetn();
+    wait (ahb_rst_n);
+    access(1'b0, 16'h0040, 3'b010, 1'b0, dummy);
+  endtask
+
   // Optional trace of the handshake
   bit trace;
   initial trace = $test$plusargs("trace");
@@ -645,6 +854,19 @@
       end
     end
 
+    // hresetn inside the cycle, at seven points from just after an edge to
+    // just before the next
+    begin
+      int period;
+      int points [7];
+      period = 2 * hclk_half;
+      points = '{4, period / 8, period / 4, period / 2 - 1, 5 * period / 8, 3 * period / 4, period - 3};
+      foreach (points[i]) begin
+        torn_request_scenario(points[i], 1'b1, 0);
+        torn_request_scenario(points[i], 1'b0, i % 6);
+      end
+    end
+
     repeat (40) random_access(1'b1);
 
     // Every write done at most once, and exactly once when it got OKAY
@@ -664,6 +886,9 @@
     $display("transfers at the reset release: %0d; alone, done at edges %0d to %0d from edge 1 and %0d to %0d from edge 2",
              window_cases, first_done[1], last_done[1], first_done[2], last_done[2]);
     if (resets_injected < 12) fail("too few handshake steps reached");
+    $display("hresetn falls placed inside a cycle: %0d, %0d with the request about to rise, %0d of them a held write's; slave changes between edges: %0d",
+             inside_falls, raise_falls, held_falls, edge_check_errors);
+    if (held_falls < 7) fail("too few falls met a held write's request cycle");
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tests/unit/spine/tb_align.sv
+++ b/tests/unit/spine/tb_align.sv
@@ -11,6 +11,7 @@
   logic [11:0] north_instant = '0;
   logic [3:0]  north_phase = '0;
   logic [11:0] tag_offset = '0;
+  logic [7:0]  refresh = '0;
   logic [2:0]  select_phase = '0;
   logic        take = 1'b0;
   logic [2:0]  take_phase = '0;
@@ -77,6 +78,13 @@
     step(4);
   endtask
 
+  task automatic do_refresh(input logic [7:0] phases);
+    refresh = phases;
+    step();
+    refresh = '0;
+    step(4);
+  endtask
+
   task automatic do_take(input int phase, input int tag);
     take = 1'b1;
     take_phase = 3'(phase);
@@ -187,6 +195,27 @@
     // Phases are independent
     expect_candidate(7, 1'b0, -1, -1, "untouched phase");
 
+    // An ALIGN write is an event of every phase, a swapping BANK write one of
+    // its own phase, with s = instant + 2 as for a swap
+    set_instant(600);
+    for (int p = 0; p < 8; p++) send_error(p, 590 + p, 40 + p);
+    do_refresh(8'hFF);
+    for (int p = 0; p < 8; p++) expect_candidate(p, 1'b0, -1, -1, "measured before an ALIGN write");
+    set_instant(620);
+    send_error(2, 601, 50);
+    expect_candidate(2, 1'b0, -1, -1, "one instant before the ALIGN write's instant");
+    for (int p = 0; p < 8; p++) send_error(p, 610 + p, 60 + p);
+    for (int p = 0; p < 8; p++) expect_candidate(p, 1'b1, 610 + p, 60 + p, "measured well after an ALIGN write");
+
+    do_refresh(8'h08);
+    expect_candidate(3, 1'b0, -1, -1, "measured before a BANK write to its phase");
+    for (int p = 0; p < 8; p++) begin
+      if (p != 3) expect_candidate(p, 1'b1, 610 + p, 60 + p, "BANK write to another phase");
+    end
+    set_instant(640);
+    send_error(3, 630, 70);
+    expect_candidate(3, 1'b1, 630, 70, "measured well after a BANK write");
+
     // Reset clears the flags
     rst_n = 1'b0;
     step(3);
--- a/tests/unit/spine/tb_spine.sv
+++ b/tests/unit/spine/tb_spine.sv
@@ -7,6 +7,7 @@
   localparam int CLK_HALF = 444;
   localparam int HCLK_HALF = 1250;
   localparam int RING = 8192;
+  localparam logic [7:0] VERSION = 8'h32;
 
   logic                        clk = 1'b0;
   logic                        hclk = 1'b0;
@@ -99,6 +100,15 @@
     strobe_at[slot(c)] = reset_at[slot(c)] && (phase_at[slot(c)] == dut.u_north.strobe_phase_q);
   end
 
+  // With zero coefficients a code passes unchanged, except that -8192 leaves
+  // as -8191
+  function automatic logic [PHASES*CODE_BITS-1:0] symmetric(input logic [PHASES*CODE_BITS-1:0] code);
+    for (int p = 0; p < PHASES; p++) begin
+      if (code[p*CODE_BITS +: CODE_BITS] == 14'h2000) code[p*CODE_BITS +: CODE_BITS] = 14'h2001;
+    end
+    return code;
+  endfunction
+
   // Output and partition pins
   int checked_words = 0;
   int valid_words = 0;
@@ -111,7 +121,7 @@
     if (c > 16 && checking) begin
       survived = 1'b1;
       for (int k = 1; k <= 12; k++) survived &= reset_at[slot(c - k)];
-      expect_code = (survived && valid_at[slot(c - 12)]) ? code_at[slot(c - 12)] : '0;
+      expect_code = (survived && valid_at[slot(c - 12)]) ? symmetric(code_at[slot(c - 12)]) : '0;
       if (dut.u_engine.updates_done == 0 && !coefficients_loaded) begin
         if (out_valid !== (survived && valid_at[slot(c - 12)]) || out_code !== expect_code) begin
           fail($sformatf("cycle %0d: out %b %h, expected %b %h", c, out_valid, out_code,
@@ -460,7 +470,7 @@
     repeat (10) @(posedge hclk);
 
     // Global registers
-    expect_reg(INFO, {16'd0, 8'd1, 8'(NUM_TERMS)});
+    expect_reg(INFO, {16'd0, VERSION, 8'(NUM_TERMS)});
     expect_reg(CTRL, 32'd0);
     write_reg(CTRL, 32'h01, 1'b0);
     write_reg(INFO, 32'h1234, 1'b0);
@@ -621,7 +631,8 @@
     repeat (200) @(posedge clk);
 
     // hresetn alone in mid-transfer: the clk domain keeps going, and the
-    // first transfer after it proceeds
+    // first transfer after it proceeds. hreadyout is high while hresetn is
+    // low, so the cut transfer ends within the pulse.
     fork
       begin
         bit okay;
@@ -634,12 +645,11 @@
         #(2 * HCLK_HALF);
         hresetn = 1'b1;
       end
-    join_any
-    disable fork;
+    join
     hsel = 1'b0;
     htrans = 2'b00;
     wait (dut.ahb_rst_n);
-    expect_reg(INFO, {16'd0, 8'd1, 8'(NUM_TERMS)});
+    expect_reg(INFO, {16'd0, VERSION, 8'(NUM_TERMS)});
     repeat (300) @(posedge clk);
 
     // Test mode drives the synchronized resets straight from the ports. The
