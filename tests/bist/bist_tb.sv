// Memory BIST bench through the ring, one case file a run
//
// +case=PATH names the case file. Each line holds one statement; '#' starts a comment.
//   plant slice S bank B bit K stuck V   stuck bit K (0 to 31) at V in bank B of slice S
//   plant queue bit K stuck V            stuck bit K (0 to 63) at V in the hypothesis queue
//   expect HEX                           BIST_RESULT expected after the run, in hex
//                                        (bit 4S+B bank B of slice S, bit 16 the queue)
// Each macro may be planted once. A file with no plant is a clean run.
//
// The bench plants every fault by a functional write of the signature to exactly that macro,
// checks that this macro alone claimed it, empties the queue if a plant pushed an entry, runs
// BIST through the ring and passes only if BIST_RESULT equals the expected flags and
// STATUS.passed is set exactly when no flag is expected. It ends with one table row:
// case, plants, expected flags, read flags, verdict.

`timescale 1ns/1ps

module bist_tb;

  import crs_pkg::*;
  import crs_tb_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam int RING_LANDING = 16;
  localparam int BIST_LIMIT = 40000;
  localparam int MACROS = SLICES * BANKS + 1;
  localparam int QUEUE_FLAG = SLICES * BANKS;
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_BIST_RESULT = 2;
  localparam int STATUS_QUEUE_EMPTY = 1;
  localparam int STATUS_WRITE_IN_FLIGHT = 3;
  localparam int STATUS_BUSY = 4;
  localparam int STATUS_DONE = 5;
  localparam int STATUS_REFUSED = 6;
  localparam int STATUS_PASSED = 7;
  localparam int STATUS_IDLE = 8;
  localparam int PLANT_SETTLE = 40;
  localparam real WATCHDOG_NS = 1.0e6;
  // High half of a planted queue entry: channel 15, which no slice has, were it ever dispatched
  localparam logic [31:0] QUEUE_PLANT_HIGH = 32'h3C00_0000;

  typedef struct {
    bit queue;
    int slice;
    int bank;
    int bit_index;
    bit value;
  } plant_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic [13:0] load_addr = '0;
  logic [31:0] load_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;

  wire load_ready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [64*CHANNELS-1:0] replica_data;
  wire [4*CHANNELS-1:0] replica_valid;

  logic [7:0] received [$];
  int failures = 0;
  longint core_cycles = 0;

  // The case
  string case_path = "";
  string case_name = "-";
  plant_t plants [$];
  logic [MACROS-1:0] expected = '0;
  bit expect_given = 1'b0;
  string read_text = "-";
  bit row_printed = 1'b0;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always @(posedge clk) core_cycles++;

  crs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .epoch_strobe(1'b0),
    .epoch_tag(8'h00),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_addr(load_addr),
    .load_data(load_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

  task automatic fail(string message);
    failures++;
    $display("bist: FAIL %s: %s", case_name, message);
  endtask

  // Text helpers
  function automatic string pad(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_decimal(string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_hex(string text);
    byte c;
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F") || c == "_")) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void split(string line, ref string words [$]);
    string word;
    byte c;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      c = line.getc(i);
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic int flag_of(plant_t p);
    return p.queue ? QUEUE_FLAG : BANKS * p.slice + p.bank;
  endfunction

  function automatic string plant_text(plant_t p);
    if (p.queue) return $sformatf("q[%0d]=%0d", p.bit_index, p.value);
    return $sformatf("s%0db%0d[%0d]=%0d", p.slice, p.bank, p.bit_index, p.value);
  endfunction

  function automatic string plants_text();
    string text;
    if (plants.size() == 0) return "-";
    text = "";
    foreach (plants[i]) text = (i == 0) ? plant_text(plants[i]) : {text, ",", plant_text(plants[i])};
    return text;
  endfunction

  // One table row: case, plants, expected flags, read flags, verdict
  function automatic void print_row();
    string verdict;
    if (row_printed) return;
    row_printed = 1'b1;
    verdict = (failures == 0) ? "PASS" : "FAIL";
    $display("bist: row %s %s %s %s %s", pad(case_name, 30), pad(plants_text(), 52),
             pad(expect_given ? $sformatf("%05h", expected) : "-", 8), pad(read_text, 8), verdict);
  endfunction

  task automatic finish_run();
    print_row();
    if (failures) begin
      $display("bist: FAIL %s, %0d faults", case_name, failures);
      $fatal(1, "BIST check failed");
    end
    $display("bist: PASS %s after %0d core cycles", case_name, core_cycles);
    $finish;
  endtask

  // Read the case file
  // A file that cannot be read as a whole is a failure before any run.
  task automatic read_case();
    int fd;
    int line_number;
    string line;
    string words [$];
    string where;
    plant_t p;
    bit [MACROS-1:0] planted;
    logic [31:0] value;

    planted = '0;
    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no case file, give +case=PATH");
      finish_run();
    end
    case_name = case_path;
    for (int i = case_path.len() - 1; i >= 0; i--) begin
      if (case_path.getc(i) == "/") begin
        case_name = case_path.substr(i + 1, case_path.len() - 1);
        break;
      end
    end
    if (case_name.len() > 5 && case_name.substr(case_name.len() - 5, case_name.len() - 1) == ".case") begin
      case_name = case_name.substr(0, case_name.len() - 6);
    end

    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", case_path));
      finish_run();
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      where = $sformatf("case file %s line %0d", case_path, line_number);
      split(line, words);
      if (words.size() == 0) continue;
      if (words[0] == "plant") begin
        p.queue = 1'b0;
        p.slice = 0;
        p.bank = 0;
        if (words.size() == 9 && words[1] == "slice" && words[3] == "bank" && words[5] == "bit" &&
            words[7] == "stuck" && is_decimal(words[2]) && is_decimal(words[4]) && is_decimal(words[6]) &&
            is_decimal(words[8])) begin
          p.slice = words[2].atoi();
          p.bank = words[4].atoi();
          p.bit_index = words[6].atoi();
          if (words[8].atoi() > 1) begin
            fail($sformatf("%s: stuck value %s is not 0 or 1", where, words[8]));
            continue;
          end
          p.value = words[8].atoi();
          if (p.slice >= SLICES || p.bank >= BANKS || p.bit_index >= 32) begin
            fail($sformatf("%s: no bit %0d in slice %0d bank %0d", where, p.bit_index, p.slice, p.bank));
            continue;
          end
        end else if (words.size() == 6 && words[1] == "queue" && words[2] == "bit" && words[4] == "stuck" &&
                     is_decimal(words[3]) && is_decimal(words[5])) begin
          p.queue = 1'b1;
          p.bit_index = words[3].atoi();
          if (words[5].atoi() > 1) begin
            fail($sformatf("%s: stuck value %s is not 0 or 1", where, words[5]));
            continue;
          end
          p.value = words[5].atoi();
          if (p.bit_index >= 64) begin
            fail($sformatf("%s: no bit %0d in the queue", where, p.bit_index));
            continue;
          end
        end else begin
          fail($sformatf("%s: cannot read the plant '%s'", where, line));
          continue;
        end
        if (planted[flag_of(p)]) begin
          fail($sformatf("%s: %s planted twice", where, p.queue ? "the queue" :
                         $sformatf("slice %0d bank %0d", p.slice, p.bank)));
          continue;
        end
        planted[flag_of(p)] = 1'b1;
        plants.push_back(p);
      end else if (words[0] == "expect") begin
        if (expect_given) begin
          fail($sformatf("%s: a second expect", where));
        end else if (words.size() != 2 || !is_hex(words[1]) || words[1].len() > 8) begin
          fail($sformatf("%s: cannot read the expected flags '%s'", where, line));
        end else begin
          value = words[1].atohex();
          if (value >> MACROS) begin
            fail($sformatf("%s: expected flags %h have bits above %0d", where, value, MACROS - 1));
          end
          expected = value[MACROS-1:0];
          expect_given = 1'b1;
        end
      end else begin
        fail($sformatf("%s: unknown statement '%s'", where, words[0]));
      end
    end
    $fclose(fd);
    if (!expect_given) fail($sformatf("case file %s gives no expect line", case_path));
    if (failures) finish_run();
    $display("bist: case %s: %0d plants (%s), expected flags %05h", case_name, plants.size(), plants_text(),
             expected);
  endtask

  // Collect the bytes that leave the ring
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) received.push_back(ring_out_data);
    else if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b", ring_out_valid));
  end

  // Send one frame and take the frame that returns
  task automatic ring_frame(bit write, int register, logic [31:0] data, output logic [31:0] returned);
    logic [7:0] header;
    header = {write, 3'd0, 4'(register)};
    received.delete();
    @(negedge ring_clk);
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i == 0) ? header : data[8*(i-1) +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (12) @(negedge ring_clk);
    if (received.size() != 5 || received[0] !== header) begin
      fail($sformatf("frame %h returned %0d bytes", header, received.size()));
      returned = 'x;
      return;
    end
    returned = {received[4], received[3], received[2], received[1]};
  endtask

  task automatic ring_write(int register, logic [31:0] data);
    logic [31:0] echo;
    ring_frame(1'b1, register, data, echo);
    repeat (RING_LANDING) @(negedge ring_clk);
  endtask

  task automatic ring_read(int register, output logic [31:0] value);
    ring_frame(1'b0, register, 32'h0, value);
  endtask

  // One transfer through the load port
  task automatic load_transfer(logic [13:0] address, logic [31:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_addr = address;
    load_data = data;
    do @(posedge clk); while (load_ready !== 1'b1);
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  // Plant one stuck bit
  // The signature goes to exactly one macro: a code word of the bank, or the low half of a queue
  // entry, which the queue macro sees on A_DIN[31:0] when the entry is pushed.
  task automatic plant(plant_t p, int index);
    int claims_before;
    string name;
    string where;
    logic [31:0] status;
    name = plant_text(p);
    claims_before = fault_claims;
    fault_claimer = "";
    fault_bit = p.bit_index;
    fault_value = p.value;
    fault_armed = 1'b1;
    if (p.queue) begin
      load_transfer({1'b1, 12'd0, 1'b0}, fault_signature);
      load_transfer({1'b1, 12'd0, 1'b1}, QUEUE_PLANT_HIGH);
    end else begin
      load_transfer({1'b0, 2'(p.slice), 2'(p.bank), 9'(37 + 11 * index)}, fault_signature);
    end
    repeat (PLANT_SETTLE) @(negedge clk);
    fault_armed = 1'b0;

    // exactly this macro claimed it
    where = p.queue ? "u_queue." : $sformatf("u_slice%0d.", p.slice);
    if (fault_claims - claims_before != 1) begin
      fail($sformatf("plant %s claimed by %0d macros", name, fault_claims - claims_before));
    end else if (!contains(fault_claimer, where) ||
                 (!p.queue && !contains(fault_claimer, $sformatf("g_bank[%0d].", p.bank)))) begin
      fail($sformatf("plant %s claimed by %s", name, fault_claimer));
    end else begin
      $display("bist: plant %s claimed by %s", name, fault_claimer);
    end

    // the entry is in the queue
    if (p.queue) begin
      ring_read(REG_STATUS, status);
      $display("bist: STATUS %h after the queue plant", status);
      if (status[STATUS_QUEUE_EMPTY] !== 1'b0 || status[24:16] !== 9'd1) begin
        fail($sformatf("STATUS %h after the queue plant: the entry is not queued", status));
      end
    end
  endtask

  // Empty the queue through CONTROL.flush
  // BIST is refused unless the queue is empty, and with CONTROL.run clear the entry stays queued.
  task automatic flush_queue();
    logic [31:0] status;
    ring_write(REG_CONTROL, 32'h2);
    ring_read(REG_STATUS, status);
    $display("bist: STATUS %h after CONTROL.flush", status);
    if (status[STATUS_QUEUE_EMPTY] !== 1'b1 || status[24:16] !== 9'd0) begin
      fail($sformatf("STATUS %h after CONTROL.flush: the queue is not empty", status));
    end
  endtask

  // Run BIST and check its flags
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    longint start_cycle;
    longint next_report;
    bit seen_busy;

    // the server is idle, so that the start is taken
    ring_read(REG_STATUS, status);
    $display("bist: %s: STATUS %h before the start", case_name, status);
    if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_QUEUE_EMPTY] !== 1'b1 ||
        status[STATUS_WRITE_IN_FLIGHT] !== 1'b0) begin
      fail($sformatf("STATUS %h before the start: the server is not idle", status));
    end

    $display("bist: %s: start through CONTROL.bist_start", case_name);
    start_cycle = core_cycles;
    ring_write(REG_CONTROL, 32'h4);
    seen_busy = 1'b0;
    next_report = 4000;
    do begin
      ring_read(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) seen_busy = 1'b1;
      if (core_cycles - start_cycle >= next_report) begin
        $display("bist: %s: STATUS %h after %0d cycles", case_name, status, core_cycles - start_cycle);
        next_report += 4000;
      end
    end while (status[STATUS_DONE] !== 1'b1 && status[STATUS_REFUSED] !== 1'b1 && !$isunknown(status) &&
               core_cycles - start_cycle < BIST_LIMIT);
    $display("bist: %s: STATUS %h after %0d cycles", case_name, status, core_cycles - start_cycle);
    ring_read(REG_BIST_RESULT, result);
    if ($isunknown(result)) read_text = $sformatf("%h", result);
    else if (result >> MACROS) read_text = $sformatf("%08h", result);
    else read_text = $sformatf("%05h", result[MACROS-1:0]);
    $display("bist: %s: BIST_RESULT %s, expected %05h", case_name, read_text, expected);

    if ($isunknown(status) || status[STATUS_DONE] !== 1'b1) fail("BIST did not finish");
    if (status[STATUS_REFUSED] !== 1'b0) fail("BIST start refused");
    if (!seen_busy) fail("BIST never seen busy");
    if (status[STATUS_PASSED] !== (expected == '0)) begin
      fail($sformatf("STATUS.passed is %b, expected %b", status[STATUS_PASSED], expected == '0));
    end
    if (result !== 32'(expected)) begin
      fail($sformatf("BIST_RESULT %s, expected %05h (missed %05h, extra %05h)", read_text, expected,
                     expected & ~result[MACROS-1:0], result[MACROS-1:0] & ~expected));
    end
  endtask

  // Stop a run that hangs, with its row
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin
    bit queue_planted;
    read_case();

    // Reset both domains
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    $display("bist: out of reset, load_ready %b", load_ready);

    // Plant every stuck bit
    queue_planted = 1'b0;
    foreach (plants[i]) begin
      plant(plants[i], i);
      if (plants[i].queue) queue_planted = 1'b1;
    end
    if (queue_planted) flush_queue();

    run_bist();
    finish_run();
  end

endmodule
