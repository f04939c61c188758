// Register file fault injection

package rob_macro_fault_pkg;

  bit fault_on_64x64 = 1'b0;
  bit fault_on_32x46 = 1'b0;
  int fault_word = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

endpackage
