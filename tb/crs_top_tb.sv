// Giske-CRS top-level testbench

`timescale 1ns/1ps

module crs_top_tb;

  import crs_pkg::*;
  import crs_tb_pkg::*;

  localparam int N = CHANNELS;
  localparam int TOTAL = SLICES * N;
  localparam int FIRST_SAMPLE = 8;
  localparam int SETTLE = 160;
  localparam int BLOCK = 288;
  localparam int RING_LANDING = 12;
  localparam int BIST_MIN_CYCLES = 23040;
  localparam real RING_PERIOD = 40.0;

  // fail flags of the two faulty BIST runs, which together cover every macro
  localparam logic [16:0] FAULT_SET_A = 17'h1_9669;
  localparam logic [16:0] FAULT_SET_B = 17'h0_6996;

  // REVISION index at the top node and at every slice
  localparam int REVISION_TOP = 7;
  localparam int REVISION_SLICE = 6;
  localparam logic [31:0] READ_FILL = 32'hA5C3_0F69;

  // REVISION of every release
  // The base column names the release whose base layers a part carries. Releases before 1.3 have none, so their
  // REVISION index holds no register. A release that is its own base made new base masks.
  localparam int RELEASES = 5;
  string release_names [RELEASES] = '{"1.0", "1.1", "1.2", "1.3", "2.0"};
  string release_base [RELEASES] = '{"", "", "", "1.2", "2.0"};
  logic [31:0] release_revision [RELEASES] = '{32'h0, 32'h0, 32'h0, 32'h0000_1201, 32'h0000_2000};

  // test timing with the clocks stopped
  // Each clock stays low for CLOCK_STOP_NS around a change of test_mode, and the test-mode reset is given the
  // 20 ns that the constraints allow it to reach every register.
  localparam real CLOCK_STOP_NS = 40.0;
  localparam real TEST_RESET_NS = 20.0;

  localparam int IDLE = 0;
  localparam int RUN = 1;
  localparam int EITHER = 2;
  localparam int ENDING = 3;

  localparam int ACT_IDLE = 0;
  localparam int ACT_SWAP = 1;
  localparam int ACT_EITHER = 2;

  // run selection
  // The release comes from the bench's define, so one build serves every run of a release.
  real period_ns = 8.511;
`ifdef CRS_RELEASE
  string release_name = `CRS_RELEASE;
`else
  string release_name = "";
`endif
  bit revision_present = 1'b0;
  bit revision_new_base = 1'b0;
  logic [31:0] revision_value = '0;
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 200000;
  string run_names [12] = '{"workload", "reset_core", "reset_ring", "wrap", "swap", "order", "late", "bist_pass",
                            "bist_fail", "bist_traffic", "ring_load", "flush_commit"};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic epoch_strobe = 1'b0;
  logic [7:0] epoch_tag = 8'h00;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [13:0] load_addr = '0;
  logic [31:0] load_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [64*N-1:0] replica_data;
  logic [4*N-1:0] replica_valid;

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

  // clocks
  // A stopped clock finishes its high phase and stays low. It starts again with a whole low phase, so a stop
  // makes no short pulse.
  bit core_clock_on = 1'b1;
  bit ring_clock_on = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk) begin
        clk = 1'b0;
      end else if (core_clock_on) begin
        clk = 1'b1;
      end else begin
        wait (core_clock_on);
        #(period_ns / 2.0) clk = 1'b1;
      end
    end
  end

  // The ring clock starts off phase so that its edges drift across the core clock.
  initial begin
    #7.3;
    forever begin
      #(RING_PERIOD / 2.0);
      if (ring_clk) begin
        ring_clk = 1'b0;
      end else if (ring_clock_on) begin
        ring_clk = 1'b1;
      end else begin
        wait (ring_clock_on);
        #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      end
    end
  end

  // bench state
  int errors = 0;
  int edge_count = 0;
  realtime rise_time = 0.0;
  realtime rise_period = 0.0;
  int ring_edge = 0;
  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b0;
  int random_state = 1;

  // code banks as loaded
  logic [31:0] bank_word [SLICES][BANKS][BANK_WORDS];
  bit bank_known [SLICES][BANKS][BANK_WORDS];
  int bank_write_edge [SLICES][BANKS][BANK_WORDS];

  // queue as pushed
  logic [63:0] queue_entry [$];
  int queue_accept [$];
  int queue_id [$];
  logic [31:0] low_half = '0;
  int next_id = 1;
  bit hold_pushes = 1'b0;
  bit allow_either = 1'b0;
  bit flush_landed = 1'b0;
  int held_pushes = 0;
  int pushes_accepted = 0;

  // channel state at the core
  bit pend_valid [TOTAL];
  bit pend_either [TOTAL];
  logic [63:0] pend_entry [TOTAL];
  int pend_id [TOTAL];
  bit core_current [TOTAL];
  bit core_either [TOTAL];
  logic [63:0] core_entry [TOTAL];
  int release_edge [TOTAL];
  bit enabled [TOTAL];
  bit model_run = 1'b0;
  int run_edge = 0;
  logic [7:0] last_tag = 8'h00;
  bit last_tag_valid = 1'b0;

  // commits on their way to the replica port
  bit event_used [16];
  int event_edge [16];
  int event_action [16][TOTAL];
  logic [63:0] event_entry [16][TOTAL];
  int event_id [16][TOTAL];

  // channel state at the replica port
  int out_state [TOTAL];
  logic [63:0] out_entry [TOTAL];
  int out_id [TOTAL];
  longint out_phase [TOTAL];
  longint out_step [TOTAL];
  int out_length [TOTAL];
  int out_base [TOTAL];
  int out_deadline [TOTAL];
  int probe_edge [TOTAL];

  // status as expected
  int drop_not_full [SLICES];
  int drop_late [SLICES];
  int drop_disabled [SLICES];
  int drop_either [SLICES];
  bit counters_unknown [SLICES];
  int invalid_count = 0;
  logic [15:0] bank_loaded = '0;
  bit bist_done = 1'b0;
  bit bist_refused = 1'b0;
  bit bist_passed = 1'b0;
  logic [16:0] bist_result = '0;

  // measurements
  bit window_on = 1'b0;
  longint window_samples = 0;
  int window_cycles = 0;
  int starved_cycles = 0;
  int worst_latency = 0;

  // reset bookkeeping
  int rst_high_edge = -100;
  bit core_reset_seen = 1'b0;
  bit bist_watch = 1'b0;
  int ready_rise_edge = -1;

  // load port driver
  logic [13:0] send_addr [$];
  logic [31:0] send_data [$];
  bit send_taken = 1'b0;
  int transfers_accepted = 0;

  // ring collector
  logic [7:0] rx_bytes [5];
  int rx_count = 0;
  int rx_start_edge = 0;
  logic [7:0] rx_header [$];
  logic [31:0] rx_data [$];
  int rx_edge [$];
  int ring_valid_bytes = 0;
  int ring_sent_edge = 0;
  int ring_release_edge = -100;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      drop_not_full[s] = 0;
      drop_late[s] = 0;
      drop_disabled[s] = 0;
      drop_either[s] = 0;
      counters_unknown[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          bank_word[s][b][w] = '0;
          bank_known[s][b][w] = 1'b0;
          bank_write_edge[s][b][w] = 0;
        end
      end
    end
    for (int c = 0; c < TOTAL; c++) begin
      pend_valid[c] = 1'b0;
      pend_either[c] = 1'b0;
      pend_entry[c] = '0;
      pend_id[c] = 0;
      core_current[c] = 1'b0;
      core_either[c] = 1'b0;
      core_entry[c] = '0;
      release_edge[c] = 0;
      enabled[c] = 1'b1;
      out_state[c] = IDLE;
      out_entry[c] = '0;
      out_id[c] = 0;
      out_phase[c] = 0;
      out_step[c] = 0;
      out_length[c] = LONG_CODE_CHIPS;
      out_base[c] = 0;
      out_deadline[c] = 0;
      probe_edge[c] = -1;
    end
    for (int k = 0; k < 16; k++) begin
      event_used[k] = 1'b0;
      event_edge[k] = 0;
      for (int c = 0; c < TOTAL; c++) begin
        event_action[k][c] = ACT_IDLE;
        event_entry[k][c] = '0;
        event_id[k][c] = 0;
      end
    end
    for (int i = 0; i < 5; i++) begin
      rx_bytes[i] = '0;
    end
  end

  // report a mismatch
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", edge_count, message);
      $error("%s", message);
    end
  endfunction

  // draw a number
  function automatic int unsigned draw();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  // make a code word
  function automatic logic [31:0] code_word(int code_seed, int word);
    logic [31:0] x;
    x = 32'(code_seed) * 32'h9E37_79B9 ^ 32'(word + 1) * 32'h85EB_CA6B;
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  // entry fields
  function automatic int entry_slice(logic [63:0] e);
    return int'(e[SLICE_MSB:SLICE_LSB]);
  endfunction

  function automatic int entry_channel(logic [63:0] e);
    return int'(e[CHANNEL_MSB:CHANNEL_LSB]);
  endfunction

  function automatic logic [7:0] entry_tag(logic [63:0] e);
    return e[TAG_MSB:TAG_LSB];
  endfunction

  function automatic logic [63:0] make_entry(int slice, int channel, int tag, int bank, int slot, bit short_code,
                                              int chip, int fraction, int step);
    logic [63:0] e;
    e = '0;
    e[SLICE_MSB:SLICE_LSB] = 2'(slice);
    e[CHANNEL_MSB:CHANNEL_LSB] = 4'(channel);
    e[TAG_MSB:TAG_LSB] = 8'(tag);
    e[BANK_MSB:BANK_LSB] = 2'(bank);
    e[SLOT_MSB:SLOT_LSB] = 2'(slot);
    e[SHORT_BIT] = short_code;
    e[START_CHIP_MSB:START_CHIP_LSB] = 14'(chip);
    e[START_FRACTION_MSB:START_FRACTION_LSB] = 16'(fraction);
    e[STEP_MSB:STEP_LSB] = 15'(step);
    return e;
  endfunction

  function automatic string describe(logic [63:0] e);
    return $sformatf("slice %0d ch %0d tag %0d bank %0d slot %0d short %0d chip %0d frac %h step %h",
                     e[63:62], e[61:58], e[57:50], e[49:48], e[47:46], e[45], e[44:31], e[30:15], e[14:0]);
  endfunction

  // sample of a running channel
  function automatic int chip_sign(int c, int index);
    int slice;
    int bank;
    int word;
    slice = c / N;
    bank = int'(out_entry[c][BANK_MSB:BANK_LSB]);
    word = out_base[c] + index / 32;
    if (!bank_known[slice][bank][word]) begin
      fail($sformatf("bench: channel %0d reads unloaded word %0d of slice %0d bank %0d", c, word, slice, bank));
      bank_known[slice][bank][word] = 1'b1;
    end
    return bank_word[slice][bank][word][index % 32] ? -1 : 1;
  endfunction

  function automatic logic [15:0] expected_samples(int c);
    logic [15:0] result;
    longint modulus;
    longint phase;
    int index;
    int g;
    int a;
    int b;
    int value;
    result = '0;
    modulus = longint'(out_length[c]) << 16;
    for (int s = 0; s < 4; s++) begin
      phase = (out_phase[c] + longint'(s) * out_step[c]) % modulus;
      index = int'(phase >> 16);
      g = int'((phase >> 13) & 7);
      a = chip_sign(c, index);
      b = chip_sign(c, (index + 1) % out_length[c]);
      value = a * (7 - g) + b * g;
      result[4*s +: 4] = 4'(value);
    end
    return result;
  endfunction

  // start a hypothesis at the port
  function automatic void start_output(int c, logic [63:0] e, int id, int state);
    out_state[c] = state;
    out_entry[c] = e;
    out_id[c] = id;
    out_phase[c] = (longint'(e[START_CHIP_MSB:START_CHIP_LSB]) << 16) | longint'(e[START_FRACTION_MSB:START_FRACTION_LSB]);
    out_step[c] = longint'(e[STEP_MSB:STEP_LSB]);
    out_length[c] = e[SHORT_BIT] ? SHORT_CODE_CHIPS : LONG_CODE_CHIPS;
    out_base[c] = e[SHORT_BIT] ? SHORT_CODE_WORDS * int'(e[SLOT_MSB:SLOT_LSB]) : 0;
  endfunction

  // check one channel at one edge
  function automatic bit check_channel(int t, int c);
    logic valid;
    logic [15:0] data;
    logic [15:0] expected;
    bit wrong;
    valid = replica_valid[c];
    data = replica_data[16*c +: 16];
    wrong = 1'b0;
    if (out_state[c] == ENDING && t > out_deadline[c]) begin
      out_state[c] = IDLE;
    end
    if (out_state[c] == EITHER) begin
      if (valid) begin
        out_state[c] = RUN;
        $display("bench: edge %0d channel %0d swapped hypothesis %0d", t, c, out_id[c]);
      end else begin
        out_state[c] = IDLE;
        drop_either[c / N]++;
        $display("bench: edge %0d channel %0d dropped hypothesis %0d", t, c, out_id[c]);
      end
    end
    if (out_state[c] == ENDING && !valid) begin
      out_state[c] = IDLE;
    end
    if (out_state[c] == IDLE) begin
      if (valid || data != '0) begin
        fail($sformatf("edge %0d channel %0d: valid %0b data %h, expected idle", t, c, valid, data));
        wrong = 1'b1;
      end
    end else begin
      expected = expected_samples(c);
      if (!valid || data != expected) begin
        fail($sformatf("edge %0d channel %0d hypothesis %0d: valid %0b data %h, expected %h (%s)",
                       t, c, out_id[c], valid, data, expected, describe(out_entry[c])));
        wrong = 1'b1;
      end
      out_phase[c] = (out_phase[c] + 4 * out_step[c]) % (longint'(out_length[c]) << 16);
    end
    return wrong;
  endfunction

  // apply the commits that reach the port
  function automatic void apply_events(int t);
    int k;
    k = (t - FIRST_SAMPLE) & 15;
    if (event_used[k] && event_edge[k] + FIRST_SAMPLE == t) begin
      for (int c = 0; c < TOTAL; c++) begin
        case (event_action[k][c])
          ACT_SWAP: start_output(c, event_entry[k][c], event_id[k][c], RUN);
          ACT_EITHER: start_output(c, event_entry[k][c], event_id[k][c], EITHER);
          default: out_state[c] = IDLE;
        endcase
      end
      event_used[k] = 1'b0;
    end
  endfunction

  function automatic bit events_in_flight();
    for (int k = 0; k < 16; k++) begin
      if (event_used[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // dispatch the queue as far as it can go
  // Entries that could reach their channel only in the last SETTLE cycles before a strobe with their own
  // tag may find their window full, not full or arrive late, so their outcome is read at the port.
  function automatic void dispatch(bit at_strobe, int strobe_edge, logic [7:0] strobe_tag);
    int available;
    int c;
    int slice;
    int channel;
    logic [63:0] e;
    logic [7:0] d_last;
    logic [7:0] d_strobe;
    bit before_late;
    bit recent;
    available = 0;
    while (queue_entry.size() > 0 && model_run) begin
      e = queue_entry[0];
      slice = entry_slice(e);
      channel = entry_channel(e);
      if (queue_accept[0] > available) available = queue_accept[0];
      if (run_edge > available) available = run_edge;
      if (channel >= N) begin
        void'(queue_entry.pop_front());
        void'(queue_accept.pop_front());
        void'(queue_id.pop_front());
        if (invalid_count < 16'hFFFF) invalid_count++;
        continue;
      end
      c = slice * N + channel;
      if (pend_valid[c]) break;
      if (release_edge[c] > available) available = release_edge[c];
      recent = at_strobe && available > strobe_edge - SETTLE;
      d_last = entry_tag(e) - last_tag;
      d_strobe = entry_tag(e) - strobe_tag;
      before_late = last_tag_valid && (d_last == 0 || d_last >= 128);
      if (!enabled[c]) begin
        if (drop_disabled[slice] < 16'hFFFF) drop_disabled[slice]++;
      end else if (!recent && before_late) begin
        if (drop_late[slice] < 16'hFFFF) drop_late[slice]++;
      end else if (!recent) begin
        pend_valid[c] = 1'b1;
        pend_either[c] = 1'b0;
        pend_entry[c] = e;
        pend_id[c] = queue_id[0];
      end else if (before_late) begin
        if (d_strobe != 0 && d_strobe < 128) begin
          fail($sformatf("bench: hypothesis %0d arrives too close to strobe %0d to be judged", queue_id[0], strobe_tag));
        end
        if (drop_late[slice] < 16'hFFFF) drop_late[slice]++;
      end else if (d_strobe == 0) begin
        if (!allow_either) begin
          fail($sformatf("bench: hypothesis %0d reaches its channel too close to strobe %0d", queue_id[0], strobe_tag));
        end
        pend_valid[c] = 1'b1;
        pend_either[c] = 1'b1;
        pend_entry[c] = e;
        pend_id[c] = queue_id[0];
      end else if (d_strobe >= 128) begin
        if (drop_late[slice] < 16'hFFFF) drop_late[slice]++;
      end else begin
        pend_valid[c] = 1'b1;
        pend_either[c] = 1'b0;
        pend_entry[c] = e;
        pend_id[c] = queue_id[0];
      end
      void'(queue_entry.pop_front());
      void'(queue_accept.pop_front());
      void'(queue_id.pop_front());
    end
  endfunction

  // commit at a strobe
  function automatic void commit(int strobe_edge, logic [7:0] tag);
    int k;
    logic [7:0] d;
    bit quiet_port;
    quiet_port = !events_in_flight();
    dispatch(1'b1, strobe_edge, tag);
    k = strobe_edge & 15;
    if (event_used[k]) begin
      fail("bench: commit ring overrun");
    end
    event_used[k] = 1'b1;
    event_edge[k] = strobe_edge;
    for (int c = 0; c < TOTAL; c++) begin
      event_action[k][c] = ACT_IDLE;
      event_entry[k][c] = '0;
      event_id[k][c] = 0;
      core_current[c] = 1'b0;
      core_either[c] = 1'b0;
      if (pend_valid[c]) begin
        d = entry_tag(pend_entry[c]) - tag;
        if (pend_either[c]) begin
          event_action[k][c] = ACT_EITHER;
          event_entry[k][c] = pend_entry[c];
          event_id[k][c] = pend_id[c];
          core_either[c] = 1'b1;
          core_entry[c] = pend_entry[c];
          pend_valid[c] = 1'b0;
          release_edge[c] = strobe_edge;
        end else if (d == 0) begin
          event_action[k][c] = ACT_SWAP;
          event_entry[k][c] = pend_entry[c];
          event_id[k][c] = pend_id[c];
          core_current[c] = 1'b1;
          core_entry[c] = pend_entry[c];
          pend_valid[c] = 1'b0;
          release_edge[c] = strobe_edge;
          if (quiet_port && out_state[c] == IDLE) begin
            probe_edge[c] = strobe_edge;
          end
        end else if (d >= 128) begin
          if (drop_late[c / N] < 16'hFFFF) drop_late[c / N]++;
          pend_valid[c] = 1'b0;
          release_edge[c] = strobe_edge;
        end
      end
    end
    last_tag = tag;
    last_tag_valid = 1'b1;
  endfunction

  // clear the core state
  function automatic void core_reset_model();
    queue_entry.delete();
    queue_accept.delete();
    queue_id.delete();
    for (int c = 0; c < TOTAL; c++) begin
      pend_valid[c] = 1'b0;
      pend_either[c] = 1'b0;
      core_current[c] = 1'b0;
      core_either[c] = 1'b0;
      out_state[c] = IDLE;
      probe_edge[c] = -1;
    end
    for (int k = 0; k < 16; k++) begin
      event_used[k] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      drop_not_full[s] = 0;
      drop_late[s] = 0;
      drop_disabled[s] = 0;
      drop_either[s] = 0;
      counters_unknown[s] = 1'b0;
    end
    invalid_count = 0;
    bank_loaded = '0;
    last_tag = '0;
    last_tag_valid = 1'b0;
    bist_done = 1'b0;
    bist_refused = 1'b0;
    bist_passed = 1'b0;
    bist_result = '0;
  endfunction

  // take an accepted transfer
  function automatic void accept_transfer(int t, logic [13:0] address, logic [31:0] data);
    int slice;
    int bank;
    int word;
    transfers_accepted++;
    if (!address[13]) begin
      slice = int'(address[12:11]);
      bank = int'(address[10:9]);
      word = int'(address[8:0]);
      bank_word[slice][bank][word] = data;
      bank_known[slice][bank][word] = 1'b1;
      bank_write_edge[slice][bank][word] = t;
      bank_loaded[4*slice + bank] = 1'b1;
    end else if (!address[0]) begin
      low_half = data;
    end else if (hold_pushes) begin
      held_pushes++;
    end else begin
      queue_entry.push_back({data, low_half});
      queue_accept.push_back(t);
      queue_id.push_back(next_id);
      next_id++;
      pushes_accepted++;
    end
  endfunction

  // end of a BIST run
  function automatic void bist_end_model();
    bank_loaded = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) bank_known[s][b][w] = 1'b0;
      end
    end
    queue_entry.delete();
    queue_accept.delete();
    queue_id.delete();
  endfunction

  // core reset
  // A reset asserted with the clock stopped is seen by no edge, so its release is counted from the next one.
  always @(negedge rst_n) begin
    core_reset_model();
    core_reset_seen = 1'b0;
  end

  // per-edge checks and model
  always @(posedge clk) begin
    bit starved;
    edge_count++;
    rise_period = $realtime - rise_time;
    rise_time = $realtime;
    if (rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      rst_high_edge = edge_count;
    end
    if (!rst_n) begin
      core_reset_seen = 1'b0;
    end

    // check the replica port
    if (checks_on) begin
      apply_events(edge_count - 1);
      starved = 1'b0;
      for (int c = 0; c < TOTAL; c++) begin
        if (probe_edge[c] >= 0 && replica_valid[c]) begin
          if (edge_count - 1 - probe_edge[c] + 1 > worst_latency) begin
            worst_latency = edge_count - 1 - probe_edge[c] + 1;
          end
          probe_edge[c] = -1;
        end
        if (out_state[c] == RUN) begin
          starved |= check_channel(edge_count - 1, c);
        end else begin
          void'(check_channel(edge_count - 1, c));
        end
      end
      if (starved) starved_cycles++;
      if (window_on) begin
        window_cycles++;
        window_samples += 4 * $countones(replica_valid);
      end
    end

    // take the strobe
    if (checks_on && rst_n && epoch_strobe) begin
      commit(edge_count, epoch_tag);
    end

    // watch load_ready over a BIST run
    // The first ready edge ends the run in the model, before the held transfer is taken.
    if (checks_on && bist_watch && load_ready && ready_rise_edge < 0) begin
      ready_rise_edge = edge_count;
      bist_end_model();
    end

    // take a load transfer
    if (load_valid && load_ready) begin
      if (!rst_n || edge_count <= rst_high_edge + 6) begin
        fail($sformatf("load transfer accepted %0d edges after core reset", edge_count - rst_high_edge));
      end
      accept_transfer(edge_count, load_addr, load_data);
      send_taken = 1'b1;
    end

    // check load_ready around resets
    if (checks_on && load_ready) begin
      if (!rst_n) begin
        fail("load_ready high during core reset");
      end else if (edge_count <= rst_high_edge + 6) begin
        fail($sformatf("load_ready high %0d edges after the core reset was seen released",
                       edge_count - 1 - rst_high_edge));
      end
    end
  end

  // load port driver
  always @(negedge clk) begin
    if (send_taken) begin
      void'(send_addr.pop_front());
      void'(send_data.pop_front());
      send_taken = 1'b0;
    end
    if (send_addr.size() > 0) begin
      load_valid <= 1'b1;
      load_addr <= send_addr[0];
      load_data <= send_data[0];
    end else begin
      load_valid <= 1'b0;
      load_addr <= 14'(draw());
      load_data <= 32'(draw());
    end
  end

  // ring collector
  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_checks_on && !ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid high during ring reset");
    end
    if (ring_checks_on && ring_out_valid) begin
      ring_valid_bytes++;
      if (rx_count == 0) rx_start_edge = ring_edge;
      rx_bytes[rx_count] = ring_out_data;
      rx_count++;
      if (rx_count == 5) begin
        rx_header.push_back(rx_bytes[0]);
        rx_data.push_back({rx_bytes[4], rx_bytes[3], rx_bytes[2], rx_bytes[1]});
        rx_edge.push_back(rx_start_edge);
        rx_count = 0;
      end
    end else begin
      rx_count = 0;
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // wait on events
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // queue load transfers
  task automatic send(logic [13:0] address, logic [31:0] data);
    send_addr.push_back(address);
    send_data.push_back(data);
  endtask

  task automatic wait_loads();
    while (send_addr.size() > 0) @(negedge clk);
  endtask

  task automatic code_write(int slice, int bank, int word, logic [31:0] data);
    send({1'b0, 2'(slice), 2'(bank), 9'(word)}, data);
  endtask

  task automatic load_code(int slice, int bank, int slot, bit short_code, int code_seed);
    int base;
    int words;
    base = short_code ? SHORT_CODE_WORDS * slot : 0;
    words = short_code ? SHORT_CODE_WORDS : LONG_CODE_WORDS;
    for (int w = 0; w < words; w++) begin
      code_write(slice, bank, base + w, code_word(code_seed, w));
    end
  endtask

  // push one hypothesis
  // Address bits 12:1 of a hypothesis half carry noise, since only bits 13 and 0 select.
  task automatic push_entry(logic [63:0] e);
    send({1'b1, 12'(draw()), 1'b0}, e[31:0]);
    send({1'b1, 12'(draw()), 1'b1}, e[63:32]);
  endtask

  task automatic push(int slice, int channel, int tag, int bank, int slot, bit short_code, int chip, int fraction,
                      int step);
    push_entry(make_entry(slice, channel, tag, bank, slot, short_code, chip, fraction, step));
  endtask

  // push with a drawn phase and a step near half a chip
  task automatic push_drawn(int slice, int channel, int tag, int bank, int slot, bit short_code);
    int length;
    length = short_code ? SHORT_CODE_CHIPS : LONG_CODE_CHIPS;
    push(slice, channel, tag, bank, slot, short_code, int'(draw() % length), int'(draw() & 16'hFFFF),
         int'(15'h7000 + (draw() & 15'h0FFF)));
  endtask

  // send a strobe
  // The tag carries noise outside the strobe cycle.
  task automatic strobe(int tag);
    @(negedge clk);
    epoch_strobe = 1'b1;
    epoch_tag = 8'(tag);
    @(negedge clk);
    epoch_strobe = 1'b0;
    epoch_tag = 8'(draw());
  endtask

  // ring frames
  task automatic ring_send(logic [7:0] header, logic [31:0] data, int bytes);
    @(negedge ring_clk);
    ring_sent_edge = ring_edge + 1;
    if (!ring_rst_n || ring_sent_edge < ring_release_edge + 4) begin
      $display("bench: frame %h enters at ring edge %0d", header, ring_sent_edge);
    end
    for (int i = 0; i < bytes; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i == 0) ? header : data[8*(i-1) +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'(draw());
  endtask

  task automatic ring_receive(logic [7:0] header, int sent_edge, output logic [31:0] data);
    int waited;
    waited = 0;
    while (rx_header.size() == 0 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (rx_header.size() == 0) begin
      fail($sformatf("ring frame %h never left the ring", header));
      data = 32'hDEAD_0000 | 32'(header);
      return;
    end
    if (rx_header[0] != header) begin
      fail($sformatf("ring frame left with header %h, sent %h", rx_header[0], header));
    end
    if (rx_edge[0] != sent_edge + 5) begin
      fail($sformatf("ring frame %h left %0d ring cycles after it entered, not 5", header, rx_edge[0] - sent_edge));
    end
    data = rx_data[0];
    void'(rx_header.pop_front());
    void'(rx_data.pop_front());
    void'(rx_edge.pop_front());
  endtask

  // serve ring requests
  // One process sends every frame, so that the frame code is built once.
  int ring_tickets = 0;
  int ring_served = 0;
  logic [7:0] ring_request_header = '0;
  logic [31:0] ring_request_data = '0;
  int ring_request_bytes = 0;
  logic [31:0] ring_reply = '0;

  initial begin
    forever begin
      wait (ring_tickets > ring_served);
      ring_send(ring_request_header, ring_request_data, ring_request_bytes);
      if (ring_request_bytes == 5) ring_receive(ring_request_header, ring_sent_edge, ring_reply);
      ring_served++;
    end
  end

  task automatic ring_transfer(logic [7:0] header, logic [31:0] data, int bytes, output logic [31:0] reply);
    ring_request_header = header;
    ring_request_data = data;
    ring_request_bytes = bytes;
    ring_tickets++;
    wait (ring_served == ring_tickets);
    reply = ring_reply;
  endtask

  task automatic ring_read(int node, int register, output logic [31:0] data);
    ring_transfer({1'b0, 3'(node), 4'(register)}, READ_FILL, 5, data);
  endtask

  // write a register and wait until it has surely reached the core
  task automatic ring_write(int node, int register, logic [31:0] data);
    logic [7:0] header;
    logic [31:0] echo;
    header = {1'b1, 3'(node), 4'(register)};
    ring_transfer(header, data, 5, echo);
    if (echo != data) begin
      fail($sformatf("ring write %h returned data %h, sent %h", header, echo, data));
    end
    ring_cycles(RING_LANDING);
    cycles(4);
  endtask

  task automatic expect_register(int node, int register, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    ring_read(node, register, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s (node %0d register %0d) read %h, expected %h under mask %h", name, node, register,
                     value, expected, mask));
    end else begin
      $display("bench: %s node %0d = %h", name, node, value);
    end
  endtask

  // wait until reads see the present state
  task automatic quiet();
    ring_cycles(RING_LANDING + 2);
  endtask

  // control writes
  task automatic set_run(bit run);
    dispatch(1'b0, edge_count, 8'h00);
    ring_write(RING_NODE_TOP, REG_CONTROL, {31'b0, run});
    model_run = run;
    run_edge = edge_count;
  endtask

  function automatic void flush_model();
    queue_entry.delete();
    queue_accept.delete();
    queue_id.delete();
    for (int c = 0; c < TOTAL; c++) begin
      pend_valid[c] = 1'b0;
      release_edge[c] = edge_count;
    end
  endfunction

  task automatic flush();
    dispatch(1'b0, edge_count, 8'h00);
    ring_write(RING_NODE_TOP, REG_CONTROL, {28'b0, 3'b001, model_run});
    flush_model();
  endtask

  task automatic clear_counters();
    ring_write(RING_NODE_TOP, REG_CONTROL, {28'b0, 4'b1000} | {31'b0, model_run});
    for (int s = 0; s < SLICES; s++) begin
      drop_not_full[s] = 0;
      drop_late[s] = 0;
      drop_disabled[s] = 0;
      drop_either[s] = 0;
      counters_unknown[s] = 1'b0;
    end
    invalid_count = 0;
  endtask

  // write CHANNEL_ENABLE
  // A cleared channel may stop at any edge until the write has surely landed and crossed the slice.
  task automatic set_enable(int slice, logic [7:0] mask);
    int deadline;
    int c;
    dispatch(1'b0, edge_count, 8'h00);
    for (int channel = 0; channel < N; channel++) begin
      c = slice * N + channel;
      if (enabled[c] && !mask[channel] && out_state[c] == RUN) begin
        out_state[c] = ENDING;
        out_deadline[c] = 32'h7FFF_FFFF;
      end
    end
    ring_write(slice + 1, REG_CHANNEL_ENABLE, {24'b0, mask});
    deadline = edge_count + 2 * FIRST_SAMPLE;
    for (int channel = 0; channel < N; channel++) begin
      c = slice * N + channel;
      if (enabled[c] && !mask[channel]) begin
        if (pend_valid[c]) begin
          if (drop_disabled[slice] < 16'hFFFF) drop_disabled[slice]++;
          pend_valid[c] = 1'b0;
        end
        core_current[c] = 1'b0;
        release_edge[c] = edge_count;
        if (out_state[c] == ENDING) out_deadline[c] = deadline;
      end
      enabled[c] = mask[channel];
    end
  endtask

  // settle the dispatcher and read the status
  task automatic settle();
    cycles(SETTLE);
    dispatch(1'b0, edge_count, 8'h00);
  endtask

  function automatic logic [31:0] slot_busy(int slice);
    logic [31:0] bits;
    int c;
    logic [63:0] e;
    bits = '0;
    for (int channel = 0; channel < N; channel++) begin
      c = slice * N + channel;
      for (int which = 0; which < 2; which++) begin
        if ((which == 0 && pend_valid[c]) || (which == 1 && core_current[c])) begin
          e = (which == 0) ? pend_entry[c] : core_entry[c];
          if (e[SHORT_BIT]) begin
            bits[4 * e[BANK_MSB:BANK_LSB] + e[SLOT_MSB:SLOT_LSB]] = 1'b1;
          end else begin
            bits[4 * e[BANK_MSB:BANK_LSB] +: 3] = 3'b111;
          end
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [31:0] active_bits(int slice);
    logic [31:0] bits;
    bits = '0;
    for (int channel = 0; channel < N; channel++) begin
      bits[channel] = core_current[slice * N + channel];
      bits[16 + channel] = pend_valid[slice * N + channel];
    end
    return bits;
  endfunction

  function automatic bit server_idle();
    for (int c = 0; c < TOTAL; c++) begin
      if (pend_valid[c] || core_current[c] || core_either[c]) return 1'b0;
    end
    return queue_entry.size() == 0 && !model_run;
  endfunction

  function automatic logic [31:0] status_expected();
    logic [31:0] value;
    value = '0;
    value[0] = model_run;
    value[1] = queue_entry.size() == 0;
    value[2] = queue_entry.size() >= 256;
    value[5] = bist_done;
    value[6] = bist_refused;
    value[7] = bist_passed;
    value[8] = server_idle();
    value[24:16] = 9'(queue_entry.size());
    return value;
  endfunction

  // check every status register of a slice
  task automatic check_slice_body(int slice);
    logic [31:0] value;
    logic [31:0] late;
    logic [7:0] mask;
    for (int channel = 0; channel < N; channel++) mask[channel] = enabled[slice * N + channel];
    expect_register(slice + 1, REG_CHANNEL_ENABLE, {24'b0, mask}, 32'hFFFF_FFFF, "CHANNEL_ENABLE");
    if (!counters_unknown[slice]) begin
      expect_register(slice + 1, REG_DROP_DISABLED, drop_disabled[slice], 32'hFFFF_FFFF, "DROP_DISABLED");
      if (drop_either[slice] == 0) begin
        expect_register(slice + 1, REG_DROP_NOT_FULL, drop_not_full[slice], 32'hFFFF_FFFF, "DROP_NOT_FULL");
        expect_register(slice + 1, REG_DROP_LATE, drop_late[slice], 32'hFFFF_FFFF, "DROP_LATE");
      end else begin
        ring_read(slice + 1, REG_DROP_NOT_FULL, value);
        ring_read(slice + 1, REG_DROP_LATE, late);
        if (value + late != drop_not_full[slice] + drop_late[slice] + drop_either[slice]) begin
          fail($sformatf("slice %0d DROP_NOT_FULL %0d + DROP_LATE %0d, expected a sum of %0d", slice, value, late,
                         drop_not_full[slice] + drop_late[slice] + drop_either[slice]));
        end else begin
          $display("bench: slice %0d DROP_NOT_FULL %0d DROP_LATE %0d", slice, value, late);
        end
      end
    end
    expect_register(slice + 1, REG_SLOT_BUSY, slot_busy(slice), 32'hFFFF_FFFF, "SLOT_BUSY");
    expect_register(slice + 1, REG_ACTIVE, active_bits(slice), 32'hFFFF_FFFF, "ACTIVE");
  endtask

  task automatic check_top_body();
    expect_register(RING_NODE_TOP, REG_CONTROL, {31'b0, model_run}, 32'hFFFF_FFFF, "CONTROL");
    expect_register(RING_NODE_TOP, REG_STATUS, status_expected(), model_run ? 32'h01FF_00FF : 32'h01FF_01FF, "STATUS");
    expect_register(RING_NODE_TOP, REG_BIST_RESULT, {15'b0, bist_result}, 32'hFFFF_FFFF, "BIST_RESULT");
    expect_register(RING_NODE_TOP, REG_LAST_TAG, {23'b0, last_tag_valid, last_tag}, 32'hFFFF_FFFF, "LAST_TAG");
    expect_register(RING_NODE_TOP, REG_BANK_LOADED, {16'b0, bank_loaded}, 32'hFFFF_FFFF, "BANK_LOADED");
    expect_register(RING_NODE_TOP, REG_INVALID_COUNT, invalid_count, 32'hFFFF_FFFF, "INVALID_COUNT");
  endtask

  // serve register checks
  int check_tickets = 0;
  int check_served = 0;
  int check_which = 0;

  initial begin
    forever begin
      wait (check_tickets > check_served);
      dispatch(1'b0, edge_count, 8'h00);
      if (check_which < 0) begin
        quiet();
        check_top_body();
        for (int s = 0; s < SLICES; s++) check_slice_body(s);
      end else begin
        check_slice_body(check_which);
      end
      check_served++;
    end
  end

  task automatic check_all();
    check_which = -1;
    check_tickets++;
    wait (check_served == check_tickets);
  endtask

  task automatic check_slice(int slice);
    check_which = slice;
    check_tickets++;
    wait (check_served == check_tickets);
  endtask

  // bring both domains out of reset
  task automatic start(bit run);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(4);
    checks_on = 1'b1;
    ring_cycles(3);
    ring_checks_on = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles(12);
    macro_checks = 1'b1;
    ring_cycles(4);
    if (run) set_run(1'b1);
  endtask

  // run blocks of hypotheses on every channel
  // Each slice reads one bank: slices 0 and 2 a long code, slices 1 and 3 short codes in their four slots.
  int workload_bank [SLICES] = '{0, 2, 1, 3};

  task automatic load_workload_codes(int code_seed);
    for (int s = 0; s < SLICES; s++) begin
      if (s % 2 == 0) begin
        load_code(s, workload_bank[s], 0, 1'b0, code_seed + 16 * s);
      end else begin
        for (int slot = 0; slot < 4; slot++) load_code(s, workload_bank[s], slot, 1'b1, code_seed + 16 * s + slot);
      end
    end
  endtask

  task automatic push_workload_block(int tag);
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) begin
        push_drawn(s, channel, tag, workload_bank[s], (s % 2 == 0) ? 0 : (channel + tag) % 4, s % 2 == 1);
      end
    end
  endtask

  // end every hypothesis and check the idle state
  task automatic drain(int tag);
    settle();
    strobe(tag);
    cycles(2 * FIRST_SAMPLE + 4);
  endtask

  // runs
  task automatic test_workload();
    int first_tag;
    int blocks;
    first_tag = 252;
    blocks = 6;
    start(1'b1);
    load_workload_codes(100);
    push_workload_block(first_tag);
    wait_loads();
    settle();
    for (int k = 0; k < blocks; k++) begin
      strobe(first_tag + k);
      if (k == 0) begin
        cycles(FIRST_SAMPLE);
        window_on = 1'b1;
      end
      if (k < blocks - 1) push_workload_block(first_tag + k + 1);
      cycles(k == 0 ? BLOCK - 1 - FIRST_SAMPLE : BLOCK - 1);
    end
    strobe(first_tag + blocks);
    cycles(FIRST_SAMPLE);
    window_on = 1'b0;
    cycles(2 * FIRST_SAMPLE);
    check_all();
    $display("FIGURE samples_per_cycle %0.2f", window_cycles > 0 ? real'(window_samples) / real'(window_cycles) : 0.0);
    $display("FIGURE starved_cycles %0d", starved_cycles);
    $display("FIGURE epoch_latency_cycles %0d", worst_latency);
    if (window_cycles == 0 || window_samples < longint'(window_cycles) * 4 * TOTAL) begin
      fail($sformatf("workload delivered %0d samples in %0d cycles, below %0d per cycle", window_samples, window_cycles,
                     4 * TOTAL));
    end
    if (starved_cycles != 0) fail($sformatf("%0d starved cycles", starved_cycles));
    if (worst_latency != FIRST_SAMPLE + 1) fail($sformatf("epoch latency %0d edges", worst_latency));
  endtask

  // stop both clocks low
  task automatic stop_clocks();
    @(negedge clk);
    core_clock_on = 1'b0;
    @(negedge ring_clk);
    ring_clock_on = 1'b0;
    #(CLOCK_STOP_NS);
    $display("bench: clocks stopped after core edge %0d and ring edge %0d", edge_count, ring_edge);
  endtask

  // give one capture pulse of clk at the functional period
  task automatic capture_pulse();
    core_clock_on = 1'b1;
    @(posedge clk);
    core_clock_on = 1'b0;
    @(negedge clk);
    #(CLOCK_STOP_NS);
    $display("bench: capture pulse at core edge %0d", edge_count);
  endtask

  // start both clocks again
  task automatic start_clocks();
    $display("bench: clocks start again after core edge %0d", edge_count);
    ring_clock_on = 1'b1;
    core_clock_on = 1'b1;
    @(posedge clk);
  endtask

  // check the ports that an asserted core reset clears
  task automatic expect_reset_ports(string when);
    if (replica_valid != '0) fail($sformatf("%s: replica_valid %h, expected 0", when, replica_valid));
    if (replica_data != '0) fail($sformatf("%s: replica_data not 0", when));
    if (load_ready) fail($sformatf("%s: load_ready high", when));
    if (replica_valid == '0 && replica_data == '0 && !load_ready) begin
      $display("bench: replica port and load_ready clear %s", when);
    end
  endtask

  // assert and release the core reset in test mode with the clocks stopped
  // test_mode is a static strap, so it changes only while both clocks are held low. One capture pulse after the
  // release clocks the output registers from the cleared state, which shows a register that kept its value
  // through a reset that no edge saw.
  task automatic reset_in_test_mode();
    stop_clocks();
    test_mode = 1'b1;
    #(CLOCK_STOP_NS);
    rst_n = 1'b0;
    #(TEST_RESET_NS);
    expect_reset_ports("in test mode before any clock edge");
    rst_n = 1'b1;
    #(TEST_RESET_NS);
    capture_pulse();
    expect_reset_ports("after the capture pulse that follows the release");
    test_mode = 1'b0;
    #(CLOCK_STOP_NS);
    $display("bench: core reset held and released in test mode, back in functional mode");
    start_clocks();
  endtask

  // core reset in mid-traffic, then a transfer at the first ready cycle
  task automatic test_reset_core();
    int reset_edge;
    start(1'b1);
    load_workload_codes(200);
    push_workload_block(10);
    wait_loads();
    set_enable(1, 8'b1111_0111);
    settle();
    strobe(10);
    push_workload_block(11);
    wait_loads();
    cycles(40);
    for (int w = 0; w < SHORT_CODE_WORDS; w++) code_write(3, 0, w, code_word(7, w));
    cycles(30);

    // assert the core reset alone with code writes still offered
    // Writes accepted shortly before the reset may be lost, so the bench forgets them and loads them again.
    @(negedge clk);
    rst_n = 1'b0;
    reset_edge = edge_count;
    $display("bench: core reset at edge %0d with %0d transfers offered", edge_count, send_addr.size());
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          if (bank_known[s][b][w] && bank_write_edge[s][b][w] > reset_edge - 40) bank_known[s][b][w] = 1'b0;
        end
      end
    end
    ring_cycles(RING_LANDING + 4);
    expect_register(2, REG_DROP_DISABLED, 0, 32'hFFFF_FFFF, "DROP_DISABLED in core reset");
    strobe(99);
    cycles(20);
    @(negedge clk);
    rst_n = 1'b1;

    // take the first transfer at the first ready cycle, then check the kept ring registers
    while (!load_ready) @(negedge clk);
    $display("bench: load_ready rose %0d edges after the reset was seen released", edge_count - rst_high_edge);
    begin
      int before_first;
      before_first = transfers_accepted;
      cycles(1);
      if (transfers_accepted != before_first + 1) fail("no transfer in the first cycle with load_ready high");
    end
    wait_loads();
    for (int w = 0; w < SHORT_CODE_WORDS; w++) code_write(3, 0, w, code_word(7, w));
    load_workload_codes(200);
    wait_loads();
    check_all();
    push_workload_block(20);
    for (int channel = 0; channel < N; channel++) push(3, channel, 20, 0, 0, 1'b1, int'(draw() % 4092), 0, 15'h7FFF);
    wait_loads();
    settle();
    strobe(20);
    cycles(BLOCK);
    drain(21);
    check_all();

    // clear running channels with the core reset in test mode, then run a block on the kept codes
    push_workload_block(22);
    wait_loads();
    settle();
    strobe(22);
    cycles(40);
    reset_in_test_mode();
    check_all();
    push_workload_block(23);
    wait_loads();
    settle();
    strobe(23);
    cycles(BLOCK);
    drain(24);
    check_all();
  endtask

  // ring reset in mid-traffic, then a frame in the first ring cycle after it ends
  task automatic test_reset_ring();
    logic [31:0] value;
    int bytes_before;
    start(1'b1);
    load_workload_codes(300);
    set_enable(2, 8'b1101_1111);
    push_workload_block(30);
    wait_loads();
    settle();
    strobe(30);
    push_workload_block(31);
    push_workload_block(33);
    wait_loads();
    settle();

    // cut a frame with the ring reset
    fork
      begin
        logic [31:0] unused;
        ring_transfer({1'b1, 3'd1, 4'(REG_CHANNEL_ENABLE)}, 32'h0000_0000, 3, unused);
      end
      begin
        ring_cycles(2);
        @(posedge ring_clk);
        #3;
        ring_rst_n = 1'b0;
      end
    join
    bytes_before = ring_valid_bytes;
    $display("bench: ring reset at edge %0d", edge_count);
    model_run = 1'b0;
    for (int c = 0; c < TOTAL; c++) enabled[c] = 1'b1;
    ring_cycles(6);
    // The header is driven so that the ring edge two after the first to see the release samples it.
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    $display("bench: ring reset released before ring edge %0d", ring_release_edge);
    ring_cycles(1);

    // read CONTROL in the first ring cycle that the released reset lets through
    if (ring_valid_bytes != bytes_before) fail("ring bytes left the ring after the cut frame");
    rx_count = 0;
    rx_header.delete();
    rx_data.delete();
    rx_edge.delete();
    expect_register(RING_NODE_TOP, REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after ring reset");
    expect_register(1, REG_CHANNEL_ENABLE, 32'hFF, 32'hFFFF_FFFF, "CHANNEL_ENABLE of slice 0 after a cut write");
    expect_register(3, REG_CHANNEL_ENABLE, 32'hFF, 32'hFFFF_FFFF, "CHANNEL_ENABLE of slice 2 after ring reset");

    // let the pending block swap while the dispatcher stands
    strobe(31);
    cycles(SETTLE);
    strobe(32);
    cycles(2 * FIRST_SAMPLE);
    check_all();
    set_run(1'b1);
    settle();
    strobe(33);
    cycles(BLOCK);
    drain(34);
    check_all();
  endtask

  // start phases on the short last word of each code
  task automatic test_wrap();
    int long_chip;
    int short_chip;
    long_chip = 318 * 32 + 31;
    short_chip = 126 * 32 + 31;
    start(1'b1);
    load_code(0, 0, 0, 1'b0, 400);
    load_code(1, 1, 2, 1'b1, 401);
    load_code(2, 3, 0, 1'b0, 402);
    load_code(3, 2, 3, 1'b1, 403);
    for (int channel = 0; channel < N; channel++) begin
      push(0, channel, 40, 0, 0, 1'b0, long_chip, channel * 16'h1FFF, 15'h7FFF - channel * 97);
      push(1, channel, 40, 1, 2, 1'b1, short_chip, channel * 16'h1FFF, 15'h7FFF - channel * 97);
      push(2, channel, 40, 3, 0, 1'b0, long_chip, 16'hFFFF - channel, 15'h7FFF);
      push(3, channel, 40, 2, 3, 1'b1, short_chip, 16'hFFFF - channel, 15'h7FFF);
    end
    wait_loads();
    settle();
    strobe(40);

    // wrap again from the last valid chips
    for (int channel = 0; channel < N; channel++) begin
      push(0, channel, 41, 0, 0, 1'b0, 319 * 32 + (channel % 22), 16'hE000, 15'h7FFF);
      push(1, channel, 41, 1, 2, 1'b1, 127 * 32 + (channel % 28), 16'hE000, 15'h7FFF);
      push(2, channel, 41, 3, 0, 1'b0, LONG_CODE_CHIPS - 1, channel * 16'h2000, 15'h7FF0 + channel);
      push(3, channel, 41, 2, 3, 1'b1, SHORT_CODE_CHIPS - 1, channel * 16'h2000, 15'h7FF0 + channel);
    end
    cycles(BLOCK);
    strobe(41);
    cycles(BLOCK);
    drain(42);
    check_all();
  endtask

  // prefetches against refills, reads across swaps and a flush
  task automatic test_swap();
    int tag;
    start(1'b1);
    for (int s = 0; s < SLICES; s++) begin
      for (int slot = 0; slot < 4; slot++) load_code(s, 2, slot, 1'b1, 500 + 4 * s + slot);
    end
    wait_loads();

    // swap every block to another slot of the same bank
    tag = 50;
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) push(s, channel, tag, 2, channel % 4, 1'b1, int'(draw() % 4092), int'(draw()),
                                            15'h7FFF);
    end
    wait_loads();
    settle();
    for (int k = 0; k < 4; k++) begin
      strobe(tag + k);
      for (int channel = 0; channel < N; channel++) begin
        for (int s = 0; s < SLICES; s++) push(s, channel, tag + k + 1, 2, (channel + k + 1) % 4, 1'b1,
                                              int'(draw() % 4092), int'(draw()), 15'h7FF0 + channel);
      end
      cycles(BLOCK);
    end

    // drop pending hypotheses while their prefetches are in flight
    // Slice 2 gets tag 58 entries spread over the last cycles before strobe 59, which drops them as late;
    // the entries queued behind them reach the channels at once.
    strobe(54);
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (s != 2) push(s, channel, 60, 2, (channel + 2) % 4, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
      end
    end
    wait_loads();
    cycles(BLOCK - 60);
    for (int channel = 0; channel < N; channel++) begin
      push(2, channel, 58, 2, 1, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
      push(2, channel, 60, 2, 3, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
      cycles(4);
    end
    strobe(59);
    cycles(BLOCK);
    strobe(60);
    cycles(BLOCK / 2);

    // flush with prefetches in flight, then refill the channels from a stream of equal entries
    // Every entry of the stream for one channel is the same, so whichever survives the flush gives the
    // same samples; the copies left behind are dropped as late and make slice 3's counters unknown.
    // The rounds move the flush against the prefetches of the flushed entries.
    for (int round = 0; round < 4; round++) begin
      for (int channel = 0; channel < N; channel++) begin
        push(3, channel, 61 + round, 2, 1 + round % 2, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
        cycles(3);
      end
      wait_loads();
      cycles(8 * round);
      hold_pushes = 1'b1;
      held_pushes = 0;
      flush_landed = 1'b0;
      fork
        begin
          flush();
          flush_landed = 1'b1;
        end
        begin
          logic [63:0] second [N];
          for (int channel = 0; channel < N; channel++) begin
            second[channel] = make_entry(3, channel, 61 + round, 2, 2 - round % 2, 1'b1, int'(draw() % 4092),
                                         int'(draw()), 15'h7FFF);
          end
          for (int k = 0; k < 24; k++) begin
            for (int channel = 0; channel < N; channel++) push_entry(second[channel]);
          end
          wait_loads();
          wait (flush_landed);
          for (int channel = 0; channel < N; channel++) begin
            pend_valid[3 * N + channel] = 1'b1;
            pend_either[3 * N + channel] = 1'b0;
            pend_entry[3 * N + channel] = second[channel];
            pend_id[3 * N + channel] = next_id++;
          end
        end
      join
      hold_pushes = 1'b0;
      counters_unknown[3] = 1'b1;
      $display("bench: flush round %0d, %0d pushes raced the flush", round, held_pushes);
      cycles(SETTLE);
      strobe(61 + round);
      cycles(BLOCK);
    end
    drain(65);
    check_all();

    // drop and flush with prefetches in flight on every channel
    begin
      int tag;
      drop_sweep(65, tag);
      flush_sweep(tag, tag);
      drain(tag + 1);
    end
    check_all();
  endtask

  // drop each channel's pending hypothesis with its prefetches in flight
  // Channel by channel, an entry one tag past the last strobe and one three tags past it go in at once. The strobe
  // two tags past comes DROP_OFFSET cycles after the transfers, a few cycles after the first entry reaches its
  // channel, and drops it as late while its first words are in flight. The second entry reads another code, so a
  // stale word would show in its samples after it swaps at the strobe with its own tag.
  localparam int DROP_OFFSET = 8;

  task automatic drop_sweep(int first_tag, output int last);
    int tag;
    int s;
    int channel;
    tag = first_tag;
    for (int k = 0; k < TOTAL; k++) begin
      s = k % SLICES;
      channel = k / SLICES;
      push(s, channel, tag + 1, 2, (channel + 1) % 4, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
      push(s, channel, tag + 3, 2, channel % 4, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
      wait_loads();
      cycles(DROP_OFFSET);
      strobe(tag + 2);
      cycles(40);
      strobe(tag + 3);
      cycles(40);
      tag += 3;
    end
    $display("bench: dropped a hypothesis with prefetches in flight on each of %0d channels", TOTAL);
    last = tag;
  endtask

  // flush with prefetches in flight, channel by channel
  // The frame and the entries start at the same ring edge, so the entries reach their channels at a fixed distance
  // before the flush lands. Round r sends channel r % N of two slices (0 and 1, then 2 and 3) an entry that the
  // flush drops with its first words in flight, then copies of a second entry that reads another code. Whichever
  // copy survives the flush gives the same samples; the others are dropped without a count or as late.
  localparam int FLUSH_OFFSET = 18;
  localparam int FLUSH_COPIES = 8;

  task automatic flush_sweep(int first_tag, output int last);
    int tag;
    int channel;
    int first_slice;
    logic [63:0] second [2];
    tag = first_tag;
    for (int round = 0; round < 2 * N; round++) begin
      channel = round % N;
      first_slice = 2 * (round / N);
      for (int k = 0; k < 2; k++) begin
        second[k] = make_entry(first_slice + k, channel, tag + 1, 2, channel % 4, 1'b1, int'(draw() % 4092),
                               int'(draw()), 15'h7FFF);
      end
      hold_pushes = 1'b1;
      held_pushes = 0;
      flush_landed = 1'b0;
      fork
        begin
          @(negedge ring_clk);
          flush();
          flush_landed = 1'b1;
        end
        begin
          @(negedge ring_clk);
          cycles(FLUSH_OFFSET);
          for (int k = 0; k < 2; k++) begin
            push(first_slice + k, channel, tag + 1, 2, (channel + 1) % 4, 1'b1, int'(draw() % 4092), int'(draw()),
                 15'h7FFF);
          end
          for (int copy = 0; copy < FLUSH_COPIES; copy++) begin
            for (int k = 0; k < 2; k++) push_entry(second[k]);
          end
          wait_loads();
          wait (flush_landed);
          for (int k = 0; k < 2; k++) begin
            pend_valid[(first_slice + k) * N + channel] = 1'b1;
            pend_either[(first_slice + k) * N + channel] = 1'b0;
            pend_entry[(first_slice + k) * N + channel] = second[k];
            pend_id[(first_slice + k) * N + channel] = next_id++;
          end
        end
      join
      hold_pushes = 1'b0;
      counters_unknown[first_slice] = 1'b1;
      counters_unknown[first_slice + 1] = 1'b1;
      $display("bench: flush round %0d on channel %0d of slices %0d and %0d, %0d pushes raced the flush", round,
               channel, first_slice, first_slice + 1, held_pushes);
      cycles(SETTLE);
      strobe(tag + 1);
      cycles(SETTLE);
      tag += 1;
    end
    last = tag;
  endtask

  // code loads followed at once by hypotheses that read them, and every slot in rotation
  task automatic test_order();
    start(1'b1);
    load_code(0, 0, 0, 1'b1, 600);
    load_code(0, 0, 1, 1'b1, 601);
    load_code(0, 1, 0, 1'b0, 602);
    load_code(1, 3, 0, 1'b1, 603);
    for (int channel = 0; channel < N - 1; channel++) begin
      push(0, channel, 70, 0, 0, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
      push(1, channel, 70, 3, 0, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
    end
    wait_loads();
    settle();
    strobe(70);
    cycles(40);

    // rewrite slot 1 under contention and push a reader of it behind the writes
    // The words that the reader fetches first are written last.
    for (int w = 2; w < SHORT_CODE_WORDS; w++) code_write(0, 0, SHORT_CODE_WORDS + w, code_word(611, w));
    for (int w = 0; w < 2; w++) code_write(0, 0, SHORT_CODE_WORDS + w, code_word(611, w));
    push(0, N - 1, 71, 0, 1, 1'b1, 5, 16'h4000, 15'h7FFF);
    push(0, N - 2, 71, 1, 0, 1'b0, 10000, 0, 15'h7FFF);
    for (int channel = 0; channel < N - 2; channel++) begin
      push(0, channel, 71, 0, 0, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
    end
    wait_loads();
    settle();
    check_all();
    strobe(71);
    cycles(40);
    check_all();
    cycles(BLOCK);

    // free every slot, then rewrite slot 0 and read it
    drain(72);
    check_all();
    load_code(0, 0, 0, 1'b1, 612);
    for (int channel = 0; channel < N; channel++) begin
      push(0, channel, 73, 0, 0, 1'b1, int'(draw() % 4092), int'(draw()), 15'h7FFF);
    end
    wait_loads();
    settle();
    strobe(73);
    cycles(BLOCK);
    drain(74);
    check_all();

    // interleaved loads, rotation and writes under traffic
    rotate_slots(80);
  endtask

  // load every slot of every bank
  // Words go to the four banks of a slice in turn, so that a bank takes its write while the bank before it
  // may still hold one.
  task automatic load_slots(int code_seed, logic [3:0] slots);
    for (int slot = 0; slot < 4; slot++) begin
      if (slots[slot]) begin
        for (int w = 0; w < SHORT_CODE_WORDS; w++) begin
          for (int s = 0; s < SLICES; s++) begin
            for (int b = 0; b < BANKS; b++) begin
              code_write(s, b, SHORT_CODE_WORDS * slot + w, code_word(code_seed + 16 * s + 4 * b + slot, w));
            end
          end
        end
      end
    end
  endtask

  // slot index of a channel in a rotation block
  // Index 2c + 5k + 4s modulo 16 names bank index / 4 and slot index % 4. In one block the channels of a slice
  // take every index of one parity, so the current and the pending hypotheses set each SLOT_BUSY bit once,
  // and over eight blocks every channel reads every bank.
  function automatic int rotation_index(int slice, int channel, int block);
    return (2 * channel + 5 * block + 4 * slice) % 16;
  endfunction

  task automatic push_rotation(int block, int tag);
    int index;
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) begin
        index = rotation_index(s, channel, block);
        push_drawn(s, channel, tag, index / 4, index % 4, 1'b1);
      end
    end
  endtask

  task automatic check_slot_busy();
    quiet();
    for (int s = 0; s < SLICES; s++) begin
      expect_register(s + 1, REG_SLOT_BUSY, slot_busy(s), 32'hFFFF_FFFF, "SLOT_BUSY");
      expect_register(s + 1, REG_ACTIVE, active_bits(s), 32'hFFFF_FFFF, "ACTIVE");
    end
  endtask

  // rotate every channel over every bank and slot
  // The slots of the last block are written again while the block before it runs from the others.
  task automatic rotate_slots(int first_tag);
    load_slots(1300, 4'b1111);
    push_rotation(0, first_tag);
    wait_loads();
    settle();
    check_slot_busy();
    for (int k = 0; k < 8; k++) begin
      strobe(first_tag + k);
      if (k == 7) begin
        load_slots(1400, 4'b0101);
        wait_loads();
        $display("bench: slots 0 and 2 of every bank written again under traffic");
      end
      push_rotation(k + 1, first_tag + k + 1);
      wait_loads();
      settle();
      check_slot_busy();
      $display("bench: rotation block %0d checked", k);
    end
    strobe(first_tag + 8);
    cycles(BLOCK);
    drain(first_tag + 9);
    check_all();
  endtask

  // late tags, a tag that never comes and a flush
  task automatic test_late();
    start(1'b1);
    load_code(0, 1, 0, 1'b0, 700);
    load_code(1, 0, 0, 1'b1, 701);
    load_code(3, 2, 0, 1'b0, 702);
    wait_loads();
    strobe(9);

    // one late hypothesis costs only its own block
    for (int channel = 1; channel < N; channel++) push_drawn(0, channel, 10, 1, 0, 1'b0);
    wait_loads();
    settle();
    strobe(10);
    while (!replica_valid[1]) @(negedge clk);
    push_drawn(0, 0, 10, 1, 0, 1'b0);
    for (int channel = 0; channel < N; channel++) push_drawn(0, channel, 11, 1, 0, 1'b0);

    // a tag that never comes blocks its channel until a later strobe passes it
    push_drawn(1, 2, 13, 0, 0, 1'b1);
    push_drawn(1, 2, 15, 0, 0, 1'b1);
    push_drawn(1, 3, 15, 0, 0, 1'b1);
    wait_loads();
    settle();
    strobe(11);
    cycles(BLOCK);
    check_all();
    strobe(12);
    settle();
    check_slice(1);
    strobe(14);
    settle();
    check_slice(1);
    strobe(15);
    cycles(BLOCK);

    // a far tag holds a channel until the flush
    push_drawn(1, 4, 100, 0, 0, 1'b1);
    push_drawn(1, 4, 16, 0, 0, 1'b1);
    push_drawn(1, 5, 16, 0, 0, 1'b1);
    wait_loads();
    settle();
    check_slice(1);
    flush();
    check_slice(1);
    push_drawn(1, 4, 16, 0, 0, 1'b1);
    push_drawn(1, 5, 16, 0, 0, 1'b1);

    // entries that reach their channels around their own strobe
    for (int channel = 0; channel < N; channel++) push_drawn(0, channel, 18, 1, 0, 1'b0);
    wait_loads();
    settle();
    allow_either = 1'b1;
    for (int channel = 0; channel < N; channel++) begin
      push_drawn(3, channel, 16, 2, 0, 1'b0);
      cycles(5);
    end
    strobe(16);
    allow_either = 1'b0;
    cycles(BLOCK);

    // strobes in consecutive cycles
    strobe(17);
    strobe(18);
    cycles(BLOCK);
    drain(19);
    check_all();

    // judge pending tags at every distance from the strobe
    tag_distances(19);
  endtask

  // check the tag distances of pending hypotheses
  // In round r, channel c of slice s takes the distance at index (c + s + r) % 8, so that over eight rounds every
  // channel of every slice holds each distance. A hypothesis ahead of the strobe by d is kept at a strobe that
  // repeats the last tag, with no valid samples in that block, and swaps at the strobe with its own tag. One behind
  // by k is dropped as late: a strobe 129 tags past the last drops the distances 2 to 128, and a second strobe two
  // tags on drops the distance 1.
  int ahead_distance [8] = '{1, 2, 4, 8, 16, 32, 64, 127};
  int behind_distance [8] = '{1, 2, 4, 8, 16, 32, 64, 128};
  int distance_bank [SLICES] = '{1, 0, 3, 2};
  int distance_slot [SLICES] = '{0, 0, 1, 0};
  bit distance_short [SLICES] = '{1'b0, 1'b1, 1'b1, 1'b0};

  // push one entry per channel at a distance from a reference tag
  // Phase 0 places every channel ahead; phase 1 places the behind distances from 2 up, phase 2 the distance 1.
  task automatic push_distances(int round, int phase, int reference);
    int index;
    int tag;
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) begin
        index = (channel + s + round) % 8;
        tag = -1;
        if (phase == 0) tag = reference + ahead_distance[index];
        else if (phase == 1 && behind_distance[index] != 1) tag = reference - behind_distance[index];
        else if (phase == 2 && behind_distance[index] == 1) tag = reference - 1;
        if (tag >= 0) push_drawn(s, channel, tag % 256, distance_bank[s], distance_slot[s], distance_short[s]);
      end
    end
    wait_loads();
    settle();
  endtask

  task automatic tag_distances(int first_tag);
    int base;
    load_code(2, 3, 1, 1'b1, 703);
    wait_loads();
    base = first_tag;
    for (int round = 0; round < 8; round++) begin
      // keep every channel at a strobe with the last tag, then swap each at its own
      push_distances(round, 0, base);
      strobe(base % 256);
      cycles(40);
      for (int k = 0; k < 8; k++) begin
        strobe((base + ahead_distance[k]) % 256);
        cycles(40);
      end
      base += 127;

      // drop the channels behind by 2 to 128, then those behind by 1
      push_distances(round, 1, base + 129);
      strobe((base + 129) % 256);
      cycles(40);
      base += 129;
      push_distances(round, 2, base + 2);
      strobe((base + 2) % 256);
      cycles(40);
      base += 2;
      $display("bench: tag distance round %0d done, last tag %0d", round, base % 256);
    end
    drain((base + 1) % 256);
    check_all();
  endtask

  // poll STATUS until the run is done
  // A STATUS value may be 12 ring cycles old, so a rise of load_ready is judged against an older edge.
  task automatic wait_bist(output int polls);
    logic [31:0] value;
    int asked;
    polls = 0;
    value = '0;
    while (!value[5] && polls < 60) begin
      cycles(1000);
      asked = edge_count;
      ring_read(RING_NODE_TOP, REG_STATUS, value);
      polls++;
      if (!value[5] && !value[4]) fail($sformatf("STATUS %h: BIST neither busy nor done", value));
      if (!value[5] && ready_rise_edge >= 0 && ready_rise_edge < asked - 80) begin
        fail($sformatf("load_ready rose at edge %0d while BIST was busy", ready_rise_edge));
      end
    end
    if (!value[5]) fail("BIST never finished");
  endtask

  // start a BIST run and check load_ready over it
  task automatic run_bist(bit expect_pass, logic [16:0] expected_flags);
    int polls;
    int requested;
    int low_cycles;
    ready_rise_edge = -1;
    requested = edge_count;
    ring_write(RING_NODE_TOP, REG_CONTROL, 32'h4 | {31'b0, model_run});
    bist_watch = 1'b1;
    for (int w = 0; w < 8; w++) code_write(0, 3, w, code_word(9, w));
    strobe(77);
    wait_bist(polls);
    wait_loads();
    bist_watch = 1'b0;
    low_cycles = ready_rise_edge - requested;
    $display("bench: BIST done at STATUS poll %0d, load_ready rose %0d cycles after the start frame began", polls,
             low_cycles);
    if (ready_rise_edge < 0) begin
      fail("load_ready never rose after BIST");
    end else if (low_cycles < BIST_MIN_CYCLES) begin
      fail($sformatf("load_ready rose %0d cycles after the BIST start, before March C- could end", low_cycles));
    end
    bist_done = 1'b1;
    bist_refused = 1'b0;
    bist_passed = expect_pass;
    bist_result = expected_flags;
  endtask

  task automatic test_bist_pass();
    start(1'b0);
    load_code(1, 2, 0, 1'b0, 800);
    wait_loads();
    check_all();
    run_bist(1'b1, '0);
    check_all();

    // load again and run after BIST
    load_code(1, 2, 0, 1'b0, 801);
    for (int channel = 0; channel < N; channel++) push_drawn(1, channel, 80, 2, 0, 1'b0);
    wait_loads();
    set_run(1'b1);
    settle();
    strobe(80);
    cycles(BLOCK);
    drain(81);
    check_all();
  endtask

  // make the macros behind the given fail flags faulty
  // Each macro takes the signature in a functional write: a bank in a code word, the queue in the low half
  // of an entry, which the flush then drops so that the server is idle again.
  task automatic inject_faults(logic [16:0] flags);
    int claims_before;
    claims_before = fault_claims;

    // write the signature while armed
    fault_armed = 1'b1;
    fault_bit = 5;
    fault_value = 1'b1;
    for (int k = 0; k < 16; k++) begin
      if (flags[k]) code_write(k / 4, k % 4, 37 + k, fault_signature);
    end
    if (flags[16]) push_entry({32'h0000_0000, fault_signature});
    wait_loads();
    cycles(20);
    fault_armed = 1'b0;

    // count the claims and empty the queue
    if (fault_claims - claims_before != $countones(flags)) begin
      fail($sformatf("bench: %0d macros took the injected fault, expected %0d", fault_claims - claims_before,
                     $countones(flags)));
    end
    if (flags[16]) flush();
  endtask

  // ask for BIST and check that the start is refused
  // The load port stays idle, so that only the request can lower load_ready.
  task automatic refuse_bist(string reason);
    int dips;
    bit watching;
    dips = 0;
    watching = 1'b1;
    fork
      begin
        ring_write(RING_NODE_TOP, REG_CONTROL, 32'h4 | {31'b0, model_run});
        cycles(40);
        watching = 1'b0;
      end
      while (watching) begin
        @(negedge clk);
        if (!load_ready) dips++;
      end
    join
    bist_refused = 1'b1;
    $display("bench: load_ready low for %0d cycles around the start refused with %s", dips, reason);
    if (dips == 0) fail($sformatf("load_ready never fell for the BIST start refused with %s", reason));
    if (!load_ready) fail($sformatf("load_ready still low after the BIST start refused with %s", reason));
  endtask

  task automatic test_bist_fail();
    start(1'b0);
    inject_faults(FAULT_SET_A);
    check_all();
    run_bist(1'b0, FAULT_SET_A);
    check_all();
  endtask

  // a start in mid-traffic is refused, and loads wait through a run
  task automatic test_bist_traffic();
    start(1'b1);
    load_code(0, 0, 0, 1'b0, 900);
    load_code(1, 1, 1, 1'b1, 901);
    for (int channel = 0; channel < N; channel++) begin
      push_drawn(0, channel, 90, 0, 0, 1'b0);
      push_drawn(1, channel, 90, 1, 1, 1'b1);
    end
    wait_loads();
    settle();
    strobe(90);
    cycles(40);

    // refuse a start while the dispatcher runs
    refuse_bist("the dispatcher running");

    // load while the refused start is answered
    for (int w = 0; w < 200; w++) code_write(2, 2, w, code_word(902, w));
    wait_loads();
    check_all();
    cycles(BLOCK);

    // stop and drain
    set_run(1'b0);
    strobe(91);
    cycles(2 * FIRST_SAMPLE + 4);
    check_all();

    // refuse a start while one slice alone runs a hypothesis
    // The dispatcher stands and the queue is empty, so only the running channel keeps the server busy.
    for (int s = 0; s < SLICES; s++) load_code(s, s, 1, 1'b1, 910 + s);
    for (int s = 0; s < SLICES; s++) begin
      set_run(1'b1);
      push_drawn(s, 2 * s + 1, 100 + 2 * s, s, 1, 1'b1);
      wait_loads();
      settle();
      set_run(1'b0);
      strobe(100 + 2 * s);
      quiet();
      expect_register(RING_NODE_TOP, REG_STATUS, status_expected(), 32'h01FF_01FF, "STATUS with one slice busy");
      expect_register(s + 1, REG_ACTIVE, active_bits(s), 32'hFFFF_FFFF, "ACTIVE");
      refuse_bist($sformatf("slice %0d busy", s));
      strobe(101 + 2 * s);
      cycles(2 * FIRST_SAMPLE + 4);
    end
    check_all();

    // start again with faulty macros and loads held
    inject_faults(FAULT_SET_B);
    run_bist(1'b0, FAULT_SET_B);
    check_all();
  endtask

  // REVISION of a node
  function automatic int revision_index(int node);
    return (node == RING_NODE_TOP) ? REVISION_TOP : REVISION_SLICE;
  endfunction

  // read REVISION and hold it to the release's form and value
  task automatic check_revision(int node, string when);
    logic [31:0] value;
    string place;
    place = $sformatf("REVISION%s (node %0d register %0d)", when, node, revision_index(node));
    ring_read(node, revision_index(node), value);
    if (value == READ_FILL) begin
      fail($sformatf("%s is missing: the read returned its own data, and release %s has the register", place,
                     release_name));
      return;
    end
    if (value[31:16] != '0) fail($sformatf("%s read %h: bits 31:16 are not zero", place, value));
    if (revision_new_base && value[7:0] != '0) begin
      fail($sformatf("%s read %h: bits 7:0 are not zero on release %s, which makes new base layers", place, value,
                     release_name));
    end
    if (value != revision_value) begin
      fail($sformatf("%s read %h, expected %h for release %s", place, value, revision_value, release_name));
    end else begin
      $display("bench: %s = %h", place, value);
    end
  endtask

  // every register, CHANNEL_ENABLE, counters, back-pressure and a full queue
  task automatic test_ring_load();
    logic [31:0] value;
    start(1'b0);
    expect_register(RING_NODE_TOP, REG_ID, {24'h435253, 8'(N)}, 32'hFFFF_FFFF, "ID");
    check_all();

    // pass frames for no register and for no node
    begin
      logic [31:0] echo;
      ring_transfer({1'b0, 3'd0, 4'd9}, 32'h1234_5678, 5, echo);
      if (echo != 32'h1234_5678) fail($sformatf("read of no register returned %h", echo));
      ring_transfer({1'b1, 3'd6, 4'd0}, 32'h8765_4321, 5, echo);
      if (echo != 32'h8765_4321) fail($sformatf("frame for no node returned %h", echo));
    end

    // write every index of every node that holds no writable register
    // Such writes change nothing: a run bit or cleared enables would show in CONTROL and CHANNEL_ENABLE.
    begin
      logic [31:0] echo;
      logic [31:0] data;
      for (int node = RING_NODE_TOP; node <= SLICES; node++) begin
        data = (node == RING_NODE_TOP) ? 32'h0000_0001 : 32'h0000_0000;
        for (int register = 1; register < 16; register++) begin
          ring_transfer({1'b1, 3'(node), 4'(register)}, data, 5, echo);
          if (echo != data) fail($sformatf("write of node %0d register %0d returned %h", node, register, echo));
        end
      end
      $display("bench: wrote every index without a writable register");

      // read every index of every node that holds no register
      for (int node = RING_NODE_TOP; node <= SLICES; node++) begin
        for (int register = revision_index(node) + int'(revision_present); register < 16; register++) begin
          ring_read(node, register, echo);
          if (echo != READ_FILL) fail($sformatf("read of no register %0d in node %0d returned %h", register, node,
                                                echo));
        end
      end
      $display("bench: read every index without a register");
    end

    // read REVISION at every node, write it and read it again
    if (revision_present) begin
      for (int node = RING_NODE_TOP; node <= SLICES; node++) begin
        check_revision(node, "");
        ring_write(node, revision_index(node), ~revision_value);
        check_revision(node, " after a write");
      end
    end
    check_all();

    // send two reads with no gap
    begin
      logic [31:0] first;
      logic [31:0] second;
      int sent;
      @(negedge ring_clk);
      sent = ring_edge + 1;
      for (int i = 0; i < 10; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data = (i == 0) ? {1'b0, 3'd0, 4'(REG_ID)} : (i == 5) ? {1'b0, 3'd4, 4'(REG_CHANNEL_ENABLE)} : 8'h3C;
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_receive({1'b0, 3'd0, 4'(REG_ID)}, sent, first);
      ring_receive({1'b0, 3'd4, 4'(REG_CHANNEL_ENABLE)}, sent + 5, second);
      if (first != {24'h435253, 8'(N)} || second != 32'hFF) fail($sformatf("back-to-back reads %h %h", first, second));
    end

    // cut a write short
    ring_transfer({1'b1, 3'd1, 4'(REG_CHANNEL_ENABLE)}, 32'h0, 4, value);
    ring_cycles(RING_LANDING + 6);
    rx_header.delete();
    rx_data.delete();
    rx_edge.delete();
    expect_register(1, REG_CHANNEL_ENABLE, 32'hFF, 32'hFFFF_FFFF, "CHANNEL_ENABLE after a cut write");

    // disable channels of a running slice
    load_code(0, 1, 0, 1'b0, 1000);
    for (int channel = 0; channel < N; channel++) push_drawn(0, channel, 20, 1, 0, 1'b0);
    wait_loads();
    set_run(1'b1);
    settle();
    strobe(20);
    for (int channel = 0; channel < N; channel++) push_drawn(0, channel, 21, 1, 0, 1'b0);
    wait_loads();
    settle();
    check_slice(0);
    set_enable(0, 8'b1100_0011);
    cycles(2 * FIRST_SAMPLE);
    check_slice(0);
    for (int channel = 0; channel < N; channel++) push_drawn(0, channel, 21, 1, 0, 1'b0);
    wait_loads();
    settle();
    strobe(21);
    cycles(BLOCK);
    set_enable(0, 8'hFF);
    for (int channel = 0; channel < N; channel++) push_drawn(0, channel, 22, 1, 0, 1'b0);
    wait_loads();
    settle();
    strobe(22);
    cycles(BLOCK);
    drain(23);
    check_all();

    // fill the queue with the dispatcher stopped
    set_run(1'b0);
    begin
      int pushes_before;
      pushes_before = pushes_accepted;
      for (int k = 0; k < 264; k++) begin
        if (k % 64 == 5) push_drawn(0, k / 64, 24, 1, 0, 1'b0);
        else push(int'(draw() % 4), N + int'(draw() % (16 - N)), 24, 0, 0, 1'b0, 0, 0, 0);
      end
      cycles(900);
      $display("bench: %0d pushes accepted, %0d transfers held, with the dispatcher stopped", pushes_accepted - pushes_before,
               send_addr.size());
      if (pushes_accepted - pushes_before > 260) fail($sformatf("%0d pushes accepted into a full queue", pushes_accepted - pushes_before));
      if (pushes_accepted - pushes_before < 256) fail($sformatf("only %0d pushes accepted before the queue filled",
                                                         pushes_accepted - pushes_before));
    end
    quiet();
    expect_register(RING_NODE_TOP, REG_STATUS, {7'b0, 9'd256, 16'h0004}, 32'h01FF_0007, "STATUS with the queue full");
    if (load_ready) fail("load_ready high with the queue full");

    // restart and poll until the queue is empty
    begin
      int started;
      int polls;
      started = edge_count;
      set_run(1'b1);
      wait_loads();
      polls = 0;
      value = '0;
      while (!value[1] && polls < 40) begin
        ring_read(RING_NODE_TOP, REG_STATUS, value);
        polls++;
      end
      $display("bench: queue of 256 entries emptied within %0d cycles of the run write", edge_count - started);
      if (!value[1]) fail("queue never emptied");
    end
    settle();
    check_all();
    strobe(24);
    cycles(BLOCK);
    drain(25);
    check_all();

    // disable every channel with a pending hypothesis, slice by slice
    // The channels stay disabled for a while with nothing pending, which must add nothing to DROP_DISABLED.
    for (int s = 0; s < SLICES; s++) begin
      for (int channel = 0; channel < N; channel++) push_drawn(s, channel, 30, 1, 0, 1'b0);
    end
    wait_loads();
    settle();
    for (int s = 0; s < SLICES; s++) begin
      set_enable(s, 8'h00);
      cycles(40);
      check_slice(s);
      set_enable(s, 8'hFF);
      $display("bench: slice %0d disabled with every channel pending", s);
    end
    check_all();
    clear_counters();
    check_all();
  endtask

  // flush and commit in one cycle
  // The flush request rises on the seventh ring edge after the launch edge, the flush acts at the channels on the
  // seventh core edge after that ring edge, and a strobe acts there on the fourth edge after the one that samples it.
  // A strobe sampled MEET_EDGES core edges after the request's ring edge therefore meets the flush. The specification
  // bounds these depths but does not fix them, so a change to the ring node, the command crossing, the dispatcher or
  // the slice registers moves the meeting edge, and these values must follow it.
  localparam int REQUEST_RING_EDGES = 7;
  localparam int MEET_EDGES = 3;
  localparam int LAUNCH_QUARTERS = 4;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 2;

  // race a flush against the strobe that judges the pending hypotheses
  // Every channel runs a current hypothesis, which the strobe ends in every phase, and holds a pending one that the
  // strobe would swap in, drop as late or keep. Over any four phases in a row each channel takes the swap role twice
  // and the other two once.
  int pending_ahead [4] = '{2, 1, 3, 2};

  function automatic int flush_role(int phase, int slice, int channel);
    return (phase + slice + channel) % 4;
  endfunction

  task automatic flush_at_commit(int phase, int quarter, int offset, int tag, output bit swapped);
    int request_edge;
    int request_after;
    int strobe_edge;
    int seen;
    int swaps;
    int ahead_tags;
    real periods;
    real whole;
    string outcome;

    // run a current hypothesis on each channel
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) push_drawn(s, channel, tag, 1, 2, 1'b1);
    end
    wait_loads();
    settle();
    strobe(tag);

    // hold the pending hypotheses until their windows are full
    swaps = 0;
    for (int channel = 0; channel < N; channel++) begin
      for (int s = 0; s < SLICES; s++) begin
        ahead_tags = pending_ahead[flush_role(phase, s, channel)];
        push_drawn(s, channel, tag + ahead_tags, 1, 2, 1'b1);
        if (ahead_tags == 2) swaps++;
      end
    end
    wait_loads();
    settle();

    // pick a launch edge that puts the request in the wanted quarter of a core period
    forever begin
      @(negedge ring_clk);
      periods = ($realtime + (REQUEST_RING_EDGES - 0.5) * RING_PERIOD - rise_time) / rise_period;
      whole = $floor(periods);
      if (int'($floor((periods - whole) * LAUNCH_QUARTERS)) == quarter) break;
    end
    request_edge = ring_edge + REQUEST_RING_EDGES;
    request_after = edge_count + int'(whole);
    strobe_edge = request_after + MEET_EDGES + offset;

    // launch the flush and strobe at the planned edge
    seen = 0;
    fork
      begin
        logic [31:0] echo;
        ring_transfer({1'b1, 3'(RING_NODE_TOP), 4'(REG_CONTROL)}, {28'b0, 3'b001, model_run}, 5, echo);
        if (echo != {28'b0, 3'b001, model_run}) fail($sformatf("flush write returned data %h", echo));
      end
      begin
        wait (ring_edge == request_edge);
        if (edge_count != request_after) begin
          fail($sformatf("bench: flush request rose after core edge %0d, planned after %0d", edge_count,
                         request_after));
        end
      end
      begin
        wait (edge_count >= strobe_edge - 1);
        if (edge_count != strobe_edge - 1) fail($sformatf("bench: strobe for edge %0d planned too late", strobe_edge));
        if (offset >= 0) flush_model();
        strobe(tag + 2);
        if (offset < 0) flush_model();
        cycles(FIRST_SAMPLE + 2);
        for (int c = 0; c < TOTAL; c++) begin
          if (pending_ahead[flush_role(phase, c / N, c % N)] == 2) seen += int'(replica_valid[c]);
        end
      end
    join
    swapped = seen == swaps;
    if (seen != 0 && seen != swaps) fail($sformatf("%0d of %0d pending hypotheses swapped in", seen, swaps));
    outcome = swapped ? "swapped in" : "dropped";
    $display("bench: flush phase %0d, request in quarter %0d past edge %0d, strobe %0d edges from the meeting edge: %s",
             phase, quarter, request_after, offset, outcome);

    // end the phase and read the drop counters
    ring_cycles(RING_LANDING);
    cycles(40);
    strobe(tag + 3);
    cycles(2 * FIRST_SAMPLE + 4);
    quiet();
    for (int s = 0; s < SLICES; s++) begin
      expect_register(s + 1, REG_DROP_NOT_FULL, drop_not_full[s], 32'hFFFF_FFFF, "DROP_NOT_FULL");
      expect_register(s + 1, REG_DROP_LATE, drop_late[s], 32'hFFFF_FFFF, "DROP_LATE");
    end
  endtask

  // sweep the strobe across the flush
  task automatic test_flush_commit();
    bit swapped [LAST_OFFSET - FIRST_OFFSET + 1][LAUNCH_QUARTERS];
    bit phase_swapped;
    int tag;
    int phase;
    int met;
    start(1'b1);
    for (int s = 0; s < SLICES; s++) load_code(s, 1, 2, 1'b1, 1500 + s);
    wait_loads();

    // step the strobe by core edges and the launch by quarters of a core period
    tag = 120;
    phase = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      for (int quarter = 0; quarter < LAUNCH_QUARTERS; quarter++) begin
        flush_at_commit(phase, quarter, offset, tag, phase_swapped);
        swapped[offset - FIRST_OFFSET][quarter] = phase_swapped;
        tag = (tag + 4) % 256;
        phase++;
      end
    end

    // confirm at the ports that flush and commit met
    // A quarter counts when the commit one edge before the meeting edge swapped and the one at it did not, so the
    // flush reached the channels exactly with the later commit.
    met = 0;
    for (int quarter = 0; quarter < LAUNCH_QUARTERS; quarter++) begin
      if (swapped[-1 - FIRST_OFFSET][quarter] && !swapped[-FIRST_OFFSET][quarter]) met++;
    end
    $display("bench: flush and commit met in one cycle in %0d of %0d launch quarters", met, LAUNCH_QUARTERS);
    if (met == 0) fail("no launch quarter showed the flush reaching the channels with a commit");
    check_all();
  endtask

  // main
  // Each run has its own process, which keeps the generated code of every run apart.
  bit test_chosen = 1'b0;
  bit test_done = 1'b0;

  initial begin
    bit known;
    int release_row;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 1103515245 + 12345;
    if (random_state == 0) random_state = 1;
    $display("bench: run %s, clock period %0.3f ns, %0d channels", test_name, period_ns, TOTAL);
    known = 1'b0;
    foreach (run_names[i]) if (run_names[i] == test_name) known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown run %s", test_name));
      test_done = 1'b1;
    end

    // look up the release
    release_row = -1;
    foreach (release_names[i]) if (release_names[i] == release_name) release_row = i;
    if (release_name == "") begin
      fail("no release named: the bench needs the define CRS_RELEASE");
      test_done = 1'b1;
    end else if (release_row < 0) begin
      fail($sformatf("release %s is not in the REVISION table", release_name));
      test_done = 1'b1;
    end else begin
      revision_present = release_base[release_row] != "";
      revision_new_base = release_base[release_row] == release_name;
      revision_value = release_revision[release_row];
      if (revision_present) $display("bench: release %s, REVISION %h", release_name, revision_value);
      else $display("bench: release %s, no REVISION register", release_name);
    end
    if (!test_done) test_chosen = 1'b1;
    wait (test_done);
    cycles(4);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0 && macro_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d mismatches, %0d macro rule violations", test_name, errors, macro_violations);
    end
    $finish(0);
  end

  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "wrap") begin
      test_wrap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "swap") begin
      test_swap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "order") begin
      test_order();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "late") begin
      test_late();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "bist_pass") begin
      test_bist_pass();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "bist_fail") begin
      test_bist_fail();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "bist_traffic") begin
      test_bist_traffic();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "ring_load") begin
      test_ring_load();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "flush_commit") begin
      test_flush_commit();
      test_done = 1'b1;
    end
  end

endmodule
