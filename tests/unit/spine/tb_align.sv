// Loopback alignment rules, driven at the unit's ports
`timescale 1ps / 1ps
module tb_align;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] lb_error_q = '0;
  logic [11:0] lb_tag_q = '0;
  logic [2:0]  lb_phase_q = '0;
  logic        lb_valid_q = 1'b0;
  logic [11:0] north_instant = '0;
  logic [3:0]  north_phase = '0;
  logic [11:0] tag_offset = '0;
  logic [2:0]  select_phase = '0;
  logic        take = 1'b0;
  logic [2:0]  take_phase = '0;
  logic [11:0] take_tag = '0;
  logic        swap = 1'b0;
  logic [2:0]  swap_phase = '0;
  logic        candidate_usable;
  logic [15:0] candidate_error;
  logic [11:0] candidate_tag;
  logic [31:0] lb_last;
  logic [11:0] lb_instant;

  always #444 clk = !clk;

  loopback_align u_align (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, text);
  endtask

  // Inputs change just after a rising edge
  task automatic step(input int clocks = 1);
    repeat (clocks) @(posedge clk);
    #1;
  endtask

  task automatic set_instant(input int value);
    north_instant = 12'(value);
    step(4);
  endtask

  task automatic send_error(input int phase, input int tag, input int value);
    lb_valid_q = 1'b1;
    lb_phase_q = 3'(phase);
    lb_tag_q = 12'(tag);
    lb_error_q = 16'(value);
    step();
    lb_valid_q = 1'b0;
    step(4);
  endtask

  task automatic expect_candidate(input int phase, input bit usable, input int tag = -1, input int value = -1, input string what = "");
    select_phase = 3'(phase);
    step(4);
    if (candidate_usable !== usable) begin
      fail($sformatf("%s: phase %0d usable %b, expected %b", what, phase, candidate_usable, usable));
    end
    if (usable && tag >= 0 && candidate_tag !== 12'(tag)) begin
      fail($sformatf("%s: phase %0d tag %0d, expected %0d", what, phase, candidate_tag, tag));
    end
    if (usable && value >= 0 && candidate_error !== 16'(value)) begin
      fail($sformatf("%s: phase %0d error %0d, expected %0d", what, phase, candidate_error, value));
    end
  endtask

  task automatic do_swap(input int phase);
    swap = 1'b1;
    swap_phase = 3'(phase);
    step();
    swap = 1'b0;
    step(4);
  endtask

  task automatic do_take(input int phase, input int tag);
    take = 1'b1;
    take_phase = 3'(phase);
    take_tag = 12'(tag);
    step();
    take = 1'b0;
    step(4);
  endtask

  initial begin
    #(64'd50_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    step(4);
    rst_n = 1'b1;
    step(2);

    // Nothing usable after reset
    for (int p = 0; p < 8; p++) expect_candidate(p, 1'b0, -1, -1, "after reset");

    // LB_LAST and LB_INSTANT take the north counters as they stand while
    // the south port holds the error
    north_instant = 12'd300;
    north_phase = 4'd9;
    step();
    north_instant = 12'd301;
    north_phase = 4'd10;
    lb_valid_q = 1'b1;
    lb_phase_q = 3'd5;
    lb_tag_q = 12'd1234;
    lb_error_q = 16'd77;
    step();
    lb_valid_q = 1'b0;
    step(3);
    if (lb_last !== {1'b1, 4'd0, 3'd5, 4'd0, 4'd10, 4'd0, 12'd1234}) fail($sformatf("LB_LAST %h", lb_last));
    if (lb_instant !== 12'd301) fail($sformatf("LB_INSTANT %0d, expected 301", lb_instant));
    north_phase = 4'd0;

    // Age: n = instant - 1, age = n - a. Below 255 is accepted.
    tag_offset = 12'd100;
    set_instant(1000);
    send_error(0, 999 - 254 - 100, 11);
    expect_candidate(0, 1'b1, 999 - 254, 11, "age 254 accepted");
    send_error(1, 999 - 255 - 100, 12);
    expect_candidate(1, 1'b0, -1, -1, "age 255 dropped");

    // Flag cleared when the age reaches 255, and not brought back
    send_error(2, 999 - 200 - 100, 13);
    expect_candidate(2, 1'b1, 999 - 200, 13, "age 200");
    set_instant(1000 + 54);
    expect_candidate(2, 1'b1, 999 - 200, 13, "age 254");
    set_instant(1000 + 55);
    expect_candidate(2, 1'b0, -1, -1, "age 255 cleared");
    set_instant(1000 + 20);
    expect_candidate(2, 1'b0, -1, -1, "stays cleared");

    // A tag ahead of the newest instant is dropped at once
    set_instant(2000);
    send_error(3, 2000 + 5 - 100, 14);
    expect_candidate(3, 1'b0, -1, -1, "tag ahead of n");

    // Offset addition wraps modulo 4096
    tag_offset = 12'd4000;
    set_instant(50);
    send_error(4, 49 - 10 + 96, 15);
    expect_candidate(4, 1'b1, 39, 15, "offset wraps");
    tag_offset = 12'd0;

    // Newest error kept, even when its tag is older
    set_instant(3000);
    send_error(5, 2990, 21);
    send_error(5, 2980, 22);
    expect_candidate(5, 1'b1, 2980, 22, "newest kept");

    // Swap instant: s = instant + 2 at the swap
    set_instant(3100);
    do_swap(5);
    set_instant(3110);
    send_error(5, 3101, 23);
    expect_candidate(5, 1'b0, -1, -1, "before the swap instant");
    send_error(5, 3102, 24);
    expect_candidate(5, 1'b1, 3102, 24, "at the swap instant");

    // A slot takes the error, and a take with another tag leaves a newer one
    do_take(5, 3102);
    expect_candidate(5, 1'b0, -1, -1, "taken");
    send_error(5, 3105, 25);
    do_take(5, 3102);
    expect_candidate(5, 1'b1, 3105, 25, "take of an older tag");
    do_take(4, 3105);
    expect_candidate(5, 1'b1, 3105, 25, "take of another phase");

    // Swap test ends once the swap is 256 instants old, so an error measured
    // after it stays usable when the instant counter is far ahead
    set_instant(100);
    do_swap(6);
    set_instant(100 + 300);
    send_error(6, 390, 26);
    expect_candidate(6, 1'b1, 390, 26, "swap 300 instants old");
    set_instant(2500);
    send_error(6, 2490, 27);
    expect_candidate(6, 1'b1, 2490, 27, "swap 2400 instants old");

    // Phases are independent
    expect_candidate(7, 1'b0, -1, -1, "untouched phase");

    // Reset clears the flags
    rst_n = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(2);
    for (int p = 0; p < 8; p++) expect_candidate(p, 1'b0, -1, -1, "after second reset");
    if (lb_last !== 32'd0 || lb_instant !== 12'd0) fail("LB_LAST or LB_INSTANT not reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
