// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 20.0;
  localparam real INPUT_DELAY = 2.0;
  localparam int SEGMENTS = 6;
  localparam int SEGMENT = LONGEST + 9;
  localparam int SHIFTS = SEGMENTS * SEGMENT;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit sent [CHAINS][SHIFTS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int failures = 0;
  bit port_failed = 1'b0;
  bit shifting = 1'b0;
  int shift_edges = 0;

`ifdef SCAN_TOP
  crs_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .epoch_strobe(1'b0),
    .epoch_tag(8'h00),
    .load_valid(1'b0),
    .load_ready(),
    .load_addr(14'h0000),
    .load_data(32'h0000_0000),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(),
    .ring_out_data(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .replica_data(),
    .replica_valid()
  );
`else
  crs_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_index(2'd0),
    .disp_valid(1'b0),
    .disp_channel(4'h0),
    .disp_entry(58'h0),
    .disp_release(),
    .flush(1'b0),
    .clear(1'b0),
    .epoch_strobe(1'b0),
    .epoch_tag(8'h00),
    .wr_valid(1'b0),
    .wr_bank(2'd0),
    .wr_addr(9'h000),
    .wr_data(32'h0000_0000),
    .wr_done(),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'h000),
    .bist_data(1'b0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(),
    .busy(),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h00),
    .ring_out_valid(),
    .ring_out_data(),
    .replica_data(),
    .replica_valid()
  );
`endif

`ifdef SCAN_TOP
  // Watch the code-load and epoch port registers
  // Shift must never sample their D pins, which its constraints leave untimed, so each edge that reaches
  // one of them while shifting must find its scan enable high.
  int port_edges [];
  int port_faults = 0;

  task automatic port_edge(int index, logic enable);
    if (!shifting) return;
    port_edges[index]++;
    if (enable !== 1'b1) begin
      port_faults++;
      if (port_faults <= 10)
        $display("scan: FAIL port register %s took a shift edge at %.3f ns with SCE %b", port_register_name(index),
                 $realtime, enable);
    end
  endtask

  `include "port_registers.svh"

  // Judge every port register's edges
  task automatic report_port_registers();
    longint checked_edges = 0;
    int short_registers = 0;
    if (PORT_REGISTERS == 0 || PORT_REGISTERS < PORT_INPUTS) begin
      $display("scan: FAIL %0d port registers for %0d code-load and epoch input bits", PORT_REGISTERS, PORT_INPUTS);
      port_failed = 1'b1;
    end
    for (int index = 0; index < PORT_REGISTERS; index++) begin
      checked_edges += port_edges[index];
      if (port_edges[index] != shift_edges) begin
        short_registers++;
        if (short_registers <= 10)
          $display("scan: FAIL port register %s took %0d edges of %0d", port_register_name(index), port_edges[index],
                   shift_edges);
      end
    end
    if (port_faults || short_registers) begin
      $display("scan: FAIL port registers, %0d edges with SCE not high, %0d registers with a wrong edge count",
               port_faults, short_registers);
      port_failed = 1'b1;
    end else begin
      $display("scan: port registers: %0d registers of %0d input bits, %0d edges each, %0d edges checked with SCE high",
               PORT_REGISTERS, PORT_INPUTS, shift_edges, checked_edges);
    end
  endtask
`endif

  // Build each chain's sequence
  // Segments: 0s, 1s, 0s (both directions of data), a walking 1, a walking 0, and a
  // sequence seeded by the chain's number, so that data from a wrong chain shows.
  function automatic bit pattern(int chain, int shift);
    int segment = shift / SEGMENT;
    int position = shift % SEGMENT;
    int stride = 5 + chain % 7;
    case (segment)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'b0;
      3: return position % stride == 0;
      4: return position % stride != 0;
      default: begin
        int unsigned state = 32'h1234_5679 * (chain + 1) + 32'h9E37_79B9 * shift;
        state = state ^ (state >> 13);
        state = state * 32'h5BD1_E995;
        return state[17];
      end
    endcase
  endfunction

  // Compare one output after a shift edge
  task automatic compare(int chain, int shift);
    int length = CHAIN_LENGTH[chain];
    int source = shift - length + 1;
    logic expected;
    logic seen;
    if (length == 0 || source < 0) return;
    expected = sent[chain][source] ^ CHAIN_INVERTED[chain];
    seen = scan_out[chain];
    checked[chain]++;
    if (seen !== 1'b0 && seen !== 1'b1) begin
      unknowns[chain]++;
      if (unknowns[chain] == 1) $display("scan: chain %0d gives %b after shift %0d", chain, seen, shift);
    end else if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] == 1)
        $display("scan: chain %0d gives %b after shift %0d, expected %b (bit sent at shift %0d)", chain, seen,
                 shift, expected, source);
    end
  endtask

  initial begin
    $display("scan: %0d chains, longest %0d, %0d shifts at %.0f ns", CHAINS, LONGEST, SHIFTS, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("scan: chain %0d was not traced", chain);
        failures++;
      end
      for (int shift = 0; shift < SHIFTS; shift++) sent[chain][shift] = pattern(chain, shift);
    end

    // Shift every chain at once
    // Each bit is driven 2 ns after the clock's edge at the pin, inside the 8 ns that the scan ports
    // allow, and taken at the next edge. Outputs are compared 1 ns before the next edge, after the
    // latest stagger group's edge.
    // Hold scan_en high for a shift period before the first edge, as a tester does that sets it after the
    // edge before. In the slow run scan_en reaches the late scan-enable latch through 21 delay cells
    // (12.6 ns), after that latch closed at the first edge, so the top's scan enable was unknown there.
    #(PERIOD);
`ifdef SCAN_TOP
    port_edges = new[PORT_REGISTERS];
`endif
    shifting = 1'b1;

    // Give one edge ahead of the first shift, so that the first bit is driven after an edge too
    #(PERIOD / 4) clk = 1'b1;
    shift_edges++;
    #(INPUT_DELAY);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];
    #(PERIOD / 2 - INPUT_DELAY) clk = 1'b0;
    #(PERIOD / 2);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      clk = 1'b1;
      shift_edges++;
      #(INPUT_DELAY);
      if (shift + 1 < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][shift + 1];
      end
      #(PERIOD / 2 - INPUT_DELAY) clk = 1'b0;
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) compare(chain, shift);
      #(1.0);
      if (shift % SEGMENT == SEGMENT - 1) $display("scan: segment %0d of %0d shifted", shift / SEGMENT + 1, SEGMENTS);
    end

    shifting = 1'b0;

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) continue;
      if (mismatches[chain] || unknowns[chain] || checked[chain] != SHIFTS - CHAIN_LENGTH[chain] + 1) begin
        failures++;
        $display("scan: chain %0d FAIL, %0d flip-flops, %0d mismatches and %0d unknown of %0d", chain,
                 CHAIN_LENGTH[chain], mismatches[chain], unknowns[chain], checked[chain]);
      end else begin
        $display("scan: chain %0d shifts through %0d flip-flops, %0d bits compared", chain, CHAIN_LENGTH[chain],
                 checked[chain]);
      end
    end
`ifdef SCAN_TOP
    report_port_registers();
`endif
    if (failures || port_failed) begin
      $display("scan: FAIL, %0d chains%s", failures, port_failed ? " and the port registers" : "");
      $fatal(1, "scan shift failed");
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
