// REVISION read at every ring node

`timescale 1ns/1ps

module revision_tb;

  import crs_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam int NODES = SLICES + 1;
  localparam logic [31:0] READ_FILL = 32'hA5C3_5A3C;
  localparam int TOP_REVISION = 7;
  localparam int SLICE_REVISION = 6;
  localparam int TOP_ID = 6;
  localparam int SLICE_CHANNEL_ENABLE = 0;
  localparam logic [31:0] TOP_ID_VALUE = {24'h435253, 8'(CHANNELS)};
  localparam logic [31:0] CHANNEL_ENABLE_RESET = 32'((64'd1 << CHANNELS) - 1);
  localparam int RETURN_CYCLES = 12;
  localparam int LANDING_CYCLES = 16;
  localparam real WATCHDOG_NS = 100000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
  string rows [$];
  logic [31:0] revision_value;

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  crs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .epoch_strobe(1'b0),
    .epoch_tag(8'h00),
    .load_valid(1'b0),
    .load_ready(load_ready),
    .load_addr(14'h0000),
    .load_data(32'h0000_0000),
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

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("revision: FAIL %s", message);
  endfunction

  // Take every byte that leaves the ring
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) received.push_back(ring_out_data);
    else if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b at %.0f ns", ring_out_valid, $realtime));
  end

  // Send one frame: a header, then four data bytes, least significant first
  task automatic send_frame(bit write, int node, int register, logic [31:0] data, output logic [31:0] returned,
                            output bit complete);
    logic [7:0] header;
    header = {write, 3'(node), 4'(register)};
    received.delete();
    @(negedge ring_clk);
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i == 0) ? header : data[8*(i-1) +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (RETURN_CYCLES) @(negedge ring_clk);

    // Check that the same frame came back whole
    complete = (received.size() == 5) && (received[0] === header);
    returned = complete ? {received[4], received[3], received[2], received[1]} : 'x;
    if (!complete) begin
      fail($sformatf("node %0d register %0d: frame %h came back as %0d bytes, header %h", node, register, header,
                     received.size(), received.size() ? received[0] : 8'hxx));
    end
  endtask

  task automatic read_register(int node, int register, output logic [31:0] value, output bit complete);
    send_frame(1'b0, node, register, READ_FILL, value, complete);
  endtask

  task automatic write_register(int node, int register, logic [31:0] data);
    logic [31:0] echo;
    bit complete;
    send_frame(1'b1, node, register, data, echo, complete);
    if (complete && echo !== data) begin
      fail($sformatf("node %0d register %0d: the write of %h returned %h, not its own data", node, register, data,
                     echo));
    end
    repeat (LANDING_CYCLES) @(negedge ring_clk);
  endtask

  // Name what a REVISION read gave
  function automatic string judge_read(int node, int register, logic [31:0] value, string when);
    if (value === revision_value) return "pass";
    if (value === READ_FILL) begin
      fail($sformatf("node %0d register %0d %s read %h, the frame passed unchanged", node, register, when, value));
      return "unchanged";
    end
    fail($sformatf("node %0d register %0d %s read %h, expected %h", node, register, when, value, revision_value));
    return "wrong";
  endfunction

  // Check one node: a register it has, then REVISION, a write to it and REVISION again
  task automatic check_node(int node);
    int known;
    int register;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    bit complete;
    string verdict_first;
    string verdict_second;

    known = (node == 0) ? TOP_ID : SLICE_CHANNEL_ENABLE;
    expected = (node == 0) ? TOP_ID_VALUE : CHANNEL_ENABLE_RESET;
    register = (node == 0) ? TOP_REVISION : SLICE_REVISION;

    read_register(node, known, value, complete);
    if (complete && value !== expected) begin
      fail($sformatf("node %0d register %0d read %h where the node gives %h: the ring is not answering", node,
                     known, value, expected));
    end
    $display("revision: node %0d register %0d reads %h", node, known, value);

    read_register(node, register, first, complete);
    verdict_first = complete ? judge_read(node, register, first, "before the write") : "lost";
    write_register(node, register, ~revision_value);
    read_register(node, register, second, complete);
    verdict_second = complete ? judge_read(node, register, second, "after the write") : "lost";
    if (second === ~revision_value) fail($sformatf("node %0d register %0d took the write", node, register));
    $display("revision: node %0d register %0d reads %h, after writing %h reads %h", node, register, first,
             ~revision_value, second);
    rows.push_back($sformatf("revision: %s %s %h %h %s %s", pad($sformatf("%0d", node), 4),
                             pad($sformatf("%0d", register), 8), first, second, pad(verdict_first, 11), verdict_second));
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    $fatal(1, "REVISION check timed out");
  end

  // Take the expected value from the build's make rule
  // A run without one has nothing to hold the part to, so it stops here.
  function automatic bit expected_revision(output logic [31:0] value);
    string text;
    value = 'x;
    if (!$value$plusargs("revision=%s", text)) begin
      fail("no expected REVISION: give the build's value as +revision=HHHHHHHH");
      return 1'b0;
    end
    if (text.len() != 8) begin
      fail($sformatf("+revision=%s is not eight hex digits", text));
      return 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
        fail($sformatf("+revision=%s is not eight hex digits", text));
        return 1'b0;
      end
    end
    value = text.atohex();
    return 1'b1;
  endfunction

  initial begin
    if (!expected_revision(revision_value)) $fatal(1, "REVISION check has no expected value");

    // Reset both domains, then let the synchronizers release
    $display("revision: reading REVISION (%h) at %0d nodes", revision_value, NODES);
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    for (int node = 0; node < NODES; node++) check_node(node);

    $display("revision: node register before   after    read        read after the write");
    foreach (rows[i]) $display("%s", rows[i]);
    if (failures) begin
      $display("revision: FAIL, %0d faults", failures);
      $fatal(1, "REVISION check failed");
    end
    $display("revision: PASS, every node reads %h and keeps it across a write", revision_value);
    $finish;
  end

endmodule
