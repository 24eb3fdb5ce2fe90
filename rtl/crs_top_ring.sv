// Top register ring node

module crs_top_ring
  import crs_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic run,
  output logic flush,
  output logic bist_start,
  output logic clear,

  input  logic dispatcher_running,
  input  logic queue_empty,
  input  logic queue_full,
  input  logic [8:0] queue_level,
  input  logic write_in_flight,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_refused,
  input  logic bist_passed,
  input  logic server_idle,
  input  logic [SLICES*BANKS:0] bist_result,
  input  logic last_tag_valid,
  input  logic [7:0] last_tag,
  input  logic [SLICES*BANKS-1:0] bank_loaded,
  input  logic [15:0] invalid_count
);

  localparam int REGISTER_COUNT = 8;
  localparam int FLAG_BITS = SLICES * BANKS + 1;
  localparam int STATUS_WIDTH = 9 + 9 + FLAG_BITS + 9 + SLICES * BANKS + 16;
  localparam logic [23:0] ID_TEXT = 24'h435253;

  logic write_strobe;
  logic [3:0] write_index;
  logic [31:0] write_data;
  logic [3:0] read_index;
  logic [31:0] read_data;
  logic control_write;
  logic run_q;

  logic [STATUS_WIDTH-1:0] core_status;
  logic [STATUS_WIDTH-1:0] ring_status;
  logic [8:0] status_flags;
  logic [8:0] status_level;
  logic [FLAG_BITS-1:0] status_result;
  logic [8:0] status_last_tag;
  logic [SLICES*BANKS-1:0] status_loaded;
  logic [15:0] status_invalid;

  crs_ring_node #(
    .REGISTER_COUNT(REGISTER_COUNT)
  ) u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node_id(3'(RING_NODE_TOP)),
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

  assign control_write = write_strobe && (write_index == 4'(REG_CONTROL));

  // Hold CONTROL.run
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run_q <= 1'b0;
    end else if (control_write) begin
      run_q <= write_data[0];
    end
  end

  crs_sync u_run_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(run_q),
    .q(run)
  );

  // Send the command bits to the core
  crs_ring_command u_flush_command (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .pulse_in(control_write && write_data[1]),
    .dest_clk(core_clk),
    .dest_rst_n(core_rst_n),
    .pulse_out(flush)
  );

  crs_ring_command u_bist_command (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .pulse_in(control_write && write_data[2]),
    .dest_clk(core_clk),
    .dest_rst_n(core_rst_n),
    .pulse_out(bist_start)
  );

  crs_ring_command u_clear_command (
    .source_clk(ring_clk),
    .source_rst_n(ring_rst_n),
    .pulse_in(control_write && write_data[3]),
    .dest_clk(core_clk),
    .dest_rst_n(core_rst_n),
    .pulse_out(clear)
  );

  // Snapshot the core's status
  assign core_status = {
    invalid_count,
    bank_loaded,
    last_tag_valid,
    last_tag,
    bist_result,
    queue_level,
    server_idle,
    bist_passed,
    bist_refused,
    bist_done,
    bist_busy,
    write_in_flight,
    queue_full,
    queue_empty,
    dispatcher_running
  };

  crs_ring_status #(
    .WIDTH(STATUS_WIDTH)
  ) u_status (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .status_in(core_status),
    .ring_clk(ring_clk),
    .status_out(ring_status)
  );

  assign {
    status_invalid,
    status_loaded,
    status_last_tag,
    status_result,
    status_level,
    status_flags
  } = ring_status;

  // Select the register for a read
  always_comb begin
    case (read_index)
      4'(REG_CONTROL): read_data = {31'd0, run_q};
      4'(REG_STATUS): read_data = {7'd0, status_level, 7'd0, status_flags};
      4'(REG_BIST_RESULT): read_data = 32'(status_result);
      4'(REG_LAST_TAG): read_data = 32'(status_last_tag);
      4'(REG_BANK_LOADED): read_data = 32'(status_loaded);
      4'(REG_INVALID_COUNT): read_data = 32'(status_invalid);
      4'(REG_ID): read_data = {ID_TEXT, 8'(CHANNELS)};
      4'(REG_TOP_REVISION): read_data = {16'd0, BASE_LAYER_RELEASE, METAL_REVISION};
      default: read_data = 32'd0;
    endcase
  end

endmodule
