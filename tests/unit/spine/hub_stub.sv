// Register hub stand-in for the crossing test: answers after a random delay
// and logs every access it carries out
module hub_stub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_req,
  input  logic [15:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic        access_err,
  output logic [31:0] access_rdata
);

  int          delay;
  logic        busy;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;

  // Logs read by the testbench
  int          write_count [int unsigned];
  int          read_sequence;
  int          requests_while_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      access_ack <= 1'b0;
      if (access_req) begin
        if (busy) begin
          requests_while_busy <= requests_while_busy + 1;
        end
        busy <= 1'b1;
        addr <= access_addr;
        write <= access_write;
        wdata <= access_wdata;
        delay <= int'($urandom_range(0, 7));
      end else if (busy) begin
        if (delay == 0) begin
          busy <= 1'b0;
          access_ack <= 1'b1;
          // Addresses with bit 13 set are refused
          access_err <= addr[13];
          if (!addr[13]) begin
            if (write) begin
              write_count[wdata] = write_count.exists(wdata) ? write_count[wdata] + 1 : 1;
              access_rdata <= 32'd0;
            end else begin
              read_sequence = read_sequence + 1;
              access_rdata <= {addr[9:2], 8'h5A, 16'(read_sequence)};
            end
          end
        end else begin
          delay <= delay - 1;
        end
      end
    end
  end

endmodule
