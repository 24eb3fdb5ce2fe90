// Memory BIST bench through the ring

`timescale 1ns/1ps

module bist_tb;

  import crs_pkg::*;
  import crs_tb_pkg::*;

  localparam real CORE_PERIOD = 8.511;
  localparam real RING_PERIOD = 40.0;
  localparam int RING_LANDING = 16;
  localparam int BIST_LIMIT = 40000;
  localparam int MACROS = SLICES * BANKS + 1;
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_BIST_RESULT = 2;
  localparam int STATUS_BUSY = 4;
  localparam int STATUS_DONE = 5;
  localparam int STATUS_REFUSED = 6;
  localparam int STATUS_PASSED = 7;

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
    $display("bist: FAIL %s", message);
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

  // Write one code word through the load port
  task automatic code_write(int slice, int bank, int word, logic [31:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_addr = {1'b0, 2'(slice), 2'(bank), 9'(word)};
    load_data = data;
    do @(posedge clk); while (load_ready !== 1'b1);
    @(negedge clk);
    load_valid = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // Run BIST and check its flags
  task automatic run_bist(string name, logic [MACROS-1:0] expected);
    logic [31:0] status;
    logic [31:0] result;
    longint start_cycle;
    longint next_report;
    bit seen_busy;
    $display("bist: %s: start through CONTROL.bist_start", name);
    start_cycle = core_cycles;
    ring_write(REG_CONTROL, 32'h4);
    seen_busy = 1'b0;
    next_report = 4000;
    do begin
      ring_read(REG_STATUS, status);
      if (status[STATUS_BUSY] === 1'b1) seen_busy = 1'b1;
      if (core_cycles - start_cycle >= next_report) begin
        $display("bist: %s: STATUS %h after %0d cycles", name, status, core_cycles - start_cycle);
        next_report += 4000;
      end
    end while (status[STATUS_DONE] !== 1'b1 && status[STATUS_REFUSED] !== 1'b1 && !$isunknown(status) &&
               core_cycles - start_cycle < BIST_LIMIT);
    $display("bist: %s: STATUS %h after %0d cycles", name, status, core_cycles - start_cycle);
    ring_read(REG_BIST_RESULT, result);
    $display("bist: %s: BIST_RESULT %h, expected %h", name, result, expected);

    if ($isunknown(status) || status[STATUS_DONE] !== 1'b1) fail($sformatf("%s: BIST did not finish", name));
    if (status[STATUS_REFUSED] !== 1'b0) fail($sformatf("%s: BIST start refused", name));
    if (!seen_busy) fail($sformatf("%s: BIST never seen busy", name));
    if (status[STATUS_PASSED] !== (expected == '0)) fail($sformatf("%s: STATUS.passed is %b", name, status[STATUS_PASSED]));
    if (result !== 32'(expected)) fail($sformatf("%s: BIST_RESULT %h, expected %h", name, result, expected));
  endtask

  initial begin
    automatic int fault_slice = 3;
    automatic int fault_bank = 2;
    void'($value$plusargs("fault_slice=%d", fault_slice));
    void'($value$plusargs("fault_bank=%d", fault_bank));

    // Reset both domains
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    $display("bist: out of reset, load_ready %b", load_ready);

    // Run with no fault
    run_bist("no fault", '0);

    // Inject a stuck bit into one bank
    // The macro that sees the signature written takes the fault for every later access.
    fault_armed = 1'b1;
    fault_bit = 5;
    fault_value = 1'b1;
    code_write(fault_slice, fault_bank, 37, fault_signature);
    fault_armed = 1'b0;
    if (fault_claims != 1) fail($sformatf("%0d macros took the stuck bit", fault_claims));
    $display("bist: stuck bit %0d at %0d in slice %0d bank %0d", fault_bit, fault_value, fault_slice, fault_bank);

    // Run with the stuck bit
    run_bist("stuck bit", MACROS'(1) << (BANKS * fault_slice + fault_bank));

    if (failures) begin
      $display("bist: FAIL, %0d faults", failures);
      $fatal(1, "BIST check failed");
    end
    $display("bist: PASS after %0d core cycles", core_cycles);
    $finish;
  end

endmodule
