// Command handshake, clk_core side
// The request from pclk is synchronised into clk_core, where it opens a command (cmd_valid)
// unless the APB side is in reset. The core's cmd_done closes the command and raises the
// acknowledge, which stays high until the request is seen low. The acknowledge and the busy
// level (command open or acknowledge high) go back to pclk through their own synchronisers.
module grk_cmd_cdc (
  input  logic pclk,
  input  logic request,
  output logic acknowledge_seen,
  output logic busy_seen,

  input  logic clk_core,
  input  logic core_rst_n,
  input  logic apb_in_reset,
  output logic cmd_valid,
  input  logic cmd_done
);

  logic request_seen;
  logic accept;
  logic valid_next;
  logic acknowledge_next;
  logic valid_q;
  logic acknowledge_q;
  logic busy_q;

  // The synchronisers take no reset, so each side sees the other's current state in the
  // first cycle after its own reset ends.
  grk_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Open, close and acknowledge
  assign accept = request_seen & !valid_q & !acknowledge_q & !apb_in_reset;
  assign valid_next = accept | (valid_q & !cmd_done);
  assign acknowledge_next = (valid_q & cmd_done) | (acknowledge_q & request_seen);

  // We register busy on its own rather than ORing the two flops, so the synchroniser
  // sees a glitch-free level.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      acknowledge_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      acknowledge_q <= acknowledge_next;
      busy_q <= valid_next | acknowledge_next;
    end
  end

  assign cmd_valid = valid_q;

  // Back to pclk
  grk_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_seen)
  );

  grk_sync u_busy_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (busy_q),
    .data_out (busy_seen)
  );

endmodule
