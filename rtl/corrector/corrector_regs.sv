// Register slave of the partition.
// A request registered at R1 is decoded on the next clock, which also does
// any write, and answered with reg_ack two clocks after reg_req. A capture
// memory read takes one more clock for the SRAM, so it is answered after
// three.
module corrector_regs
  import greenfinch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 request_r1,
  input  logic                 write_r1,
  input  logic [9:0]           address_r1,
  input  logic [COEF_BITS-1:0] write_data_r1,

  output logic                 coef_write,
  output logic [3:0]           coef_index,
  output logic [COEF_BITS-1:0] coef_data,
  output logic                 coef_swap,
  output logic                 coef_read_live,
  input  logic [COEF_BITS-1:0] coef_read_value,
  input  logic                 bank_select,

  output logic                 capture_arm,
  output logic                 capture_read,
  output logic [7:0]           capture_read_address,
  // The gaps between the code fields are stored as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          capture_read_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 capture_busy,
  input  logic                 capture_done,

  output logic                 reg_ack,
  output logic                 reg_err,
  output logic [31:0]          reg_rdata
);

  // Word addresses
  localparam logic [9:0] BANK_ADDRESS = 10'h020;
  localparam logic [9:0] CAPTURE_ADDRESS = 10'h021;

  logic        coef_region;
  logic        bank_register;
  logic        capture_register;
  logic        memory_region;
  logic        read_only;
  logic        known;
  logic        error;
  logic        accept;
  logic [31:0] register_value;
  logic        memory_pending;
  logic        memory_half;
  logic [CODE_BITS-1:0] memory_input;
  logic [CODE_BITS-1:0] memory_output;

  // Decode
  assign coef_region = address_r1[9:5] == 5'd0;
  assign bank_register = address_r1 == BANK_ADDRESS;
  assign capture_register = address_r1 == CAPTURE_ADDRESS;
  assign memory_region = address_r1[9];

  assign read_only = (coef_region && address_r1[4]) || memory_region;
  assign known = coef_region || bank_register || capture_register || memory_region;
  assign error = !known || (write_r1 && read_only) || (!write_r1 && memory_region && capture_busy);
  assign accept = request_r1 && !error;

  // Actions
  assign coef_write = accept && write_r1 && coef_region;
  assign coef_index = address_r1[3:0];
  assign coef_data = write_data_r1;
  assign coef_swap = accept && write_r1 && bank_register && write_data_r1[0];
  assign coef_read_live = address_r1[4];

  assign capture_arm = accept && write_r1 && capture_register && write_data_r1[0];
  assign capture_read = accept && !write_r1 && memory_region;
  assign capture_read_address = address_r1[8:1];

  // Register read data
  always_comb begin
    register_value = '0;
    if (coef_region) begin
      register_value = 32'($signed(coef_read_value));
    end else if (bank_register) begin
      register_value[0] = bank_select;
    end else if (capture_register) begin
      register_value[1:0] = {capture_done, capture_busy};
    end
  end

  // Capture memory pair, odd pairs in the upper half of the word
  assign memory_input = memory_half ? capture_read_word[45:32] : capture_read_word[13:0];
  assign memory_output = memory_half ? capture_read_word[61:48] : capture_read_word[29:16];

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      memory_pending <= capture_read;
      reg_ack <= (request_r1 && !capture_read) || memory_pending;
      reg_err <= request_r1 && error;
      if (memory_pending) begin
        reg_rdata <= {2'b00, memory_output, 2'b00, memory_input};
      end else if (request_r1 && !capture_read) begin
        reg_rdata <= (write_r1 || error) ? '0 : register_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_read) begin
      memory_half <= address_r1[0];
    end
  end

endmodule
