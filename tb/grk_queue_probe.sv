// Refresh queue probe of the queue_replay run, bound into grk_tb by tb/run.sh
module grk_queue_probe;

  import grk_tb_pkg::OPTIONS;

  localparam int QUEUE_DEPTH = grk_pkg::REFRESH_DEPTH;
  localparam int QUEUE_MARGIN = 10;

  int pattern;
  int pattern_peak;
  int peak;
  longint latency_max;
  int samples;
  longint pending [OPTIONS][$];
  longint issued [OPTIONS][$];

  initial begin
    pattern = 0;
    pattern_peak = 0;
    peak = 0;
    latency_max = 0;
    samples = 0;
  end

  // Occupancy and write-back latency
  always @(negedge grk_tb.clk_core) begin
    int occupancy;
    int option;
    if (grk_tb.replay_on) begin
      occupancy = $countones(grk_tb.dut.u_refresh_queue.entry_valid[QUEUE_DEPTH-1:0]);
      if (occupancy > pattern_peak) begin
        pattern_peak = occupancy;
      end

      // Ticks merged before an entry leaves go with its refresh, later ones wait for the next
      if (grk_tb.dut.u_refresh_queue.issue_valid) begin
        for (int i = 0; i < $bits(grk_tb.dut.u_refresh_queue.leaving); i++) begin
          if (grk_tb.dut.u_refresh_queue.leaving[i]) begin
            option = int'(grk_tb.dut.u_refresh_queue.entry_index[i]);
            issued[option].push_back(pending[option].size() > 0 ? pending[option][0] : -1);
            pending[option].delete();
          end
        end
      end
      if (grk_tb.dut.u_refresh_queue.take_update) begin
        pending[int'(grk_tb.dut.u_refresh_queue.update_index)].push_back(grk_tb.cyc);
      end

      // The update reaches the queue two cycles after the tick is sampled
      for (int b = 0; b < 8; b++) begin
        if (grk_tb.dut.u_issue.writeback_valid[b]) begin
          option = 256 * b + int'(grk_tb.dut.u_issue.writeback_address);
          if (issued[option].size() == 0) begin
            grk_tb.fail($sformatf("queue probe: write-back of option %0d with no refresh issued", option));
          end else if (issued[option][0] >= 0) begin
            if (grk_tb.cyc - issued[option][0] + 2 > latency_max) begin
              latency_max = grk_tb.cyc - issued[option][0] + 2;
            end
            samples++;
            void'(issued[option].pop_front());
          end else begin
            void'(issued[option].pop_front());
          end
        end
      end
    end
  end

  // Pattern start, which the bench places in frame slot 0 by its own count
  always @(grk_tb.replay_pattern_start) begin
    if (grk_tb.dut.frame !== 2'd0) begin
      grk_tb.fail($sformatf("queue probe: a pattern starts in frame slot %0d, not 0", grk_tb.dut.frame));
    end
    pattern_peak = 0;
  end

  always @(grk_tb.replay_pattern_end) begin
    $display("queue probe: pattern %0d, largest occupancy %0d", pattern, pattern_peak);
    if (pattern_peak > peak) begin
      peak = pattern_peak;
    end
    pattern++;
  end

  // Limits and figures
  always @(grk_tb.replay_done) begin
    if (pattern == 0) begin
      grk_tb.fail("queue probe: no pattern measured");
    end
    if (samples == 0) begin
      grk_tb.fail("queue probe: no write-back seen");
    end
    if (peak > QUEUE_DEPTH - QUEUE_MARGIN) begin
      grk_tb.fail($sformatf("queue probe: occupancy %0d leaves less than %0d of %0d entries", peak, QUEUE_MARGIN,
                            QUEUE_DEPTH));
    end
    $display("queue probe: %0d patterns, largest occupancy %0d of %0d, slowest write-back %0d cycles after its tick",
             pattern, peak, QUEUE_DEPTH, latency_max);
    $display("FIGURE queue_peak %0d refresh_cycles_max %0d", peak, latency_max);
    grk_tb.replay_reported = 1'b1;
  end

endmodule

bind grk_tb grk_queue_probe queue_probe ();
