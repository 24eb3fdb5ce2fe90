// Reset on clock edges

module crs_edge_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic edge_rst_n
);

  logic [STAGES-1:0] stage;

  // Pass the reset through plain flip-flops
  // The stages have no clear of their own, so the reset they give is asserted
  // as well as released on a clock edge, a few cycles after the core reset.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n};
  end

  // Take the port directly in test mode
  sg13g2_mux2_1 u_test_mux (
    .A0(stage[STAGES-1]),
    .A1(rst_n),
    .S(test_mode),
    .X(edge_rst_n)
  );

endmodule
