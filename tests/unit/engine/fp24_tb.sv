// Floating-point units against the Python model's vectors
module fp24_tb;

  localparam int COUNT = 20000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic [23:0] vectors [COUNT][9];
  logic [215:0] raw [COUNT];

  logic [23:0] a;
  logic [23:0] b;
  logic [23:0] product;
  logic [23:0] sum;
  logic [23:0] inverse;
  logic [15:0] coef;
  logic [23:0] from_int;
  logic [23:0] from_coef;
  logic [16:0] int_in;

  fp24_mul u_mul (.clk(clk), .a(a), .b(b), .result(product));
  fp24_add u_add (.clk(clk), .a(a), .b(b), .result(sum));
  fp24_recip u_recip (.clk(clk), .a(a), .result(inverse));
  fp24_to_coef u_coef (.value(a), .coef(coef));
  fp24_from_int u_int (.value(int_in), .scale16(1'b0), .result(from_int));
  fp24_from_int u_seed (.value(int_in), .scale16(1'b1), .result(from_coef));

  int errors = 0;

  task automatic check(input string name, input int n, input logic [23:0] got, input logic [23:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("%s mismatch at %0d: a=%06x b=%06x got %06x want %06x", name, n, vectors[n][0], vectors[n][1], got, want);
      end
    end
  endtask

  initial begin
    $readmemh("fp24_vectors.hex", raw);
    for (int n = 0; n < COUNT; n++) begin
      for (int f = 0; f < 9; f++) begin
        vectors[n][f] = raw[n][24 * (8 - f) +: 24];
      end
    end

    for (int n = 0; n < COUNT + 3; n++) begin
      if (n < COUNT) begin
        a = vectors[n][0];
        b = vectors[n][1];
        int_in = vectors[n][6][16:0];
      end
      #0.5;
      if (n < COUNT) begin
        check("to_coef", n, {8'd0, coef}, vectors[n][5]);
        check("from_int", n, from_int, vectors[n][7]);
        check("from_coef", n, from_coef, vectors[n][8]);
      end
      @(posedge clk);
      #0.1;
      if (n >= 1 && n - 1 < COUNT) begin
        check("mul", n - 1, product, vectors[n - 1][2]);
        check("add", n - 1, sum, vectors[n - 1][3]);
      end
      if (n >= 2 && n - 2 < COUNT) begin
        check("recip", n - 2, inverse, vectors[n - 2][4]);
      end
    end

    if (errors == 0) begin
      $display("fp24 units: %0d vectors, 0 mismatches", COUNT);
    end else begin
      $error("fp24 units: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
