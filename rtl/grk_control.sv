// APB control block
// The register file and the staged command live in pclk. A table command crosses to
// clk_core by a four-phase request and acknowledge, and the status bits and the two
// counters come back through synchronisers, the counters in Gray code. Each domain sees
// the other's reset through a reset synchroniser.
module grk_control (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         rst_core_n,

  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         walk_enable,
  output logic         apb_in_reset,
  output logic         cmd_valid,
  output logic [2:0]   cmd_code,
  output logic [10:0]  cmd_index,
  output logic [255:0] cmd_record,
  input  logic         cmd_done,
  input  logic [255:0] cmd_read_data,
  input  logic         walk_busy,
  input  logic         queue_overflow,
  input  logic [15:0]  walk_count,
  input  logic [15:0]  drop_count
);

  // Resets
  logic apb_rst_n;
  logic core_reset_pclk_n;
  logic apb_reset_core_n;

  grk_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  grk_reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_pclk_n)
  );

  grk_reset_sync u_apb_reset_core_sync (
    .clk       (clk_core),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_core_n)
  );

  // A reset synchroniser asserts its output asynchronously. We pass the other domain's
  // reset through a grk_sync as well before it steers any decision, so every register
  // sees the same level in the same cycle. None of the synchronisers in this block take
  // a reset, so each side sees the other's current state as soon as its own reset ends.
  logic core_running;
  logic apb_running;
  logic core_in_reset;

  grk_sync u_core_reset_seen (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (core_reset_pclk_n),
    .data_out (core_running)
  );

  grk_sync u_apb_reset_seen (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (apb_reset_core_n),
    .data_out (apb_running)
  );

  assign core_in_reset = !core_running;
  assign apb_in_reset = !apb_running;

  // Status into pclk
  logic walk_busy_pclk;
  logic queue_overflow_pclk;

  grk_sync u_walk_busy_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (walk_busy),
    .data_out (walk_busy_pclk)
  );

  grk_sync u_overflow_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (queue_overflow),
    .data_out (queue_overflow_pclk)
  );

  // Counters into pclk
  // A clear-status clears DROP_COUNT at one edge as well. Its acknowledge comes back at the
  // same depth, so the COMMAND transfer ends after a mix has left the count register. A
  // presetn that cuts the command holds reads off for at least 8 pclk cycles, and the core
  // can still take the command only in the few core cycles before it sees presetn.
  logic [15:0] walk_count_pclk;
  logic [15:0] drop_count_pclk;

  grk_gray_sync #(.WIDTH(16)) u_walk_count_sync (
    .clk_source      (clk_core),
    .rst_source_n    (core_rst_n),
    .count_source    (walk_count),
    .clk_dest        (pclk),
    .source_in_reset (core_in_reset),
    .count_dest      (walk_count_pclk)
  );

  grk_gray_sync #(.WIDTH(16)) u_drop_count_sync (
    .clk_source      (clk_core),
    .rst_source_n    (core_rst_n),
    .count_source    (drop_count),
    .clk_dest        (pclk),
    .source_in_reset (core_in_reset),
    .count_dest      (drop_count_pclk)
  );

  // Register file
  logic walk_enable_pclk;
  logic request;
  logic acknowledge_pclk;
  logic core_busy_pclk;

  grk_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_in_reset  (core_in_reset),
    .walk_busy      (walk_busy_pclk),
    .queue_overflow (queue_overflow_pclk),
    .walk_count     (walk_count_pclk),
    .drop_count     (drop_count_pclk),
    .walk_enable    (walk_enable_pclk),
    .request        (request),
    .acknowledge    (acknowledge_pclk),
    .core_busy      (core_busy_pclk),
    .command_code   (cmd_code),
    .command_index  (cmd_index),
    .command_record (cmd_record),
    .read_data      (cmd_read_data)
  );

  // Command handshake
  grk_cmd_cdc u_cmd_cdc (
    .pclk             (pclk),
    .request          (request),
    .acknowledge_seen (acknowledge_pclk),
    .busy_seen        (core_busy_pclk),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .apb_in_reset     (apb_in_reset),
    .cmd_valid        (cmd_valid),
    .cmd_done         (cmd_done)
  );

  // Walk enable into clk_core
  grk_sync u_walk_enable_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (walk_enable_pclk),
    .data_out (walk_enable)
  );

endmodule
