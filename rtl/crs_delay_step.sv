// Stagger delay step

module crs_delay_step (
  input  logic clk_in,
  output logic clk_out
);

  localparam int CELLS = 6;

  logic [CELLS:0] node;

  assign node[0] = clk_in;

  // Chain the delay cells
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    sg13g2_dlygate4sd3_1 u_delay (
      .A(node[i]),
      .X(node[i+1])
    );
  end

  assign clk_out = node[CELLS];

endmodule
