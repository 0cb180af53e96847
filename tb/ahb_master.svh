// AHB-Lite master tasks, included inside greenfinch_tb

localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_BUSY = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [1:0] HTRANS_SEQ = 2'b11;
localparam int AHB_TIMEOUT = 400;

typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

int ahb_transfers = 0;
int ahb_longest = 0;

// Edge times in ps and hclk edge count, for the access timing rules of the
// interface document
longint clk_edge_ps = 0;
longint clk_period_ps = 0;
longint hclk_edge_ps = 0;
longint hclk_period_ps = 0;
int unsigned hclk_count = 0;

// Inside an expression $realtime is taken as whole units by Verilator, so
// it is copied into a real first; the cast rounds to the nearest ps
function automatic longint now_ps();
  real now_ns;
  now_ns = $realtime;
  return longint'(now_ns * 1000.0);
endfunction

always @(posedge clk) begin
  if (clk_edge_ps != 0) clk_period_ps = now_ps() - clk_edge_ps;
  clk_edge_ps = now_ps();
end

always @(posedge hclk) begin
  if (hclk_edge_ps != 0) hclk_period_ps = now_ps() - hclk_edge_ps;
  hclk_edge_ps = now_ps();
  hclk_count++;
end

// The bench's cycle count after the nth clk rising edge strictly after a
// time, called on a falling edge of clk or hclk
function automatic int unsigned clk_edge_after(input longint time_ps, input int n);
  longint ahead;
  ahead = (time_ps - clk_edge_ps) / clk_period_ps + 1;
  return cycle + int'(ahead) + n - 1;
endfunction

// Edge K of a transfer whose address phase is driven from this falling edge
// of hclk, or from the one that many hclk cycles later. A0 is the next
// rising edge. A1 is A0 + 1, or H + 4 after the edge H that answered the
// last transfer if that is later. K is the third clk edge after A1.
int unsigned answer_hclk = 0;
int unsigned transfer_edge_k = 0;

function automatic int unsigned edge_k_from_here(input int later);
  int unsigned a1;
  a1 = hclk_count + 2 + later;
  if (answer_hclk + 4 > a1) a1 = answer_hclk + 4;
  return clk_edge_after(hclk_edge_ps + longint'(a1 - hclk_count) * hclk_period_ps, 3);
endfunction

task automatic ahb_idle_bus();
  hsel = 1'b0;
  htrans = HTRANS_IDLE;
  hwrite = 1'b0;
  haddr = 32'h0;
  hsize = 3'b010;
  hburst = 3'b000;
endtask

// One process drives the bus and the tasks below queue their transfer with
// it. Inlining the bus loop at every call site made the bench's C++ too
// large to compile in reasonable time.
bit ahb_request = 1'b0;
bit ahb_answered = 1'b0;
bit request_write;
logic [31:0] request_address;
logic [31:0] request_wdata;
logic [2:0] request_size;
logic [31:0] answer_rdata;
ahb_result_t answer_result;

// Inputs change on the falling edge of hclk and outputs are read there, so
// every value seen is the one that the next rising edge samples.
initial forever begin
  int waited;

  wait (ahb_request);
  ahb_request = 1'b0;
  @(negedge hclk);
  waited = 0;
  while (!hreadyout && hresetn && waited <= AHB_TIMEOUT) begin
    @(negedge hclk);
    waited++;
  end
  if (waited > AHB_TIMEOUT) fail($sformatf("AHB bus busy before a transfer to %h", request_address));
  if (!hresetn) begin
    answer_result = AHB_ABORTED;
    answer_rdata = 'x;
    ahb_answered = 1'b1;
    continue;
  end

  // Address phase
  transfer_edge_k = edge_k_from_here(0);
  hsel = 1'b1;
  htrans = HTRANS_NONSEQ;
  haddr = request_address;
  hwrite = request_write;
  hsize = request_size;
  hburst = 3'b000;
  @(negedge hclk);

  // Data phase
  ahb_idle_bus();
  hwdata = request_write ? request_wdata : $urandom;
  waited = 0;
  while (!hreadyout && !hresp && hresetn && waited <= AHB_TIMEOUT) begin
    @(negedge hclk);
    waited++;
  end
  answer_hclk = hclk_count;
  while (!hreadyout && hresetn && waited <= AHB_TIMEOUT) begin
    @(negedge hclk);
    waited++;
  end
  if (waited > AHB_TIMEOUT) fail($sformatf("AHB transfer to %h never ended", request_address));
  if (!hresetn) begin
    answer_result = AHB_ABORTED;
    answer_rdata = 'x;
  end else begin
    answer_rdata = hrdata;
    answer_result = hresp ? AHB_ERROR : AHB_OKAY;
    ahb_transfers++;
    if (waited > ahb_longest) ahb_longest = waited;
  end
  ahb_answered = 1'b1;
end

task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output ahb_result_t result);
  request_write = write;
  request_address = address;
  request_wdata = wdata;
  request_size = size;
  ahb_answered = 1'b0;
  ahb_request = 1'b1;
  wait (ahb_answered);
  rdata = answer_rdata;
  result = answer_result;
endtask

task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata, output ahb_result_t result);
  ahb_transfer(1'b0, address, 32'h0, 3'b010, rdata, result);
endtask

task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata, output ahb_result_t result);
  logic [31:0] unused;
  ahb_transfer(1'b1, address, wdata, 3'b010, unused, result);
endtask

// Register access that must succeed
task automatic reg_read(input logic [31:0] address, output logic [31:0] rdata);
  ahb_result_t result;
  ahb_read(address, rdata, result);
  if (result != AHB_OKAY) fail($sformatf("read of %h ended with %s", address, result.name()));
endtask

task automatic reg_write(input logic [31:0] address, input logic [31:0] wdata);
  ahb_result_t result;
  ahb_write(address, wdata, result);
  if (result != AHB_OKAY) fail($sformatf("write of %h to %h ended with %s", wdata, address, result.name()));
endtask

task automatic expect_read(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value);
  logic [31:0] rdata;
  reg_read(address, rdata);
  if ((rdata & mask) !== (value & mask))
    fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, value, mask));
endtask

// Refused accesses
task automatic expect_read_error(input logic [31:0] address, input string why);
  logic [31:0] rdata;
  ahb_result_t result;
  ahb_read(address, rdata, result);
  if (result != AHB_ERROR) fail($sformatf("read of %h (%s) ended with %s, expected ERROR", address, why, result.name()));
endtask

task automatic expect_write_error(input logic [31:0] address, input logic [31:0] wdata, input string why);
  ahb_result_t result;
  ahb_write(address, wdata, result);
  if (result != AHB_ERROR) fail($sformatf("write to %h (%s) ended with %s, expected ERROR", address, why, result.name()));
endtask

// Read that retries while the clk side is not ready yet
task automatic reg_read_when_ready(input logic [31:0] address, output logic [31:0] rdata);
  ahb_result_t result;
  for (int attempt = 0; attempt < 200; attempt++) begin
    ahb_read(address, rdata, result);
    if (result == AHB_OKAY) return;
  end
  fail($sformatf("read of %h never answered OKAY", address));
endtask

task automatic wait_hclk(input int count);
  repeat (count) @(negedge hclk);
endtask
