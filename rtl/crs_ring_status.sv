// Status snapshot crossing

module crs_ring_status #(
  parameter int WIDTH = 32
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [WIDTH-1:0] status_in,
  input  logic ring_clk,
  output logic [WIDTH-1:0] status_out
);

  logic core_live;
  logic [1:0] request_stage;
  logic request_seen;
  logic [1:0] confirm;
  logic answer;
  logic [WIDTH-1:0] snapshot;
  logic [1:0] answer_stage;
  logic answer_seen;
  logic [1:0] release_stage;
  logic core_released;
  logic request;
  logic [WIDTH-1:0] status_q;

  // Keep both sides free of asynchronous clears
  // Neither reset clears a register of this crossing at once: a clear between
  // two clock edges could make the answer look new, or change the snapshot or
  // status_q in the edge that samples it and mix old bits with zeros. The core
  // reset acts through core_live on the core side and through core_released on
  // the ring side, and the ring reset leaves the crossing running, so the
  // status is current when the ring leaves reset.

  // Sample the core reset and the request on the core clock
  always_ff @(posedge core_clk) begin
    core_live <= core_rst_n;
    request_stage <= {request_stage[0], request};
  end

  assign request_seen = request_stage[1];

  // Take the snapshot, then answer two cycles later
  // A core reset that falls while the status registers are being sampled
  // shows in core_live by the answer cycle, so a snapshot that mixes old bits
  // and zeros is never answered. A snapshot taken and not yet answered when
  // core_live falls is replaced by the reset value, and the answer is forced
  // low only from the next cycle on, once the snapshot holds that value.
  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      confirm <= 2'd0;
      if (confirm == 2'd0) begin
        answer <= 1'b0;
      end
    end else if (confirm == 2'd0) begin
      if (request_seen != answer) begin
        confirm <= 2'd1;
      end
    end else if (confirm == 2'd1) begin
      confirm <= 2'd2;
    end else begin
      confirm <= 2'd0;
      answer <= request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_live) begin
      if (confirm != 2'd0) begin
        snapshot <= '0;
      end
    end else if ((confirm == 2'd0) && (request_seen != answer)) begin
      snapshot <= status_in;
    end
  end

  // Sample the answer and the core reset on the ring clock
  always_ff @(posedge ring_clk) begin
    answer_stage <= {answer_stage[0], answer};
    release_stage <= {release_stage[0], core_rst_n};
  end

  assign answer_seen = answer_stage[1];
  assign core_released = release_stage[1];

  // Take the snapshot and ask for the next one
  // The snapshot stays still from the answer until the next request has
  // crossed, so every bit is taken from the same core cycle. While the core is
  // in reset the status reads 0 and the request stays open, so the first
  // snapshot taken after the release is a new one.
  always_ff @(posedge ring_clk) begin
    if (!core_released) begin
      request <= !answer_seen;
      status_q <= '0;
    end else if (answer_seen == request) begin
      request <= !request;
      status_q <= snapshot;
    end
  end

  assign status_out = status_q;

endmodule
