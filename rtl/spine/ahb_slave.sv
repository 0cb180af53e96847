// AHB-Lite slave on hclk. Every transfer crosses into the clk domain through
// a request level, with address, write flag and write data held under it,
// and a request is raised only while the clk side reports idle and its
// acknowledge is low. The request stays up until the clk side answers it or
// reports not ready, even through hresetn, so the clk side never meets a
// request that was cut short and an old answer never completes a new
// transfer. A transfer whose address phase meets one of the two hclk edges
// on which the reset synchronizer is still releasing is held, with
// hreadyout low, and started once the slave is out of reset.
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // crossing, hclk side
  output logic        cross_req,
  output logic [15:2] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_ready,
  input  logic        cross_idle,
  input  logic        cross_err,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_WAIT_IDLE,
    SLAVE_REQUEST,
    SLAVE_WAIT_ACK,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND
  } slave_state_t;

  // Levels from the clk side
  // idle resets low, so after hresetn no request rises before the clk side
  // has reported idle again. ready is not reset: the first transfer after
  // hresetn sees the real level.
  logic ack_s;
  logic idle_s;
  logic ready_s;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_answer (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     ({cross_ack, cross_idle}),
    .q     ({ack_s, idle_s})
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_ready (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cross_ready),
    .q     (ready_s)
  );

  // Address phase
  slave_state_t state;
  logic         early;
  logic         early_held;
  logic         accepting;
  logic         transfer;
  logic         unsupported;
  logic [15:2]  pending_addr;
  logic         pending_write;
  logic         pending_unsupported;

  assign accepting = ((state == SLAVE_IDLE) || (state == SLAVE_ERROR_SECOND)) && !early && !early_held;
  assign transfer = accepting && hsel && hready && htrans[1];
  assign unsupported = (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (transfer) begin
      pending_addr <= haddr[15:2];
      pending_write <= hwrite;
      pending_unsupported <= unsupported;
    end
  end

  // Transfers met during the reset release
  // hrst_n is still low on the first two edges on which hresetn is high, and
  // a master released by hresetn may start on either. We keep such a
  // transfer in these flops and start it once hrst_n is high. They need no
  // reset, because the master is idle in reset and two edges clear them.
  logic held;
  logic start;
  logic refused;

  always_ff @(posedge hclk) begin
    early <= transfer && !hrst_n;
    early_held <= early && !hrst_n;
  end

  assign held = hrst_n && (early || early_held);
  assign start = transfer || held;
  assign refused = !ready_s || (held ? pending_unsupported : unsupported);

  // Request level
  logic raise;
  logic keep;

  assign raise = hrst_n && (state == SLAVE_WAIT_IDLE) && ready_s && idle_s && !ack_s;
  assign keep = ready_s && !(ack_s && state != SLAVE_REQUEST);

  always_ff @(posedge hclk) begin
    cross_req <= cross_req ? keep : raise;
  end

  always_ff @(posedge hclk) begin
    if (raise && !cross_req) begin
      cross_addr <= pending_addr;
      cross_write <= pending_write;
      cross_wdata <= hwdata;
    end
  end

  // Transfer sequence
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= SLAVE_IDLE;
    end else begin
      case (state)
        SLAVE_IDLE, SLAVE_ERROR_SECOND: begin
          if (start) begin
            state <= refused ? SLAVE_ERROR_FIRST : SLAVE_WAIT_IDLE;
          end else begin
            state <= SLAVE_IDLE;
          end
        end

        // A request left over from before hresetn must be answered first
        SLAVE_WAIT_IDLE: begin
          if (!ready_s) begin
            state <= SLAVE_ERROR_FIRST;
          end else if (raise && !cross_req) begin
            state <= SLAVE_REQUEST;
          end
        end

        SLAVE_REQUEST: begin
          if (!ready_s) begin
            state <= SLAVE_ERROR_FIRST;
          end else if (!idle_s) begin
            state <= SLAVE_WAIT_ACK;
          end
        end

        SLAVE_WAIT_ACK: begin
          if (!ready_s) begin
            state <= SLAVE_ERROR_FIRST;
          end else if (ack_s) begin
            state <= cross_err ? SLAVE_ERROR_FIRST : SLAVE_IDLE;
          end
        end

        SLAVE_ERROR_FIRST: begin
          state <= SLAVE_ERROR_SECOND;
        end

        default: state <= SLAVE_IDLE;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == SLAVE_WAIT_ACK && ack_s) begin
      hrdata <= cross_rdata;
    end
  end

  assign hreadyout = accepting;
  assign hresp = (state == SLAVE_ERROR_FIRST) || (state == SLAVE_ERROR_SECOND);

  logic unused_fields;
  assign unused_fields = ^{haddr[31:16], htrans[0]};

endmodule
