// Behavioural stand-in for the adaptation engine with its real ports and
// handshakes. An update swaps a fixed number of clocks after its command.
module rls_engine #(
  parameter int K = greenfinch_pkg::NUM_TERMS,
  parameter int UPDATE_CLOCKS = 200
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmd_update,
  input  logic        cmd_seed,
  input  logic [2:0]  cmd_phase,
  input  logic [55:0] cmd_window,
  input  logic [15:0] cmd_error,
  output logic        busy,
  output logic        init_done,
  output logic        coef_we,
  output logic [3:0]  coef_addr,
  output logic [15:0] coef_data,
  output logic        coef_swap,
  output logic        seed_req,
  output logic [3:0]  seed_addr,
  input  logic        seed_ack,
  input  logic [15:0] seed_data,
  input  logic        state_req,
  input  logic [1:0]  state_mem,
  input  logic [6:0]  state_word,
  input  logic        state_half,
  output logic        state_ack,
  output logic [23:0] state_data
);

  typedef enum logic [2:0] {
    ENGINE_SWEEP,
    ENGINE_IDLE,
    ENGINE_SEED,
    ENGINE_SEED_WAIT,
    ENGINE_UPDATE
  } engine_state_t;

  engine_state_t state;
  logic [7:0]    count;
  logic [2:0]    phase;
  logic [15:0]   error;
  logic [55:0]   window;
  logic [7:0][15:0] seeded [8];
  logic [2:0]    state_delay;
  logic [23:0]   state_value;

  // Observation for the testbench
  int            seeds_done;
  int            updates_done;
  int            commands_while_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_SWEEP;
      count <= 8'd0;
      busy <= 1'b0;
      init_done <= 1'b0;
      coef_we <= 1'b0;
      coef_swap <= 1'b0;
      seed_req <= 1'b0;
      state_ack <= 1'b0;
      state_delay <= 3'd0;
      seeds_done <= 0;
      updates_done <= 0;
      commands_while_busy <= 0;
    end else begin
      coef_we <= 1'b0;
      coef_swap <= 1'b0;
      seed_req <= 1'b0;
      state_ack <= 1'b0;

      if ((cmd_update || cmd_seed) && (busy || !init_done || state != ENGINE_IDLE)) begin
        commands_while_busy <= commands_while_busy + 1;
      end

      case (state)
        ENGINE_SWEEP: begin
          count <= count + 8'd1;
          if (count == 8'd127) begin
            init_done <= 1'b1;
            state <= ENGINE_IDLE;
          end
        end

        ENGINE_IDLE: begin
          if (cmd_seed) begin
            busy <= 1'b1;
            phase <= cmd_phase;
            count <= 8'd0;
            state <= ENGINE_SEED;
          end else if (cmd_update) begin
            busy <= 1'b1;
            phase <= cmd_phase;
            error <= cmd_error;
            window <= cmd_window;
            count <= 8'd0;
            state <= ENGINE_UPDATE;
          end
        end

        ENGINE_SEED: begin
          seed_req <= 1'b1;
          seed_addr <= count[3:0];
          state <= ENGINE_SEED_WAIT;
        end

        ENGINE_SEED_WAIT: begin
          if (seed_ack) begin
            if (count < 8) begin
              seeded[phase][count[2:0]] <= seed_data;
            end
            count <= count + 8'd1;
            if (count == 8'(K - 1)) begin
              busy <= 1'b0;
              seeds_done <= seeds_done + 1;
              state <= ENGINE_IDLE;
            end else begin
              state <= ENGINE_SEED;
            end
          end
        end

        ENGINE_UPDATE: begin
          count <= count + 8'd1;
          if (count >= 8'(UPDATE_CLOCKS - K - 2) && count < 8'(UPDATE_CLOCKS - 2)) begin
            coef_we <= 1'b1;
            coef_addr <= 4'(count - 8'(UPDATE_CLOCKS - K - 2));
            coef_data <= error ^ window[15:0] ^ 16'(count);
          end
          if (count == 8'(UPDATE_CLOCKS - 1)) begin
            coef_swap <= 1'b1;
          end
          if (count == 8'(UPDATE_CLOCKS)) begin
            busy <= 1'b0;
            updates_done <= updates_done + 1;
            state <= ENGINE_IDLE;
          end
        end

        default: state <= ENGINE_IDLE;
      endcase

      // State reads answer three clocks later
      if (state_req) begin
        state_delay <= 3'd3;
        state_value <= {12'hA5C, 2'b00, state_mem, state_word, state_half};
      end else if (state_delay != 3'd0) begin
        state_delay <= state_delay - 3'd1;
        if (state_delay == 3'd1) begin
          state_ack <= 1'b1;
          state_data <= state_value;
        end
      end
    end
  end

  logic unused_scan;
  assign unused_scan = scan_en;

endmodule
