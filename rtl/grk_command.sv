// Core side of the table commands
// A command is taken when no other one runs and the APB side is out of reset, and
// it always runs to its end. A load waits for a queue entry and ends once its
// option's prior word is cleared. A read-back reads the record in its bank's APB
// slot. A clear cancels every refresh, then zeroes one address of all eight banks
// per frame.
module grk_command
  import grk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 frame,

  input  logic                       cmd_valid,
  input  logic [2:0]                 cmd_code,
  input  logic [10:0]                cmd_index,
  input  logic                       apb_in_reset,
  output logic                       cmd_done,
  output logic [255:0]               cmd_read_data,

  output logic                       load_request,
  output logic [10:0]                command_index,
  input  logic                       load_accepted,
  input  logic [TILES-1:0]           prior_cleared,

  output logic                       cancel,
  output logic                       clear_busy,
  output logic                       clear_write,
  output logic [7:0]                 clear_address,
  output logic                       clear_status,

  output logic [TILES-1:0]           readback_go,
  input  logic [TILES-1:0]           readback_ready,
  input  logic [TILES-1:0][255:0]    record_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_WAIT,
    LOAD_RUN,
    READ,
    CLEAR
  } command_state_t;

  command_state_t state;
  logic           accept;
  logic           finish;

  // cmd_valid falls in the cycle after cmd_done, so we take nothing while done is high.
  assign accept = (state == IDLE) & cmd_valid & !cmd_done & !apb_in_reset;

  // Command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_done <= 1'b0;
      cancel <= 1'b0;
      clear_status <= 1'b0;
      clear_write <= 1'b0;
      clear_address <= '0;
    end else begin
      cmd_done <= 1'b0;
      cancel <= 1'b0;
      clear_status <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            case (cmd_code)
              CMD_LOAD: begin
                state <= LOAD_WAIT;
              end
              CMD_READ: begin
                state <= READ;
              end
              CMD_CLEAR: begin
                state <= CLEAR;
                cancel <= 1'b1;
              end
              CMD_CLEAR_STATUS: begin
                clear_status <= 1'b1;
                cmd_done <= 1'b1;
              end
              default: begin
                cmd_done <= 1'b1;
              end
            endcase
          end
        end
        LOAD_WAIT: begin
          if (load_accepted) begin
            state <= LOAD_RUN;
          end
        end
        LOAD_RUN: begin
          if (prior_cleared != '0) begin
            state <= IDLE;
            cmd_done <= 1'b1;
          end
        end
        READ: begin
          if (readback_ready != '0) begin
            state <= IDLE;
            cmd_done <= 1'b1;
          end
        end
        CLEAR: begin
          // Both bank parities write an address within one frame, from slot 0 on.
          if (frame == 2'd3) begin
            if (!clear_write) begin
              clear_write <= 1'b1;
              clear_address <= '0;
            end else if (finish) begin
              clear_write <= 1'b0;
              state <= IDLE;
              cmd_done <= 1'b1;
            end else begin
              clear_address <= clear_address + 8'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign finish = clear_address == 8'hFF;
  assign clear_busy = state == CLEAR;
  assign load_request = state == LOAD_WAIT;

  // Command index
  always_ff @(posedge clk) begin
    if (accept) begin
      command_index <= cmd_index;
    end
  end

  // Read-back
  logic read_clk;

  for (genvar b = 0; b < TILES; b++) begin : g_readback
    assign readback_go[b] = (state == READ) & (command_index[10:8] == 3'(b));
  end

  grk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((state == READ) & (readback_ready != '0)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic [255:0] read_select;

  always_comb begin
    read_select = '0;
    for (int b = 0; b < TILES; b++) begin
      read_select = read_select | (record_read_data[b] & {256{readback_ready[b]}});
    end
  end

  always_ff @(posedge read_clk) begin
    cmd_read_data <= read_select;
  end

endmodule
