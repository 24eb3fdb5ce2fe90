// Status snapshot crossing

module crs_ring_status #(
  parameter int WIDTH = 32
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [WIDTH-1:0] status_in,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic [WIDTH-1:0] status_out
);

  logic request;
  logic request_seen;
  logic answer;
  logic answer_seen;
  logic [WIDTH-1:0] snapshot;
  logic [WIDTH-1:0] status_q;

  // Reload the snapshot on each new request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      answer <= 1'b0;
      snapshot <= '0;
    end else if (request_seen != answer) begin
      answer <= request_seen;
      snapshot <= status_in;
    end
  end

  crs_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  crs_sync u_answer_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(answer),
    .q(answer_seen)
  );

  // Take the snapshot and ask for the next one
  // The snapshot stays still from the answer until the next request has
  // crossed, so every bit is taken from the same core cycle.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      status_q <= '0;
    end else if (answer_seen == request) begin
      request <= !request;
      status_q <= snapshot;
    end
  end

  assign status_out = status_q;

endmodule
