// Epoch strobe pipeline

module crs_epoch_pipe
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic epoch_strobe,
  input  logic [7:0] epoch_tag,
  output logic [SLICES-1:0] slice_strobe,
  output logic [SLICES-1:0][7:0] slice_tag,
  output logic last_tag_valid,
  output logic [7:0] last_tag
);

  localparam int HALVES = 2;
  localparam int SLICES_PER_HALF = SLICES / HALVES;

  logic input_strobe;
  logic [7:0] input_tag;
  logic [HALVES-1:0] half_strobe;
  logic [HALVES-1:0][7:0] half_tag;
  logic [SLICES-1:0] slice_strobe_q;
  logic [SLICES-1:0][7:0] slice_tag_q;
  logic last_valid_q;
  logic [7:0] last_tag_q;

  // Capture the port
  // The input register is reset with the core, so a strobe during the core
  // reset is dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_strobe <= 1'b0;
      input_tag <= 8'd0;
    end else begin
      input_strobe <= epoch_strobe;
      if (epoch_strobe) begin
        input_tag <= epoch_tag;
      end
    end
  end

  // Split towards the west and east halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_strobe <= '0;
      half_tag <= '0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        half_strobe[h] <= input_strobe;
        half_tag[h] <= input_tag;
      end
    end
  end

  // Drive one copy per slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_strobe_q <= '0;
      slice_tag_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_strobe_q[s] <= half_strobe[s / SLICES_PER_HALF];
        slice_tag_q[s] <= half_tag[s / SLICES_PER_HALF];
      end
    end
  end

  // Keep the last tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
      last_tag_q <= 8'd0;
    end else if (input_strobe) begin
      last_valid_q <= 1'b1;
      last_tag_q <= input_tag;
    end
  end

  assign slice_strobe = slice_strobe_q;
  assign slice_tag = slice_tag_q;
  assign last_tag_valid = last_valid_q;
  assign last_tag = last_tag_q;

endmodule
