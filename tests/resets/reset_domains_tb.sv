// Reset domains of crs_top

`timescale 1ns/1ps

package reset_domains_pkg;

  // macro pin checks
  bit pin_checks = 1'b0;
  int pin_changes = 0;
  int pin_changes_at_fall = 0;
  string first_pin_change = "";
  realtime last_reset_fall = -1.0;

  // macro pins at rest under a core reset
  bit idle_check = 1'b0;
  int pins_not_idle = 0;
  string first_not_idle = "";

  // bank contents
  event take_snapshot;
  event compare_snapshot;
  int code_first = -1;
  int code_last = -1;
  int code_pass = 0;
  int content_errors = 0;
  int new_words = 0;

  function automatic logic [31:0] code_word(int word, int pass);
    return 32'hC0DE_5EED ^ (32'(word) * 32'h0001_0003) ^ (32'(pass) << 24);
  endfunction

  function automatic void pin_change(string macro, string pin, realtime changed, realtime last_edge);
    string line;
    pin_changes++;
    if (changed == last_reset_fall) pin_changes_at_fall++;
    line = $sformatf("%s.%s changed at %.3f ns, last A_CLK rise at %.3f ns, last rst_n fall at %.3f ns",
                     macro, pin, changed, last_edge, last_reset_fall);
    if (first_pin_change == "") first_pin_change = line;
    if (pin_changes <= 12) $display("resets: macro pin off the clock edge: %s", line);
  endfunction

endpackage

module bank_reset_checker (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [8:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] memory [512]
);

  import reset_domains_pkg::*;

  realtime last_edge = -1.0;
  int edges = 0;
  string macro_name = "";
  logic [31:0] saved [512];

  // name the macro, not the checker
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        macro_name = path.substr(0, i - 1);
        break;
      end
    end
  end

  always @(posedge A_CLK) begin
    last_edge = $realtime;
    edges++;
  end

  // judge a change once its time step is over
  // The A_CLK edge that causes a change can be processed after the change in the same step.
  task automatic watch(string pin);
    realtime changed;
    changed = $realtime;
    if (!pin_checks || edges < 4) return;
    fork
      begin
        #0.001;
        if (last_edge != changed) pin_change(macro_name, pin, changed, last_edge);
      end
    join_none
  endtask

  // Under a core reset with clk running, every pin register is cleared from
  // the second clk rise after the fall, so each later A_CLK rise sees 0.
  always @(posedge A_CLK) begin
    if (idle_check) begin
      fork
        begin
          #0.001;
          if (A_MEN !== 1'b0 || A_WEN !== 1'b0 || A_REN !== 1'b0 || A_ADDR !== '0 || A_DIN !== '0
              || A_BIST_EN !== 1'b0 || A_BIST_MEN !== 1'b0 || A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0
              || A_BIST_ADDR !== '0 || A_BIST_DIN !== '0) begin
            pins_not_idle++;
            if (first_not_idle == "") begin
              first_not_idle = $sformatf("%s at %.3f ns: MEN %b WEN %b REN %b ADDR 0x%03h DIN 0x%08h, BIST EN %b ADDR 0x%03h",
                                         macro_name, $realtime, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BIST_EN, A_BIST_ADDR);
            end
          end
        end
      join_none
    end
  end

  always @(A_MEN) watch("A_MEN");
  always @(A_WEN) watch("A_WEN");
  always @(A_REN) watch("A_REN");
  always @(A_ADDR) watch("A_ADDR");
  always @(A_DIN) watch("A_DIN");
  always @(A_BIST_EN) watch("A_BIST_EN");
  always @(A_BIST_MEN) watch("A_BIST_MEN");
  always @(A_BIST_WEN) watch("A_BIST_WEN");
  always @(A_BIST_REN) watch("A_BIST_REN");
  always @(A_BIST_ADDR) watch("A_BIST_ADDR");
  always @(A_BIST_DIN) watch("A_BIST_DIN");

  // snapshot and compare the array
  always @(take_snapshot) begin
    foreach (saved[i]) saved[i] = memory[i];
  end

  always @(compare_snapshot) begin
    foreach (saved[i]) begin
      if (memory[i] !== saved[i]) begin
        if (i >= code_first && i <= code_last && memory[i] === code_word(i, code_pass)) begin
          new_words++;
        end else begin
          content_errors++;
          if (content_errors <= 8) begin
            $display("resets: %s word %0d changed from 0x%08h to 0x%08h", macro_name, i, saved[i], memory[i]);
          end
        end
      end
    end
  end

endmodule

module reset_domains_tb;

  import reset_domains_pkg::*;

  localparam int N = crs_pkg::CHANNELS;
  localparam int CHAINS = crs_pkg::SCAN_CHAINS;
  localparam realtime CLK_PERIOD = 7.692;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime LOAD_DELAY = 1.0;
  localparam realtime RING_DELAY = 5.0;

  // Start ring_clk 3.101 ns in. No ring edge then ever meets a clk edge on the 1 ps grid, and the phase
  // between the clocks slides by 1.54 ns each ring cycle.
  localparam realtime RING_START = 3.101;

  // registers
  localparam logic [7:0] CONTROL_WRITE = 8'h80;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] LAST_TAG = 8'h03;
  localparam logic [7:0] BANK_LOADED = 8'h04;
  localparam logic [7:0] INVALID_COUNT = 8'h05;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] BIST_START = 32'h4;
  localparam logic [31:0] CLEAR = 32'h8;
  localparam logic [13:0] ENTRY_LOW = 14'h2000;
  localparam logic [13:0] ENTRY_HIGH = 14'h2001;

  function automatic logic [7:0] slice_register(int slice, int index);
    return 8'((slice + 1) << 4 | index);
  endfunction

  function automatic logic [7:0] active(int slice);
    return slice_register(slice, 5);
  endfunction

  function automatic logic [7:0] slot_busy(int slice);
    return slice_register(slice, 4);
  endfunction

  function automatic string register_name(logic [7:0] header);
    case (header[3:0] | (header[6:4] == 0 ? 8'h00 : 8'h10))
      8'h01: return "STATUS";
      8'h03: return "LAST_TAG";
      8'h04: return "BANK_LOADED";
      8'h05: return "INVALID_COUNT";
      8'h14: return $sformatf("SLOT_BUSY of slice %0d", header[6:4] - 1);
      8'h15: return $sformatf("ACTIVE of slice %0d", header[6:4] - 1);
      default: return $sformatf("register 0x%02h", header);
    endcase
  endfunction

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic epoch_strobe = 1'b0;
  logic [7:0] epoch_tag = '0;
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
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [64*N-1:0] replica_data;
  logic [4*N-1:0] replica_valid;

  crs_top dut (.*);

  bind RM_IHPSG13_1P_512x32_c2_bm_bist bank_reset_checker u_reset_checker (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN),
    .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .memory(memory)
  );

  // clocks
  // clk stops only while low and restarts on its own grid.
  bit clk_running = 1'b1;

  always begin
    #(CLK_PERIOD / 2);
    if (clk) clk = 1'b0;
    else if (clk_running) clk = 1'b1;
  end

  initial begin
    #RING_START;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // verdict
  string case_name = "";
  int failures = 0;
  string reasons[$];
  string headline = "";

  function automatic void failure(string reason);
    failures++;
    if (reasons.size() < 3) reasons.push_back(reason);
    $display("resets: %s: check failed at %.3f ns: %s", case_name, $realtime, reason);
  endfunction

  task automatic finish_case();
    string summary;
    if (failures == 0) begin
      $display("resets: PASS %s", case_name);
      $finish;
    end
    summary = reasons[0];
    for (int i = 1; i < reasons.size(); i++) summary = {summary, "; ", reasons[i]};
    if (headline != "") summary = {headline, "; first: ", reasons[0]};
    else if (failures > reasons.size()) summary = $sformatf("%s; %0d more", summary, failures - reasons.size());
    $display("resets: FAIL %s: %s", case_name, summary);
    $fatal(1, "reset domain case failed");
  endtask

  realtime watchdog = 0.0;

  initial begin
    wait (watchdog > 0.0);
    #watchdog;
    failure($sformatf("watchdog: the case did not end within %.0f us", watchdog / 1000.0));
    finish_case();
  end

  // timing helpers
  function automatic real remainder(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  // move a time off every clock edge
  function automatic realtime off_edge(realtime when);
    real clk_phase, ring_phase;
    clk_phase = remainder(when, CLK_PERIOD / 2);
    ring_phase = remainder(when - RING_START, RING_PERIOD / 2);
    if (clk_phase < 0.05 || clk_phase > CLK_PERIOD / 2 - 0.05 || ring_phase < 0.05 || ring_phase > RING_PERIOD / 2 - 0.05) begin
      return when + 0.12;
    end
    return when;
  endfunction

  function automatic string phases(realtime when);
    return $sformatf("%.3f ns after a clk rise, %.3f ns after a ring_clk rise",
                     remainder(when - CLK_PERIOD / 2, CLK_PERIOD), remainder(when - RING_START, RING_PERIOD));
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #LOAD_DELAY;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #RING_DELAY;
  endtask

  // load port
  // Each task starts and ends 1 ns after a clk rise, so that consecutive transfers follow with no gap.
  task automatic load_transfer(input logic [13:0] address, input logic [31:0] data, input int patience,
                               output bit taken);
    load_valid = 1'b1;
    load_addr = address;
    load_data = data;
    taken = 1'b0;
    for (int cycle = 0; cycle < patience && !taken; cycle++) begin
      @(posedge clk);
      taken = load_ready === 1'b1;
      #LOAD_DELAY;
    end
    load_valid = 1'b0;
  endtask

  task automatic push(input logic [63:0] entry, input int patience, output bit taken);
    load_transfer(ENTRY_LOW, entry[31:0], patience, taken);
    if (taken) load_transfer(ENTRY_HIGH, entry[63:32], patience, taken);
  endtask

  function automatic logic [13:0] code_address(int slice, int bank, int word);
    return {1'b0, 2'(slice), 2'(bank), 9'(word)};
  endfunction

  function automatic logic [63:0] hypothesis(int slice, int channel, logic [7:0] tag, logic [14:0] step);
    logic [63:0] entry;
    entry = '0;
    entry[63:62] = 2'(slice);
    entry[61:58] = 4'(channel);
    entry[57:50] = tag;
    entry[49:48] = 2'(channel % 4);
    entry[47:46] = 2'((channel / 4) % 4);
    entry[45] = 1'b1;
    entry[44:31] = 14'((97 * channel + 389 * slice + 11) % 4092);
    entry[30:15] = 16'h3000 + 16'(channel * 16'h0111);
    entry[14:0] = step;
    return entry;
  endfunction

  task automatic strobe(logic [7:0] tag);
    epoch_strobe = 1'b1;
    epoch_tag = tag;
    @(posedge clk);
    #LOAD_DELAY;
    epoch_strobe = 1'b0;
  endtask

  task automatic wait_load_ready(int patience, output bit ready);
    ready = 1'b0;
    for (int cycle = 0; cycle < patience && !ready; cycle++) begin
      @(posedge clk);
      ready = load_ready === 1'b1;
      #LOAD_DELAY;
    end
  endtask

  // ring port
  typedef struct {
    logic [7:0] header;
    logic [31:0] data;
  } frame_t;

  frame_t received[$];
  logic [7:0] incoming[5];
  int incoming_count = 0;
  int cut_frames = 0;
  int valid_in_ring_reset = 0;
  bit powered_up = 1'b0;

  always @(posedge ring_clk) begin
    if (powered_up && ring_rst_n === 1'b0 && ring_out_valid !== 1'b0) valid_in_ring_reset++;
    if (ring_out_valid === 1'b1) begin
      incoming[incoming_count] = ring_out_data;
      incoming_count++;
      if (incoming_count == 5) begin
        received.push_back('{incoming[0], {incoming[4], incoming[3], incoming[2], incoming[1]}});
        incoming_count = 0;
      end
    end else if (incoming_count != 0) begin
      cut_frames++;
      incoming_count = 0;
    end
  end

  // Each byte is driven 5 ns after a ring_clk rise, so the header is taken at the next rise.
  task automatic ring_send(input logic [7:0] header, input logic [31:0] data, output realtime header_time);
    logic [7:0] bytes[5];
    bytes = '{header, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int i = 0; i < 5; i++) begin
      @(posedge ring_clk);
      #RING_DELAY;
      if (i == 0) header_time = $realtime;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
  endtask

  task automatic ring_stop();
    @(posedge ring_clk);
    #RING_DELAY;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_take(input logic [7:0] header, output logic [31:0] data, output bit ok);
    frame_t frame;
    for (int cycle = 0; cycle < 40 && received.size() == 0; cycle++) @(posedge ring_clk);
    #RING_DELAY;
    ok = 1'b0;
    data = 'x;
    if (received.size() == 0) begin
      failure($sformatf("no frame came back for header 0x%02h", header));
      return;
    end
    frame = received.pop_front();
    data = frame.data;
    if (frame.header !== header) begin
      failure($sformatf("frame came back with header 0x%02h, sent 0x%02h", frame.header, header));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic ring_read(input logic [7:0] header, output logic [31:0] data, output bit ok);
    realtime sent;
    ring_send(header, 32'h0, sent);
    ring_stop();
    ring_take(header, data, ok);
  endtask

  task automatic ring_write(input logic [7:0] header, input logic [31:0] data);
    realtime sent;
    logic [31:0] echo;
    bit ok;
    ring_send(header, data, sent);
    ring_stop();
    ring_take(header, echo, ok);
    if (ok && echo !== data) failure($sformatf("write 0x%02h returned 0x%08h, sent 0x%08h", header, echo, data));
  endtask

  // read and compare one register
  task automatic expect_register(string step, logic [7:0] header, logic [31:0] expected, output bit matched);
    logic [31:0] value;
    bit ok;
    ring_read(header, value, ok);
    matched = ok && value === expected;
    $display("resets: %s: %s read 0x%08h, expected 0x%08h", step, register_name(header), value, expected);
    if (ok && !matched) failure($sformatf("%s: %s read 0x%08h, expected 0x%08h", step, register_name(header), value, expected));
  endtask

  // resets
  task automatic power_up();
    bit ready;
    repeat (8) @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b1;
    clk_cycles(4);
    #1.3;
    rst_n = 1'b1;
    wait_load_ready(100, ready);
    if (!ready) begin
      failure("load_ready did not rise after the power-up reset");
      finish_case();
    end
    ring_cycles(4);
    powered_up = 1'b1;
    crs_tb_pkg::macro_checks = 1'b1;
    $display("resets: %s: out of the power-up reset at %.3f ns", case_name, $realtime);
  endtask

  task automatic core_reset_fall(realtime when);
    wait_until(when);
    rst_n = 1'b0;
    last_reset_fall = $realtime;
  endtask

  // release off a clk edge, then wait for the load port
  task automatic core_reset_release(string step);
    bit ready;
    @(posedge clk);
    #2.3;
    rst_n = 1'b1;
    wait_load_ready(100, ready);
    if (!ready) begin
      failure($sformatf("%s: load_ready did not rise within 100 cycles of the rst_n release", step));
      finish_case();
    end
  endtask

  task automatic plain_core_reset();
    core_reset_fall(off_edge($realtime + 2.0));
    clk_cycles(10);
    core_reset_release("plain core reset");
  endtask

  // run a hypothesis on every channel
  // With with_pending set the channels also hold a pending hypothesis each, which the next strobe would need.
  task automatic run_every_channel(logic [7:0] tag, bit with_pending, logic [14:0] step);
    bit taken;
    for (int slice = 0; slice < 4; slice++) begin
      for (int channel = 0; channel < N; channel++) begin
        push(hypothesis(slice, channel, tag, step), 200, taken);
        if (!taken) begin
          failure("setup: a hypothesis push was not taken");
          finish_case();
        end
      end
    end
    clk_cycles(300);
    strobe(tag);
    clk_cycles(20);
    if (with_pending) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int channel = 0; channel < N; channel++) begin
          push(hypothesis(slice, channel, tag + 8'd1, step), 200, taken);
          if (!taken) begin
            failure("setup: a pending hypothesis push was not taken");
            finish_case();
          end
        end
      end
      clk_cycles(300);
    end
  endtask

  task automatic compare_banks();
    content_errors = 0;
    new_words = 0;
    -> compare_snapshot;
    #0.01;
  endtask

  // core_reset_command
  // A CONTROL command written while the core is in reset must leave no trace after the release.
  // The clear command keeps run set, so that entries for a missing channel are counted from the first
  // cycles after the release. A late clear would then take counts that the release had let through.
  task automatic case_core_reset_command();
    string names[3] = '{"flush", "bist_start", "clear"};
    logic [31:0] commands[3] = '{FLUSH, BIST_START, CLEAR | RUN};
    int hold_cycles[3] = '{24, 30, 36};
    bit ok, taken, matched;
    watchdog = 200_000.0;
    power_up();

    for (int sub = 0; sub < 3; sub++) begin
      string step;
      realtime fall, sent;
      logic [31:0] status, echo;
      int word, counted, ready_low;
      realtime ready_rose;
      step = $sformatf("core_reset_command %s", names[sub]);
      word = 40 + sub;
      $display("resets: %s: start", step);

      // put the server in its state before the reset
      if (names[sub] == "clear") ring_write(CONTROL_WRITE, RUN);
      ring_cycles(20);
      ring_read(STATUS, status, ok);
      if (!ok || status[24:16] != 0 || (names[sub] != "clear" && !status[8])) begin
        failure($sformatf("%s: setup: STATUS 0x%08h before the reset, the server is not idle", step, status));
        finish_case();
      end
      code_first = word;
      code_last = word;
      code_pass = sub + 1;
      -> take_snapshot;

      // drop rst_n and write the command during the reset
      @(posedge ring_clk);
      fall = off_edge($realtime + 0.37 * RING_PERIOD + 3.3 * sub);
      core_reset_fall(fall);
      $display("resets: %s: rst_n fell at %.3f ns (%s)", step, fall, phases(fall));
      ring_send(CONTROL_WRITE, commands[sub], sent);
      ring_stop();
      $display("resets: %s: CONTROL write 0x%08h sent at %.3f ns, rst_n held %0d more ring cycles",
               step, commands[sub], sent, hold_cycles[sub]);
      ring_cycles(hold_cycles[sub]);
      ring_take(CONTROL_WRITE, echo, ok);
      if (ok && echo !== commands[sub]) failure($sformatf("%s: the CONTROL write returned 0x%08h", step, echo));
      core_reset_release(step);
      ready_rose = $realtime;
      $display("resets: %s: load_ready high at %.3f ns", step, ready_rose);

      // load after the release and watch load_ready
      ready_low = 0;
      fork
        begin : watch_ready
          forever begin
            @(posedge clk);
            if (load_ready !== 1'b1) ready_low++;
          end
        end
        begin
          counted = 0;
          if (names[sub] == "clear") begin
            for (int entry = 0; entry < 60; entry++) begin
              push(hypothesis(entry % 4, N + entry % (16 - N), 8'h40, 15'h2000), 200, taken);
              if (!taken) break;
              counted++;
              if (entry >= 40) clk_cycles(20);
            end
            if (counted != 60) failure($sformatf("%s: %0d of 60 entries for a missing channel were taken", step, counted));
          end else begin
            for (int entry = 0; entry < 5; entry++) begin
              push(hypothesis(0, entry, 8'h40, 15'h2000), 200, taken);
              if (!taken) break;
              counted++;
            end
            if (counted != 5) failure($sformatf("%s: %0d of 5 hypothesis pushes were taken", step, counted));
          end
          load_transfer(code_address(1, 2, word), code_word(word, sub + 1), 200, taken);
          if (!taken) failure($sformatf("%s: the code write was not taken", step));
          clk_cycles(400);
        end
      join_any
      disable fork;
      $display("resets: %s: load_ready low in %0d cycles after it rose", step, ready_low);
      if (names[sub] != "clear" && ready_low != 0) begin
        failure($sformatf("%s: load_ready fell for %0d cycles after the release", step, ready_low));
      end

      // read back the state and the banks
      if (names[sub] == "clear") begin
        ring_read(STATUS, status, ok);
        $display("resets: %s: STATUS read 0x%08h", step, status);
        if (ok && (status[7:4] != 0 || status[24:16] != 0)) begin
          failure($sformatf("%s: STATUS read 0x%08h, expected BIST bits and level 0", step, status));
        end
        expect_register(step, INVALID_COUNT, 32'(counted), matched);
      end else begin
        expect_register(step, STATUS, 32'h0005_0000, matched);
      end
      expect_register(step, BANK_LOADED, 32'h1 << (4 * 1 + 2), matched);
      compare_banks();
      $display("resets: %s: banks hold %0d changed words other than the new code word, the code word landed in %0d",
               step, content_errors, new_words);
      if (content_errors != 0) failure($sformatf("%s: %0d bank words changed over the reset", step, content_errors));
      if (new_words != 1) failure($sformatf("%s: the code write after the release landed in %0d banks", step, new_words));

      // start the next sub-case from a clean reset
      plain_core_reset();
      if (names[sub] == "clear") begin
        ring_write(CONTROL_WRITE, 32'h0);
        ring_cycles(20);
      end
    end
  endtask

  // core_reset_read
  // Three resets in four see two reads alone, with their headers 13 to 50 ring cycles after the fall. The
  // fourth runs a train of reads from just before the fall to 50 cycles after it, for the reads within the
  // 12-cycle bound. The fall lands 0 to 15 ring cycles after the last setup read, so that it meets the
  // status crossing at different points of its handshake.
  function automatic realtime next_ring_rise(realtime when);
    return RING_START + RING_PERIOD * ($floor((when - RING_START) / RING_PERIOD) + 1.0);
  endfunction

  // The header counts as at its node from the edge on which the node before it drives it, the earliest reading.
  function automatic realtime header_reach(logic [7:0] header, realtime sent);
    int node;
    node = header[6:4];
    return sent + node * RING_PERIOD - (node > 0 ? RING_DELAY : 0.0);
  endfunction

  // send a read whose header reaches its node at least a given number of ring cycles after a time
  task automatic ring_send_after(input logic [7:0] header, input realtime origin, input real cycles,
                                 output realtime sent);
    forever begin
      realtime drive;
      drive = next_ring_rise($realtime) + RING_DELAY;
      if (header_reach(header, drive) - origin >= cycles * RING_PERIOD) break;
      wait_until(drive);
    end
    ring_send(header, 32'h0, sent);
  endtask

  task automatic case_core_reset_read();
    localparam int RESETS = 48;
    localparam int TRAIN = 11;
    logic [7:0] headers[5];
    int late_reads = 0, late_wrong = 0, early_reads = 0, early_mixed = 0, stale_resets = 0;
    bit ok, matched;
    headers = '{STATUS, active(0), active(1), active(2), active(3)};
    watchdog = 1_000_000.0;
    power_up();
    ring_write(CONTROL_WRITE, RUN);
    ring_cycles(20);

    for (int round = 0; round < RESETS; round++) begin
      string step;
      realtime fall, last_setup_read;
      realtime sent[$];
      logic [7:0] reads[$];
      logic [31:0] values[$];
      bit train, stale;
      real fraction;
      step = $sformatf("core_reset_read reset %0d", round);
      train = round % 4 == 3;

      // every channel running with a pending hypothesis
      run_every_channel(8'(4 + 2 * round), 1'b1, 15'h2000);
      ring_cycles(14);

      // check the state, then drop rst_n a chosen time after the last header
      begin
        realtime header_time;
        logic [31:0] value;
        for (int j = 0; j < 5; j++) ring_send(headers[j], 32'h0, header_time);
        ring_stop();
        fraction = 0.05 + remainder(0.618034 * round, 0.9);
        last_setup_read = header_time;
        fall = header_time + fraction * RING_PERIOD;
        fall = off_edge(fall + (train ? 10.0 + round / 4 % 5 : $floor(remainder(round * 1.37, 16.0))) * RING_PERIOD);
        fork
          core_reset_fall(fall);
        join_none
        for (int j = 0; j < 5; j++) begin
          ring_take(headers[j], value, ok);
          if (!ok) finish_case();
          if (value !== (j == 0 ? 32'h0000_0003 : 32'h00ff_00ff)) begin
            failure($sformatf("%s: setup: %s read 0x%08h", step, register_name(headers[j]), value));
            finish_case();
          end
        end
      end

      if (train) begin
        int lead;
        lead = round / 4 % 3;
        for (int j = 0; j < TRAIN; j++) reads.push_back(headers[(j + round) % 5]);
        begin
          realtime header_time;
          wait_until(fall - (lead + 1) * RING_PERIOD);
          foreach (reads[j]) begin
            ring_send(reads[j], 32'h0, header_time);
            sent.push_back(header_time);
          end
          ring_stop();
        end
      end else begin
        realtime header_time;
        real first, second;
        first = 13.0 + remainder(round * 7.3, 24.0);
        second = first + 6.0 + remainder(round * 3.7, 50.0 - first - 6.0);
        reads.push_back(round % 2 ? STATUS : active(round / 2 % 4));
        reads.push_back(round % 2 ? active(round / 2 % 4) : STATUS);
        ring_send_after(reads[0], fall, first, header_time);
        sent.push_back(header_time);
        ring_stop();
        ring_send_after(reads[1], fall, second, header_time);
        sent.push_back(header_time);
        ring_stop();
      end
      $display("resets: %s: rst_n fell at %.3f ns (%s), %.2f ring cycles after the last setup header, %s",
               step, fall, phases(fall), (fall - last_setup_read) / RING_PERIOD,
               train ? "train of reads across the fall" : "two reads after the bound");
      foreach (reads[j]) begin
        logic [31:0] value;
        ring_take(reads[j], value, ok);
        if (!ok) finish_case();
        values.push_back(value);
      end
      ring_cycles(2);
      core_reset_release(step);

      // judge each read by when its header reached its node
      stale = 1'b0;
      foreach (reads[j]) begin
        real cycles;
        logic [31:0] old_value;
        cycles = (header_reach(reads[j], sent[j]) - fall) / RING_PERIOD;
        old_value = reads[j] == STATUS ? 32'h0000_0003 : 32'h00ff_00ff;
        $display("resets: %s: %s at its node %6.2f ring cycles after the fall read 0x%08h", step,
                 register_name(reads[j]), cycles, values[j]);
        if (cycles > 12.0) begin
          late_reads++;
          if (values[j] !== 32'h0) begin
            late_wrong++;
            stale = 1'b1;
            failure($sformatf("%s: %s with its header at its node %.2f ring cycles after the rst_n fall read 0x%08h, expected 0",
                              step, register_name(reads[j]), cycles, values[j]));
          end
        end else begin
          early_reads++;
          if (values[j] !== 32'h0 && values[j] !== old_value) begin
            early_mixed++;
            failure($sformatf("%s: %s with its header at its node %.2f ring cycles after the rst_n fall read 0x%08h, neither 0 nor 0x%08h",
                              step, register_name(reads[j]), cycles, values[j], old_value));
          end
        end
      end
      if (stale) stale_resets++;
    end
    $display("resets: core_reset_read: %0d reads after the 12-cycle bound, %0d not 0, in %0d of %0d resets; %0d reads within it, %0d neither old nor 0",
             late_reads, late_wrong, stale_resets, RESETS, early_reads, early_mixed);
    if (failures != 0) begin
      headline = $sformatf("%0d of %0d reads after the 12-cycle bound were not 0, in %0d of %0d core resets; %0d of %0d reads within it were neither old nor 0",
                           late_wrong, late_reads, stale_resets, RESETS, early_mixed, early_reads);
    end
  endtask

  // ring_reset_read
  task automatic case_ring_reset_read();
    logic [7:0] headers[12];
    int lengths[5] = '{22, 27, 31, 36, 42};
    bit ok, taken, matched;
    int wrong_reads = 0;
    headers = '{STATUS, LAST_TAG, active(0), active(1), active(2), active(3),
                slot_busy(0), slot_busy(1), slot_busy(2), slot_busy(3), STATUS, LAST_TAG};
    watchdog = 1_000_000.0;
    power_up();

    for (int round = 0; round < 12; round++) begin
      string step;
      logic [7:0] tag, strobe_tag, header;
      logic [31:0] value, expected;
      realtime fall, rise, sent, early_done;
      int length, slice;
      header = headers[round];
      length = lengths[round % 5];
      tag = 8'(16 + 4 * round);
      strobe_tag = tag + 8'd2;
      slice = round % 4;
      step = $sformatf("ring_reset_read reset %0d", round);

      // every channel running, run clear, five entries queued
      ring_write(CONTROL_WRITE, FLUSH);
      ring_cycles(20);
      ring_write(CONTROL_WRITE, RUN);
      ring_cycles(20);
      run_every_channel(tag, 1'b0, 15'h2000);
      ring_write(CONTROL_WRITE, 32'h0);
      ring_cycles(20);
      @(posedge clk);
      #LOAD_DELAY;
      for (int entry = 0; entry < 5; entry++) begin
        push(hypothesis(slice, entry, tag + 8'd1, 15'h2000), 200, taken);
        if (!taken) begin
          failure($sformatf("%s: setup: a queue push was not taken", step));
          finish_case();
        end
      end
      ring_cycles(14);
      expect_register({step, " setup"}, STATUS, 32'h0005_0000, matched);
      if (!matched) finish_case();
      expect_register({step, " setup"}, active(slice), 32'h0000_00ff, matched);
      if (!matched) finish_case();

      // ring reset, with two pushes and a strobe early in it
      @(posedge ring_clk);
      fall = off_edge($realtime + (0.2 + 0.061 * round) * RING_PERIOD);
      wait_until(fall);
      ring_rst_n = 1'b0;
      @(posedge clk);
      #LOAD_DELAY;
      for (int entry = 5; entry < 7; entry++) begin
        push(hypothesis(slice, entry, tag + 8'd1, 15'h2000), 200, taken);
        if (!taken) failure($sformatf("%s: a queue push during the ring reset was not taken", step));
      end
      strobe(strobe_tag);
      early_done = $realtime;
      rise = fall + length * RING_PERIOD;
      if (rise - early_done < 14 * RING_PERIOD) begin
        failure($sformatf("%s: bench timing: the pushes and strobe ended %.1f ring cycles before the release",
                          step, (rise - early_done) / RING_PERIOD));
      end
      wait_until(rise);
      ring_rst_n = 1'b1;
      $display("resets: %s: ring_rst_n low from %.3f ns for %0d ring cycles (%s)", step, fall, length, phases(fall));

      // read in the first cycle after the synchronizer releases
      @(posedge ring_clk);
      ring_send(header, 32'h0, sent);
      ring_stop();
      $display("resets: %s: %s header driven %.3f ns after the release", step, register_name(header), sent - rise);
      ring_take(header, value, ok);
      if (header == STATUS) expected = 32'h0007_0000;
      else if (header == LAST_TAG) expected = 32'h100 | strobe_tag;
      else expected = 32'h0;
      $display("resets: %s: %s read 0x%08h, expected 0x%08h", step, register_name(header), value, expected);
      if (ok && value !== expected) begin
        wrong_reads++;
        failure($sformatf("%s: first read after a %0d-cycle ring reset: %s read 0x%08h, expected 0x%08h",
                          step, length, register_name(header), value, expected));
      end
    end
    if (wrong_reads != 0) headline = $sformatf("%0d of 12 first reads after a ring reset were wrong", wrong_reads);
    if (valid_in_ring_reset != 0) failure($sformatf("ring_out_valid high in %0d ring cycles under ring reset", valid_in_ring_reset));
  endtask

  // core_reset_macro_pins
  task automatic case_core_reset_macro_pins();
    realtime offsets[6] = '{-0.3, 0.3, 1.7, -1.2, 4.2, -2.9};
    bit ok, taken;
    int changes_before;
    watchdog = 1_000_000.0;
    power_up();
    pin_checks = 1'b1;
    ring_write(CONTROL_WRITE, RUN);
    ring_cycles(20);

    // resets while the channels read the banks
    for (int round = 0; round < 6; round++) begin
      string step;
      realtime fall;
      step = $sformatf("core_reset_macro_pins running %0d", round);
      run_every_channel(8'(8 + 2 * round), 1'b1, 15'h7fff);
      clk_cycles(50);
      code_first = -1;
      code_last = -1;
      -> take_snapshot;
      changes_before = pin_changes;
      @(posedge clk);
      fall = $realtime + 2 * CLK_PERIOD + offsets[round];
      core_reset_fall(fall);
      repeat (2) @(posedge clk);
      #1.0;
      idle_check = 1'b1;
      clk_cycles(10);
      idle_check = 1'b0;
      core_reset_release(step);
      clk_cycles(20);
      compare_banks();
      $display("resets: %s: rst_n fell at %.3f ns, %.1f ns from a clk rise: %0d pin changes off the clock edge, %0d bank words changed, %0d A_CLK rises with a pin not at 0 from the third clk rise of the reset",
               step, fall, offsets[round], pin_changes - changes_before, content_errors, pins_not_idle);
      if (content_errors != 0) failure($sformatf("%s: %0d bank words changed over the reset", step, content_errors));
    end

    // resets during a code load
    for (int round = 0; round < 6; round++) begin
      string step;
      realtime fall;
      bit stop;
      int written;
      step = $sformatf("core_reset_macro_pins load %0d", round);
      code_first = 256;
      code_last = 383;
      code_pass = 10 + round;
      -> take_snapshot;
      changes_before = pin_changes;
      stop = 1'b0;
      written = 0;
      @(posedge clk);
      #LOAD_DELAY;
      fork
        begin
          for (int word = code_first; word <= code_last && !stop; word++) begin
            for (int bank = 0; bank < 16 && !stop; bank++) begin
              load_transfer(code_address(bank / 4, bank % 4, word), code_word(word, code_pass), 40, taken);
              if (!taken) stop = 1'b1;
              else written++;
            end
          end
        end
        begin
          clk_cycles(150 + 41 * round);
          @(posedge clk);
          fall = $realtime + (offsets[round] < 0 ? CLK_PERIOD : 0.0) + offsets[round];
          core_reset_fall(fall);
          stop = 1'b1;
          clk_cycles(12);
          @(posedge clk);
          #2.3;
          rst_n = 1'b1;
        end
      join
      wait_load_ready(100, ok);
      if (!ok) begin
        failure($sformatf("%s: load_ready did not rise after the release", step));
        finish_case();
      end
      clk_cycles(20);
      compare_banks();
      $display("resets: %s: rst_n fell at %.3f ns, %.1f ns from a clk rise, after %0d code writes: %0d pin changes off the clock edge, %0d bank words changed otherwise than to the new code",
               step, fall, offsets[round], written, pin_changes - changes_before, content_errors);
      if (content_errors != 0) failure($sformatf("%s: %0d bank words changed otherwise than to the new code", step, content_errors));
    end

    // reset with clk stopped
    begin
      string step;
      step = "core_reset_macro_pins clk stopped";
      code_first = -1;
      code_last = -1;
      run_every_channel(8'h60, 1'b0, 15'h2000);
      clk_cycles(50);
      if (replica_valid === '0 || load_ready !== 1'b1) begin
        failure($sformatf("%s: setup: replica_valid 0x%08h, load_ready %b before the stop", step, replica_valid, load_ready));
        finish_case();
      end
      -> take_snapshot;
      changes_before = pin_changes;
      clk_running = 1'b0;
      @(negedge clk);
      #(2 * CLK_PERIOD);
      core_reset_fall($realtime);
      #0.05;
      $display("resets: %s: 50 ps after rst_n fell: replica_valid 0x%08h, replica_data %s, load_ready %b",
               step, replica_valid, replica_data === '0 ? "0" : "not 0", load_ready);
      if (replica_valid !== '0 || replica_data !== '0 || load_ready !== 1'b0) begin
        failure($sformatf("%s: with clk stopped, rst_n low gave replica_valid 0x%08h, replica_data %s, load_ready %b",
                          step, replica_valid, replica_data === '0 ? "0" : "not 0", load_ready));
      end
      #(3 * CLK_PERIOD);
      clk_running = 1'b1;
      clk_cycles(12);
      core_reset_release(step);
      clk_cycles(20);
      compare_banks();
      $display("resets: %s: %0d pin changes off the clock edge, %0d bank words changed", step, pin_changes - changes_before, content_errors);
      if (content_errors != 0) failure($sformatf("%s: %0d bank words changed over the reset", step, content_errors));
    end

    if (pin_changes != 0) begin
      failure($sformatf("%0d code bank pin changes off the A_CLK rise, %0d of them at an rst_n fall, first %s",
                        pin_changes, pin_changes_at_fall, first_pin_change));
    end
    if (pins_not_idle != 0) begin
      failure($sformatf("%0d code bank A_CLK rises under a core reset with a pin not at 0, first %s",
                        pins_not_idle, first_not_idle));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      failure("no +case=NAME given");
      finish_case();
    end
    $display("resets: %s: start", case_name);
    case (case_name)
      "core_reset_command": case_core_reset_command();
      "core_reset_read": case_core_reset_read();
      "ring_reset_read": case_ring_reset_read();
      "core_reset_macro_pins": case_core_reset_macro_pins();
      default: failure($sformatf("unknown case %s", case_name));
    endcase
    if (cut_frames != 0) failure($sformatf("%0d ring frames came back cut short", cut_frames));
    if (crs_tb_pkg::macro_violations != 0) failure($sformatf("%0d macro guard cycle violations", crs_tb_pkg::macro_violations));
    finish_case();
  end

endmodule
