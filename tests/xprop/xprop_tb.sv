// Four-state reset bench

`timescale 1ns/1ps

module xprop_tb;

  import crs_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  wire load_ready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [64*CHANNELS-1:0] replica_data;
  wire [4*CHANNELS-1:0] replica_valid;

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int unknown_data = 0;
  int unknown_scan = 0;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  crs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .epoch_strobe(1'b0),
    .epoch_tag(8'h00),
    .load_valid(1'b0),
    .load_ready(load_ready),
    .load_addr(14'h0000),
    .load_data(32'h0000_0000),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  // Check the control outputs
  task automatic check_controls(string edge_name);
    if (!checking) return;
    samples++;
    if ($isunknown({load_ready, ring_out_valid, replica_valid})) begin
      unknown_samples++;
      if (unknown_samples <= 5) begin
        $display("xprop: %.3f ns at %s: load_ready %b ring_out_valid %b replica_valid %h", $realtime,
                 edge_name, load_ready, ring_out_valid, replica_valid);
      end
    end

    // Count the chain outputs, but don't judge them
    // The interface gives scan_out no value in functional mode, and a chain may end on a flip-flop that no
    // reset clears (a status snapshot), so it can read X until that flip-flop first takes a value.
    if ($isunknown(scan_out)) begin
      unknown_scan++;
      if (unknown_scan <= 2) $display("xprop: %.3f ns at %s: scan_out %h, don't-care in functional mode", $realtime,
                                      edge_name, scan_out);
    end

    // Check the replica data too, which must be 0 while its valid is low
    if ($isunknown(replica_data)) begin
      unknown_data++;
      if (unknown_data <= 5) $display("xprop: %.3f ns at %s: replica_data unknown", $realtime, edge_name);
    end
  endtask

  always @(negedge clk) check_controls("clk");
  always @(negedge ring_clk) check_controls("ring_clk");

  initial begin
    // Assert both resets from the start
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xprop: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release them and watch the idle server
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %.3f ns, watching %0d cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end
    checking = 1'b0;

    $display("xprop: %0d samples, %0d with an unknown control output", samples, unknown_samples);
    $display("xprop: %0d samples with unknown replica data", unknown_data);
    $display("xprop: %0d samples with an unknown scan_out bit, not judged in functional mode", unknown_scan);
    if (samples == 0 || unknown_samples != 0 || unknown_data != 0) begin
      $display("xprop: FAIL");
      $fatal(1, "unknown control output after reset");
    end
    $display("xprop: PASS, load_ready %b ring_out_valid %b replica_valid %h scan_out %h", load_ready,
             ring_out_valid, replica_valid, scan_out);
    $finish;
  end

endmodule
