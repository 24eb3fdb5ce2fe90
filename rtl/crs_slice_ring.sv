// Slice ring registers

module crs_slice_ring
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic [1:0] slice_index,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic [CHANNELS-1:0] channel_enable,
  input  logic clear,
  input  logic [CHANNELS-1:0] drop_not_full,
  input  logic [CHANNELS-1:0] drop_late,
  input  logic [CHANNELS-1:0] drop_disabled,
  input  logic [15:0] slot_busy,
  input  logic [CHANNELS-1:0] active,
  input  logic [CHANNELS-1:0] pending
);

  localparam int REGISTER_COUNT = 7;
  localparam int STATUS_BITS = 3 * 16 + 16 + 2 * CHANNELS;
  localparam int COUNT_BITS = $clog2(CHANNELS + 1);

  logic ring_clock;
  logic [2:0] node_id;
  logic write_strobe;
  logic [3:0] write_index;
  logic [31:0] write_data;
  logic [3:0] read_index;
  logic [31:0] read_data;
  logic [CHANNELS-1:0] enable_q;

  logic [CHANNELS-1:0] not_full_q;
  logic [CHANNELS-1:0] late_q;
  logic [CHANNELS-1:0] disabled_q;
  logic [15:0] not_full_count;
  logic [15:0] late_count;
  logic [15:0] disabled_count;
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_ring;
  logic [15:0] ring_not_full;
  logic [15:0] ring_late;
  logic [15:0] ring_disabled;
  logic [15:0] ring_slot_busy;
  logic [CHANNELS-1:0] ring_active;
  logic [CHANNELS-1:0] ring_pending;

  // Run the ring on the core clock in test mode
  crs_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  assign node_id = {1'b0, slice_index} + 3'd1;

  crs_ring_node #(
    .REGISTER_COUNT(REGISTER_COUNT)
  ) u_node (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .node_id(node_id),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .write_strobe(write_strobe),
    .write_index(write_index),
    .write_data(write_data),
    .read_index(read_index),
    .read_data(read_data)
  );

  // Hold CHANNEL_ENABLE in the ring domain
  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable_q <= '1;
    end else if (write_strobe && (write_index == 4'(REG_CHANNEL_ENABLE))) begin
      enable_q <= write_data[CHANNELS-1:0];
    end
  end

  crs_sync #(
    .WIDTH(CHANNELS),
    .RESET_VALUE({CHANNELS{1'b1}})
  ) u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(enable_q),
    .q(channel_enable)
  );

  // Register the drop pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_full_q <= '0;
      late_q <= '0;
      disabled_q <= '0;
    end else begin
      not_full_q <= drop_not_full;
      late_q <= drop_late;
      disabled_q <= drop_disabled;
    end
  end

  // Count drops, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_full_count <= 16'd0;
      late_count <= 16'd0;
      disabled_count <= 16'd0;
    end else if (clear) begin
      not_full_count <= 16'd0;
      late_count <= 16'd0;
      disabled_count <= 16'd0;
    end else begin
      not_full_count <= saturating_add(not_full_count, ones(not_full_q));
      late_count <= saturating_add(late_count, ones(late_q));
      disabled_count <= saturating_add(disabled_count, ones(disabled_q));
    end
  end

  function automatic logic [COUNT_BITS-1:0] ones(input logic [CHANNELS-1:0] pulses);
    ones = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      ones = ones + COUNT_BITS'(pulses[c]);
    end
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [COUNT_BITS-1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    saturating_add = sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // Send the status to the ring as one snapshot
  assign status_core = {pending, active, slot_busy, disabled_count, late_count, not_full_count};

  crs_ring_status #(
    .WIDTH(STATUS_BITS)
  ) u_status (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .status_in(status_core),
    .ring_clk(ring_clock),
    .status_out(status_ring)
  );

  assign ring_not_full = status_ring[15:0];
  assign ring_late = status_ring[31:16];
  assign ring_disabled = status_ring[47:32];
  assign ring_slot_busy = status_ring[63:48];
  assign ring_active = status_ring[64 +: CHANNELS];
  assign ring_pending = status_ring[64 + CHANNELS +: CHANNELS];

  // Select the register for a read
  always_comb begin
    read_data = 32'd0;
    case (read_index)
      4'(REG_CHANNEL_ENABLE): read_data[CHANNELS-1:0] = enable_q;
      4'(REG_DROP_NOT_FULL): read_data[15:0] = ring_not_full;
      4'(REG_DROP_LATE): read_data[15:0] = ring_late;
      4'(REG_DROP_DISABLED): read_data[15:0] = ring_disabled;
      4'(REG_SLOT_BUSY): read_data[15:0] = ring_slot_busy;
      4'(REG_ACTIVE): begin
        read_data[CHANNELS-1:0] = ring_active;
        read_data[16 +: CHANNELS] = ring_pending;
      end
      4'(REG_SLICE_REVISION): read_data[15:0] = {BASE_LAYER_RELEASE, METAL_REVISION};
      default: read_data = 32'd0;
    endcase
  end

endmodule
