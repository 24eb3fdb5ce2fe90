// Shift clock stagger

module crs_clock_stagger
  import crs_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic [SLICES-1:0] slice_clk,
  output logic top_clk
);

  localparam int STEPS = 4;

  logic [STEPS:0] tap;
  logic shift_select;

  // Cascade the taps
  assign tap[0] = clk;

  for (genvar k = 1; k <= STEPS; k++) begin : g_step
    crs_delay_step u_step (
      .clk_in(tap[k-1]),
      .clk_out(tap[k])
    );
  end

  assign shift_select = scan_en & test_mode;

  // Pick each group's clock
  // Group order along the taps is slice 0, slice 1, top, slice 2, slice 3, so
  // the top is never more than two steps from any slice.
  crs_clock_mux u_slice0_mux (
    .clk0(clk),
    .clk1(tap[0]),
    .select(shift_select),
    .clk_out(slice_clk[0])
  );

  crs_clock_mux u_slice1_mux (
    .clk0(clk),
    .clk1(tap[1]),
    .select(shift_select),
    .clk_out(slice_clk[1])
  );

  crs_clock_mux u_top_mux (
    .clk0(clk),
    .clk1(tap[2]),
    .select(shift_select),
    .clk_out(top_clk)
  );

  crs_clock_mux u_slice2_mux (
    .clk0(clk),
    .clk1(tap[3]),
    .select(shift_select),
    .clk_out(slice_clk[2])
  );

  crs_clock_mux u_slice3_mux (
    .clk0(clk),
    .clk1(tap[4]),
    .select(shift_select),
    .clk_out(slice_clk[3])
  );

endmodule
