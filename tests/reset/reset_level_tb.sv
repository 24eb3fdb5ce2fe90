// Slice reset held low from power-up, with no falling edge
//
// The slice's reset comes from the top's reset pipeline, whose last stage can power up at 0, so the
// slice may see its reset low from time zero and never see it fall. A register behind a clock gate
// then clears only if the gate lets clock edges through while the reset is asserted. This bench
// holds the slice's resets low from time zero, runs the clocks, and checks that
//  - every clock gate cell in the slice has its enable high at each rising clock edge while the
//    reset is asserted (a checker bound into the kit's gate cell, so it runs on RTL and netlists);
//  - after the reset is released, the idle slice drives known idle outputs: no replica valid and
//    zero replica data, no release, no ring traffic.

`timescale 1ns/1ps

module reset_level_gate_check (
  input wire CLK,
  input wire GATE
);

  // Count and judge the gate's enable at each rising edge under reset
  always @(posedge CLK) begin
    if (reset_level_tb.judging) begin
      reset_level_tb.gate_samples++;
      if (GATE !== 1'b1) begin
        reset_level_tb.gate_misses++;
        if (reset_level_tb.gate_misses <= 5) begin
          $display("reset_level: %.3f ns: clock gate %m closed (enable %b) while the reset is asserted",
                   $realtime, GATE);
        end
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 reset_level_gate_check u_reset_level_check (.CLK(CLK), .GATE(GATE));

module reset_level_tb;

  import crs_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 200;
  localparam int GATES = CHANNELS;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Low from time zero, as a reset pipeline stage that powered up at 0 leaves it
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  bit judging = 1'b0;
  int gate_samples = 0;
  int gate_misses = 0;
  int idle_samples = 0;
  int idle_misses = 0;

  wire [SLICE_SCAN_CHAINS-1:0] scan_out;
  wire [CHANNELS-1:0] disp_release;
  wire [BANKS-1:0] wr_done;
  wire [BANKS-1:0] bist_fail;
  wire busy;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [16*CHANNELS-1:0] replica_data;
  wire [CHANNELS-1:0] replica_valid;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  crs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({SLICE_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .slice_index(2'd1),
    .disp_valid(1'b0),
    .disp_channel(4'd0),
    .disp_entry({DISPATCH_BITS{1'b0}}),
    .disp_release(disp_release),
    .flush(1'b0),
    .clear(1'b0),
    .epoch_strobe(1'b0),
    .epoch_tag(8'h00),
    .wr_valid(1'b0),
    .wr_bank(2'd0),
    .wr_addr(9'd0),
    .wr_data(32'h0000_0000),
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
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  // Judge the idle outputs at each falling edge after the release
  bit idle_judging = 1'b0;

  always @(negedge clk) begin
    if (idle_judging) begin
      idle_samples++;
      if (replica_valid !== '0 || replica_data !== '0 || disp_release !== '0 || ring_out_valid !== 1'b0) begin
        idle_misses++;
        if (idle_misses <= 5) begin
          $display("reset_level: %.3f ns: idle slice drives replica_valid %h replica_data %h disp_release %h ring_out_valid %b",
                   $realtime, replica_valid, replica_data, disp_release, ring_out_valid);
        end
      end
    end
  end

  initial begin
    // Judge the gates from the second rising edge, once the gates' latches have seen a low clock
    @(posedge clk);
    judging = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1 judging = 1'b0;

    // Release the resets away from the clocks' edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    idle_judging = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    idle_judging = 1'b0;

    $display("reset_level: %0d gate samples under reset, %0d closed; %0d idle samples, %0d wrong",
             gate_samples, gate_misses, idle_samples, idle_misses);
    if (gate_samples < GATES * RESET_CYCLES) begin
      $display("reset_level: FAIL, only %0d gate samples under reset, expected at least %0d", gate_samples,
               GATES * RESET_CYCLES);
      $fatal(1);
    end
    if (gate_misses != 0 || idle_misses != 0) begin
      $display("reset_level: FAIL");
      $fatal(1);
    end
    $display("reset_level: PASS");
    $finish;
  end

endmodule
