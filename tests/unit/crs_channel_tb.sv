// Channel unit testbench

module crs_channel_tb;
  import crs_pkg::*;

  localparam int MAX_WAIT = 8;
  localparam int READ_CYCLES = 3;
  localparam int FULL_AFTER = 80;
  localparam int NOT_FULL_BEFORE = 3;

  typedef struct {
    logic [7:0] tag;
    logic [1:0] bank;
    logic [1:0] slot;
    logic short_code;
    int start_chip;
    int start_fraction;
    int step;
  } hypothesis_t;

  typedef struct {
    int cycle;
    logic prefetch;
    logic [2:0] generation;
    logic [WORD_BITS-1:0] word;
  } read_t;

  // Clock and reset
  real period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.692;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Channel inputs
  logic enable;
  logic arrival;
  logic [DISPATCH_BITS-1:0] arrival_entry;
  logic flush;
  logic commit;
  logic [7:0] commit_tag;
  logic last_tag_valid;
  logic [7:0] last_tag;
  logic refill_grant;
  logic refill_return;
  logic [2:0] refill_return_generation;
  logic [WORD_BITS-1:0] refill_return_word;
  logic prefetch_grant;
  logic prefetch_return;
  logic [2:0] prefetch_return_generation;
  logic [WORD_BITS-1:0] prefetch_return_word;

  // Channel outputs, gated and with the gate held open
  logic [1:0] pending_release;
  logic [1:0] drop_not_full;
  logic [1:0] drop_late;
  logic [1:0] drop_disabled;
  logic [1:0] refill_request;
  logic [1:0][1:0] refill_bank;
  logic [1:0][8:0] refill_address;
  logic [1:0][2:0] refill_generation;
  logic [1:0] prefetch_request;
  logic [1:0][1:0] prefetch_bank;
  logic [1:0][8:0] prefetch_address;
  logic [1:0][2:0] prefetch_generation;
  logic [1:0][15:0] sample_data;
  logic [1:0] sample_valid;
  logic [1:0] active;
  logic [1:0] pending;
  logic [1:0] busy;
  logic [1:0][15:0] slot_busy;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
    crs_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(copy == 1),
      .enable(enable),
      .arrival(arrival),
      .arrival_entry(arrival_entry),
      .flush(flush),
      .commit(commit),
      .commit_tag(commit_tag),
      .last_tag_valid(last_tag_valid),
      .last_tag(last_tag),
      .pending_release(pending_release[copy]),
      .drop_not_full(drop_not_full[copy]),
      .drop_late(drop_late[copy]),
      .drop_disabled(drop_disabled[copy]),
      .refill_request(refill_request[copy]),
      .refill_bank(refill_bank[copy]),
      .refill_address(refill_address[copy]),
      .refill_generation(refill_generation[copy]),
      .refill_grant(refill_grant),
      .refill_return(refill_return),
      .refill_return_generation(refill_return_generation),
      .refill_return_word(refill_return_word),
      .prefetch_request(prefetch_request[copy]),
      .prefetch_bank(prefetch_bank[copy]),
      .prefetch_address(prefetch_address[copy]),
      .prefetch_generation(prefetch_generation[copy]),
      .prefetch_grant(prefetch_grant),
      .prefetch_return(prefetch_return),
      .prefetch_return_generation(prefetch_return_generation),
      .prefetch_return_word(prefetch_return_word),
      .sample_data(sample_data[copy]),
      .sample_valid(sample_valid[copy]),
      .active(active[copy]),
      .pending(pending[copy]),
      .busy(busy[copy]),
      .slot_busy(slot_busy[copy])
    );
  end

  // Test state
  int unsigned random_state;
  int cycle;
  int errors;
  int refill_wait_limit;
  bit refill_wait_longest;
  bit break_model;

  logic [WORD_BITS-1:0] bank_word [4][BANK_WORDS];
  bit long_chip [2][LONG_CODE_CHIPS];
  bit short_chip [2][4][SHORT_CODE_CHIPS];

  read_t reads [$];
  int refill_wait;
  bit refill_waiting;
  int prefetch_wait;
  bit prefetch_waiting;

  bit model_current_valid;
  hypothesis_t model_current;
  longint model_phase;
  bit model_pending_valid;
  hypothesis_t model_pending;
  int model_pending_since;
  bit model_strobe_seen;
  logic [7:0] model_last_tag;
  logic [16:0] expected [$];
  logic [7:0] next_tag;

  bit event_arrival;
  hypothesis_t event_hypothesis;
  bit event_commit;
  logic [7:0] event_tag;
  bit event_flush;
  bit event_enable;

  int count_samples;
  int count_swaps;
  int count_not_full;
  int count_late;
  int count_disabled;
  int count_flushed;
  int count_collisions;
  int count_swap_in_flight;
  int count_swap_withdrawn;
  int count_stale;
  int count_long_wraps;
  int count_short_wraps;

  // Draw random numbers
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $fatal(1);
    end
  endfunction

  // Load the banks with random codes
  task automatic load_codes();
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < BANK_WORDS; word++) begin
        bank_word[bank][word] = random_word();
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int chip = 0; chip < LONG_CODE_CHIPS; chip++) begin
        long_chip[bank][chip] = random_word() % 2 == 1;
        bank_word[bank][chip / 32][chip % 32] = long_chip[bank][chip];
      end
    end
    for (int bank = 2; bank < 4; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int chip = 0; chip < SHORT_CODE_CHIPS; chip++) begin
          short_chip[bank - 2][slot][chip] = random_word() % 2 == 1;
          bank_word[bank][128 * slot + chip / 32][chip % 32] = short_chip[bank - 2][slot][chip];
        end
      end
    end
  endtask

  // Compute the samples from the code
  function automatic int code_chips(hypothesis_t hypothesis);
    return hypothesis.short_code ? SHORT_CODE_CHIPS : LONG_CODE_CHIPS;
  endfunction

  function automatic int chip_value(hypothesis_t hypothesis, int index);
    bit chip;
    if (hypothesis.short_code) begin
      chip = short_chip[hypothesis.bank - 2][hypothesis.slot][index];
    end else begin
      chip = long_chip[hypothesis.bank][index];
    end
    return chip ? -1 : 1;
  endfunction

  function automatic logic [15:0] reference_samples(hypothesis_t hypothesis, longint phase);
    logic [15:0] data;
    longint length;
    length = longint'(code_chips(hypothesis)) << 16;
    for (int s = 0; s < 4; s++) begin
      longint sample_phase;
      int index;
      int weight;
      int value;
      sample_phase = (phase + s * hypothesis.step) % length;
      index = int'(sample_phase >> 16);
      weight = int'((sample_phase >> 13) & 7);
      value = chip_value(hypothesis, index) * (7 - weight) + chip_value(hypothesis, (index + 1) % code_chips(hypothesis)) * weight;
      if (break_model && s == 2 && weight == 3) begin
        value = -value;
      end
      data[4 * s +: 4] = 4'(value);
    end
    return data;
  endfunction

  function automatic logic [DISPATCH_BITS-1:0] pack_entry(hypothesis_t hypothesis);
    logic [DISPATCH_BITS-1:0] entry;
    entry = '0;
    entry[TAG_MSB:TAG_LSB] = hypothesis.tag;
    entry[BANK_MSB:BANK_LSB] = hypothesis.bank;
    entry[SLOT_MSB:SLOT_LSB] = hypothesis.slot;
    entry[SHORT_BIT] = hypothesis.short_code;
    entry[START_CHIP_MSB:START_CHIP_LSB] = 14'(hypothesis.start_chip);
    entry[START_FRACTION_MSB:START_FRACTION_LSB] = 16'(hypothesis.start_fraction);
    entry[STEP_MSB:STEP_LSB] = 15'(hypothesis.step);
    return entry;
  endfunction

  function automatic logic [15:0] expected_slots();
    logic [15:0] slots;
    slots = '0;
    if (model_current_valid) begin
      slots |= model_current.short_code ? 16'(1) << (4 * model_current.bank + model_current.slot) : 16'(7) << (4 * model_current.bank);
    end
    if (model_pending_valid) begin
      slots |= model_pending.short_code ? 16'(1) << (4 * model_pending.bank + model_pending.slot) : 16'(7) << (4 * model_pending.bank);
    end
    return slots;
  endfunction

  // Make a hypothesis
  function automatic hypothesis_t make_hypothesis(bit short_code, int start_chip, int step);
    hypothesis_t hypothesis;
    hypothesis.tag = next_tag;
    hypothesis.short_code = short_code;
    hypothesis.bank = short_code ? 2'(random_range(2, 3)) : 2'(random_range(0, 1));
    hypothesis.slot = short_code ? 2'(random_range(0, 3)) : 2'd0;
    hypothesis.start_chip = start_chip < 0 ? random_range(0, code_chips(hypothesis) - 1) : start_chip;
    hypothesis.start_fraction = random_range(0, 65535);
    hypothesis.step = step < 0 ? random_range(0, 32767) : step;
    return hypothesis;
  endfunction

  // Serve reads with random grant delays
  task automatic serve_reads();
    bit refill_granted;
    refill_return = 1'b0;
    prefetch_return = 1'b0;
    refill_return_word = random_word();
    prefetch_return_word = random_word();
    refill_return_generation = 3'(random_word());
    prefetch_return_generation = 3'(random_word());
    while (reads.size() > 0 && reads[0].cycle == cycle) begin
      read_t read;
      read = reads.pop_front();
      if (read.prefetch) begin
        prefetch_return = 1'b1;
        prefetch_return_generation = read.generation;
        prefetch_return_word = read.word;
        if (read.generation != prefetch_generation[0]) begin
          count_stale++;
        end
      end else begin
        refill_return = 1'b1;
        refill_return_generation = read.generation;
        refill_return_word = read.word;
        if (read.generation != refill_generation[0]) begin
          count_stale++;
        end
      end
    end

    refill_granted = 1'b0;
    refill_grant = 1'b0;
    if (!refill_request[0]) begin
      refill_waiting = 1'b0;
    end else begin
      if (!refill_waiting) begin
        refill_waiting = 1'b1;
        refill_wait = refill_wait_longest ? refill_wait_limit : random_range(0, refill_wait_limit);
      end
      if (refill_wait == 0) begin
        refill_grant = 1'b1;
        refill_granted = 1'b1;
        refill_waiting = 1'b0;
        reads.push_back('{cycle + READ_CYCLES, 1'b0, refill_generation[0], bank_word[refill_bank[0]][refill_address[0]]});
      end else begin
        refill_wait--;
      end
    end

    prefetch_grant = 1'b0;
    if (refill_request[0] && prefetch_request[0] && refill_bank[0] == prefetch_bank[0]) begin
      count_collisions++;
    end
    if (!prefetch_request[0]) begin
      prefetch_waiting = 1'b0;
    end else begin
      if (!prefetch_waiting) begin
        prefetch_waiting = 1'b1;
        prefetch_wait = random_range(0, MAX_WAIT);
      end
      if (prefetch_wait > 0) begin
        prefetch_wait--;
      end else if (!(refill_granted && refill_bank[0] == prefetch_bank[0])) begin
        prefetch_grant = 1'b1;
        prefetch_waiting = 1'b0;
        reads.push_back('{cycle + READ_CYCLES, 1'b1, prefetch_generation[0], bank_word[prefetch_bank[0]][prefetch_address[0]]});
      end
    end
  endtask

  // Judge the strobe and the arrival as specified
  task automatic update_model();
    bit expect_release;
    bit expect_not_full;
    bit expect_late;
    bit expect_disabled;
    bit pending_was_valid;
    bit current_next_valid;
    hypothesis_t current_next;
    longint phase_next;

    expect_release = 1'b0;
    expect_not_full = 1'b0;
    expect_late = 1'b0;
    expect_disabled = 1'b0;
    pending_was_valid = model_pending_valid;
    current_next_valid = model_current_valid && event_enable && !event_commit;
    current_next = model_current;
    phase_next = (model_phase + 4 * model_current.step) % (longint'(code_chips(model_current)) << 16);

    if (model_current_valid && int'(model_phase >> 16) > int'(phase_next >> 16)) begin
      if (model_current.short_code) begin
        count_short_wraps++;
      end else begin
        count_long_wraps++;
      end
    end

    if (model_pending_valid && !event_enable) begin
      expect_release = 1'b1;
      expect_disabled = 1'b1;
      model_pending_valid = 1'b0;
      count_disabled++;
    end else if (model_pending_valid && event_flush) begin
      expect_release = 1'b1;
      model_pending_valid = 1'b0;
      count_flushed++;
    end else if (model_pending_valid && event_commit) begin
      logic [7:0] difference;
      difference = model_pending.tag - event_tag;
      if (difference == 0) begin
        bit full;
        if (cycle - model_pending_since >= FULL_AFTER) begin
          full = 1'b1;
        end else if (cycle - model_pending_since <= NOT_FULL_BEFORE) begin
          full = 1'b0;
        end else begin
          full = !drop_not_full[0];
        end
        expect_release = 1'b1;
        model_pending_valid = 1'b0;
        if (full) begin
          current_next_valid = 1'b1;
          current_next = model_pending;
          phase_next = (longint'(model_pending.start_chip) << 16) + longint'(model_pending.start_fraction);
          count_swaps++;
          if (refill_request[0] && !refill_grant) begin
            count_swap_withdrawn++;
          end
          foreach (reads[i]) begin
            if (!reads[i].prefetch && reads[i].generation == refill_generation[0]) begin
              count_swap_in_flight++;
            end
          end
          if (refill_grant) begin
            count_swap_in_flight++;
          end
        end else begin
          expect_not_full = 1'b1;
          count_not_full++;
        end
      end else if (difference[7]) begin
        expect_release = 1'b1;
        expect_late = 1'b1;
        model_pending_valid = 1'b0;
        count_late++;
      end
    end

    if (event_arrival) begin
      logic [7:0] reference;
      logic [7:0] difference;
      reference = event_commit ? event_tag : model_last_tag;
      difference = event_hypothesis.tag - reference;
      if (pending_was_valid) begin
        fail("bench sent a hypothesis to a held pending register");
      end
      if (!event_enable) begin
        expect_release = 1'b1;
        expect_disabled = 1'b1;
        count_disabled++;
      end else if (event_flush) begin
        expect_release = 1'b1;
        count_flushed++;
      end else if ((event_commit || model_strobe_seen) && (difference == 0 || difference[7])) begin
        expect_release = 1'b1;
        expect_late = 1'b1;
        count_late++;
      end else begin
        model_pending_valid = 1'b1;
        model_pending = event_hypothesis;
        model_pending_since = cycle;
      end
    end

    if (event_commit) begin
      model_strobe_seen = 1'b1;
      model_last_tag = event_tag;
    end

    if (pending_release[0] !== expect_release || drop_not_full[0] !== expect_not_full || drop_late[0] !== expect_late || drop_disabled[0] !== expect_disabled) begin
      fail($sformatf("pulses release %b not full %b late %b disabled %b, expected %b %b %b %b", pending_release[0], drop_not_full[0], drop_late[0], drop_disabled[0], expect_release, expect_not_full, expect_late, expect_disabled));
    end

    model_current_valid = current_next_valid;
    model_current = current_next;
    model_phase = phase_next;
  endtask

  // Run one clock cycle with the chosen events
  task automatic tick();
    logic [16:0] due;
    logic [16:0] sample;
    @(negedge clk);
    cycle++;

    due = expected.pop_front();
    if ({sample_valid[0], sample_data[0]} !== due) begin
      fail($sformatf("sample valid %b data %h, expected valid %b data %h", sample_valid[0], sample_data[0], due[16], due[15:0]));
    end
    if (sample_valid[0]) begin
      count_samples++;
    end
    if (active[0] !== model_current_valid || pending[0] !== model_pending_valid) begin
      fail($sformatf("active %b pending %b, expected %b %b", active[0], pending[0], model_current_valid, model_pending_valid));
    end
    if (slot_busy[0] !== expected_slots()) begin
      fail($sformatf("slot_busy %h, expected %h", slot_busy[0], expected_slots()));
    end
    sample = model_current_valid ? {1'b1, reference_samples(model_current, model_phase)} : 17'd0;
    expected.push_back(sample);

    serve_reads();
    enable = event_enable;
    arrival = event_arrival;
    arrival_entry = event_arrival ? pack_entry(event_hypothesis) : DISPATCH_BITS'({random_word(), random_word()});
    flush = event_flush;
    commit = event_commit;
    commit_tag = event_commit ? event_tag : 8'(random_word());
    last_tag_valid = model_strobe_seen;
    last_tag = model_last_tag;

    #(period_ns / 8.0);
    if ({pending_release[0], drop_not_full[0], drop_late[0], drop_disabled[0], refill_request[0], refill_bank[0], refill_address[0], refill_generation[0], prefetch_request[0], prefetch_bank[0], prefetch_address[0], prefetch_generation[0], sample_data[0], sample_valid[0], active[0], pending[0], busy[0], slot_busy[0]}
        !== {pending_release[1], drop_not_full[1], drop_late[1], drop_disabled[1], refill_request[1], refill_bank[1], refill_address[1], refill_generation[1], prefetch_request[1], prefetch_bank[1], prefetch_address[1], prefetch_generation[1], sample_data[1], sample_valid[1], active[1], pending[1], busy[1], slot_busy[1]}) begin
      fail("gated channel differs from the channel with its gate held open");
    end
    update_model();

    event_arrival = 1'b0;
    event_commit = 1'b0;
    event_flush = 1'b0;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  // Send a hypothesis and wait until it may be committed
  task automatic send(hypothesis_t hypothesis);
    while (model_pending_valid) begin
      tick();
    end
    event_arrival = 1'b1;
    event_hypothesis = hypothesis;
    tick();
  endtask

  task automatic strobe(logic [7:0] tag);
    event_commit = 1'b1;
    event_tag = tag;
    tick();
  endtask

  // Run hypotheses back to back from a start near the code's end
  task automatic run_wraps(bit short_code, int start_chip, int count, int cycles);
    for (int i = 0; i < count; i++) begin
      hypothesis_t hypothesis;
      refill_wait_longest = i % 2 == 0;
      hypothesis = make_hypothesis(short_code, start_chip, i % 2 == 0 ? 32767 : random_range(30000, 32767));
      send(hypothesis);
      run(FULL_AFTER);
      strobe(next_tag);
      next_tag++;
      run(i == 0 ? cycles : random_range(20, 200));
    end
    refill_wait_longest = 1'b0;
  endtask

  // Strobe just after a refill grant or while a refill waits
  task automatic run_swaps_in_flight(int count);
    for (int i = 0; i < count; i++) begin
      hypothesis_t hypothesis;
      hypothesis = make_hypothesis(random_range(0, 1) == 1, -1, random_range(20000, 32767));
      send(hypothesis);
      run(FULL_AFTER);
      while (!(i % 2 == 0 ? refill_grant : refill_request[0] && refill_wait > 0)) begin
        tick();
      end
      strobe(next_tag);
      next_tag++;
    end
  endtask

  // Exercise the tag rules, flush and disable
  task automatic run_tag_rules();
    hypothesis_t hypothesis;

    $display("tags: arrival equal to the last strobe");
    send(make_hypothesis(1'b0, -1, -1));
    run(FULL_AFTER);
    strobe(next_tag);
    hypothesis = make_hypothesis(1'b1, -1, -1);
    send(hypothesis);
    next_tag++;

    $display("tags: arrival in a commit cycle, equal and ahead");
    hypothesis = make_hypothesis(1'b0, -1, -1);
    event_commit = 1'b1;
    event_tag = next_tag;
    send(hypothesis);
    next_tag++;
    hypothesis = make_hypothesis(1'b0, -1, -1);
    event_commit = 1'b1;
    event_tag = next_tag - 8'd1;
    send(hypothesis);
    run(FULL_AFTER);
    strobe(next_tag);
    next_tag++;
    run(30);

    $display("tags: kept across strobes, then late at a strobe");
    hypothesis = make_hypothesis(1'b1, -1, -1);
    hypothesis.tag = next_tag + 8'd2;
    send(hypothesis);
    run(FULL_AFTER);
    strobe(next_tag);
    run(10);
    strobe(next_tag + 8'd1);
    strobe(next_tag + 8'd3);
    next_tag += 8'd4;
    run(10);

    $display("tags: strobe before the window is full");
    send(make_hypothesis(1'b0, -1, -1));
    run(2);
    strobe(next_tag);
    next_tag++;
    send(make_hypothesis(1'b1, 4063, -1));
    strobe(next_tag);
    next_tag++;

    $display("flush: pending dropped, arrival with a flush");
    send(make_hypothesis(1'b0, -1, -1));
    run(FULL_AFTER);
    strobe(next_tag);
    send(make_hypothesis(1'b0, 10207, -1));
    run(5);
    event_flush = 1'b1;
    tick();
    event_flush = 1'b1;
    send(make_hypothesis(1'b1, -1, -1));
    next_tag++;
    send(make_hypothesis(1'b1, -1, -1));
    event_flush = 1'b1;
    event_commit = 1'b1;
    event_tag = next_tag;
    tick();
    next_tag++;
    run(20);

    $display("disable: current ends, pending and arrivals dropped");
    send(make_hypothesis(1'b0, -1, -1));
    run(FULL_AFTER);
    strobe(next_tag);
    next_tag++;
    send(make_hypothesis(1'b1, -1, -1));
    run(20);
    event_enable = 1'b0;
    run(3);
    send(make_hypothesis(1'b0, -1, -1));
    run(5);
    event_enable = 1'b1;
    run(5);
    send(make_hypothesis(1'b0, -1, -1));
    run(FULL_AFTER);
    event_enable = 1'b0;
    strobe(next_tag);
    event_enable = 1'b1;
    next_tag++;
    run(10);

    $display("tags: strobes in consecutive cycles");
    send(make_hypothesis(1'b1, -1, -1));
    run(FULL_AFTER);
    strobe(next_tag);
    next_tag++;
    send(make_hypothesis(1'b0, -1, -1));
    run(FULL_AFTER);
    strobe(next_tag);
    strobe(next_tag + 8'd1);
    next_tag += 8'd2;
    run(20);
  endtask

  // Drive random traffic
  task automatic run_random(int cycles);
    repeat (cycles) begin
      int choice;
      choice = random_range(0, 999);
      if (!model_pending_valid && choice < 40) begin
        hypothesis_t hypothesis;
        hypothesis = make_hypothesis(random_range(0, 1) == 1, -1, -1);
        if (random_range(0, 3) == 0) begin
          hypothesis.start_chip = code_chips(hypothesis) - random_range(1, 40);
        end
        hypothesis.tag = next_tag + 8'(random_range(0, 3)) - 8'(random_range(0, 1));
        event_arrival = 1'b1;
        event_hypothesis = hypothesis;
      end
      if (choice >= 40 && choice < 52) begin
        event_commit = 1'b1;
        event_tag = next_tag;
        next_tag += 8'(random_range(0, 1));
      end
      if (choice == 999) begin
        event_flush = 1'b1;
      end
      if (choice == 998) begin
        event_enable = !event_enable;
      end
      if (!event_enable && choice < 100) begin
        event_enable = 1'b1;
      end
      tick();
    end
  endtask

  // Check that the targeted cases happened
  task automatic require(int value, string name);
    $display("  %-28s %0d", name, value);
    if (value == 0) begin
      fail($sformatf("no case of %s was run", name));
    end
  endtask

  initial begin
    string inject;
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9e3779b9 + 32'h6d2b79f5;
    refill_wait_limit = MAX_WAIT;
    refill_wait_longest = 1'b0;
    break_model = 1'b0;
    if ($value$plusargs("inject=%s", inject)) begin
      if (inject == "starve") begin
        refill_wait_limit = 4 * MAX_WAIT;
      end
      if (inject == "model") begin
        break_model = 1'b1;
      end
      $display("injecting fault: %s", inject);
    end

    cycle = 0;
    errors = 0;
    next_tag = 8'(random_word());
    event_arrival = 1'b0;
    event_commit = 1'b0;
    event_flush = 1'b0;
    event_enable = 1'b1;
    enable = 1'b1;
    arrival = 1'b0;
    arrival_entry = '0;
    flush = 1'b0;
    commit = 1'b0;
    commit_tag = '0;
    last_tag_valid = 1'b0;
    last_tag = '0;
    refill_grant = 1'b0;
    refill_return = 1'b0;
    refill_return_generation = '0;
    refill_return_word = '0;
    prefetch_grant = 1'b0;
    prefetch_return = 1'b0;
    prefetch_return_generation = '0;
    prefetch_return_word = '0;
    repeat (3) begin
      expected.push_back(17'd0);
    end

    $display("loading codes");
    load_codes();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("long code wraps from word 318 offset 31");
    run_wraps(1'b0, 10207, 6, 5200);
    $display("short code wraps from word 126 offset 31");
    run_wraps(1'b1, 4063, 6, 2100);
    $display("swaps with a refill in flight or waiting");
    run_swaps_in_flight(40);
    run_tag_rules();
    $display("random traffic");
    run_random(40000);
    run(10);

    $display("cases run after %0d cycles:", cycle);
    require(count_samples, "valid sample cycles");
    require(count_swaps, "swaps");
    require(count_not_full, "drops not full");
    require(count_late, "drops late");
    require(count_disabled, "drops disabled");
    require(count_flushed, "flushes");
    require(count_long_wraps, "long code wraps");
    require(count_short_wraps, "short code wraps");
    require(count_collisions, "refill and prefetch collisions");
    require(count_swap_in_flight, "swaps with a refill in flight");
    require(count_swap_withdrawn, "swaps withdrawing a refill");
    require(count_stale, "stale words discarded");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
