// Stagger mode-sequence bench

`timescale 1ns/1ps

module stagger_tb;

  import crs_pkg::*;

  localparam int GROUPS = 5;
  localparam int PHASES = 3;
  localparam real SHIFT_PERIOD = 20.0;
  localparam real CAPTURE_PERIOD = 7.692;
  localparam int SHIFT_PULSES = 6;
  localparam int CAPTURE_PULSES = 2;
  localparam int SHIFT_AGAIN_PULSES = 6;
  localparam string GROUP_NAME [GROUPS] = '{"slice 0", "slice 1", "top", "slice 2", "slice 3"};
  localparam string PHASE_NAME [PHASES] = '{"shift", "capture", "shift again"};
  localparam bit PHASE_SCAN_EN [PHASES] = '{1'b1, 1'b0, 1'b1};

  real dead_time = 40.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SLICES-1:0] slice_clk;
  logic top_clk;
  logic late_scan_en;

  wire [GROUPS-1:0] group_clk = {slice_clk[3], slice_clk[2], top_clk, slice_clk[1], slice_clk[0]};
  wire [GROUPS-1:0] group_scan_en = {late_scan_en, late_scan_en, scan_en, scan_en, scan_en};

  int phase = 0;
  int pulses [PHASES];
  int edges [GROUPS][PHASES];
  bit first_seen [GROUPS][PHASES];
  realtime last_edge [GROUPS];
  int failures = 0;

  // Build the group clocks and scan enables as the top does
  crs_clock_stagger u_stagger (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .slice_clk(slice_clk),
    .top_clk(top_clk)
  );

  crs_lockup_latch u_late_scan_en_latch (
    .clk(top_clk),
    .d(scan_en),
    .q(late_scan_en)
  );

  // Count each group's edges and check its scan enable
  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    always @(posedge group_clk[g]) begin
      edges[g][phase]++;
      last_edge[g] = $realtime;
      if (group_scan_en[g] !== PHASE_SCAN_EN[phase]) begin
        failures++;
        $display("stagger: %s edge %0d of %s at %.3f ns sees scan_en %b, expected %b", GROUP_NAME[g],
                 edges[g][phase], PHASE_NAME[phase], $realtime, group_scan_en[g], PHASE_SCAN_EN[phase]);
      end else if (!first_seen[g][phase]) begin
        $display("stagger: %s first edge of %s at %.3f ns, scan_en %b", GROUP_NAME[g], PHASE_NAME[phase],
                 $realtime, group_scan_en[g]);
      end
      first_seen[g][phase] = 1'b1;
    end
  end

  // Drive clock pulses
  task automatic pulse(real period);
    clk = 1'b1;
    #(period / 2);
    clk = 1'b0;
    #(period / 2);
    pulses[phase]++;
  endtask

  // Change scan enable inside the dead time
  // The clock has been low for half a period already, so only the rest is waited.
  task automatic change_mode(real period_before, bit value);
    #(dead_time - period_before / 2);
    phase++;
    scan_en = value;
    $display("stagger: scan_en %b at %.3f ns, clock low %.1f ns on each side", value, $realtime, dead_time);
    #(dead_time);
  endtask

  initial begin
    if ($value$plusargs("dead_time=%f", dead_time)) begin
      $display("stagger: dead time %.1f ns", dead_time);
    end
    #(dead_time);

    // Run shift, capture and shift again
    repeat (SHIFT_PULSES) pulse(SHIFT_PERIOD);
    change_mode(SHIFT_PERIOD, 1'b0);
    repeat (CAPTURE_PULSES) pulse(CAPTURE_PERIOD);
    change_mode(CAPTURE_PERIOD, 1'b1);
    repeat (SHIFT_AGAIN_PULSES) pulse(SHIFT_PERIOD);
    #(dead_time);

    // Report the stagger in the last shift
    for (int g = 1; g < GROUPS; g++) begin
      $display("stagger: %s edge %.3f ns after %s", GROUP_NAME[g], last_edge[g] - last_edge[g-1], GROUP_NAME[g-1]);
    end

    // Compare each group's edges with the pulses given
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (edges[g][p] != pulses[p]) begin
          failures++;
          $display("stagger: %s FAIL %0d edges in %s for %0d pulses (%s)", GROUP_NAME[g], edges[g][p], PHASE_NAME[p],
                   pulses[p], edges[g][p] < pulses[p] ? "dropped edge" : "extra edge");
        end
      end
      $display("stagger: %s edges %0d, %0d, %0d", GROUP_NAME[g], edges[g][0], edges[g][1], edges[g][2]);
    end
    if (failures) begin
      $display("stagger: FAIL, %0d faults", failures);
      $fatal(1, "mode sequence failed");
    end
    $display("stagger: PASS, pulses %0d, %0d, %0d reach every group", pulses[0], pulses[1], pulses[2]);
    $finish;
  end

endmodule
