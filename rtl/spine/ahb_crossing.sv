// clk side of the AHB crossing: turns the synchronized request level into one
// access of the register hub and holds the answer under a level acknowledge.
// After a clk reset it reports not ready until it has seen the request low
// and the partitions are out of reset, so a transfer caught by the reset is
// refused instead of being done twice.
module ahb_crossing (
  input  logic        clk,
  input  logic        rst_n,

  // hclk side
  input  logic        cross_req,
  input  logic [15:2] cross_addr,
  input  logic        cross_write,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_ready,
  output logic        cross_idle,
  output logic        cross_err,
  output logic [31:0] cross_rdata,

  // register hub
  output logic        access_req,
  output logic [15:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic        access_err,
  input  logic [31:0] access_rdata
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_ACCESS,
    CROSS_ANSWER
  } cross_state_t;

  logic req_s;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (cross_req),
    .q     (req_s)
  );

  // Partitions out of reset
  // The row stations delay the reset by one clock and a partition may
  // register it once more. Eight clocks also cover a partition answer that
  // was in flight when the reset came.
  logic [3:0] settle;
  logic       settled;

  assign settled = settle[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= 4'd0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  cross_state_t state;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= CROSS_IDLE;
      cross_ready <= 1'b0;
      cross_idle <= 1'b0;
      cross_ack <= 1'b0;
      access_req <= 1'b0;
    end else begin
      access_req <= 1'b0;

      if (!cross_ready && settled && !req_s) begin
        cross_ready <= 1'b1;
      end

      case (state)
        CROSS_IDLE: begin
          if (cross_ready && req_s) begin
            access_req <= 1'b1;
            state <= CROSS_ACCESS;
          end
        end

        CROSS_ACCESS: begin
          if (access_ack) begin
            cross_ack <= 1'b1;
            state <= CROSS_ANSWER;
          end
        end

        CROSS_ANSWER: begin
          if (!req_s) begin
            cross_ack <= 1'b0;
            state <= CROSS_IDLE;
          end
        end

        default: state <= CROSS_IDLE;
      endcase

      cross_idle <= cross_ready && (state == CROSS_IDLE) && !req_s;
    end
  end

  // Held fields
  always_ff @(posedge clk) begin
    if (state == CROSS_IDLE && cross_ready && req_s) begin
      access_addr <= cross_addr;
      access_write <= cross_write;
      access_wdata <= cross_wdata;
    end
    if (state == CROSS_ACCESS && access_ack) begin
      cross_err <= access_err;
      cross_rdata <= access_rdata;
    end
  end

endmodule
