// Reset synchronizer

module crs_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synced_rst_n
);

  logic [STAGES-1:0] stage;

  // Release through the flop chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Take the port directly in test mode
  sg13g2_mux2_1 u_test_mux (
    .A0(stage[STAGES-1]),
    .A1(rst_n),
    .S(test_mode),
    .X(synced_rst_n)
  );

endmodule
