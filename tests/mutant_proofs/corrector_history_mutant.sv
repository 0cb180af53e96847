// Copy of corrector_history with mutant 11 (hist_code_ok's next value inverted), written for history_ok.sby
// Window history in one single-port SRAM.
// A store from R1 goes to the memory on the next clock. A read from R1 goes
// the same way unless a store is on the port, in which case it waits a clock
// and retries. The word read is registered into hist_code on the clock after
// the memory access, and hist_valid follows one clock later.
module corrector_history_mutant
  import greenfinch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   store_r1,
  input  logic [7:0]             store_address_r1,
  input  logic [3:0]             window_valid_r1,
  input  logic [WINDOW_BITS-1:0] window_code_r1,

  input  logic                   read_r1,
  input  logic [7:0]             read_address_r1,

  output logic                   hist_valid,
  output logic [WINDOW_BITS-1:0] hist_code,
  output logic                   hist_code_ok
);

  logic                   read_waiting;
  logic [7:0]             waiting_address;
  logic                   read_request;
  logic [7:0]             read_address;
  logic                   read_issue;
  logic                   read_done;
  logic                   reply_ready;
  logic                   memory_enable;
  logic [7:0]             memory_address;
  logic [63:0]            memory_write_data;
  // Bits [63:60] are stored as zero and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Port arbitration, store first
  assign read_request = read_r1 || read_waiting;
  assign read_address = read_waiting ? waiting_address : read_address_r1;
  assign read_issue = read_request && !store_r1;

  assign memory_enable = store_r1 || read_issue;
  assign memory_address = store_r1 ? store_address_r1 : read_address;
  assign memory_write_data = {4'b0000, window_valid_r1, window_code_r1};

  sram_256x64 u_history_ram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (store_r1),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_done <= 1'b0;
      reply_ready <= 1'b0;
      hist_valid <= 1'b0;
      hist_code_ok <= 1'b0;
    end else begin
      read_waiting <= read_request && store_r1;
      read_done <= read_issue;
      reply_ready <= read_done;
      hist_valid <= reply_ready;
      hist_code_ok <= !(read_done ? &memory_read_data[59:56] : hist_code_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (read_r1) begin
      waiting_address <= read_address_r1;
    end
    if (read_done) begin
      hist_code <= memory_read_data[WINDOW_BITS-1:0];
    end
  end

endmodule
