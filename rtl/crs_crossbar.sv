// Bank to channel crossbar

module crs_crossbar
  import crs_pkg::*;
(
  input  logic [BANKS-1:0][CHANNELS-1:0] read_refill,
  input  logic [BANKS-1:0][CHANNELS-1:0] read_prefetch,
  input  logic [BANKS-1:0][2:0] read_generation,
  input  logic [BANKS-1:0][31:0] read_word,

  output logic [CHANNELS-1:0] refill_return,
  output logic [CHANNELS-1:0][2:0] refill_return_generation,
  output logic [CHANNELS-1:0][31:0] refill_return_word,
  output logic [CHANNELS-1:0] prefetch_return,
  output logic [CHANNELS-1:0][2:0] prefetch_return_generation,
  output logic [CHANNELS-1:0][31:0] prefetch_return_word
);

  // Route each bank's word to its channel and slot
  // A slot has one grant a cycle and every read takes the same time, so at
  // most one bank returns to a slot in a cycle and the words can be ORed.
  always_comb begin
    refill_return = '0;
    refill_return_generation = '0;
    refill_return_word = '0;
    prefetch_return = '0;
    prefetch_return_generation = '0;
    prefetch_return_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (read_refill[b][c]) begin
          refill_return[c] = 1'b1;
          refill_return_generation[c] = refill_return_generation[c] | read_generation[b];
          refill_return_word[c] = refill_return_word[c] | read_word[b];
        end
        if (read_prefetch[b][c]) begin
          prefetch_return[c] = 1'b1;
          prefetch_return_generation[c] = prefetch_return_generation[c] | read_generation[b];
          prefetch_return_word[c] = prefetch_return_word[c] | read_word[b];
        end
      end
    end
  end

endmodule
