// Code replica server

module crs_top
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic epoch_strobe,
  input  logic [7:0] epoch_tag,

  input  logic load_valid,
  output logic load_ready,
  input  logic [13:0] load_addr,
  input  logic [31:0] load_data,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic [64*CHANNELS-1:0] replica_data,
  output logic [4*CHANNELS-1:0] replica_valid
);

endmodule
