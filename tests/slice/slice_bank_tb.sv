// Slice bank traffic around flushes and BIST

`timescale 1ns/1ps

module slice_bank_tb;

  import crs_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam int SLOT_WORDS = 128;
  localparam int CREDIT_WAIT = 200;
  localparam int WINDOW_WAIT = 130;
  localparam int COMMIT_LATENCY = 9;
  localparam int PRINTED_ERRORS = 20;

  // Flush offsets and channels of the stale prefetch test
  localparam int FIRST_OFFSET = 1;
  localparam int LAST_OFFSET = 12;
  localparam int FLUSHED_CHANNEL = 2;
  localparam int CLEAN_CHANNEL = 3;

  // BIST window and its written words
  localparam int BIST_CYCLES = 30;
  localparam int FIRST_WORD = 9;
  localparam int DONE_MARGIN = 10;

  real period_ns = 7.692;
  string test = "stale_prefetch";
  int errors = 0;
  int cycle = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic disp_valid = 1'b0;
  logic [3:0] disp_channel = 4'd0;
  logic [DISPATCH_BITS-1:0] disp_entry = '0;
  logic flush = 1'b0;
  logic epoch_strobe = 1'b0;
  logic [7:0] epoch_tag = 8'd0;
  logic wr_valid = 1'b0;
  logic [1:0] wr_bank = 2'd0;
  logic [8:0] wr_addr = 9'd0;
  logic [31:0] wr_data = 32'd0;
  logic bist_en = 1'b0;

  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic [CHANNELS-1:0] disp_release;
  logic [BANKS-1:0] wr_done;
  logic [BANKS-1:0] bist_fail;
  logic busy;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [16*CHANNELS-1:0] replica_data;
  logic [CHANNELS-1:0] replica_valid;

  crs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .slice_index(2'd0),
    .disp_valid(disp_valid),
    .disp_channel(disp_channel),
    .disp_entry(disp_entry),
    .disp_release(disp_release),
    .flush(flush),
    .clear(1'b0),
    .epoch_strobe(epoch_strobe),
    .epoch_tag(epoch_tag),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_done(wr_done),
    .bist_en(bist_en),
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
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  always #(period_ns / 2.0) clk = !clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void failure(string text);
    errors++;
    if (errors <= PRINTED_ERRORS) $display("slice bank: cycle %0d: %s", cycle, text);
  endfunction

  // Step to the next falling edge
  // Outputs are judged there before any input moves, so that a credit seen
  // in this cycle can be spent at the next rising edge.
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      if (rst_n) begin
        take_releases();
        take_write_done();
        check_replicas();
      end
    end
  endtask

  // Keep the written code words
  logic [31:0] code_words [BANKS][BANK_WORDS];

  function automatic logic [31:0] pattern(int bank, int word, int round);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(bank * BANK_WORDS + word + 1) + 32'h7F4A_7C15 * 32'(round);
    return value ^ (value >> 15) ^ 32'(word << 20);
  endfunction

  // Build a dispatch entry
  function automatic logic [DISPATCH_BITS-1:0] hypothesis(logic [7:0] tag, int bank, int chip, logic [15:0] fraction,
                                                          logic [14:0] step_size);
    return {tag, 2'(bank), 2'd0, 1'b1, 14'(chip), fraction, step_size};
  endfunction

  // Model a sample of a 4,092-chip code in slot 0
  function automatic int chip_sign(int bank, int chip);
    return code_words[bank][chip / WORD_BITS][chip % WORD_BITS] ? -1 : 1;
  endfunction

  function automatic logic [3:0] expected_sample(logic [DISPATCH_BITS-1:0] entry, int index);
    longint length;
    longint phase;
    int bank;
    int chip;
    int weight;
    length = longint'(SHORT_CODE_CHIPS) << FRACTION_BITS;
    bank = int'(entry[BANK_MSB:BANK_LSB]);
    phase = {entry[START_CHIP_MSB:START_CHIP_LSB], entry[START_FRACTION_MSB:START_FRACTION_LSB]};
    phase = (phase + longint'(index) * longint'(entry[STEP_MSB:STEP_LSB])) % length;
    chip = int'(phase >> FRACTION_BITS);
    weight = int'(phase[FRACTION_BITS-1 -: 3]);
    return 4'(chip_sign(bank, chip) * (7 - weight) + chip_sign(bank, (chip + 1) % SHORT_CODE_CHIPS) * weight);
  endfunction

  // Track the dispatch credits
  int credit [CHANNELS];

  function automatic void take_releases();
    for (int c = 0; c < CHANNELS; c++) begin
      if (disp_release[c] === 1'b1) begin
        if (credit[c] != 0) failure($sformatf("channel %0d released a pending register that held nothing", c));
        credit[c] = 1;
      end
    end
  endfunction

  task automatic dispatch(int channel, logic [DISPATCH_BITS-1:0] entry);
    int waited = 0;
    while (credit[channel] == 0 && waited < CREDIT_WAIT) begin
      step();
      waited++;
    end
    if (credit[channel] == 0) failure($sformatf("no dispatch credit for channel %0d", channel));
    credit[channel] = 0;
    disp_valid = 1'b1;
    disp_channel = 4'(channel);
    disp_entry = entry;
    step();
    disp_valid = 1'b0;
  endtask

  task automatic pulse_flush();
    flush = 1'b1;
    step();
    flush = 1'b0;
  endtask

  task automatic strobe(logic [7:0] tag);
    epoch_strobe = 1'b1;
    epoch_tag = tag;
    step();
    epoch_strobe = 1'b0;
  endtask

  // Track the code write credits
  int write_credit [BANKS];
  int write_cycle [BANKS];
  int done_cycle [BANKS];
  int write_latency = 1000;

  function automatic void take_write_done();
    for (int b = 0; b < BANKS; b++) begin
      if (wr_done[b] === 1'b1) begin
        if (write_credit[b] != 0) failure($sformatf("wr_done[%0d] with no write buffered", b));
        write_credit[b] = 1;
        done_cycle[b] = cycle;
        if (cycle - write_cycle[b] < write_latency) write_latency = cycle - write_cycle[b];
      end
    end
  endfunction

  // Offer one code write
  task automatic code_write(int bank, int word, logic [31:0] data);
    int waited = 0;
    while (write_credit[bank] == 0 && waited < CREDIT_WAIT) begin
      step();
      waited++;
    end
    if (write_credit[bank] == 0) failure($sformatf("no write credit for bank %0d", bank));
    write_credit[bank] = 0;
    write_cycle[bank] = cycle;
    wr_valid = 1'b1;
    wr_bank = 2'(bank);
    wr_addr = 9'(word);
    wr_data = data;
    code_words[bank][word] = data;
    step();
    wr_valid = 1'b0;
  endtask

  task automatic wait_writes();
    int waited = 0;
    while (write_credit.sum() != BANKS && waited < CREDIT_WAIT) begin
      step();
      waited++;
    end
    if (write_credit.sum() != BANKS) failure("a code write never finished");
  endtask

  // Fill slot 0 of the first banks
  task automatic load_code(int banks);
    $display("slice bank: loading slot 0 of %0d bank(s)", banks);
    for (int word = 0; word < SLOT_WORDS; word++) begin
      for (int b = 0; b < banks; b++) code_write(b, word, pattern(b, word, 0));
    end
    wait_writes();
    $display("slice bank: loaded, a code write takes %0d cycles to wr_done", write_latency);
  endtask

  // Check the replica ports
  // An armed channel must follow the sample formula for its entry, and any
  // other channel must stay invalid with zero data.
  bit armed [CHANNELS];
  logic [DISPATCH_BITS-1:0] running_entry [CHANNELS];
  int sample_index [CHANNELS];
  bit compare_pair = 1'b0;

  function automatic void check_replicas();
    for (int c = 0; c < CHANNELS; c++) begin
      if (replica_valid[c] === 1'b1 && armed[c]) begin
        for (int s = 0; s < 4; s++) begin
          logic [3:0] expected;
          expected = expected_sample(running_entry[c], 4 * sample_index[c] + s);
          if (replica_data[16*c+4*s +: 4] !== expected) begin
            failure($sformatf("channel %0d sample %0d is %0d, expected %0d", c, 4 * sample_index[c] + s,
                              $signed(replica_data[16*c+4*s +: 4]), $signed(expected)));
          end
        end
        sample_index[c]++;
      end else if (replica_valid[c] !== 1'b0) begin
        failure($sformatf("channel %0d valid is %b with no hypothesis running", c, replica_valid[c]));
      end else if (replica_data[16*c +: 16] !== 16'd0) begin
        failure($sformatf("channel %0d data %04h while invalid", c, replica_data[16*c +: 16]));
      end
    end
    if (compare_pair && (replica_valid[FLUSHED_CHANNEL] !== replica_valid[CLEAN_CHANNEL]
                         || replica_data[16*FLUSHED_CHANNEL +: 16] !== replica_data[16*CLEAN_CHANNEL +: 16])) begin
      failure($sformatf("channels %0d and %0d differ: %b %04h against %b %04h", FLUSHED_CHANNEL, CLEAN_CHANNEL,
                        replica_valid[FLUSHED_CHANNEL], replica_data[16*FLUSHED_CHANNEL +: 16],
                        replica_valid[CLEAN_CHANNEL], replica_data[16*CLEAN_CHANNEL +: 16]));
    end
  endfunction

  // Run the pending hypotheses
  // The strobe comes once every window is full, and a second strobe with no
  // hypothesis behind it ends them.
  task automatic run_hypotheses(bit [CHANNELS-1:0] channels, logic [DISPATCH_BITS-1:0] entries [CHANNELS],
                                logic [7:0] tag, int length);
    step(WINDOW_WAIT);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        running_entry[c] = entries[c];
        sample_index[c] = 0;
        armed[c] = 1'b1;
      end
    end
    strobe(tag);
    step(COMMIT_LATENCY - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c] && replica_valid[c] !== 1'b1) begin
        failure($sformatf("channel %0d not valid %0d cycles after its strobe", c, COMMIT_LATENCY));
      end
    end
    step(length);
    strobe(tag + 8'd1);
    step(COMMIT_LATENCY - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c] && sample_index[c] < length) begin
        failure($sformatf("channel %0d gave %0d samples of four, expected at least %0d", c, sample_index[c],
                          length));
      end
      armed[c] = 1'b0;
    end
    step(2);
  endtask

  // Flush a hypothesis during its first read
  // One channel is flushed a few cycles after taking a hypothesis, and takes
  // the next one at the first edge after its credit returns. A word of the first
  // that comes back after the flush must not enter the new window, which is
  // checked against a channel that held nothing before. The flush moves by
  // one cycle a trial because the read is in flight for a few cycles only.
  task automatic stale_prefetch();
    logic [DISPATCH_BITS-1:0] entries [CHANNELS];
    logic [7:0] tag = 8'h10;

    load_code(1);
    compare_pair = 1'b1;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      logic [DISPATCH_BITS-1:0] stale_entry;
      logic [DISPATCH_BITS-1:0] entry;
      int first_errors = errors;
      stale_entry = hypothesis(tag + 8'd1, 0, 100 * WORD_BITS + 3, 16'h2000, 15'h1234);
      entry = hypothesis(tag + 8'd2, 0, (10 + offset) * WORD_BITS + 13, 16'hA3C0, 15'h2F1B + 15'(offset * 197));
      foreach (entries[c]) entries[c] = entry;

      dispatch(FLUSHED_CHANNEL, stale_entry);
      step(offset - 1);
      pulse_flush();
      dispatch(FLUSHED_CHANNEL, entry);
      dispatch(CLEAN_CHANNEL, entry);
      run_hypotheses(CHANNELS'(1) << FLUSHED_CHANNEL | CHANNELS'(1) << CLEAN_CHANNEL, entries, tag + 8'd2, 300);

      $display("slice bank: stale_prefetch: flush %0d cycle(s) after the dispatch, %0d samples, %0s", offset,
               4 * sample_index[FLUSHED_CHANNEL], errors == first_errors ? "both channels follow the formula" : "FAILED");
      tag = tag + 8'd4;
    end
    compare_pair = 1'b0;
  endtask

  // Offer code writes under bist_en
  // A write may be granted no earlier than one cycle after bist_en falls, so
  // its wr_done must not come before the write latency after that cycle.
  task automatic bist_write();
    logic [DISPATCH_BITS-1:0] entries [CHANNELS];
    int write_offset [3] = '{-BIST_CYCLES + 2, -2, 0};

    load_code(BANKS);
    crs_tb_pkg::macro_checks = 1'b1;
    for (int round = 0; round < 3; round++) begin
      int fall;
      int issued [BANKS];
      int first_errors = errors;

      // Raise bist_en, write every bank, then lower it
      fall = cycle + BIST_CYCLES;
      while (cycle <= fall + BANKS) begin
        int bank;
        bank = cycle - (fall + write_offset[round]);
        bist_en = (cycle < fall);
        wr_valid = 1'b0;
        if (bank >= 0 && bank < BANKS) begin
          if (write_credit[bank] == 0) failure($sformatf("no write credit for bank %0d", bank));
          write_credit[bank] = 0;
          write_cycle[bank] = cycle;
          issued[bank] = cycle;
          wr_valid = 1'b1;
          wr_bank = 2'(bank);
          wr_addr = 9'(FIRST_WORD + round);
          wr_data = pattern(bank, FIRST_WORD + round, round + 1);
          code_words[bank][FIRST_WORD + round] = wr_data;
        end
        step();
        if (cycle <= fall && wr_done !== '0) failure($sformatf("wr_done %b while bist_en is high", wr_done));
      end
      wr_valid = 1'b0;
      wait_writes();

      // Judge each wr_done against the window
      for (int b = 0; b < BANKS; b++) begin
        int earliest = (issued[b] > fall ? issued[b] : fall + 1) + write_latency;
        if (done_cycle[b] < earliest) begin
          failure($sformatf("bank %0d: write offered at cycle %0d was done at %0d, before %0d (bist_en fell at %0d)",
                            b, issued[b], done_cycle[b], earliest, fall));
        end else if (done_cycle[b] > earliest + DONE_MARGIN) begin
          failure($sformatf("bank %0d: write offered at cycle %0d was done only at %0d (bist_en fell at %0d)", b,
                            issued[b], done_cycle[b], fall));
        end
      end
      $display("slice bank: bist_write round %0d: writes offered %0d cycle(s) from the fall of bist_en, done %0d to %0d cycles after it, %0s",
               round, issued[0] - fall, done_cycle[0] - fall, done_cycle[BANKS-1] - fall,
               errors == first_errors ? "in time" : "FAILED");
      step(4);
    end

    // Read the words back
    for (int b = 0; b < BANKS; b++) begin
      entries[b] = hypothesis(8'h21, b, (FIRST_WORD - 1) * WORD_BITS + 7 * b, 16'h5E00, 15'h3A5C);
      dispatch(b, entries[b]);
    end
    run_hypotheses(8'b0000_1111, entries, 8'h21, 260);
    if (bist_fail !== '0) failure($sformatf("bist_fail %b with no compare given", bist_fail));
    $display("slice bank: bist_write: banks read back through channels 0 to 3");
  endtask

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if (!$value$plusargs("test=%s", test)) test = "stale_prefetch";
    for (int c = 0; c < CHANNELS; c++) credit[c] = 1;
    for (int b = 0; b < BANKS; b++) write_credit[b] = 1;

    // Reset, then wait out the edge reset stages
    step(10);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    step(4);

    case (test)
      "stale_prefetch": stale_prefetch();
      "bist_write": bist_write();
      default: failure($sformatf("+test=%s is not a test of this bench", test));
    endcase

    if (crs_tb_pkg::macro_violations != 0) failure("the bank macros saw an access next to a BIST enable change");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d error(s) in %s", errors, test);
    $finish;
  end

  // Watchdog
  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
