// Code replica slice

module crs_slice
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0] slice_index,

  input  logic disp_valid,
  input  logic [3:0] disp_channel,
  input  logic [DISPATCH_BITS-1:0] disp_entry,
  output logic [CHANNELS-1:0] disp_release,
  input  logic flush,
  input  logic clear,

  input  logic epoch_strobe,
  input  logic [7:0] epoch_tag,

  input  logic wr_valid,
  input  logic [1:0] wr_bank,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data,
  output logic [BANKS-1:0] wr_done,

  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [BANKS-1:0] bist_fail,
  output logic busy,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic [16*CHANNELS-1:0] replica_data,
  output logic [CHANNELS-1:0] replica_valid
);

endmodule
