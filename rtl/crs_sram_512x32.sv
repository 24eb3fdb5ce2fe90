// Code bank SRAM wrapper

module crs_sram_512x32 (
  input  logic clk,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [8:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_address,
  input  logic [31:0] bist_write_data
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({32{1'b1}})
  );

endmodule
