// Record and prior bank control for one tile
// Both SRAMs run the four-cycle frame, odd banks two cycles behind even ones, and
// every access is set up in the slot before it. The record bank serves the walk
// read, the refresh read into the read buffer, the refresh write from the write
// buffer and the APB slot. The walk record's flags move one stage per frame
// towards the delta unit, and the prior bank is read and written in step with them.
module grk_bank
  import grk_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         walk_read,
  input  logic [7:0]   walk_step,
  input  logic         walk_tag,
  output logic         rec_valid,
  output logic         rec_tag,

  input  logic         read_go,
  input  logic [7:0]   read_address,
  input  logic         read_accept,
  input  logic         read_accept_next,
  output logic [145:0] read_buffer,

  input  logic         cancel,
  input  logic         writeback_valid,
  input  logic [241:0] writeback_record,
  input  logic [7:0]   writeback_address,
  input  logic         writeback_load,

  input  logic         clear_write,
  input  logic [7:0]   clear_address,
  input  logic         readback_go,
  input  logic [7:0]   readback_address,
  output logic         readback_ready,
  output logic         prior_cleared,

  output logic         record_enable,
  output logic         record_write,
  output logic [7:0]   record_address,
  output logic [255:0] record_write_data,
  input  logic [255:0] record_read_data,

  output logic         prior_enable,
  output logic         prior_write,
  output logic [7:0]   prior_address,
  output logic [127:0] prior_write_data,

  input  logic [119:0] result_greeks,
  output logic         result_capture,
  output logic         result_capture_next,
  output logic         result_loaded,
  output logic         result_put,
  output logic         result_tag,
  output logic [7:0]   result_step
);

  // Slot within the bank's own frame
  localparam logic [1:0] SLOT_AT_RESET = (BANK % 2 == 1) ? 2'd2 : 2'd0;

  localparam logic [1:0] SLOT_WALK = 2'd0;
  localparam logic [1:0] SLOT_REFRESH_READ = 2'd1;
  localparam logic [1:0] SLOT_REFRESH_WRITE = 2'd2;
  localparam logic [1:0] SLOT_APB = 2'd3;

  localparam logic [1:0] PRIOR_WRITE_BACK = 2'd1;
  localparam logic [1:0] PRIOR_APB = 2'd2;
  localparam logic [1:0] PRIOR_WALK_READ = 2'd3;

  // The walk record's data is on the SRAM outputs in slot 1.
  localparam logic [1:0] SLOT_WALK_DATA = 2'd1;

  // The walk record reaches the delta unit after six frame stages, and the
  // prior clear of a load lands 24 cycles after its record write.
  localparam int LINE_STAGES = 6;
  localparam logic [2:0] CLEAR_FRAMES = 3'd6;

  // Each bank keeps its own copy of the frame counter, so no slot decode has to
  // cross the die. The keep attribute stops synthesis from merging the copies.
  logic [1:0] slot;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= SLOT_AT_RESET;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // The prior side counts on a copy of its own. It stands at the east column,
  // 250 um from the record side, and with one counter a path from it to the
  // record enable crossed the die four times.
  logic [1:0] prior_slot;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_slot <= SLOT_AT_RESET;
    end else begin
      prior_slot <= prior_slot + 2'd1;
    end
  end

  // Write buffer
  // A result that meets the start of a clear is dropped.
  logic         arrival;
  logic         write_full;
  logic [241:0] write_record;
  logic [7:0]   write_address;
  logic         write_load;
  logic         write_clk;
  logic         refresh_write_access;

  assign arrival = writeback_valid & !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      write_full <= 1'b0;
    end else if (arrival) begin
      write_full <= 1'b1;
    end else if (refresh_write_access) begin
      write_full <= 1'b0;
    end
  end

  // At a clear's start the buffer takes zeros and keeps them as the data of
  // every clear write.
  grk_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (arrival | cancel),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Checks start once a reset has reached this block, since the registers power up
  // at random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Frame counter copies
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (prior_slot == slot);
    end
  end

  // A bank gets one result per landing, and the bus timing makes each one
  // arrive after the previous one was written.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && arrival && write_full) begin
      assert (refresh_write_access);
    end
  end

  always_ff @(posedge write_clk) begin
    write_record <= writeback_record & {242{!cancel}};
    write_address <= writeback_address;
    write_load <= writeback_load;
  end

  // Record access for the next slot
  logic       next_enable;
  logic       next_write;
  logic [7:0] next_address;
  logic       next_walk;
  logic       next_refresh_write;
  logic       next_readback;

  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_address = walk_step;
    next_walk = 1'b0;
    next_refresh_write = 1'b0;
    next_readback = 1'b0;
    case (slot + 2'd1)
      SLOT_WALK: begin
        next_walk = walk_read;
        next_enable = walk_read;
      end
      SLOT_REFRESH_READ: begin
        next_enable = read_go;
        if (read_go) begin
          next_address = read_address;
        end
      end
      SLOT_REFRESH_WRITE: begin
        next_refresh_write = (write_full & !cancel) | arrival;
        next_enable = next_refresh_write;
        next_write = 1'b1;
        if (arrival) begin
          next_address = writeback_address;
        end else if (write_full) begin
          next_address = write_address;
        end
      end
      SLOT_APB: begin
        next_readback = !clear_write & readback_go;
        next_enable = clear_write | readback_go;
        next_write = clear_write;
        if (clear_write) begin
          next_address = clear_address;
        end else if (readback_go) begin
          next_address = readback_address;
        end
      end
    endcase
  end

  logic walk_access;
  logic readback_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_enable <= 1'b0;
      record_write <= 1'b0;
      record_address <= '0;
      walk_access <= 1'b0;
      refresh_write_access <= 1'b0;
      readback_access <= 1'b0;
    end else begin
      record_enable <= next_enable;
      record_write <= next_write & next_enable;
      record_address <= next_address;
      walk_access <= next_walk;
      refresh_write_access <= next_refresh_write;
      readback_access <= next_readback;
    end
  end

  assign record_write_data = {14'd0, write_record};

  // Walk record to the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_tag <= 1'b0;
    end else begin
      rec_valid <= walk_access;
      if (next_walk) begin
        rec_tag <= walk_tag;
      end
    end
  end

  // Refresh read buffer
  // The issue logic accepts the record only if the buffer is free by this edge.
  // It decides the accept a cycle ahead, and the gate's enable register keeps it
  // beside the gate.
  logic read_clk;
  logic read_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_ready <= 1'b0;
    end else begin
      readback_ready <= readback_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open <= 1'b0;
    end else begin
      read_open <= read_accept_next;
    end
  end

  grk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Enable register against the accept
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (read_open == read_accept);
    end
  end

  always_ff @(posedge read_clk) begin
    read_buffer <= {record_read_data[REC_PUT], record_read_data[REC_LOADED], record_read_data[143:0]};
  end

  // Prior clear after a load
  logic       load_written;
  logic [2:0] clear_wait;
  logic [7:0] clear_target;

  assign load_written = refresh_write_access & write_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= '0;
    end else if (load_written) begin
      clear_wait <= CLEAR_FRAMES;
    end else if ((prior_slot + 2'd1 == PRIOR_APB) && (clear_wait != 3'd0)) begin
      clear_wait <= clear_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_written) begin
      clear_target <= record_address;
    end
  end

  // Walk flags to the delta unit
  logic [LINE_STAGES-1:0] line_valid;
  logic [LINE_STAGES-1:0] line_loaded;
  logic [LINE_STAGES-1:0] line_put;
  logic [LINE_STAGES-1:0] line_tag;
  logic                   line_clk;
  logic [7:0]             step_count;

  // The gate's enable comes from its own register, set in the slot before the
  // walk data. Reset stays a direct term, because the line registers reset
  // through the gate and rst_n cannot be seen a cycle ahead.
  logic line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else begin
      line_open <= slot + 2'd1 == SLOT_WALK_DATA;
    end
  end

  grk_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // Enable register against the slot decode
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (line_open == (slot == SLOT_WALK_DATA));
    end
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_STAGES-2:0], rec_valid};
    end
  end

  always_ff @(posedge line_clk) begin
    line_loaded <= {line_loaded[LINE_STAGES-2:0], record_read_data[REC_LOADED]};
    line_put <= {line_put[LINE_STAGES-2:0], record_read_data[REC_PUT]};
    line_tag <= {line_tag[LINE_STAGES-2:0], rec_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if ((prior_slot == SLOT_WALK_DATA) && line_valid[LINE_STAGES-1]) begin
      step_count <= step_count + 8'd1;
    end
  end

  // The tile's result and the prior word both arrive in slot 0. The line
  // registers load only at the end of slot 1, so the delta unit's copy of the
  // capture is decoded in slot 3 from the same line bit.
  assign result_capture = (prior_slot == 2'd0) & line_valid[LINE_STAGES-1];
  assign result_capture_next = (prior_slot == 2'd3) & line_valid[LINE_STAGES-1];
  assign result_loaded = line_loaded[LINE_STAGES-1];
  assign result_put = line_put[LINE_STAGES-1];
  assign result_tag = line_tag[LINE_STAGES-1];
  assign result_step = step_count;

  // Prior access for the next slot
  logic       result_due;
  logic       prior_next_enable;
  logic       prior_next_write;
  logic       prior_next_zero;
  logic [7:0] prior_next_address;
  logic       prior_zero;

  assign result_due = line_valid[LINE_STAGES-1] & line_loaded[LINE_STAGES-1];

  always_comb begin
    prior_next_enable = 1'b0;
    prior_next_write = 1'b0;
    prior_next_zero = 1'b0;
    prior_next_address = step_count;
    case (prior_slot + 2'd1)
      PRIOR_WALK_READ: begin
        prior_next_enable = result_due;
      end
      PRIOR_WRITE_BACK: begin
        prior_next_enable = result_due;
        prior_next_write = 1'b1;
      end
      PRIOR_APB: begin
        prior_next_zero = clear_wait == 3'd1;
        prior_next_enable = prior_next_zero;
        prior_next_write = 1'b1;
        if (prior_next_zero) begin
          prior_next_address = clear_target;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_enable <= 1'b0;
      prior_write <= 1'b0;
      prior_address <= '0;
      prior_zero <= 1'b0;
      prior_cleared <= 1'b0;
    end else begin
      prior_enable <= prior_next_enable;
      prior_write <= prior_next_write & prior_next_enable;
      prior_address <= prior_next_address;
      prior_zero <= prior_next_zero;
      prior_cleared <= prior_zero;
    end
  end

  assign prior_write_data = prior_zero ? '0 : {8'd0, result_greeks};

endmodule
