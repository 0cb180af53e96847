// Register hub: serves one access at a time from the AHB crossing or the
// engine. It holds the global registers, forwards partition accesses through
// the row stations and engine state reads to the engine, and applies the
// refusal rules of the address map. The engine's seed reads share the
// partition path with AHB accesses and go first when both are waiting.
module register_hub
  import greenfinch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // AHB crossing
  input  logic                        access_req,
  input  logic [15:2]                 access_addr,
  input  logic                        access_write,
  input  logic [31:0]                 access_wdata,
  output logic                        access_ack,
  output logic                        access_err,
  output logic [31:0]                 access_rdata,

  // north port
  input  logic [3:0]                  clock_phase,
  input  logic [11:0]                 instant,
  output logic [3:0]                  strobe_phase,

  // loopback alignment
  output logic [11:0]                 tag_offset,
  input  logic [31:0]                 lb_last,
  input  logic [11:0]                 lb_instant,

  // slot control
  output logic [PHASES-1:0]           adapt_en,
  input  logic [2:0]                  slot_phase,
  input  logic [PHASES-1:0]           seed_pending,
  input  logic                        phase_busy,
  input  logic [2:0]                  cmd_phase,
  input  logic                        idle_event,
  input  logic [2:0]                  idle_phase,
  input  logic                        update_event,
  input  logic [2:0]                  update_phase,
  input  logic [8:0]                  event_cycles,

  // engine
  input  logic                        engine_busy,
  input  logic                        engine_init_done,
  input  logic                        seed_req,
  input  logic [3:0]                  seed_addr,
  output logic                        seed_ack,
  output logic [15:0]                 seed_data,
  output logic                        state_req,
  output logic [1:0]                  state_mem,
  output logic [6:0]                  state_word,
  output logic                        state_half,
  input  logic                        state_ack,
  input  logic [23:0]                 state_data,

  // row stations
  output logic [PHASES-1:0]           reg_req,
  output logic                        reg_we,
  output logic [9:0]                  reg_addr,
  output logic [31:0]                 reg_wdata,
  input  logic [ROWS-1:0]             row_reg_ack,
  input  logic [ROWS-1:0]             row_reg_err,
  input  logic [ROWS-1:0][31:0]       row_reg_rdata
);

  // Local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam logic [7:0] VERSION = 8'd1;

  typedef enum logic [1:0] {
    HUB_IDLE,
    HUB_PARTITION,
    HUB_STATE
  } hub_state_t;

  // Inputs from far units
  logic                    access_req_q;
  logic [15:2]             addr_q;
  logic                    write_q;
  logic [31:0]             wdata_q;
  logic [3:0]              clock_phase_q;
  logic [11:0]             instant_q;
  logic [31:0]             lb_last_q;
  logic [11:0]             lb_instant_q;
  logic [2:0]              slot_phase_q;
  logic [PHASES-1:0]       seed_pending_q;
  logic                    phase_busy_q;
  logic [2:0]              cmd_phase_q;
  logic                    idle_event_q;
  logic                    update_event_q;
  logic [2:0]              idle_phase_q;
  logic [2:0]              update_phase_q;
  logic [8:0]              event_cycles_q;
  logic                    busy_q;
  logic                    init_done_q;
  logic                    seed_req_q;
  logic [3:0]              seed_addr_q;
  logic                    state_ack_q;
  logic [23:0]             state_data_q;
  logic [ROWS-1:0]         row_ack_q;
  logic [ROWS-1:0]         row_err_q;
  logic [ROWS-1:0][31:0]   row_rdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_req_q <= 1'b0;
      phase_busy_q <= 1'b0;
      idle_event_q <= 1'b0;
      update_event_q <= 1'b0;
      busy_q <= 1'b0;
      init_done_q <= 1'b0;
      seed_req_q <= 1'b0;
      state_ack_q <= 1'b0;
      row_ack_q <= '0;
    end else begin
      access_req_q <= access_req;
      phase_busy_q <= phase_busy;
      idle_event_q <= idle_event;
      update_event_q <= update_event;
      busy_q <= engine_busy;
      init_done_q <= engine_init_done;
      seed_req_q <= seed_req;
      state_ack_q <= state_ack;
      row_ack_q <= row_reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= access_addr;
    write_q <= access_write;
    wdata_q <= access_wdata;
    clock_phase_q <= clock_phase;
    instant_q <= instant;
    lb_last_q <= lb_last;
    lb_instant_q <= lb_instant;
    slot_phase_q <= slot_phase;
    seed_pending_q <= seed_pending;
    cmd_phase_q <= cmd_phase;
    idle_phase_q <= idle_phase;
    update_phase_q <= update_phase;
    event_cycles_q <= event_cycles;
    seed_addr_q <= seed_addr;
    state_data_q <= state_data;
    row_err_q <= row_reg_err;
    row_rdata_q <= row_reg_rdata;
  end

  // Counters
  logic [PHASES-1:0][15:0] update_count;
  logic [PHASES-1:0][15:0] idle_count;
  logic [8:0]              update_cycles;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_count <= '0;
      idle_count <= '0;
      update_cycles <= 9'd0;
    end else begin
      if (update_event_q) begin
        if (update_count[update_phase_q] != 16'hFFFF) begin
          update_count[update_phase_q] <= update_count[update_phase_q] + 16'd1;
        end
        if (event_cycles_q > update_cycles) begin
          update_cycles <= event_cycles_q;
        end
      end
      if (idle_event_q) begin
        if (idle_count[idle_phase_q] != 16'hFFFF) begin
          idle_count[idle_phase_q] <= idle_count[idle_phase_q] + 16'd1;
        end
      end
    end
  end

  // Address decode
  logic       global_region;
  logic       state_region;
  logic       partition_region;
  logic [5:0] global_index;
  logic [2:0] target_phase;
  logic [9:0] target_word;
  logic       bank_write;
  logic       bank_locked;
  logic       state_locked;

  assign global_region = (addr_q[15:8] == 8'h00);
  assign state_region = (addr_q[15:12] == 4'h4);
  assign partition_region = addr_q[15];
  assign global_index = addr_q[7:2];
  assign target_phase = addr_q[14:12];
  assign target_word = addr_q[11:2];

  assign bank_write = write_q && (target_word < 10'(NUM_TERMS) || target_word == 10'h020);
  assign bank_locked = adapt_en[target_phase] || (phase_busy_q && cmd_phase_q == target_phase);
  assign state_locked = (adapt_en != '0) || busy_q || phase_busy_q || !init_done_q;

  // Global register reads
  logic [31:0] global_rdata;
  logic        global_read_ok;
  logic        align_set;
  logic        ctrl_refused;

  always_comb begin
    global_rdata = 32'd0;
    global_read_ok = 1'b1;
    case (global_index)
      6'd0: global_rdata = {16'd0, VERSION, 8'(NUM_TERMS)};
      6'd1: global_rdata = {24'd0, adapt_en};
      6'd2: global_rdata = {16'd0, seed_pending_q, 1'b0, slot_phase_q, 1'b0, align_set, busy_q, init_done_q};
      6'd3: global_rdata = {12'd0, strobe_phase, 4'd0, tag_offset};
      6'd4: global_rdata = {12'd0, clock_phase_q, 4'd0, instant_q};
      6'd5: global_rdata = lb_last_q;
      6'd6: global_rdata = {20'd0, lb_instant_q};
      6'd7: global_rdata = {23'd0, update_cycles};
      6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15: begin
        global_rdata = {idle_count[global_index[2:0]], update_count[global_index[2:0]]};
      end
      default: global_read_ok = 1'b0;
    endcase
  end

  assign ctrl_refused = (wdata_q[7:0] != 8'd0) && (!align_set || !init_done_q);

  // Access sequence
  hub_state_t hub_state;
  logic       access_pending;
  logic       seed_waiting;
  logic       serving_seed;
  logic [1:0] target_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hub_state <= HUB_IDLE;
      access_pending <= 1'b0;
      seed_waiting <= 1'b0;
      serving_seed <= 1'b0;
      access_ack <= 1'b0;
      seed_ack <= 1'b0;
      state_req <= 1'b0;
      reg_req <= '0;
      adapt_en <= '0;
      align_set <= 1'b0;
      tag_offset <= 12'd0;
      strobe_phase <= 4'd0;
    end else begin
      access_ack <= 1'b0;
      seed_ack <= 1'b0;
      state_req <= 1'b0;
      reg_req <= '0;

      if (access_req_q) begin
        access_pending <= 1'b1;
      end
      if (seed_req_q) begin
        seed_waiting <= 1'b1;
      end

      case (hub_state)
        HUB_IDLE: begin
          if (seed_waiting) begin
            seed_waiting <= 1'b0;
            serving_seed <= 1'b1;
            reg_req[cmd_phase_q] <= 1'b1;
            hub_state <= HUB_PARTITION;
          end else if (access_pending) begin
            access_pending <= 1'b0;
            serving_seed <= 1'b0;
            if (global_region) begin
              access_ack <= 1'b1;
              if (write_q && global_index == 6'd1 && !ctrl_refused) begin
                adapt_en <= wdata_q[7:0];
              end
              if (write_q && global_index == 6'd3) begin
                tag_offset <= wdata_q[11:0];
                strobe_phase <= wdata_q[19:16];
                align_set <= 1'b1;
              end
            end else if (state_region) begin
              if (write_q || state_locked) begin
                access_ack <= 1'b1;
              end else begin
                state_req <= 1'b1;
                hub_state <= HUB_STATE;
              end
            end else if (partition_region) begin
              if (bank_write && bank_locked) begin
                access_ack <= 1'b1;
              end else begin
                reg_req[target_phase] <= 1'b1;
                hub_state <= HUB_PARTITION;
              end
            end else begin
              access_ack <= 1'b1;
            end
          end
        end

        HUB_PARTITION: begin
          if (row_ack_q[target_row]) begin
            if (serving_seed) begin
              seed_ack <= 1'b1;
            end else begin
              access_ack <= 1'b1;
            end
            hub_state <= HUB_IDLE;
          end
        end

        HUB_STATE: begin
          if (state_ack_q) begin
            access_ack <= 1'b1;
            hub_state <= HUB_IDLE;
          end
        end

        default: hub_state <= HUB_IDLE;
      endcase
    end
  end

  // Request and answer fields
  always_ff @(posedge clk) begin
    if (hub_state == HUB_IDLE) begin
      if (seed_waiting) begin
        target_row <= cmd_phase_q[2:1];
        reg_we <= 1'b0;
        reg_addr <= {6'd1, seed_addr_q};
      end else begin
        target_row <= target_phase[2:1];
        reg_we <= write_q;
        reg_addr <= target_word;
        reg_wdata <= wdata_q;
        state_mem <= addr_q[11:10];
        state_word <= addr_q[9:3];
        state_half <= addr_q[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (hub_state)
      HUB_IDLE: begin
        if (global_region) begin
          access_err <= write_q ? !(global_index == 6'd3 || (global_index == 6'd1 && !ctrl_refused)) : !global_read_ok;
          access_rdata <= global_rdata;
        end else begin
          access_err <= 1'b1;
          access_rdata <= 32'd0;
        end
      end
      HUB_PARTITION: begin
        access_err <= row_err_q[target_row];
        access_rdata <= row_rdata_q[target_row];
        seed_data <= row_rdata_q[target_row][15:0];
      end
      default: begin
        access_err <= 1'b0;
        access_rdata <= {8'd0, state_data_q};
      end
    endcase
  end

endmodule
