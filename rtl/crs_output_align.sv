// Replica output alignment

module crs_output_align
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0][16*CHANNELS-1:0] slice_data,
  input  logic [SLICES-1:0][CHANNELS-1:0] slice_valid,
  output logic [64*CHANNELS-1:0] replica_data,
  output logic [4*CHANNELS-1:0] replica_valid
);

  logic [SLICES-1:0][16*CHANNELS-1:0] data_q;
  logic [SLICES-1:0][CHANNELS-1:0] valid_q;

  // Register every slice at the same depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= '0;
    end else begin
      data_q <= slice_data;
      valid_q <= slice_valid;
    end
  end

  assign replica_data = data_q;
  assign replica_valid = valid_q;

endmodule
