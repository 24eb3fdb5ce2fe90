// Server top smoke test

`timescale 1ns / 1ps

module crs_top_smoke_tb;

  import crs_pkg::*;

  localparam real CLK_HALF = 4.2555;
  localparam real RING_HALF = 20.0;
  localparam int LONG_CHIPS = 10230;
  localparam int TEST_SLICE = 0;
  localparam int TEST_CHANNEL = 2;
  localparam int TEST_BANK = 1;
  localparam int TEST_TAG = 'h12;
  localparam int START_CHIP = 10100;
  localparam int START_FRACTION = 'h3000;
  localparam int STEP = 'h2a00;
  localparam int CHECK_CYCLES = 40;
  localparam int BIST_TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic epoch_strobe = 1'b0;
  logic [7:0] epoch_tag = 8'd0;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [13:0] load_addr = 14'd0;
  logic [31:0] load_data = 32'd0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [64*CHANNELS-1:0] replica_data;
  logic [4*CHANNELS-1:0] replica_valid;

  int errors = 0;
  logic code_chip [LONG_CHIPS];
  logic [7:0] ring_bytes [$];

  crs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .epoch_strobe(epoch_strobe),
    .epoch_tag(epoch_tag),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_addr(load_addr),
    .load_data(load_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  // Run the clocks
  always #(CLK_HALF) clk = !clk;

  initial begin
    #7.3;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Collect bytes leaving the ring
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error: %s", what);
    end
  endtask

  // Send one ring frame and return the data of the frame that comes back
  task automatic ring_frame(input bit write, input int node, input int index, input logic [31:0] data, output logic [31:0] answer);
    logic [7:0] frame [5];
    frame[0] = {write, 3'(node), 4'(index)};
    frame[1] = data[7:0];
    frame[2] = data[15:8];
    frame[3] = data[23:16];
    frame[4] = data[31:24];
    ring_bytes.delete();
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    for (int i = 0; i < 20 && ring_bytes.size() < 5; i++) begin
      @(negedge ring_clk);
    end
    check(ring_bytes.size() == 5, "ring frame did not come back");
    if (ring_bytes.size() == 5) begin
      check(ring_bytes[0] == frame[0], "ring header changed");
      answer = {ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1]};
    end else begin
      answer = 'x;
    end
    // Let a write cross into the core and the status snapshots catch up
    repeat (16) @(negedge ring_clk);
  endtask

  task automatic ring_read(input int node, input int index, output logic [31:0] value);
    ring_frame(1'b0, node, index, 32'd0, value);
  endtask

  task automatic ring_write(input int node, input int index, input logic [31:0] value);
    logic [31:0] echo;
    ring_frame(1'b1, node, index, value, echo);
    check(echo == value, "ring write did not return its data");
  endtask

  // Offer one load transfer and wait for it to be taken
  task automatic load(input logic [13:0] addr, input logic [31:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_addr = addr;
    load_data = data;
    @(posedge clk);
    while (!load_ready) @(posedge clk);
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  // Build one sample of the reference
  function automatic logic [3:0] sample_at(input longint phase);
    int chip;
    int next;
    int weight;
    int first;
    int second;
    chip = int'(phase >> 16);
    next = (chip + 1) % LONG_CHIPS;
    weight = int'((phase >> 13) & 7);
    first = code_chip[chip] ? -1 : 1;
    second = code_chip[next] ? -1 : 1;
    return 4'(first * (7 - weight) + second * weight);
  endfunction

  logic [31:0] value;
  logic [63:0] entry;
  logic [31:0] word;
  longint phase;
  int release_edge;
  int first_valid_edge;
  int channel;
  logic [3:0] expected;
  logic [3:0] seen;

  initial begin
    $display("smoke: reset");
    for (int i = 0; i < LONG_CHIPS; i++) begin
      code_chip[i] = 1'($urandom_range(0, 1));
    end
    repeat (5) @(posedge clk);
    #1;
    check(load_ready === 1'b0, "load_ready not low in reset");
    check(replica_valid === '0, "replica_valid not low in reset");
    check(ring_out_valid === 1'b0, "ring_out_valid not low in reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = 0;
    while (load_ready !== 1'b1 && release_edge < 30) begin
      @(posedge clk);
      release_edge++;
      #0.1;
      check(!$isunknown(load_ready), "load_ready unknown after reset");
    end
    $display("smoke: load_ready rose after %0d edges", release_edge);
    check(release_edge >= 6, "load_ready rose too early");
    check(load_ready === 1'b1, "load_ready never rose");

    $display("smoke: ring read of ID");
    repeat (4) @(negedge ring_clk);
    ring_read(RING_NODE_TOP, REG_ID, value);
    $display("smoke: ID = %h", value);
    check(value == {24'h435253, 8'(CHANNELS)}, "ID mismatch");

    $display("smoke: code write, slice %0d bank %0d", TEST_SLICE, TEST_BANK);
    for (int w = 0; w < LONG_CODE_WORDS; w++) begin
      for (int k = 0; k < 32; k++) begin
        word[k] = (32 * w + k < LONG_CHIPS) ? code_chip[32 * w + k] : 1'b0;
      end
      load({1'b0, 2'(TEST_SLICE), 2'(TEST_BANK), 9'(w)}, word);
    end

    $display("smoke: hypothesis push and an invalid channel");
    entry = {2'(TEST_SLICE), 4'(TEST_CHANNEL), 8'(TEST_TAG), 2'(TEST_BANK), 2'd0, 1'b0, 14'(START_CHIP), 16'(START_FRACTION), 15'(STEP)};
    load(14'h2000, entry[31:0]);
    load(14'h2001, entry[63:32]);
    entry[61:58] = 4'(CHANNELS);
    load(14'h2000, entry[31:0]);
    load(14'h2001, entry[63:32]);
    repeat (20) @(posedge clk);
    ring_read(RING_NODE_TOP, REG_BANK_LOADED, value);
    check(value == 32'(1 << (4 * TEST_SLICE + TEST_BANK)), "BANK_LOADED mismatch");
    ring_read(RING_NODE_TOP, REG_STATUS, value);
    $display("smoke: STATUS before run = %h", value);
    check(value[24:16] == 9'd2, "queue level is not 2");

    $display("smoke: run");
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h1);
    ring_read(RING_NODE_TOP, REG_STATUS, value);
    $display("smoke: STATUS running = %h", value);
    check(value[0] && value[1], "dispatcher not running or queue not empty");
    ring_read(RING_NODE_TOP, REG_INVALID_COUNT, value);
    check(value == 32'd1, "INVALID_COUNT is not 1");
    ring_read(TEST_SLICE + 1, REG_ACTIVE, value);
    $display("smoke: slice ACTIVE = %h", value);
    check(value[16 + TEST_CHANNEL], "hypothesis not pending");

    $display("smoke: strobe");
    @(negedge clk);
    epoch_strobe = 1'b1;
    epoch_tag = 8'(TEST_TAG);
    first_valid_edge = -1;
    channel = TEST_SLICE * CHANNELS + TEST_CHANNEL;
    for (int e = 1; e <= 12 && first_valid_edge < 0; e++) begin
      @(posedge clk);
      #0.1;
      if (e == 1) begin
        epoch_strobe = 1'b0;
      end
      if (replica_valid[channel] === 1'b1) begin
        first_valid_edge = e;
      end
    end
    $display("smoke: first valid sample at edge %0d", first_valid_edge);
    check(first_valid_edge == 9, "first sample not driven by edge 9");

    $display("smoke: samples against the reference");
    phase = longint'(START_CHIP) * 65536 + longint'(START_FRACTION);
    for (int n = 0; n < CHECK_CYCLES; n++) begin
      check(replica_valid === 32'(1 << channel), "other valids not low");
      for (int s = 0; s < 4; s++) begin
        expected = sample_at(phase);
        seen = replica_data[16 * channel + 4 * s +: 4];
        if (seen !== expected) begin
          $display("  cycle %0d sample %0d: %h, expected %h", n, s, seen, expected);
          errors++;
        end
        phase = (phase + longint'(STEP)) % (longint'(LONG_CHIPS) * 65536);
      end
      for (int c = 0; c < 4 * CHANNELS; c++) begin
        if (c != channel) begin
          check(replica_data[16 * c +: 16] === 16'd0, "idle channel data not zero");
        end
      end
      @(posedge clk);
      #0.1;
    end

    $display("smoke: BIST start with a running channel");
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h5);
    ring_read(RING_NODE_TOP, REG_STATUS, value);
    $display("smoke: STATUS = %h", value);
    check(value[6] && !value[4] && !value[5], "BIST start not refused");
    check(load_ready === 1'b1, "load_ready did not return");

    $display("smoke: last tag");
    ring_read(RING_NODE_TOP, REG_LAST_TAG, value);
    check(value == {23'd0, 1'b1, 8'(TEST_TAG)}, "LAST_TAG mismatch");

    $display("smoke: flush of a pending hypothesis and a queued one");
    entry = {2'(TEST_SLICE), 4'(TEST_CHANNEL + 1), 8'h40, 2'(TEST_BANK), 2'd0, 1'b0, 14'd0, 16'd0, 15'h1000};
    load(14'h2000, entry[31:0]);
    load(14'h2001, entry[63:32]);
    repeat (16) @(negedge ring_clk);
    ring_read(TEST_SLICE + 1, REG_ACTIVE, value);
    check(value[16 + TEST_CHANNEL + 1], "second hypothesis not pending");
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h0);
    load(14'h2000, entry[31:0]);
    load(14'h2001, entry[63:32]);
    repeat (16) @(negedge ring_clk);
    ring_read(RING_NODE_TOP, REG_STATUS, value);
    check(value[24:16] == 9'd1, "queue level is not 1 before the flush");
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h2);
    ring_read(RING_NODE_TOP, REG_STATUS, value);
    $display("smoke: STATUS after flush = %h", value);
    check(value[1] && value[24:16] == 9'd0, "queue not empty after the flush");
    ring_read(TEST_SLICE + 1, REG_ACTIVE, value);
    check(!value[16 + TEST_CHANNEL + 1], "pending hypothesis kept after the flush");

    $display("smoke: end the hypothesis and run BIST");
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h0);
    @(negedge clk);
    epoch_strobe = 1'b1;
    epoch_tag = 8'(TEST_TAG + 1);
    @(negedge clk);
    epoch_strobe = 1'b0;
    repeat (30) @(posedge clk);
    check(replica_valid === '0, "channel still valid after the next strobe");
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h4);
    check(load_ready === 1'b0, "load_ready high during BIST");
    value = 32'd0;
    for (int i = 0; i < BIST_TIMEOUT / 500 && !value[5]; i++) begin
      repeat (500) @(posedge clk);
      ring_read(RING_NODE_TOP, REG_STATUS, value);
    end
    $display("smoke: STATUS after BIST = %h", value);
    check(value[5] && value[7] && !value[6], "BIST did not pass");
    ring_read(RING_NODE_TOP, REG_BIST_RESULT, value);
    check(value == 32'd0, "BIST_RESULT not zero");
    ring_read(RING_NODE_TOP, REG_BANK_LOADED, value);
    check(value == 32'd0, "BANK_LOADED not cleared by BIST");
    check(load_ready === 1'b1, "load_ready did not return after BIST");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
