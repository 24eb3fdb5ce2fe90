// Bank access arbiter

module crs_bank_arbiter
  import crs_pkg::*;
#(
  parameter int CHANNEL_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic blocked,

  input  logic [CHANNELS-1:0] refill_request,
  input  logic [CHANNELS-1:0][8:0] refill_address,
  input  logic [CHANNELS-1:0][2:0] refill_generation,
  output logic [CHANNELS-1:0] refill_grant,

  input  logic [CHANNELS-1:0] prefetch_request,
  input  logic [CHANNELS-1:0][8:0] prefetch_address,
  input  logic [CHANNELS-1:0][2:0] prefetch_generation,
  output logic [CHANNELS-1:0] prefetch_grant,

  input  logic write_pending,
  input  logic [8:0] write_address,

  output logic access_valid,
  output logic access_write,
  output logic [8:0] access_address,
  output logic [CHANNEL_BITS-1:0] access_channel,
  output logic access_slot,
  output logic [2:0] access_generation
);

  logic [CHANNELS-1:0] refill_last;
  logic [CHANNELS-1:0] prefetch_last;
  logic [CHANNELS-1:0] refill_above;
  logic [CHANNELS-1:0] prefetch_above;
  logic [CHANNELS-1:0] refill_pick;
  logic [CHANNELS-1:0] prefetch_pick;
  logic refill_any;
  logic prefetch_any;
  logic [CHANNELS-1:0] read_pick;
  logic [8:0] read_address;
  logic [2:0] read_generation;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic write_grant;

  // Mask requests at or below the last grant
  // The last grant is one-hot, so twice it minus one covers it and every
  // index below it. A last grant on the top channel covers all of them.
  assign refill_above = refill_request & ~((refill_last << 1) - CHANNELS'(1));
  assign prefetch_above = prefetch_request & ~((prefetch_last << 1) - CHANNELS'(1));

  // Pick the lowest request, above the last grant first
  always_comb begin
    refill_pick = '0;
    prefetch_pick = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (refill_request[c]) begin
        refill_pick = CHANNELS'(1) << c;
      end
      if (prefetch_request[c]) begin
        prefetch_pick = CHANNELS'(1) << c;
      end
    end
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (refill_above[c]) begin
        refill_pick = CHANNELS'(1) << c;
      end
      if (prefetch_above[c]) begin
        prefetch_pick = CHANNELS'(1) << c;
      end
    end
  end

  assign refill_any = |refill_request;
  assign prefetch_any = |prefetch_request;

  // Grant refills, then prefetches, then the buffered write
  assign refill_grant = (blocked || !refill_any) ? '0 : refill_pick;
  assign prefetch_grant = (blocked || refill_any || !prefetch_any) ? '0 : prefetch_pick;
  assign write_grant = !blocked && !refill_any && !prefetch_any && write_pending;

  // Remember the last grant of each class
  // The slice gives these its reset that is asserted on a clock edge, since
  // the grants reach the macro pin registers' inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_last <= CHANNELS'(1) << (CHANNELS - 1);
      prefetch_last <= CHANNELS'(1) << (CHANNELS - 1);
    end else begin
      if (|refill_grant) begin
        refill_last <= refill_grant;
      end
      if (|prefetch_grant) begin
        prefetch_last <= prefetch_grant;
      end
    end
  end

  // Select the granted read
  assign read_pick = refill_grant | prefetch_grant;

  always_comb begin
    read_address = 9'd0;
    read_generation = 3'd0;
    read_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_pick[c]) begin
        read_channel = CHANNEL_BITS'(c);
      end
      if (refill_grant[c]) begin
        read_address = read_address | refill_address[c];
        read_generation = read_generation | refill_generation[c];
      end
      if (prefetch_grant[c]) begin
        read_address = read_address | prefetch_address[c];
        read_generation = read_generation | prefetch_generation[c];
      end
    end
  end

  assign access_valid = (|read_pick) || write_grant;
  assign access_write = write_grant;
  assign access_address = write_grant ? write_address : read_address;
  assign access_channel = read_channel;
  assign access_slot = |prefetch_grant;
  assign access_generation = read_generation;

endmodule
