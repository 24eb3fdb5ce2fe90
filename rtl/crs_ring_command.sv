// Command pulse crossing

module crs_ring_command (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic pulse_in,
  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic pulse_out
);

  logic request;
  logic waiting;
  logic launch;
  logic acknowledge_seen;
  logic request_seen;
  logic acknowledge;
  logic pulse_q;
  logic dest_released;

  // See the destination's reset on the source side
  crs_sync u_release_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(dest_rst_n),
    .q(dest_released)
  );

  // Raise the request once the last handshake has closed
  // The request returns to zero after each command, so a reset of either side
  // alone can never look like a new command. Commands that come while a
  // handshake is open wait, and several of them leave as one pulse. Commands
  // that come, or still wait, while the destination is in reset are dropped,
  // because its acknowledge reads high in reset and would hold them until the
  // release.
  assign launch = (waiting || pulse_in) && !request && !acknowledge_seen && dest_released;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      waiting <= (waiting || pulse_in) && !launch && dest_released;
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  crs_sync u_acknowledge_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Start from a high request after reset
  // A request that is already high when the destination leaves reset is
  // taken as old, so a command launched just before that reset is lost.
  crs_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(dest_clk),
    .rst_n(dest_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Detect the rising request
  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b1;
      pulse_q <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      pulse_q <= request_seen && !acknowledge;
    end
  end

  assign pulse_out = pulse_q;

endmodule
