// Hypothesis dispatcher

module crs_dispatcher
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,
  input  logic clear,

  input  logic head_valid,
  input  logic [ENTRY_BITS-1:0] head_data,
  output logic pop,

  input  logic [SLICES-1:0][CHANNELS-1:0] release_in,

  output logic [SLICES-1:0] disp_valid,
  output logic [SLICES-1:0][3:0] disp_channel,
  output logic [SLICES-1:0][DISPATCH_BITS-1:0] disp_entry,
  output logic [SLICES-1:0] slice_flush,
  output logic [SLICES-1:0] slice_clear,

  output logic [15:0] invalid_count,
  output logic idle
);

  localparam int CHANNEL_INDEX_BITS = $clog2(CHANNELS);

  logic [SLICES-1:0][CHANNELS-1:0] release_q;
  logic [SLICES-1:0][CHANNELS-1:0] credit;
  logic [SLICES-1:0][CHANNELS-1:0] taken;
  logic [1:0] head_slice;
  logic [3:0] head_channel;
  logic head_invalid;
  logic head_credit;
  logic send;

  logic [SLICES-1:0] near_valid;
  logic [3:0] near_channel;
  logic [DISPATCH_BITS-1:0] near_entry;
  logic near_flush;
  logic near_clear;
  logic [SLICES-1:0] far_valid;
  logic [SLICES-1:0][3:0] far_channel;
  logic [SLICES-1:0][DISPATCH_BITS-1:0] far_entry;
  logic [SLICES-1:0] far_flush;
  logic [SLICES-1:0] far_clear;
  logic [15:0] invalid_q;

  // Register the returned credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_in;
    end
  end

  // Decode the head
  assign head_slice = head_data[SLICE_MSB:SLICE_LSB];
  assign head_channel = head_data[CHANNEL_MSB:CHANNEL_LSB];
  assign head_invalid = (32'(head_channel) >= 32'(CHANNELS));
  assign head_credit = !head_invalid && credit[head_slice][CHANNEL_INDEX_BITS'(head_channel)];

  // Pop in order while running
  // An entry for a channel number the slice does not have is popped and
  // counted without a credit, so it never blocks the queue.
  assign pop = run && !flush && head_valid && (head_invalid || head_credit);
  assign send = pop && !head_invalid;

  always_comb begin
    taken = '0;
    if (send) begin
      taken[head_slice][CHANNEL_INDEX_BITS'(head_channel)] = 1'b1;
    end
  end

  // Keep one credit per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '1;
    end else begin
      credit <= (credit & ~taken) | release_q;
    end
  end

  // Count discarded entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_q <= 16'd0;
    end else if (clear) begin
      invalid_q <= 16'd0;
    end else if (pop && head_invalid && (invalid_q != 16'hffff)) begin
      invalid_q <= invalid_q + 16'd1;
    end
  end

  // Register the dispatch beside the queue
  // The entry is taken in every cycle, without the send as enable, to keep the
  // wide enable off the path from the head register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= '0;
      near_channel <= 4'd0;
      near_entry <= '0;
      near_flush <= 1'b0;
      near_clear <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        near_valid[s] <= send && (head_slice == 2'(s));
      end
      near_channel <= head_channel;
      near_entry <= head_data[DISPATCH_BITS-1:0];
      near_flush <= flush;
      near_clear <= clear;
    end
  end

  // Register one copy above each slice
  // Flush and clear take the same two stages as the dispatch, so a slice sees
  // them in the order the dispatcher issued them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_valid <= '0;
      far_channel <= '0;
      far_entry <= '0;
      far_flush <= '0;
      far_clear <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        far_valid[s] <= near_valid[s];
        far_flush[s] <= near_flush;
        far_clear[s] <= near_clear;
        if (near_valid[s]) begin
          far_channel[s] <= near_channel;
          far_entry[s] <= near_entry;
        end
      end
    end
  end

  assign disp_valid = far_valid;
  assign disp_channel = far_channel;
  assign disp_entry = far_entry;
  assign slice_flush = far_flush;
  assign slice_clear = far_clear;
  assign invalid_count = invalid_q;
  assign idle = !(|near_valid) && !(|far_valid) && (&credit);

endmodule
