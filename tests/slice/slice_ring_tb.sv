// Slice ring node in functional and in test mode

`timescale 1ns/1ps

// The slice alone, as dut. In functional mode its ring registers run on
// ring_clk; with test_mode high the ring clock mux gives them clk, and both
// resets act straight from their pins (interface, "Clocks and resets"). Each
// run writes CHANNEL_ENABLE and reads it and REVISION back through the slice's
// node, and checks that frames for another node pass unchanged, on the clock
// of its mode. It drives no other slice port but the resets and clocks.
// Runs: +mode=func and +mode=test; +period_ns sets clk.
module slice_ring_tb;

  import crs_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam logic [1:0] INDEX = 2'd2;
  localparam logic [2:0] NODE = 3'd3;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_2000;
  localparam int FRAME_WAIT = 12;

  real period_ns = 7.692;
  string mode = "func";
  bit test;
  int errors = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic [CHANNELS-1:0] disp_release;
  logic [BANKS-1:0] wr_done;
  logic [BANKS-1:0] bist_fail;
  logic busy;
  logic [16*CHANNELS-1:0] replica_data;
  logic [CHANNELS-1:0] replica_valid;

  crs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .slice_index(INDEX),
    .disp_valid(1'b0),
    .disp_channel(4'd0),
    .disp_entry('0),
    .disp_release(disp_release),
    .flush(1'b0),
    .clear(1'b0),
    .epoch_strobe(1'b0),
    .epoch_tag(8'd0),
    .wr_valid(1'b0),
    .wr_bank(2'd0),
    .wr_addr(9'd0),
    .wr_data(32'd0),
    .wr_done(wr_done),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_data(1'b0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail),
    .busy(busy),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  // Clocks: ring_clk runs in functional mode and stays low in test mode
  always #(period_ns / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD / 2.0);
      if (!test) ring_clk = !ring_clk;
    end
  end

  // The clock that the ring registers take in this mode
  task automatic ring_edge();
    if (test) @(posedge clk);
    else @(posedge ring_clk);
  endtask

  // Drive after the edge, sample just before the next
  task automatic ring_cycles(int count);
    repeat (count) ring_edge();
    #1;
  endtask

  // Send one frame and take the frame that leaves the node
  task automatic frame(input logic [7:0] header, input logic [31:0] data, output logic [7:0] out_header,
                       output logic [31:0] out_data, output bit seen);
    logic [7:0] bytes [5];
    int taken;
    bytes = '{header, data[7:0], data[15:8], data[23:16], data[31:24]};
    seen = 1'b0;
    taken = 0;
    out_header = 8'd0;
    out_data = 32'd0;
    fork
      begin
        for (int i = 0; i < 5; i++) begin
          ring_in_valid = 1'b1;
          ring_in_data = bytes[i];
          ring_cycles(1);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
      end
      begin
        for (int cycle = 0; cycle < FRAME_WAIT && taken < 5; cycle++) begin
          ring_edge();
          #0.5;
          if (ring_out_valid === 1'b1) begin
            if (taken == 0) out_header = ring_out_data;
            else out_data[8 * (taken - 1) +: 8] = ring_out_data;
            taken++;
          end else if (taken != 0) begin
            break;
          end
        end
      end
    join
    seen = (taken == 5);
    ring_cycles(2);
  endtask

  task automatic expect_frame(string what, input logic [7:0] header, input logic [31:0] data,
                              input logic [31:0] expected);
    logic [7:0] out_header;
    logic [31:0] out_data;
    bit seen;
    frame(header, data, out_header, out_data, seen);
    if (!seen) begin
      errors++;
      $display("slice ring: %s mode, %s: no whole frame left the node within %0d ring cycles", mode, what, FRAME_WAIT);
    end else if (out_header !== header || out_data !== expected) begin
      errors++;
      $display("slice ring: %s mode, %s: frame %02h %08h, expected %02h %08h", mode, what, out_header, out_data,
               header, expected);
    end else begin
      $display("slice ring: %s mode, %s: %02h %08h", mode, what, out_header, out_data);
    end
  endtask

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if (!$value$plusargs("mode=%s", mode)) mode = "func";
    if (mode != "func" && mode != "test") begin
      $display("BENCH FAIL: +mode=%s is neither func nor test", mode);
      $finish;
    end
    test = (mode == "test");
    test_mode = test;

    // Both resets from power-up, released away from every clock edge
    #(10 * RING_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(8);

    expect_frame("REVISION read", {1'b0, NODE, 4'(REG_SLICE_REVISION)}, 32'd0, REVISION_VALUE);
    expect_frame("CHANNEL_ENABLE write", {1'b1, NODE, 4'(REG_CHANNEL_ENABLE)}, 32'h0000_005a, 32'h0000_005a);
    ring_cycles(16);
    expect_frame("CHANNEL_ENABLE read", {1'b0, NODE, 4'(REG_CHANNEL_ENABLE)}, 32'd0, 32'h0000_005a);
    expect_frame("frame for node 1", {1'b0, 3'd1, 4'(REG_SLICE_REVISION)}, 32'h1234_5678, 32'h1234_5678);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d frames wrong in %s mode", errors, mode);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
