// Giske-CRS bench controls

package crs_tb_pkg;

  // fault injection
  // Every macro that sees a functional write of the signature while armed claims the fault,
  // and keeps the stuck bit on every later access. A macro takes fault_bit and fault_value
  // when it claims, so macros planted one after another may hold different bits and values.
  // fault_claimer names the macro that claimed last.
  bit fault_armed = 1'b0;
  logic [31:0] fault_signature = 32'h5A3C_96E1;
  int fault_bit = 0;
  bit fault_value = 1'b1;
  int fault_claims = 0;
  string fault_claimer = "";

  // macro rule checks
  // The bench sets macro_checks once reset has acted.
  bit macro_checks = 1'b0;
  int macro_violations = 0;

endpackage
