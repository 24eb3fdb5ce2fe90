// Delay cell with its corner delay

`timescale 1ns/1ps

`ifndef DELAY_CELL_NS
`define DELAY_CELL_NS 0.6
`endif

module sg13g2_dlygate4sd3_1 (
  input  wire A,
  output wire X
);

  assign #(`DELAY_CELL_NS) X = A;

endmodule
