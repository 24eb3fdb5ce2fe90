// Core reset over a code write

`timescale 1ns/1ps

package code_write_reset_pkg;

  localparam realtime CLK_PERIOD = 7.692;
  localparam int BANKS = 4;
  localparam int WORDS = 512;

  // Target of the code write
  localparam int BANK = 2;
  localparam logic [8:0] WORD = 9'h1b7;
  localparam logic [31:0] NEW_WORD = 32'h5A5A_01B7;

  typedef struct {
    int pin_edge;
    bit write;
    logic [8:0] address;
  } access_t;

  // Bank keepers, one in each bank macro
  event fill_banks;
  event check_banks;
  int keepers = 0;
  int misplaced_keepers = 0;
  int checked = 0;

  // Results of each layout, by layout
  int wrong_words [];
  bit word_written [];
  string wrong_lines [][$];

  // Accesses of the target bank in the current trial
  bit watching = 1'b0;
  realtime origin = 0.0;
  access_t accesses [][$];

  function automatic logic [31:0] preload(int bank, int word);
    return 32'hC0DE_0000 ^ (32'(bank) << 28) ^ (32'(word) * 32'h0001_0003);
  endfunction

  // Read the index behind a name in an instance path
  function automatic int path_index(string path, string name);
    for (int position = 0; position + name.len() <= path.len(); position++) begin
      if (path.substr(position, position + name.len() - 1) == name) begin
        return path.substr(position + name.len(), path.len() - 1).atoi();
      end
    end
    return -1;
  endfunction

endpackage

// Keep a bank macro's array
// The keeper is bound into the macro model and reaches the array through a
// port, so that it does not depend on how the netlist names the bank.
module bank_keeper (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic [8:0] A_ADDR,
  ref logic [31:0] memory [512]
);

  import code_write_reset_pkg::*;

  int layout = -1;
  int bank = -1;

  initial begin
    layout = path_index($sformatf("%m"), "g_layout[");
    bank = path_index($sformatf("%m"), "g_bank[");
    if (layout < 0 || bank < 0 || bank >= BANKS) misplaced_keepers++;
    else keepers++;
  end

  // Preload the array
  always @(fill_banks) begin
    for (int word = 0; word < WORDS; word++) memory[word] = preload(bank, word);
  end

  // Compare every word with the preload, then restore it
  always @(check_banks) begin
    for (int word = 0; word < WORDS; word++) begin
      if (bank == BANK && word == WORD && memory[word] === NEW_WORD) begin
        word_written[layout] = 1'b1;
      end else if (memory[word] !== preload(bank, word)) begin
        wrong_words[layout]++;
        wrong_lines[layout].push_back($sformatf("bank %0d word 0x%03h holds %08h, preload %08h", bank, word,
                                                memory[word], preload(bank, word)));
      end
      memory[word] = preload(bank, word);
    end
    checked++;
  end

  // Log the target bank's accesses by the edge of its pin registers
  always @(posedge A_CLK) begin
    if (watching && bank == BANK && A_MEN === 1'b1) begin
      accesses[layout].push_back('{
        pin_edge: $rtoi(($realtime - origin) / CLK_PERIOD + 0.5) - 1,
        write: A_WEN === 1'b1,
        address: A_ADDR
      });
    end
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist bank_keeper u_keeper (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_ADDR(A_ADDR),
  .memory(memory)
);

module code_write_reset_tb #(
  parameter int LAYOUTS = 12,
  parameter int WRITE_STEP_PS = 10,
  parameter int REFILL_STEP_PS = 25
);

  import code_write_reset_pkg::*;

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime INPUT_DELAY = 1.0;
  localparam realtime RELEASE_DELAY = 0.3;

  // Hypothesis on the target bank
  // It starts at word 0x048, the complement of the written word's address in
  // most bits, so a mix of the two addresses is a third word. It starts on the
  // last chip of that word, so that its first refill comes a few cycles after
  // the swap.
  localparam int CHANNEL = 3;
  localparam logic [7:0] TAG = 8'h41;
  localparam logic [13:0] START_CHIP = 14'd2335;
  localparam logic [14:0] STEP = 15'h7fff;

  // Reset phases
  // The reset falls from WINDOW_PS before the clock edge in question to one
  // step before it.
  localparam int WINDOW_PS = 1500;
  localparam int WRITE_PHASES = WINDOW_PS / WRITE_STEP_PS;
  localparam int REFILL_PHASES = WINDOW_PS / REFILL_STEP_PS;

  // A hypothesis is pending within 11 cycles of its dispatch and its window
  // is full at most 110 cycles later.
  localparam int WINDOW_FULL_CYCLES = 125;
  localparam int SETTLE_CYCLES = 10;
  localparam int HOLD_CYCLES = 4;
  localparam int PRINTED_WORDS = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic disp_valid = 1'b0;
  logic [3:0] disp_channel = '0;
  logic [57:0] disp_entry = '0;
  logic epoch_strobe = 1'b0;
  logic [7:0] epoch_tag = '0;
  logic wr_valid = 1'b0;
  logic [1:0] wr_bank = '0;
  logic [8:0] wr_addr = '0;
  logic [31:0] wr_data = '0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  function automatic logic [57:0] hypothesis(logic [7:0] tag, logic [1:0] bank, logic [13:0] chip,
                                             logic [14:0] step);
    return {tag, bank, 2'd0, 1'b0, chip, 16'd0, step};
  endfunction

  // One slice a layout
  for (genvar layout = 0; layout < LAYOUTS; layout++) begin : g_layout
    crs_slice_layout #(.LAYOUT(layout)) dut (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(16'd0),
      .scan_out(),
      .slice_index(2'd0),
      .disp_valid(disp_valid),
      .disp_channel(disp_channel),
      .disp_entry(disp_entry),
      .disp_release(),
      .flush(1'b0),
      .clear(1'b0),
      .epoch_strobe(epoch_strobe),
      .epoch_tag(epoch_tag),
      .wr_valid(wr_valid),
      .wr_bank(wr_bank),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .wr_done(),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr(9'd0),
      .bist_data(1'b0),
      .bist_compare(1'b0),
      .bist_expect(1'b0),
      .bist_clear(1'b0),
      .bist_fail(),
      .busy(),
      .ring_in_valid(1'b0),
      .ring_in_data(8'd0),
      .ring_out_valid(),
      .ring_out_data(),
      .replica_data(),
      .replica_valid()
    );
  end

  // Trial results
  int trials = 0;
  int failed_trials = 0;
  int failures = 0;
  int wrong_word_count = 0;
  int wrong_trials [2][LAYOUTS];
  int wrong_total [2][LAYOUTS];
  int written_trials [2][LAYOUTS];

  function automatic void failure(string text);
    failures++;
    $display("resets: FAIL core_reset_code_write: %s", text);
  endfunction

  // Run one trial from a core reset
  // The trial releases the reset, lets the slice settle, then drives the
  // dispatch, strobe and write ports on the given edges, counted from the
  // first edge after the settling. With fall_edge at 0 or above, rst_n falls
  // fall_ps before that edge; otherwise it falls just after the last edge, where
  // nothing is in flight at the macro pins.
  task automatic trial(int dispatch_edge, int strobe_edge, int write_edge, int fall_edge, int fall_ps,
                       int length);
    foreach (accesses[layout]) accesses[layout].delete();

    @(posedge clk);
    #RELEASE_DELAY rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    origin = $realtime;
    watching = 1'b1;

    fork
      if (fall_edge >= 0) begin
        #(fall_edge * CLK_PERIOD - fall_ps / 1000.0) rst_n = 1'b0;
      end
    join_none

    for (int cycle = 0; cycle < length; cycle++) begin
      #INPUT_DELAY;
      disp_valid = (cycle + 1 == dispatch_edge);
      disp_channel = 4'(CHANNEL);
      disp_entry = hypothesis(TAG, 2'(BANK), START_CHIP, STEP);
      epoch_strobe = (cycle + 1 == strobe_edge);
      epoch_tag = TAG;
      wr_valid = (cycle + 1 == write_edge);
      wr_bank = 2'(BANK);
      wr_addr = WORD;
      wr_data = NEW_WORD;
      @(posedge clk);
    end
    #INPUT_DELAY;
    disp_valid = 1'b0;
    epoch_strobe = 1'b0;
    wr_valid = 1'b0;
    if (fall_edge < 0) rst_n = 1'b0;

    repeat (HOLD_CYCLES) @(posedge clk);
    watching = 1'b0;
    foreach (wrong_words[layout]) begin
      wrong_words[layout] = 0;
      word_written[layout] = 1'b0;
      wrong_lines[layout].delete();
    end
    checked = 0;
    -> check_banks;
    wait (checked == keepers);
  endtask

  // Find an access of the target bank, the same in every layout
  function automatic int find_access(bit write, int from_edge, int to_edge, string step);
    int found = -1;
    for (int layout = 0; layout < LAYOUTS; layout++) begin
      int edge_found = -1;
      for (int index = 0; index < accesses[layout].size(); index++) begin
        access_t access = accesses[layout][index];
        if (access.write == write && (!write || access.address == WORD) && access.pin_edge > from_edge
            && access.pin_edge < to_edge) begin
          edge_found = access.pin_edge;
          break;
        end
      end
      if (layout == 0) found = edge_found;
      else if (edge_found != found) begin
        failure($sformatf("%s: layout %0d takes the %s at edge %0d, layout 0 at edge %0d", step, layout + 1,
                          write ? "write" : "read", edge_found, found));
      end
    end
    return found;
  endfunction

  function automatic int last_read(int to_edge);
    int found = -1;
    for (int index = 0; index < accesses[0].size(); index++) begin
      if (!accesses[0][index].write && accesses[0][index].pin_edge < to_edge) found = accesses[0][index].pin_edge;
    end
    return found;
  endfunction

  // Check a trial without a reset in it
  function automatic void check_reference(string step, bit written);
    for (int layout = 0; layout < LAYOUTS; layout++) begin
      if (wrong_words[layout] != 0) begin
        failure($sformatf("%s: layout %0d: %0d words changed, first %s", step, layout + 1, wrong_words[layout],
                          wrong_lines[layout][0]));
      end else if (word_written[layout] != written) begin
        failure($sformatf("%s: layout %0d: word 0x%03h of bank %0d %s", step, layout + 1, WORD, BANK,
                          written ? "was not written" : "was written"));
      end
    end
  endfunction

  // Record a trial with a reset in it
  function automatic void record_trial(int kind, string step, int fall_ps);
    bit wrong = 1'b0;
    for (int layout = 0; layout < LAYOUTS; layout++) begin
      trials++;
      if (word_written[layout]) written_trials[kind][layout]++;
      if (wrong_words[layout] == 0) continue;
      wrong = 1'b1;
      failed_trials++;
      wrong_trials[kind][layout]++;
      wrong_total[kind][layout] += wrong_words[layout];
      for (int index = 0; index < wrong_lines[layout].size(); index++) begin
        if (wrong_word_count < PRINTED_WORDS) begin
          $display("resets: %s, layout %0d, rst_n %0d ps before the edge: %s", step, layout + 1, fall_ps,
                   wrong_lines[layout][index]);
        end
        wrong_word_count++;
      end
    end
  endfunction

  initial begin
    int write_pin_edge;
    int strobe_edge;
    int refill_edge;
    int waiting_write_edge;
    int refill_read_edge;
    int expected;
    realtime started;

    $display("resets: core_reset_code_write, %0d layouts, rst_n up to %0d ps before the edge, in steps of %0d ps at the write and %0d ps at the refill",
             LAYOUTS, WINDOW_PS, WRITE_STEP_PS, REFILL_STEP_PS);
    started = $realtime;

    // Power up with both resets
    wrong_words = new[LAYOUTS];
    word_written = new[LAYOUTS];
    wrong_lines = new[LAYOUTS];
    accesses = new[LAYOUTS];
    #1;
    if (keepers != BANKS * LAYOUTS || misplaced_keepers != 0) begin
      $display("resets: FAIL core_reset_code_write: %0d bank keepers placed, %0d misplaced, for %0d layouts", keepers,
               misplaced_keepers, LAYOUTS);
      $fatal(1, "core_reset_code_write failed");
    end
    -> fill_banks;
    repeat (4) @(posedge ring_clk);
    #RELEASE_DELAY ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Find the edge of the write at the macro pins
    trial(-1, -1, 1, -1, 0, 8);
    write_pin_edge = find_access(1'b1, 0, 8, "write reference");
    check_reference("write reference", 1'b1);
    if (write_pin_edge < 0) failure("write reference: the macro pins never took the write");
    $display("resets: write reference: the pin registers take the write at edge %0d after the port edge 1",
             write_pin_edge);

    // Reset over the write
    for (int phase = 0; phase < WRITE_PHASES && write_pin_edge >= 0; phase++) begin
      automatic int fall_ps = WINDOW_PS - phase * WRITE_STEP_PS;
      trial(-1, -1, 1, write_pin_edge, fall_ps, write_pin_edge + 1);
      record_trial(0, "write", fall_ps);
      if (phase % 50 == 49 || phase == WRITE_PHASES - 1) begin
        $display("resets: write: %0d of %0d phases, %0d layout trials with wrong words so far", phase + 1,
                 WRITE_PHASES, failed_trials);
      end
    end

    // Find the refills of a running hypothesis
    trial(1, WINDOW_FULL_CYCLES, -1, -1, 0, WINDOW_FULL_CYCLES + 40);
    check_reference("refill reference", 1'b0);
    strobe_edge = last_read(WINDOW_FULL_CYCLES) + 8;
    refill_edge = find_access(1'b0, WINDOW_FULL_CYCLES, WINDOW_FULL_CYCLES + 40, "refill reference");
    if (strobe_edge < 8 || refill_edge < 0) begin
      failure($sformatf("refill reference: no window fill (last read %0d) or no refill after the strobe (%0d)",
                        strobe_edge - 8, refill_edge));
    end
    refill_edge = refill_edge - WINDOW_FULL_CYCLES + strobe_edge;

    // Place the write behind a refill request
    // The write waits if it reaches the bank together with the request: one
    // edge earlier it is taken before the refill, and at that edge it is
    // taken one edge after the refill.
    waiting_write_edge = -1;
    for (int write_edge = refill_edge - 6; write_edge <= refill_edge && failures == 0; write_edge++) begin
      automatic int write_pin;
      trial(1, strobe_edge, write_edge, -1, 0, refill_edge + 4);
      check_reference("refill reference", 1'b1);
      refill_read_edge = find_access(1'b0, strobe_edge, refill_edge + 4, "refill reference");
      write_pin = find_access(1'b1, 0, refill_edge + 4, "refill reference");
      if (refill_read_edge != refill_edge) begin
        failure($sformatf("refill reference: refill at edge %0d, not %0d, with the strobe at %0d",
                          refill_read_edge, refill_edge, strobe_edge));
      end
      if (write_pin == refill_edge + 1) begin
        waiting_write_edge = write_edge;
        break;
      end
    end
    if (waiting_write_edge < 0) failure("refill reference: the write never waited behind a refill");
    $display("resets: refill reference: strobe at edge %0d, refill at pin edge %0d, write at port edge %0d waits to %0d",
             strobe_edge, refill_edge, waiting_write_edge, refill_edge + 1);

    // Reset over the refill with the write waiting
    for (int phase = 0; phase < REFILL_PHASES && failures == 0; phase++) begin
      automatic int fall_ps = WINDOW_PS - phase * REFILL_STEP_PS;
      trial(1, strobe_edge, waiting_write_edge, refill_edge, fall_ps, refill_edge + 1);
      record_trial(1, "refill", fall_ps);
      if (phase % 50 == 49 || phase == REFILL_PHASES - 1) begin
        $display("resets: refill: %0d of %0d phases, %0d layout trials with wrong words so far", phase + 1,
                 REFILL_PHASES, failed_trials);
      end
    end

    // Report each layout
    for (int layout = 0; layout < LAYOUTS; layout++) begin
      $display("resets: layout %0d: write %0d trials wrong (%0d words), %0d written; refill %0d trials wrong (%0d words), %0d written",
               layout + 1, wrong_trials[0][layout], wrong_total[0][layout], written_trials[0][layout],
               wrong_trials[1][layout], wrong_total[1][layout], written_trials[1][layout]);
    end
    expected = (WRITE_PHASES + REFILL_PHASES) * LAYOUTS;
    $display("resets: %0d trials of %0d, %0d with wrong words, %0d wrong words, %.1f us simulated", trials, expected,
             failed_trials, wrong_word_count, ($realtime - started) / 1000.0);

    if (failures != 0 || failed_trials != 0 || trials != expected) begin
      $display("resets: FAIL core_reset_code_write: %0d trials of %0d, %0d with wrong words, %0d other failures",
               trials, expected, failed_trials, failures);
      $fatal(1, "core_reset_code_write failed");
    end
    $display("resets: PASS core_reset_code_write");
    $finish;
  end

endmodule
