// Code bank SRAM model

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  import crs_tb_pkg::*;

  localparam int WORDS = 512;
  localparam int BITS = 32;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_word = '0;
  string self_name = "";
  bit faulty = 1'b0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  logic last_bist_en = 1'b0;
  logic last_enables = 1'b0;

  // fill with a pattern
  // Unloaded words then read as noise, so a wrong address shows in the samples.
  initial begin
    self_name = $sformatf("%m");
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = {(BITS+31)/32{32'h9E37_79B9 * (i + 1)}};
    end
  end

  // select port
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic logic [BITS-1:0] stuck(input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    if (faulty) begin
      result[stuck_bit % BITS] = stuck_value;
    end
    return result;
  endfunction

  // claim the injected fault
  // The bit and its value are taken now and kept, whatever the bench plants after.
  always @(posedge A_CLK) begin
    if (fault_armed && !faulty && !A_BIST_EN && A_MEN && A_WEN) begin
      if (A_DIN[31:0] == fault_signature) begin
        stuck_bit = fault_bit;
        stuck_value = fault_value;
        faulty = 1'b1;
        fault_claims = fault_claims + 1;
        fault_claimer = self_name;
        $display("bench: stuck bit %0d at %0d injected in %s", stuck_bit, stuck_value, self_name);
      end
    end
  end

  // access
  always @(posedge clock) begin
    logic [BITS-1:0] written;
    if (enable && write) begin
      written = stuck((memory[address] & ~mask) | (data & mask));
      memory[address] <= written;
      if (read) begin
        read_word <= written;
      end
    end else if (enable && read) begin
      read_word <= stuck(memory[address]);
    end
  end

  assign A_DOUT = read_word;

  // check the guard cycles around A_BIST_EN
  // Both enables must be low in the cycle before and the cycle after every change of A_BIST_EN.
  always @(posedge A_CLK) begin
    if (macro_checks && A_BIST_EN != last_bist_en && (last_enables || A_MEN || A_BIST_MEN)) begin
      macro_violations = macro_violations + 1;
      $display("BENCH FAIL %t %s: memory enabled next to an A_BIST_EN change", $time, self_name);
      $error("macro guard cycle");
    end
    last_bist_en <= A_BIST_EN;
    last_enables <= A_MEN | A_BIST_MEN;
  end

endmodule
