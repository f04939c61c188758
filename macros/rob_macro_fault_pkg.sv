// Register file fault injection and access counts

package rob_macro_fault_pkg;

  bit fault_on_64x64 = 1'b0;
  bit fault_on_32x46 = 1'b0;
  int fault_word = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // Read of each macro, counted from its last clear, that sees the fault
  // (0 for every read)
  int unsigned fault_read = 0;

  // Clock pulse checks, off unless a testbench turns them on
  // A scan shift pulses the gated clocks with the enables low, so users such
  // as a scan simulation leave this bit clear.
  bit clock_check_on = 1'b0;
  int unsigned clock_errors = 0;

  // Accesses per macro instance
  int unsigned reads_64x64 [string];
  int unsigned writes_64x64 [string];
  int unsigned reads_32x46 [string];
  int unsigned writes_32x46 [string];

  function automatic void clear_counts();
    reads_64x64.delete();
    writes_64x64.delete();
    reads_32x46.delete();
    writes_32x46.delete();
  endfunction

endpackage
