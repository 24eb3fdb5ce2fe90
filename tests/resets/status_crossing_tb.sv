// Status crossing under core resets too short for the ring clock to see

`timescale 1ns/1ps

// crs_ring_status alone, as at the top node and at every slice. The core's
// status registers clear asynchronously, each bit when the reset net reaches
// it, 0 to 310 ps after rst_n falls. Each trial drops the released core reset
// 155 ps before a core edge at which the core side takes a snapshot for an
// open request, or at which an answered snapshot waits for the ring side,
// and raises it on the fourth or fifth core edge after, so it is low for 23.3
// or 31.0 ns and a 40 ns ring clock often has no edge inside it.
// Interface, "Register ring": a read returns the old or the new value, never
// a mix of bits, so every ring edge must show the status value or the reset
// value 0.
module status_crossing_tb;

  localparam int WIDTH = 32;
  localparam realtime CORE_PERIOD = 7.692;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime BIT_SKEW = 0.010;
  localparam realtime FALL_LEAD = 0.155;
  localparam realtime RELEASE_DELAY = 0.100;
  localparam logic [WIDTH-1:0] STATUS_VALUE = '1;
  localparam int TRIALS = 4000;
  localparam int RECOVERY_RING_CYCLES = 12;
  localparam int MIN_UNSEEN = 20;
  localparam int MIN_UNSEEN_ANSWER_HIGH = 20;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [WIDTH-1:0] bit_rst_n;
  logic [WIDTH-1:0] status_bits;
  logic [WIDTH-1:0] status_out;

  int mixed_reads = 0;
  int trials_unseen = 0;
  int unseen_by_kind [4] = '{0, 0, 0, 0};
  int trials_seen = 0;
  int recovery_failures = 0;
  bit reset_seen_by_ring = 1'b0;
  bit judging = 1'b0;

  crs_ring_status #(
    .WIDTH(WIDTH)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .status_in(status_bits),
    .ring_clk(ring_clk),
    .status_out(status_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // The two clocks are asynchronous, but 40 ns is almost exactly 26 core
  // periods over 5, so each trial shifts the ring clock's phase by stretching
  // one low phase by a random time.
  realtime ring_stretch = 0.0;

  initial begin
    #13.1;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // Status registers of the core, each cleared when the reset net reaches it
  for (genvar i = 0; i < WIDTH; i++) begin : g_status
    assign #(BIT_SKEW * i) bit_rst_n[i] = core_rst_n;

    always @(posedge core_clk or negedge bit_rst_n[i]) begin
      if (!bit_rst_n[i]) begin
        status_bits[i] <= 1'b0;
      end else begin
        status_bits[i] <= STATUS_VALUE[i];
      end
    end
  end

  // Judge every value that the ring side holds
  always @(posedge ring_clk) begin
    if (!core_rst_n) begin
      reset_seen_by_ring = 1'b1;
    end
    #1;
    if (judging && status_out !== STATUS_VALUE && status_out !== '0) begin
      mixed_reads++;
      if (mixed_reads <= 10) begin
        $display("resets: status_out %08h at %.3f ns is neither the status %08h nor the reset value 0",
                 status_out, $realtime, STATUS_VALUE);
      end
    end
  end

  task automatic wait_for_status(output bit recovered);
    recovered = 1'b0;
    for (int cycle = 0; cycle < RECOVERY_RING_CYCLES; cycle++) begin
      @(posedge ring_clk);
      #1;
      if (status_out === STATUS_VALUE) begin
        recovered = 1'b1;
        break;
      end
    end
  endtask

  initial begin
    bit recovered;
    bit answer_high;
    bit answered;
    int edges;

    // Power-up: the core reset spans ring edges
    repeat (4) @(posedge ring_clk);
    @(posedge core_clk);
    #RELEASE_DELAY core_rst_n = 1'b1;
    wait_for_status(recovered);
    if (!recovered) begin
      $error("resets: status_out %08h, not %08h, %0d ring cycles after the power-up reset",
             status_out, STATUS_VALUE, RECOVERY_RING_CYCLES);
      $finish;
    end
    judging = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      // Spread the ring clock's phase over the trials
      ring_stretch = $urandom_range(0, 7692) * 0.001;
      repeat (2) @(posedge ring_clk);

      // Find a core edge at which the core side takes a snapshot for an open
      // request, or, in every other pair of trials, one at which the answer
      // equals the request and the snapshot must stay still; the answer is
      // high in every other trial
      answer_high = trial[0];
      answered = trial[1];
      do begin
        @(negedge core_clk);
      end while (!(dut.core_live && dut.confirm == 2'd0 && ((dut.request_seen == dut.answer) == answered)
                   && dut.answer == answer_high));

      // Drop the reset just before that edge, and release it on a core edge
      #(CORE_PERIOD / 2.0 - FALL_LEAD);
      reset_seen_by_ring = 1'b0;
      core_rst_n = 1'b0;
      edges = 4 + trial[2];
      repeat (edges) @(posedge core_clk);
      #RELEASE_DELAY core_rst_n = 1'b1;

      if (reset_seen_by_ring) begin
        trials_seen++;
      end else begin
        trials_unseen++;
        unseen_by_kind[{answered, answer_high}]++;
      end

      wait_for_status(recovered);
      if (!recovered) begin
        recovery_failures++;
        $display("resets: trial %0d: status_out %08h, not %08h, %0d ring cycles after the release",
                 trial, status_out, STATUS_VALUE, RECOVERY_RING_CYCLES);
      end
    end

    $display("resets: %0d trials, %0d resets unseen by the ring clock, %0d seen", TRIALS, trials_unseen,
             trials_seen);
    $display("resets: unseen with the request open, answer low %0d, high %0d; answered, low %0d, high %0d",
             unseen_by_kind[0], unseen_by_kind[1], unseen_by_kind[2], unseen_by_kind[3]);
    $display("resets: %0d mixed values at status_out, %0d trials without recovery", mixed_reads,
             recovery_failures);

    if (mixed_reads != 0) begin
      $error("resets: a status snapshot that met the reset reached the ring side");
    end else if (recovery_failures != 0) begin
      $error("resets: the crossing did not return to the status after a reset");
    end else if (trials_unseen < MIN_UNSEEN || unseen_by_kind[1] < MIN_UNSEEN_ANSWER_HIGH
                 || unseen_by_kind[3] < MIN_UNSEEN_ANSWER_HIGH) begin
      $error("resets: too few resets unseen by the ring clock to judge the case");
    end else begin
      $display("resets: PASS core_reset_status_snapshot");
    end
    $finish;
  end

endmodule
