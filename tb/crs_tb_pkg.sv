// Giske-CRS bench controls

package crs_tb_pkg;

  // fault injection
  // A macro claims the fault when it sees a functional write of the signature while armed.
  // The claim stores its instance name, so every later access compares against %m.
  bit fault_armed = 1'b0;
  logic [31:0] fault_signature = 32'h5A3C_96E1;
  int fault_bit = 0;
  bit fault_value = 1'b1;
  string failing_macro = "";
  int fault_claims = 0;

  // macro rule checks
  // The bench sets macro_checks once reset has acted.
  bit macro_checks = 1'b0;
  int macro_violations = 0;

endpackage
