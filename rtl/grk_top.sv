// Erbachel-GRK top level
// The west strip takes ticks, runs the function pipeline, the refresh queue and the
// walk sequencer, and holds the APB control. Each tile sits beside its record bank,
// and the prior banks and the delta units of each row fill the east column, where
// the four output streams leave.
module grk_top
  import grk_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         tick_valid,
  input  logic [63:0]  tick_data,

  output logic         greek0_valid,
  output logic [143:0] greek0_data,
  output logic         greek1_valid,
  output logic [143:0] greek1_data,
  output logic         greek2_valid,
  output logic [143:0] greek2_data,
  output logic         greek3_valid,
  output logic [143:0] greek3_data,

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

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(REFRESH_DEPTH + 1);
  localparam int FOLLOW = FUNC_REFRESH_LATENCY + 2 + TILES;

  // Core reset
  logic core_rst_n;

  grk_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // One register per region keeps the reset tree shallow. Each copy sits in its
  // own block with a keep attribute, because synthesis would otherwise merge
  // the identical registers into one.
  logic             queue_rst_n;
  logic             issue_rst_n;
  logic             sequencer_rst_n;
  logic             func_rst_n;
  logic [TILES-1:0] bank_rst_n;
  logic [TILES-1:0] tile_rst_n;

  (* keep *)
  always_ff @(posedge clk_core) begin
    queue_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    issue_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    sequencer_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    func_rst_n <= core_rst_n;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      bank_rst_n[t] <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      tile_rst_n[t] <= core_rst_n;
    end
  end

  // APB control
  logic         walk_enable;
  logic         apb_in_reset;
  logic         cmd_valid;
  logic [2:0]   cmd_code;
  logic [10:0]  cmd_index;
  logic [255:0] cmd_record;
  logic         cmd_done;
  logic [255:0] cmd_read_data;
  logic         walk_busy;
  logic         queue_overflow;
  logic [15:0]  walk_count;
  logic [15:0]  drop_count;

  grk_control u_control (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rst_core_n     (rst_core_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .walk_enable    (walk_enable),
    .apb_in_reset   (apb_in_reset),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_index      (cmd_index),
    .cmd_record     (cmd_record),
    .cmd_done       (cmd_done),
    .cmd_read_data  (cmd_read_data),
    .walk_busy      (walk_busy),
    .queue_overflow (queue_overflow),
    .walk_count     (walk_count),
    .drop_count     (drop_count)
  );

  // Table commands
  logic [1:0]                    frame;
  logic                          load_request;
  logic [10:0]                   command_index;
  logic                          load_accepted;
  logic [TILES-1:0]              prior_cleared;
  logic                          cancel;
  logic                          clear_busy;
  logic                          clear_busy_next;
  logic                          clear_status;
  logic [STREAMS-1:0]            bank_cancel;
  logic [STREAMS-1:0]            bank_clear_write;
  logic [STREAMS-1:0][7:0]       bank_clear_address;
  logic [STREAMS-1:0][7:0]       bank_address;
  logic [TILES-1:0]              readback_go;
  logic [TILES-1:0]              readback_ready;
  logic [TILES-1:0][255:0]       record_read_data;

  grk_command u_command (
    .clk                (clk_core),
    .rst_n              (queue_rst_n),
    .scan_en            (scan_en),
    .frame              (frame),
    .cmd_valid          (cmd_valid),
    .cmd_code           (cmd_code),
    .cmd_index          (cmd_index),
    .apb_in_reset       (apb_in_reset),
    .cmd_done           (cmd_done),
    .cmd_read_data      (cmd_read_data),
    .load_request       (load_request),
    .command_index      (command_index),
    .load_accepted      (load_accepted),
    .prior_cleared      (prior_cleared),
    .cancel             (cancel),
    .clear_busy         (clear_busy),
    .clear_busy_next    (clear_busy_next),
    .clear_status       (clear_status),
    .bank_cancel        (bank_cancel),
    .bank_clear_write   (bank_clear_write),
    .bank_clear_address (bank_clear_address),
    .bank_address       (bank_address),
    .readback_go        (readback_go),
    .readback_ready     (readback_ready),
    .record_read_data   (record_read_data)
  );

  // Tick input
  logic        spot_pending;
  logic        spot_incoming;
  logic        spot_arriving;
  logic [23:0] spot_value;
  logic        spot_taken;
  logic        update_valid;
  logic        update_rate;
  logic [10:0] update_index;
  logic [23:0] update_value;
  logic        next_update_valid;
  logic        next_update_rate;
  logic [10:0] next_update_index;

  grk_tick_in u_tick_in (
    .clk               (clk_core),
    .rst_n             (queue_rst_n),
    .scan_en           (scan_en),
    .tick_valid        (tick_valid),
    .tick_data         (tick_data),
    .spot_taken        (spot_taken),
    .spot_incoming     (spot_incoming),
    .spot_arriving     (spot_arriving),
    .spot_pending      (spot_pending),
    .spot_value        (spot_value),
    .update_valid      (update_valid),
    .update_rate       (update_rate),
    .update_index      (update_index),
    .update_value      (update_value),
    .next_update_valid (next_update_valid),
    .next_update_rate  (next_update_rate),
    .next_update_index (next_update_index)
  );

  // Refresh queue
  logic [FOLLOW-1:0]                follow_valid;
  logic [FOLLOW-1:0][10:0]          follow_index;
  logic [TILES-1:0]                 read_go;
  logic [TILES-1:0]                 read_waiting;
  logic [TILES-1:0]                 backlog;
  logic [TILES-1:0][7:0]            read_address;
  logic [TILES-1:0][ENTRY_BITS-1:0] read_entry;
  logic [TILES-1:0]                 read_accept;
  logic [TILES-1:0]                 read_accept_next;
  logic [TILES-1:0]                 read_refuse;
  logic                             issue_next_valid;
  logic [ENTRY_BITS-1:0]            issue_next_entry;
  logic [TILES-1:0]                 issue_next_grant;
  logic [TILES-1:0][ENTRY_BITS-1:0] buffer_entry_next;
  logic                             issue_valid;
  logic                             issue_load;
  logic                             issue_new_vol;
  logic                             issue_new_rate;
  logic [23:0]                      issue_vol;
  logic [23:0]                      issue_rate;

  grk_refresh_queue #(
    .FOLLOW (FOLLOW)
  ) u_refresh_queue (
    .clk               (clk_core),
    .rst_n             (queue_rst_n),
    .scan_en           (scan_en),
    .frame             (frame),
    .flush             (cancel),
    .clear_busy        (clear_busy),
    .clear_busy_next   (clear_busy_next),
    .clear_status      (clear_status),
    .update_valid      (update_valid),
    .update_rate       (update_rate),
    .update_index      (update_index),
    .update_value      (update_value),
    .next_update_valid (next_update_valid),
    .next_update_rate  (next_update_rate),
    .next_update_index (next_update_index),
    .load_request      (load_request),
    .load_index        (command_index),
    .load_accepted     (load_accepted),
    .follow_valid      (follow_valid),
    .follow_index      (follow_index),
    .read_go           (read_go),
    .read_waiting      (read_waiting),
    .backlog           (backlog),
    .read_address      (read_address),
    .read_entry        (read_entry),
    .read_refuse       (read_refuse),
    .issue_next_valid  (issue_next_valid),
    .issue_next_entry  (issue_next_entry),
    .issue_next_grant  (issue_next_grant),
    .buffer_entry_next (buffer_entry_next),
    .issue_valid       (issue_valid),
    .issue_load        (issue_load),
    .issue_new_vol     (issue_new_vol),
    .issue_new_rate    (issue_new_rate),
    .issue_vol         (issue_vol),
    .issue_rate        (issue_rate),
    .overflow          (queue_overflow),
    .drop_count        (drop_count)
  );

  // Function pipeline issue
  logic [TILES-1:0][145:0] read_buffer;
  logic                    op_valid;
  logic                    op_refresh;
  logic [23:0]             op_spot;
  logic [23:0]             op_log_strike;
  logic [23:0]             op_expiry;
  logic [23:0]             op_root_expiry;
  logic [23:0]             op_vol;
  logic [23:0]             op_rate;
  logic                    spot_done;
  logic [23:0]             spot_s;
  logic [23:0]             spot_log;
  logic [23:0]             spot_inv;
  logic                    refresh_done;
  logic [23:0]             refresh_vol;
  logic [23:0]             refresh_rate;
  logic [23:0]             refresh_vol_root;
  logic [23:0]             refresh_recip;
  logic [23:0]             refresh_drift;
  logic [23:0]             refresh_disc_strike;
  logic [TILES-1:0]        writeback_valid;
  logic [241:0]            writeback_record;
  logic [7:0]              writeback_address;
  logic                    writeback_load;
  logic                    refresh_written;

  grk_top_issue u_issue (
    .clk                 (clk_core),
    .rst_n               (issue_rst_n),
    .scan_en             (scan_en),
    .frame               (frame),
    .cancel              (cancel),
    .spot_pending        (spot_pending),
    .spot_incoming       (spot_incoming),
    .spot_arriving       (spot_arriving),
    .spot_value          (spot_value),
    .spot_taken          (spot_taken),
    .read_go             (read_go),
    .read_waiting        (read_waiting),
    .backlog             (backlog),
    .read_address        (read_address),
    .read_entry          (read_entry),
    .read_accept         (read_accept),
    .read_accept_next    (read_accept_next),
    .read_refuse         (read_refuse),
    .read_buffer         (read_buffer),
    .issue_next_valid    (issue_next_valid),
    .issue_next_entry    (issue_next_entry),
    .issue_next_grant    (issue_next_grant),
    .buffer_entry_next   (buffer_entry_next),
    .issue_valid         (issue_valid),
    .issue_load          (issue_load),
    .issue_new_vol       (issue_new_vol),
    .issue_new_rate      (issue_new_rate),
    .issue_vol           (issue_vol),
    .issue_rate          (issue_rate),
    .staged_record       (cmd_record[241:0]),
    .op_valid            (op_valid),
    .op_refresh          (op_refresh),
    .op_spot             (op_spot),
    .op_log_strike       (op_log_strike),
    .op_expiry           (op_expiry),
    .op_root_expiry      (op_root_expiry),
    .op_vol              (op_vol),
    .op_rate             (op_rate),
    .refresh_done        (refresh_done),
    .refresh_vol         (refresh_vol),
    .refresh_rate        (refresh_rate),
    .refresh_vol_root    (refresh_vol_root),
    .refresh_recip       (refresh_recip),
    .refresh_drift       (refresh_drift),
    .refresh_disc_strike (refresh_disc_strike),
    .writeback_valid     (writeback_valid),
    .writeback_record    (writeback_record),
    .writeback_address   (writeback_address),
    .writeback_load      (writeback_load),
    .refresh_written     (refresh_written),
    .follow_valid        (follow_valid),
    .follow_index        (follow_index)
  );

  grk_func_pipe u_func_pipe (
    .clk                 (clk_core),
    .rst_n               (func_rst_n),
    .test_enable         (scan_en),
    .op_valid            (op_valid),
    .op_refresh          (op_refresh),
    .spot_value          (op_spot),
    .log_strike          (op_log_strike),
    .expiry              (op_expiry),
    .root_expiry         (op_root_expiry),
    .vol                 (op_vol),
    .rate                (op_rate),
    .spot_done           (spot_done),
    .spot_s              (spot_s),
    .spot_log            (spot_log),
    .spot_inv            (spot_inv),
    .refresh_done        (refresh_done),
    .refresh_vol         (refresh_vol),
    .refresh_rate        (refresh_rate),
    .refresh_vol_root    (refresh_vol_root),
    .refresh_recip       (refresh_recip),
    .refresh_drift       (refresh_drift),
    .refresh_disc_strike (refresh_disc_strike)
  );

  // Walk sequencer
  logic                     walk_read;
  logic                     walk_active;
  logic [7:0]               walk_step;
  logic                     walk_tag;
  logic [STREAMS-1:0]       spot_valid;
  logic [STREAMS-1:0]       spot_tag;
  logic [STREAMS-1:0][71:0] spot_data;

  grk_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (sequencer_rst_n),
    .scan_en         (scan_en),
    .frame           (frame),
    .walk_enable     (walk_enable),
    .spot_done       (spot_done),
    .spot_s          (spot_s),
    .spot_log        (spot_log),
    .spot_inv        (spot_inv),
    .refresh_written (refresh_written),
    .walk_read       (walk_read),
    .walk_active     (walk_active),
    .walk_step       (walk_step),
    .walk_tag        (walk_tag),
    .spot_valid      (spot_valid),
    .spot_tag        (spot_tag),
    .spot_data       (spot_data),
    .walk_busy       (walk_busy),
    .walk_count      (walk_count)
  );

  // Banks
  logic [TILES-1:0]          rec_valid;
  logic [TILES-1:0]          rec_tag;
  logic [TILES-1:0]          rec_put;
  logic [TILES-1:0][191:0]   rec_data;
  logic [TILES-1:0]          res_valid;
  logic [TILES-1:0][119:0]   res_data;
  logic [TILES-1:0][4:0]     res_sat;
  logic [TILES-1:0]          record_enable;
  logic [TILES-1:0]          record_write;
  logic [TILES-1:0][7:0]     record_address;
  logic [TILES-1:0][255:0]   record_write_data;
  logic [TILES-1:0]          prior_enable;
  logic [TILES-1:0]          prior_write;
  logic [TILES-1:0][7:0]     prior_address;
  logic [TILES-1:0][127:0]   prior_write_data;
  logic [TILES-1:0][127:0]   prior_read_data;
  logic [TILES-1:0][119:0]   prior_greeks;
  logic [TILES-1:0][119:0]   result_greeks;
  logic [TILES-1:0]          result_capture;
  logic [TILES-1:0]          result_capture_next;
  logic [TILES-1:0]          result_loaded;
  logic [TILES-1:0]          result_put;
  logic [TILES-1:0]          result_tag;
  logic [TILES-1:0][7:0]     result_step;

  // The odd banks set up their walk reads in slot 1, where no walk starts.
  for (genvar b = 0; b < TILES; b++) begin : g_bank
    logic bank_walk_read;

    assign bank_walk_read = (b % 2 == 1) ? walk_active : walk_read;

    grk_bank #(
      .BANK (b)
    ) u_bank (
      .clk                 (clk_core),
      .rst_n               (bank_rst_n[b]),
      .scan_en             (scan_en),
      .walk_read           (bank_walk_read),
      .walk_step           (walk_step),
      .walk_tag            (walk_tag),
      .rec_valid           (rec_valid[b]),
      .rec_tag             (rec_tag[b]),
      .read_go             (read_go[b]),
      .read_address        (read_address[b]),
      .read_accept         (read_accept[b]),
      .read_accept_next    (read_accept_next[b]),
      .read_buffer         (read_buffer[b]),
      .cancel              (bank_cancel[b / 2]),
      .writeback_valid     (writeback_valid[b]),
      .writeback_record    (writeback_record),
      .writeback_address   (writeback_address),
      .writeback_load      (writeback_load),
      .clear_write         (bank_clear_write[b / 2]),
      .clear_address       (bank_clear_address[b / 2]),
      .readback_go         (readback_go[b]),
      .readback_address    (bank_address[b / 2]),
      .readback_ready      (readback_ready[b]),
      .prior_cleared       (prior_cleared[b]),
      .record_enable       (record_enable[b]),
      .record_write        (record_write[b]),
      .record_address      (record_address[b]),
      .record_write_data   (record_write_data[b]),
      .record_read_data    (record_read_data[b]),
      .prior_enable        (prior_enable[b]),
      .prior_write         (prior_write[b]),
      .prior_address       (prior_address[b]),
      .prior_write_data    (prior_write_data[b]),
      .result_greeks       (result_greeks[b]),
      .result_capture      (result_capture[b]),
      .result_capture_next (result_capture_next[b]),
      .result_loaded       (result_loaded[b]),
      .result_put          (result_put[b]),
      .result_tag          (result_tag[b]),
      .result_step         (result_step[b])
    );

    logic unused_prior;

    assign unused_prior = ^prior_read_data[b][127:120];
    assign prior_greeks[b] = prior_read_data[b][119:0];

    // The tile takes its record fields straight from the SRAM read data.
    assign rec_put[b] = record_read_data[b][REC_PUT];
    assign rec_data[b] = {
      record_read_data[b][REC_DISC_STRIKE +: 24],
      record_read_data[b][REC_DRIFT +: 24],
      record_read_data[b][REC_RECIP +: 24],
      record_read_data[b][REC_VOL_ROOT +: 24],
      record_read_data[b][REC_RATE +: 24],
      record_read_data[b][REC_HALF_INV_EXPIRY +: 24],
      record_read_data[b][REC_ROOT_EXPIRY +: 24],
      record_read_data[b][REC_LOG_STRIKE +: 24]
    };
  end

  // Delta units and output streams, one per row
  logic [STREAMS-1:0]        word_valid;
  logic [STREAMS-1:0][143:0] word;
  logic [STREAMS-1:0]        greek_valid;
  logic [STREAMS-1:0][143:0] greek_data;

  for (genvar s = 0; s < STREAMS; s++) begin : g_row
    grk_delta #(
      .ROW (s)
    ) u_delta (
      .clk           (clk_core),
      .rst_n         (bank_rst_n[2 * s]),
      .scan_en       (scan_en),
      .capture       (result_capture[2 * s +: 2]),
      .capture_next  (result_capture_next[2 * s +: 2]),
      .loaded        (result_loaded[2 * s +: 2]),
      .put           (result_put[2 * s +: 2]),
      .tag           (result_tag[2 * s +: 2]),
      .step          (result_step[2 * s +: 2]),
      .res_valid     (res_valid[2 * s +: 2]),
      .res_data      (res_data[2 * s +: 2]),
      .res_sat       (res_sat[2 * s +: 2]),
      .prior_data    (prior_greeks[2 * s +: 2]),
      .result_greeks (result_greeks[2 * s +: 2]),
      .word_valid    (word_valid[s]),
      .word          (word[s])
    );

    grk_stream u_stream (
      .clk         (clk_core),
      .rst_n       (bank_rst_n[2 * s + 1]),
      .scan_en     (scan_en),
      .word_valid  (word_valid[s]),
      .word        (word[s]),
      .greek_valid (greek_valid[s]),
      .greek_data  (greek_data[s])
    );
  end

  assign greek0_valid = greek_valid[0];
  assign greek0_data = greek_data[0];
  assign greek1_valid = greek_valid[1];
  assign greek1_data = greek_data[1];
  assign greek2_valid = greek_valid[2];
  assign greek2_data = greek_data[2];
  assign greek3_valid = greek_valid[3];
  assign greek3_data = greek_data[3];

  // Record banks
  grk_sram_record u_record0 (
    .clk        (clk_core),
    .enable     (record_enable[0]),
    .write      (record_write[0]),
    .address    (record_address[0]),
    .write_data (record_write_data[0]),
    .read_data  (record_read_data[0])
  );

  grk_sram_record u_record1 (
    .clk        (clk_core),
    .enable     (record_enable[1]),
    .write      (record_write[1]),
    .address    (record_address[1]),
    .write_data (record_write_data[1]),
    .read_data  (record_read_data[1])
  );

  grk_sram_record u_record2 (
    .clk        (clk_core),
    .enable     (record_enable[2]),
    .write      (record_write[2]),
    .address    (record_address[2]),
    .write_data (record_write_data[2]),
    .read_data  (record_read_data[2])
  );

  grk_sram_record u_record3 (
    .clk        (clk_core),
    .enable     (record_enable[3]),
    .write      (record_write[3]),
    .address    (record_address[3]),
    .write_data (record_write_data[3]),
    .read_data  (record_read_data[3])
  );

  grk_sram_record u_record4 (
    .clk        (clk_core),
    .enable     (record_enable[4]),
    .write      (record_write[4]),
    .address    (record_address[4]),
    .write_data (record_write_data[4]),
    .read_data  (record_read_data[4])
  );

  grk_sram_record u_record5 (
    .clk        (clk_core),
    .enable     (record_enable[5]),
    .write      (record_write[5]),
    .address    (record_address[5]),
    .write_data (record_write_data[5]),
    .read_data  (record_read_data[5])
  );

  grk_sram_record u_record6 (
    .clk        (clk_core),
    .enable     (record_enable[6]),
    .write      (record_write[6]),
    .address    (record_address[6]),
    .write_data (record_write_data[6]),
    .read_data  (record_read_data[6])
  );

  grk_sram_record u_record7 (
    .clk        (clk_core),
    .enable     (record_enable[7]),
    .write      (record_write[7]),
    .address    (record_address[7]),
    .write_data (record_write_data[7]),
    .read_data  (record_read_data[7])
  );

  // Prior banks
  grk_sram_prior u_prior0 (
    .clk        (clk_core),
    .enable     (prior_enable[0]),
    .write      (prior_write[0]),
    .address    (prior_address[0]),
    .write_data (prior_write_data[0]),
    .read_data  (prior_read_data[0])
  );

  grk_sram_prior u_prior1 (
    .clk        (clk_core),
    .enable     (prior_enable[1]),
    .write      (prior_write[1]),
    .address    (prior_address[1]),
    .write_data (prior_write_data[1]),
    .read_data  (prior_read_data[1])
  );

  grk_sram_prior u_prior2 (
    .clk        (clk_core),
    .enable     (prior_enable[2]),
    .write      (prior_write[2]),
    .address    (prior_address[2]),
    .write_data (prior_write_data[2]),
    .read_data  (prior_read_data[2])
  );

  grk_sram_prior u_prior3 (
    .clk        (clk_core),
    .enable     (prior_enable[3]),
    .write      (prior_write[3]),
    .address    (prior_address[3]),
    .write_data (prior_write_data[3]),
    .read_data  (prior_read_data[3])
  );

  grk_sram_prior u_prior4 (
    .clk        (clk_core),
    .enable     (prior_enable[4]),
    .write      (prior_write[4]),
    .address    (prior_address[4]),
    .write_data (prior_write_data[4]),
    .read_data  (prior_read_data[4])
  );

  grk_sram_prior u_prior5 (
    .clk        (clk_core),
    .enable     (prior_enable[5]),
    .write      (prior_write[5]),
    .address    (prior_address[5]),
    .write_data (prior_write_data[5]),
    .read_data  (prior_read_data[5])
  );

  grk_sram_prior u_prior6 (
    .clk        (clk_core),
    .enable     (prior_enable[6]),
    .write      (prior_write[6]),
    .address    (prior_address[6]),
    .write_data (prior_write_data[6]),
    .read_data  (prior_read_data[6])
  );

  grk_sram_prior u_prior7 (
    .clk        (clk_core),
    .enable     (prior_enable[7]),
    .write      (prior_write[7]),
    .address    (prior_address[7]),
    .write_data (prior_write_data[7]),
    .read_data  (prior_read_data[7])
  );

  // Tiles
  grk_tile u_tile0 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[0]),
    .rec_valid  (rec_valid[0]),
    .rec_tag    (rec_tag[0]),
    .rec_put    (rec_put[0]),
    .rec_data   (rec_data[0]),
    .spot_valid (spot_valid[0]),
    .spot_tag   (spot_tag[0]),
    .spot_data  (spot_data[0]),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[0]),
    .res_sat    (res_sat[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  grk_tile u_tile1 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[1]),
    .rec_valid  (rec_valid[1]),
    .rec_tag    (rec_tag[1]),
    .rec_put    (rec_put[1]),
    .rec_data   (rec_data[1]),
    .spot_valid (spot_valid[0]),
    .spot_tag   (spot_tag[0]),
    .spot_data  (spot_data[0]),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[1]),
    .res_sat    (res_sat[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  grk_tile u_tile2 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[2]),
    .rec_valid  (rec_valid[2]),
    .rec_tag    (rec_tag[2]),
    .rec_put    (rec_put[2]),
    .rec_data   (rec_data[2]),
    .spot_valid (spot_valid[1]),
    .spot_tag   (spot_tag[1]),
    .spot_data  (spot_data[1]),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[2]),
    .res_sat    (res_sat[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  grk_tile u_tile3 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[3]),
    .rec_valid  (rec_valid[3]),
    .rec_tag    (rec_tag[3]),
    .rec_put    (rec_put[3]),
    .rec_data   (rec_data[3]),
    .spot_valid (spot_valid[1]),
    .spot_tag   (spot_tag[1]),
    .spot_data  (spot_data[1]),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[3]),
    .res_sat    (res_sat[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  grk_tile u_tile4 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[4]),
    .rec_valid  (rec_valid[4]),
    .rec_tag    (rec_tag[4]),
    .rec_put    (rec_put[4]),
    .rec_data   (rec_data[4]),
    .spot_valid (spot_valid[2]),
    .spot_tag   (spot_tag[2]),
    .spot_data  (spot_data[2]),
    .res_valid  (res_valid[4]),
    .res_data   (res_data[4]),
    .res_sat    (res_sat[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  grk_tile u_tile5 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[5]),
    .rec_valid  (rec_valid[5]),
    .rec_tag    (rec_tag[5]),
    .rec_put    (rec_put[5]),
    .rec_data   (rec_data[5]),
    .spot_valid (spot_valid[2]),
    .spot_tag   (spot_tag[2]),
    .spot_data  (spot_data[2]),
    .res_valid  (res_valid[5]),
    .res_data   (res_data[5]),
    .res_sat    (res_sat[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  grk_tile u_tile6 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[6]),
    .rec_valid  (rec_valid[6]),
    .rec_tag    (rec_tag[6]),
    .rec_put    (rec_put[6]),
    .rec_data   (rec_data[6]),
    .spot_valid (spot_valid[3]),
    .spot_tag   (spot_tag[3]),
    .spot_data  (spot_data[3]),
    .res_valid  (res_valid[6]),
    .res_data   (res_data[6]),
    .res_sat    (res_sat[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  grk_tile u_tile7 (
    .clk_core   (clk_core),
    .rst_n      (tile_rst_n[7]),
    .rec_valid  (rec_valid[7]),
    .rec_tag    (rec_tag[7]),
    .rec_put    (rec_put[7]),
    .rec_data   (rec_data[7]),
    .spot_valid (spot_valid[3]),
    .spot_tag   (spot_tag[3]),
    .spot_data  (spot_data[3]),
    .res_valid  (res_valid[7]),
    .res_data   (res_data[7]),
    .res_sat    (res_sat[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Scan chain 16 holds the top's own registers once the flow inserts them.
  assign scan_out[16] = 1'b0;

  logic unused_bits;

  assign unused_bits = ^{scan_in[16], cmd_record[255:242]};

endmodule
