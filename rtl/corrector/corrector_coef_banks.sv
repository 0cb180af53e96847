// Coefficient banks: two banks of NUM_TERMS coefficients and a bank select.
// Writes from the engine and from the register bus go to the inactive bank,
// and a swap from either toggles the select. The bank flops run on a gated
// clock that is enabled for a write and during reset.
module corrector_coef_banks
  import greenfinch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                engine_write,
  input  logic [3:0]                          engine_index,
  input  logic [COEF_BITS-1:0]                engine_data,
  input  logic                                engine_swap,

  input  logic                                register_write,
  input  logic [3:0]                          register_index,
  input  logic [COEF_BITS-1:0]                register_data,
  input  logic                                register_swap,

  input  logic [3:0]                          read_index,
  input  logic                                read_live,
  output logic [COEF_BITS-1:0]                read_value,

  output logic                                bank_select,
  output logic [NUM_TERMS-1:0][COEF_BITS-1:0] live
);

  logic [NUM_TERMS-1:0][COEF_BITS-1:0] bank0;
  logic [NUM_TERMS-1:0][COEF_BITS-1:0] bank1;
  logic                                write_enable;
  logic [3:0]                          write_index;
  logic [COEF_BITS-1:0]                write_data;
  logic                                bank_clk;
  logic                                read_bank;

  // Engine wins if both write on one clock
  assign write_enable = engine_write || register_write;
  assign write_index = engine_write ? engine_index : register_index;
  assign write_data = engine_write ? engine_data : register_data;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (write_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Inactive bank write
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      bank0 <= '0;
      bank1 <= '0;
    end else begin
      for (int k = 0; k < NUM_TERMS; k++) begin
        if (write_enable && write_index == 4'(k)) begin
          if (bank_select) begin
            bank0[k] <= write_data;
          end else begin
            bank1[k] <= write_data;
          end
        end
      end
    end
  end

  // Swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
    end else if (engine_swap || register_swap) begin
      bank_select <= !bank_select;
    end
  end

  // Active coefficients for the products
  for (genvar k = 0; k < NUM_TERMS; k++) begin : g_live
    assign live[k] = bank_select ? bank1[k] : bank0[k];
  end

  // Register read
  assign read_bank = read_live ? bank_select : !bank_select;

  always_comb begin
    read_value = '0;
    for (int k = 0; k < NUM_TERMS; k++) begin
      if (read_index == 4'(k)) begin
        read_value = read_bank ? bank1[k] : bank0[k];
      end
    end
  end

endmodule
