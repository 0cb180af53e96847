// Capture of 512 consecutive (x0, corrected code) pairs into one SRAM.
// Arming clears DONE, sets BUSY and starts with the sample that is on
// cor_code in the first clock of BUSY. Even pairs wait in a register and
// are written with the following odd pair, two pairs per word. The control
// runs on a gated clock that is enabled while busy, on arming and in reset.
module corrector_capture
  import greenfinch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 arm,
  input  logic [CODE_BITS-1:0] sample_input,
  input  logic [CODE_BITS-1:0] sample_output,

  input  logic                 read_request,
  input  logic [7:0]           read_address,
  output logic [63:0]          read_word,

  output logic                 busy,
  output logic                 done
);

  logic                   capture_clk;
  logic [8:0]             pair_count;
  logic [2*CODE_BITS-1:0] even_pair;
  logic                   write_now;
  logic                   memory_enable;
  logic [7:0]             memory_address;
  logic [63:0]            memory_write_data;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (busy || arm || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Control
  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pair_count <= '0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
      pair_count <= '0;
    end else if (busy) begin
      pair_count <= pair_count + 9'd1;
      if (pair_count == 9'd511) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Even pair held for the word write
  always_ff @(posedge capture_clk) begin
    if (busy && !pair_count[0]) begin
      even_pair <= {sample_output, sample_input};
    end
  end

  // Memory port, read over the register bus only while idle
  assign write_now = busy && pair_count[0];
  assign memory_enable = write_now || read_request;
  assign memory_address = write_now ? pair_count[8:1] : read_address;
  assign memory_write_data = {2'b00, sample_output, 2'b00, sample_input,
                              2'b00, even_pair[2*CODE_BITS-1:CODE_BITS],
                              2'b00, even_pair[CODE_BITS-1:0]};

  sram_256x64 u_capture_ram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_now),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_word)
  );

endmodule
