// APB register file and command requester
// We decode each transfer in its setup phase and register PREADY, PSLVERR and PRDATA, so
// the registers answer with no wait state. A COMMAND write raises the request to clk_core
// and holds PREADY low until the acknowledge comes back. After presetn, writes that feed
// the core wait until the core shows no open command.
module grk_apb_regs (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_in_reset,
  input  logic         walk_busy,
  input  logic         queue_overflow,
  input  logic [15:0]  walk_count,
  input  logic [15:0]  drop_count,

  output logic         walk_enable,
  output logic         request,
  input  logic         acknowledge,
  input  logic         core_busy,
  output logic [2:0]   command_code,
  output logic [10:0]  command_index,
  output logic [255:0] command_record,
  input  logic [255:0] read_data
);

  localparam logic [11:0] OFFSET_CTRL = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h004;
  localparam logic [11:0] OFFSET_WALK_COUNT = 12'h008;
  localparam logic [11:0] OFFSET_DROP_COUNT = 12'h00C;
  localparam logic [11:0] OFFSET_INDEX = 12'h010;
  localparam logic [11:0] OFFSET_COMMAND = 12'h014;
  localparam logic [11:0] OFFSET_RECORD = 12'h020;
  localparam logic [11:0] OFFSET_READBACK = 12'h040;

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    HOLD,
    COMMAND_WAIT,
    COMMAND_START,
    COMMAND_OPEN
  } transfer_state_t;

  transfer_state_t state_q;
  logic            pready_q;
  logic            pslverr_q;
  logic [31:0]     prdata_q;
  logic            write_ctrl_q;
  logic            write_index_q;
  logic [7:0]      write_record_q;
  logic            request_q;
  logic [2:0]      code_q;
  logic            holdoff_q;

  logic            walk_enable_q;
  logic [10:0]     index_q;
  logic [255:0]    readback_q;

  // Address decode
  logic       select_ctrl;
  logic       select_status;
  logic       select_walk_count;
  logic       select_drop_count;
  logic       select_index;
  logic       select_command;
  logic       select_record;
  logic       select_readback;
  logic [2:0] word;
  logic [7:0] record_select;

  assign select_ctrl = apb_paddr[11:2] == OFFSET_CTRL[11:2];
  assign select_status = apb_paddr[11:2] == OFFSET_STATUS[11:2];
  assign select_walk_count = apb_paddr[11:2] == OFFSET_WALK_COUNT[11:2];
  assign select_drop_count = apb_paddr[11:2] == OFFSET_DROP_COUNT[11:2];
  assign select_index = apb_paddr[11:2] == OFFSET_INDEX[11:2];
  assign select_command = apb_paddr[11:2] == OFFSET_COMMAND[11:2];
  assign select_record = apb_paddr[11:5] == OFFSET_RECORD[11:5];
  assign select_readback = apb_paddr[11:5] == OFFSET_READBACK[11:5];
  assign word = apb_paddr[4:2];
  assign record_select = select_record ? 8'(1 << word) : 8'h00;

  // Byte lanes are not decoded, every access is a word.
  logic unused_address;
  assign unused_address = ^apb_paddr[1:0];

  // Read data
  logic [3:0]  status;
  logic [31:0] read_value;

  assign status = {core_busy | request_q, queue_overflow, core_in_reset, walk_busy};

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[0] = walk_enable_q;
    end
    if (select_status) begin
      read_value[3:0] = status;
    end
    if (select_walk_count) begin
      read_value[15:0] = walk_count;
    end
    if (select_drop_count) begin
      read_value[15:0] = drop_count;
    end
    if (select_index) begin
      read_value[10:0] = index_q;
    end
    if (select_record) begin
      read_value = command_record[{word, 5'd0} +: 32];
    end
    if (select_readback) begin
      read_value = readback_q[{word, 5'd0} +: 32];
    end
  end

  // Write checks
  logic code_known;
  logic refused;
  logic held;

  assign code_known = (apb_pwdata[2:0] == grk_pkg::CMD_LOAD)
                    | (apb_pwdata[2:0] == grk_pkg::CMD_READ)
                    | (apb_pwdata[2:0] == grk_pkg::CMD_CLEAR)
                    | (apb_pwdata[2:0] == grk_pkg::CMD_CLEAR_STATUS);
  assign refused = apb_pwrite & select_command & (!code_known | core_in_reset);
  assign held = apb_pwrite & (select_index | select_record) & holdoff_q;

  // The code is taken from PWDATA only once the core is idle, because after presetn the
  // core may still be reading the previous one. Like the staged words it takes no reset.
  logic code_load;

  assign code_load = (state_q == COMMAND_WAIT) & !core_in_reset & !holdoff_q & !acknowledge;

  always_ff @(posedge pclk) begin
    if (code_load) begin
      code_q <= apb_pwdata[2:0];
    end
  end

  // Transfer control
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      write_ctrl_q <= 1'b0;
      write_index_q <= 1'b0;
      write_record_q <= '0;
      request_q <= 1'b0;
      holdoff_q <= 1'b1;
    end else begin
      if (!core_busy) begin
        holdoff_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (apb_psel) begin
            prdata_q <= apb_pwrite ? '0 : read_value;
            write_ctrl_q <= apb_pwrite & select_ctrl;
            write_index_q <= apb_pwrite & select_index & !refused;
            write_record_q <= (apb_pwrite & !refused) ? record_select : 8'h00;

            if (refused) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              state_q <= RESPOND;
            end else if (apb_pwrite & select_command) begin
              state_q <= COMMAND_WAIT;
            end else if (held) begin
              state_q <= HOLD;
            end else begin
              pready_q <= 1'b1;
              state_q <= RESPOND;
            end
          end
        end

        HOLD: begin
          if (!holdoff_q) begin
            pready_q <= 1'b1;
            state_q <= RESPOND;
          end
        end

        // A command waits for the last acknowledge to be seen low, which keeps the four
        // phases in order after a presetn that cut a handshake short.
        COMMAND_WAIT: begin
          if (core_in_reset) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state_q <= RESPOND;
          end else if (code_load) begin
            state_q <= COMMAND_START;
          end
        end

        COMMAND_START: begin
          if (core_in_reset) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state_q <= RESPOND;
          end else begin
            request_q <= 1'b1;
            state_q <= COMMAND_OPEN;
          end
        end

        COMMAND_OPEN: begin
          if (core_in_reset) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state_q <= RESPOND;
          end else if (acknowledge) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if (apb_psel & apb_penable) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            write_ctrl_q <= 1'b0;
            write_index_q <= 1'b0;
            write_record_q <= '0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // Register loads
  logic       transfer_complete;
  logic       ctrl_load;
  logic       index_load;
  logic [7:0] record_load;
  logic       readback_load;

  assign transfer_complete = apb_psel & apb_penable & pready_q;
  assign ctrl_load = (transfer_complete & write_ctrl_q) | !rst_n;
  assign index_load = transfer_complete & write_index_q;
  assign record_load = {8{transfer_complete}} & write_record_q;
  assign readback_load = (state_q == COMMAND_OPEN) & acknowledge & !core_in_reset & (code_q == grk_pkg::CMD_READ);

  // CTRL
  logic ctrl_clk;

  grk_clock_gate u_ctrl_gate (
    .clk         (pclk),
    .enable      (ctrl_load),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      walk_enable_q <= 1'b0;
    end else begin
      walk_enable_q <= apb_pwdata[0];
    end
  end

  // INDEX
  logic index_clk;

  grk_clock_gate u_index_gate (
    .clk         (pclk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_q <= apb_pwdata[10:0];
  end

  // RECORD0 to RECORD7
  for (genvar record_word = 0; record_word < 8; record_word++) begin : g_record
    logic        record_clk;
    logic [31:0] record_q;

    grk_clock_gate u_record_gate (
      .clk         (pclk),
      .enable      (record_load[record_word]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= apb_pwdata;
    end

    assign command_record[32*record_word +: 32] = record_q;
  end

  // READBACK0 to READBACK7, loaded while the core holds read_data behind the acknowledge
  logic readback_clk;

  grk_clock_gate u_readback_gate (
    .clk         (pclk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_q <= read_data;
  end

  assign walk_enable = walk_enable_q;
  assign request = request_q;
  assign command_code = code_q;
  assign command_index = index_q;

endmodule
