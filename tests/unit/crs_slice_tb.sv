// Slice testbench

`timescale 1ns/1ps

module crs_slice_tb;
  import crs_pkg::*;

  localparam logic [1:0] SLICE = 2'd2;
  localparam logic [2:0] NODE = 3'(SLICE) + 3'd1;
  localparam int LATENCY = 4;
  localparam int WATCHDOG_CYCLES = 200000;

  real period_ns = 7.692;
  real ring_period_ns = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  logic disp_valid = 1'b0;
  logic [3:0] disp_channel = 4'd0;
  logic [DISPATCH_BITS-1:0] disp_entry = '0;
  logic [CHANNELS-1:0] disp_release;
  logic flush = 1'b0;
  logic clear = 1'b0;
  logic epoch_strobe = 1'b0;
  logic [7:0] epoch_tag = 8'd0;
  logic wr_valid = 1'b0;
  logic [1:0] wr_bank = 2'd0;
  logic [8:0] wr_addr = 9'd0;
  logic [31:0] wr_data = 32'd0;
  logic [BANKS-1:0] wr_done;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = 9'd0;
  logic bist_data = 1'b0;
  logic bist_compare = 1'b0;
  logic bist_expect = 1'b0;
  logic bist_clear = 1'b0;
  logic [BANKS-1:0] bist_fail;
  logic busy;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [16*CHANNELS-1:0] replica_data;
  logic [CHANNELS-1:0] replica_valid;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  crs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .slice_index(SLICE),
    .disp_valid(disp_valid),
    .disp_channel(disp_channel),
    .disp_entry(disp_entry),
    .disp_release(disp_release),
    .flush(flush),
    .clear(clear),
    .epoch_strobe(epoch_strobe),
    .epoch_tag(epoch_tag),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_done(wr_done),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .busy(busy),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  // Run the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Code store of the bench
  logic [31:0] bank_words [BANKS][BANK_WORDS];

  function automatic logic chip(input int bank, input int slot, input bit is_short, input int index);
    int word;
    word = (is_short ? 128 * slot : 0) + index / 32;
    return bank_words[bank][word][index % 32];
  endfunction

  // Track write credits
  int writes_issued [BANKS];
  int writes_done [BANKS];

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (wr_done[b]) begin
        writes_done[b] <= writes_done[b] + 1;
      end
    end
  end

  task automatic code_write(input int bank, input int address, input logic [31:0] data);
    while (writes_issued[bank] != writes_done[bank]) begin
      @(posedge clk);
      #1;
    end
    wr_valid = 1'b1;
    wr_bank = 2'(bank);
    wr_addr = 9'(address);
    wr_data = data;
    writes_issued[bank]++;
    @(posedge clk);
    #1;
    wr_valid = 1'b0;
  endtask

  // Track dispatch credits
  int dispatched [CHANNELS];
  int released [CHANNELS];

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (disp_release[c]) begin
        released[c] <= released[c] + 1;
      end
    end
  end

  // Hypotheses as the bench sees them
  typedef struct {
    bit valid;
    logic [7:0] tag;
    int bank;
    int slot;
    bit is_short;
    longint phase;
    longint step;
    longint length;
    int dispatch_cycle;
  } hypothesis_t;

  hypothesis_t pending_model [CHANNELS];
  hypothesis_t current_model [CHANNELS];
  hypothesis_t next_model [CHANNELS];
  int current_cycles [CHANNELS];
  int switch_cycle = -1;
  logic [7:0] last_tag_model;
  bit last_tag_seen = 1'b0;
  int expect_not_full = 0;
  int expect_late = 0;
  int expect_disabled = 0;

  function automatic logic [DISPATCH_BITS-1:0] make_entry(input logic [7:0] tag, input int bank, input int slot, input bit is_short, input int start_chip, input int start_fraction, input int step);
    logic [DISPATCH_BITS-1:0] entry;
    entry = '0;
    entry[TAG_MSB:TAG_LSB] = tag;
    entry[BANK_MSB:BANK_LSB] = 2'(bank);
    entry[SLOT_MSB:SLOT_LSB] = 2'(slot);
    entry[SHORT_BIT] = is_short;
    entry[START_CHIP_MSB:START_CHIP_LSB] = 14'(start_chip);
    entry[START_FRACTION_MSB:START_FRACTION_LSB] = 16'(start_fraction);
    entry[STEP_MSB:STEP_LSB] = 15'(step);
    return entry;
  endfunction

  task automatic dispatch(input int channel, input logic [7:0] tag, input int bank, input int slot, input bit is_short, input int start_chip, input int start_fraction, input int step);
    logic [7:0] difference;
    while (dispatched[channel] != released[channel]) begin
      @(posedge clk);
      #1;
    end
    disp_valid = 1'b1;
    disp_channel = 4'(channel);
    disp_entry = make_entry(tag, bank, slot, is_short, start_chip, start_fraction, step);
    dispatched[channel]++;
    difference = tag - last_tag_model;
    if (last_tag_seen && (difference == 8'd0 || difference >= 8'd128)) begin
      expect_late++;
    end else begin
      pending_model[channel].valid = 1'b1;
      pending_model[channel].tag = tag;
      pending_model[channel].bank = bank;
      pending_model[channel].slot = slot;
      pending_model[channel].is_short = is_short;
      pending_model[channel].length = is_short ? 64'(SHORT_CODE_CHIPS) : 64'(LONG_CODE_CHIPS);
      pending_model[channel].phase = (64'(start_chip) << 16) + 64'(start_fraction);
      pending_model[channel].step = 64'(step);
      pending_model[channel].dispatch_cycle = cycle;
    end
    @(posedge clk);
    #1;
    disp_valid = 1'b0;
  endtask

  // Send a strobe and work out what each channel does
  // A pending window is taken as full once 150 cycles have passed since its
  // dispatch, which covers the prefetches of all channels on one bank.
  task automatic strobe(input logic [7:0] tag);
    logic [7:0] difference;
    epoch_strobe = 1'b1;
    epoch_tag = tag;
    @(posedge clk);
    #1;
    epoch_strobe = 1'b0;
    switch_cycle = cycle + LATENCY;
    for (int c = 0; c < CHANNELS; c++) begin
      next_model[c].valid = 1'b0;
      if (pending_model[c].valid) begin
        difference = pending_model[c].tag - tag;
        if (difference == 8'd0) begin
          if (cycle - pending_model[c].dispatch_cycle > 150) begin
            next_model[c] = pending_model[c];
          end else begin
            expect_not_full++;
          end
          pending_model[c].valid = 1'b0;
        end else if (difference >= 8'd128) begin
          expect_late++;
          pending_model[c].valid = 1'b0;
        end
      end
    end
    last_tag_model = tag;
    last_tag_seen = 1'b1;
  endtask

  // Compute a sample from the code store
  function automatic logic [3:0] model_sample(input hypothesis_t hypothesis, input int cycle_index, input int sample);
    longint phase;
    int index;
    int weight;
    int first;
    int second;
    int value;
    phase = (hypothesis.phase + longint'(4 * cycle_index + sample) * hypothesis.step) % (hypothesis.length << 16);
    index = int'(phase >> 16);
    weight = int'((phase >> 13) & 7);
    first = chip(hypothesis.bank, hypothesis.slot, hypothesis.is_short, index) ? -1 : 1;
    second = chip(hypothesis.bank, hypothesis.slot, hypothesis.is_short, int'((longint'(index) + 1) % hypothesis.length)) ? -1 : 1;
    value = first * (7 - weight) + second * weight;
    return 4'(value);
  endfunction

  // Check every replica sample
  int samples_checked = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (cycle == switch_cycle) begin
        for (int c = 0; c < CHANNELS; c++) begin
          current_model[c] = next_model[c];
          current_cycles[c] = 0;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (current_model[c].valid) begin
          if (!replica_valid[c]) begin
            fail($sformatf("channel %0d valid low in its cycle %0d", c, current_cycles[c]));
          end
          for (int s = 0; s < 4; s++) begin
            if (replica_data[16*c+4*s +: 4] !== model_sample(current_model[c], current_cycles[c], s)) begin
              fail($sformatf("channel %0d cycle %0d sample %0d is %0d, expected %0d", c, current_cycles[c], s, $signed(replica_data[16*c+4*s +: 4]), $signed(model_sample(current_model[c], current_cycles[c], s))));
            end
          end
          current_cycles[c]++;
          samples_checked += 4;
        end else if (replica_valid[c] !== 1'b0 || replica_data[16*c +: 16] !== 16'd0) begin
          fail($sformatf("channel %0d gives data while idle", c));
        end
      end
    end
  end

  // Collect bytes leaving the ring
  logic [7:0] ring_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input bit write, input logic [2:0] node, input int index, input logic [31:0] data, output logic [31:0] returned);
    logic [7:0] header;
    header = {write, node, 4'(index)};
    ring_bytes.delete();
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    for (int k = 0; k < 4; k++) begin
      @(posedge ring_clk);
      #1;
      ring_in_data = data[8*k +: 8];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (3) begin
      @(posedge ring_clk);
    end
    #1;
    if (ring_bytes.size() != 5) begin
      fail($sformatf("ring frame left with %0d bytes", ring_bytes.size()));
      returned = 32'hxxxxxxxx;
    end else begin
      if (ring_bytes[0] != header) begin
        fail($sformatf("ring header changed from %02x to %02x", header, ring_bytes[0]));
      end
      returned = {ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1]};
    end
  endtask

  task automatic ring_cut_frame(input logic [7:0] header, input int bytes);
    ring_bytes.delete();
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    for (int k = 1; k < bytes; k++) begin
      @(posedge ring_clk);
      #1;
      ring_in_data = 8'h00;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    repeat (3) begin
      @(posedge ring_clk);
    end
    #1;
    if (ring_bytes.size() != bytes) begin
      fail($sformatf("cut frame left with %0d bytes", ring_bytes.size()));
    end
  endtask

  task automatic ring_check(input int index, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_frame(1'b0, NODE, index, 32'hdeadbeef, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08x, expected %08x", name, value, expected));
    end else begin
      $display("cycle %0d: %s reads %08x", cycle, name, value);
    end
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
  endtask

  // Run one March C- pass on all four banks
  task automatic bist_operation(input bit write, input int address, input bit value);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = 9'(address);
    bist_data = value;
    bist_compare = !write;
    bist_expect = value;
    @(posedge clk);
    #1;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_compare = 1'b0;
  endtask

  task automatic march_element(input bit down, input int operations, input bit first_read, input bit first_value);
    int address;
    for (int step = 0; step < BANK_WORDS; step++) begin
      address = down ? BANK_WORDS - 1 - step : step;
      if (operations == 1) begin
        bist_operation(!first_read, address, first_value);
      end else begin
        bist_operation(1'b0, address, first_value);
        bist_operation(1'b1, address, !first_value);
      end
    end
  endtask

  task automatic march(input logic [BANKS-1:0] expected_fail);
    bist_clear = 1'b1;
    @(posedge clk);
    #1;
    bist_clear = 1'b0;
    bist_en = 1'b1;
    wait_core(4);
    march_element(1'b0, 1, 1'b0, 1'b0);
    march_element(1'b0, 2, 1'b1, 1'b0);
    march_element(1'b0, 2, 1'b1, 1'b1);
    march_element(1'b1, 2, 1'b1, 1'b0);
    march_element(1'b1, 2, 1'b1, 1'b1);
    march_element(1'b0, 1, 1'b1, 1'b0);
    wait_core(8);
    bist_en = 1'b0;
    wait_core(4);
    if (bist_fail !== expected_fail) begin
      fail($sformatf("BIST fail flags %b, expected %b", bist_fail, expected_fail));
    end else begin
      $display("cycle %0d: March C- done, fail flags %b as expected", cycle, bist_fail);
    end
  endtask

  // Load the codes
  task automatic load_codes();
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < BANK_WORDS; w++) begin
        bank_words[b][w] = $urandom();
      end
    end
    for (int w = 0; w < LONG_CODE_WORDS; w++) begin
      for (int b = 0; b < BANKS; b += 2) begin
        code_write(b, w, bank_words[b][w]);
      end
    end
    for (int w = 0; w < BANK_WORDS; w++) begin
      code_write(1, w, bank_words[1][w]);
      if (w % 128 < SHORT_CODE_WORDS && (w / 128 == 0 || w / 128 == 3)) begin
        code_write(3, w, bank_words[3][w]);
      end
    end
    wait_core(10);
    for (int b = 0; b < BANKS; b++) begin
      if (writes_done[b] != writes_issued[b]) begin
        fail($sformatf("bank %0d wrote %0d of %0d words", b, writes_done[b], writes_issued[b]));
      end
    end
    $display("cycle %0d: codes loaded, %0d %0d %0d %0d writes done", cycle, writes_done[0], writes_done[1], writes_done[2], writes_done[3]);
  endtask

  task automatic wait_released();
    for (int c = 0; c < CHANNELS; c++) begin
      if (dispatched[c] != released[c] && !pending_model[c].valid) begin
        fail($sformatf("channel %0d was not released", c));
      end
    end
  endtask

  // Reset the core alone, between two clock edges
  task automatic core_reset();
    #(period_ns / 3.0);
    rst_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      pending_model[c].valid = 1'b0;
      current_model[c].valid = 1'b0;
      next_model[c].valid = 1'b0;
    end
    switch_cycle = -1;
    last_tag_seen = 1'b0;
    expect_not_full = 0;
    expect_late = 0;
    expect_disabled = 0;
    repeat (4) begin
      @(negedge clk);
      if (replica_valid !== '0 || busy !== 1'b0 || disp_release !== '0 || wr_done !== '0) begin
        fail("outputs active during the core reset");
      end
    end
    #(period_ns / 4.0);
    rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      released[c] = dispatched[c];
    end
  endtask

  logic [31:0] value;
  logic [15:0] slot_busy_expected;
  logic [31:0] active_expected;

  initial begin
    $display("slice bench: reset");
    void'($urandom(7));
    for (int c = 0; c < CHANNELS; c++) begin
      pending_model[c].valid = 1'b0;
      current_model[c].valid = 1'b0;
      next_model[c].valid = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      writes_issued[b] = 0;
      writes_done[b] = 0;
    end
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_core(2);

    $display("slice bench: ring registers after reset");
    ring_check(REG_CHANNEL_ENABLE, 32'(2 ** CHANNELS - 1), "CHANNEL_ENABLE");
    ring_check(REG_DROP_LATE, 32'd0, "DROP_LATE");
    ring_frame(1'b0, NODE, 9, 32'h12345678, value);
    if (value !== 32'h12345678) begin
      fail("a read of a missing register changed the frame");
    end
    ring_frame(1'b0, 3'(NODE + 1), REG_CHANNEL_ENABLE, 32'h0badcafe, value);
    if (value !== 32'h0badcafe) begin
      fail("a read for another node changed the frame");
    end

    $display("slice bench: code writes");
    load_codes();

    $display("slice bench: first block, six channels on bank 0");
    dispatch(0, 8'h10, 0, 0, 1'b0, 100, 16'h1234, 15'h3000);
    dispatch(1, 8'h10, 1, 2, 1'b1, 4090, 16'hf000, 15'h7fff);
    dispatch(2, 8'h10, 0, 0, 1'b0, 10207, 16'h0000, 15'h7000);
    dispatch(3, 8'h10, 1, 0, 1'b1, 0, 16'h0000, 15'h0100);
    dispatch(4, 8'h10, 0, 0, 1'b0, 10229, 16'hffff, 15'h7fff);
    dispatch(5, 8'h10, 0, 0, 1'b0, 5000, 16'h8000, 15'h6543);
    dispatch(6, 8'h10, 0, 0, 1'b0, 319 * 32, 16'h0000, 15'h7ff0);
    dispatch(7, 8'h10, 0, 0, 1'b0, 2047, 16'h4000, 15'h5555);
    wait_core(200);
    if (busy !== 1'b1) begin
      fail("busy low with pending hypotheses");
    end
    slot_busy_expected = 16'h0007 | 16'h0010 | 16'h0040;
    wait_ring(14);
    ring_check(REG_SLOT_BUSY, 32'(slot_busy_expected), "SLOT_BUSY");
    ring_check(REG_ACTIVE, 32'(2 ** CHANNELS - 1) << 16, "ACTIVE (pending)");
    strobe(8'h10);
    wait_core(100);
    wait_ring(14);
    ring_check(REG_ACTIVE, 32'(2 ** CHANNELS - 1), "ACTIVE (running)");

    $display("slice bench: second hypotheses while the first run");
    dispatch(0, 8'h11, 3, 3, 1'b1, 4000, 16'h2222, 15'h4000);
    dispatch(1, 8'h11, 2, 0, 1'b0, 7, 16'h0000, 15'h2000);
    wait_core(300);
    strobe(8'h11);
    wait_core(200);
    wait_released();

    $display("slice bench: late, not full, disabled and flushed hypotheses");
    dispatch(5, 8'h11, 0, 0, 1'b0, 0, 0, 15'h1000);
    dispatch(6, 8'h0f, 0, 0, 1'b0, 0, 0, 15'h1000);
    dispatch(2, 8'h12, 1, 1, 1'b1, 300, 0, 15'h1000);
    strobe(8'h12);
    dispatch(3, 8'h20, 1, 1, 1'b1, 300, 0, 15'h1000);
    wait_core(20);
    flush = 1'b1;
    @(posedge clk);
    #1;
    flush = 1'b0;
    pending_model[3].valid = 1'b0;
    wait_core(10);
    ring_frame(1'b1, NODE, REG_CHANNEL_ENABLE, 32'(2 ** (CHANNELS - 1) - 1), value);
    if (value !== 32'(2 ** (CHANNELS - 1) - 1)) begin
      fail("a write frame did not return its own data");
    end
    wait_ring(14);
    ring_check(REG_CHANNEL_ENABLE, 32'(2 ** (CHANNELS - 1) - 1), "CHANNEL_ENABLE");
    dispatch(CHANNELS - 1, 8'h30, 0, 0, 1'b0, 0, 0, 15'h1000);
    expect_disabled++;
    pending_model[CHANNELS - 1].valid = 1'b0;
    wait_core(20);
    wait_ring(14);
    ring_check(REG_DROP_NOT_FULL, 32'(expect_not_full), "DROP_NOT_FULL");
    ring_check(REG_DROP_LATE, 32'(expect_late), "DROP_LATE");
    ring_check(REG_DROP_DISABLED, 32'(expect_disabled), "DROP_DISABLED");
    for (int c = 0; c < CHANNELS; c++) begin
      if (dispatched[c] != released[c]) begin
        fail($sformatf("channel %0d holds %0d credits", c, dispatched[c] - released[c]));
      end
    end

    $display("slice bench: clear the counters");
    clear = 1'b1;
    @(posedge clk);
    #1;
    clear = 1'b0;
    wait_ring(14);
    ring_check(REG_DROP_LATE, 32'd0, "DROP_LATE");
    ring_frame(1'b1, NODE, REG_CHANNEL_ENABLE, 32'(2 ** CHANNELS - 1), value);
    strobe(8'h40);
    wait_core(20);
    if (busy !== 1'b0) begin
      fail("busy high with nothing to do");
    end

    $display("slice bench: a cut write frame");
    ring_cut_frame({1'b1, NODE, 4'(REG_CHANNEL_ENABLE)}, 3);
    wait_ring(14);
    ring_check(REG_CHANNEL_ENABLE, 32'(2 ** CHANNELS - 1), "CHANNEL_ENABLE");

    $display("slice bench: core reset alone while channels run");
    ring_frame(1'b1, NODE, REG_CHANNEL_ENABLE, 32'(2 ** CHANNELS - 1) ^ 32'h40, value);
    dispatch(0, 8'h50, 0, 0, 1'b0, 1234, 16'h0101, 15'h2345);
    dispatch(1, 8'h50, 1, 3, 1'b1, 77, 16'h0202, 15'h3456);
    wait_core(200);
    strobe(8'h50);
    dispatch(2, 8'h4f, 0, 0, 1'b0, 0, 0, 15'h1000);
    dispatch(3, 8'h51, 0, 0, 1'b0, 9000, 0, 15'h1000);
    wait_core(40);
    wait_ring(14);
    ring_check(REG_DROP_LATE, 32'd1, "DROP_LATE");
    core_reset();
    dispatch(0, 8'h60, 2, 0, 1'b0, 4321, 16'h0303, 15'h4567);
    wait_ring(14);
    ring_check(REG_DROP_LATE, 32'd0, "DROP_LATE after the core reset");
    ring_check(REG_CHANNEL_ENABLE, 32'(2 ** CHANNELS - 1) ^ 32'h40, "CHANNEL_ENABLE after the core reset");
    ring_check(REG_ACTIVE, 32'h1 << 16, "ACTIVE after the core reset");
    dispatch(6, 8'h60, 0, 0, 1'b0, 0, 0, 15'h1000);
    expect_disabled++;
    pending_model[6].valid = 1'b0;
    wait_core(200);
    strobe(8'h60);
    wait_core(100);

    $display("slice bench: ring reset alone while channels run");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(3);
    #3;
    ring_rst_n = 1'b1;
    ring_check(REG_CHANNEL_ENABLE, 32'(2 ** CHANNELS - 1), "CHANNEL_ENABLE after the ring reset");
    wait_ring(14);
    ring_check(REG_DROP_DISABLED, 32'd1, "DROP_DISABLED after the ring reset");
    dispatch(6, 8'h61, 3, 0, 1'b1, 1000, 0, 15'h1000);
    wait_core(200);
    strobe(8'h61);
    wait_core(100);
    strobe(8'h70);
    wait_core(20);
    if (busy !== 1'b0) begin
      fail("busy high with nothing to do");
    end

    $display("slice bench: BIST with a good memory");
    march(4'b0000);

    $display("slice bench: BIST with bit 5 of bank 2 stuck at one");
    force dut.g_bank[2].u_bank.macro_dout[5] = 1'b1;
    march(4'b0100);
    release dut.g_bank[2].u_bank.macro_dout[5];

    $display("slice bench: %0d samples checked", samples_checked);
    if (samples_checked < 1000) begin
      fail("too few samples checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
