Mutants and coverage
====================

The sign-off command's mutant check was run on both levels with the
testbench of commit "Add the self-checking top-level testbench and its
reference model". It passed the bars at both levels, with survivors:

=====  ======================================================================  ===========================
Level  Survivor (file: change)                                                 Answered by
=====  ======================================================================  ===========================
top    rob_bist_seq.sv:61: reset value of ``tap_serial`` stuck at 1             equivalent (below)
top    rob_clock_gate.sv:10: test enable inverted at a header write gate        macro clock check, same_line
top    rob_sib_net.sv:84: ``seq_update`` never reset                            reset_tap
top    rob_bist.sv:100: ``if (idle)`` inverted in the element logic             equivalent (below)
top    rob_retire.sv:218: ``~bist_sel`` stuck at 1 in ``second_edge``           equivalent (below)
bank   rob_clock_gate.sv:10: test enable stuck at 1                             macro clock check, same_line
bank   rob_slot_alloc.sv:121: slot 7's token flag stuck after first use         exactly 32 slots, same_line
bank   rob_retire.sv:143: one ID bit of a promoted offer stuck at 1             same-ID pairs in every slot, same_id
bank   rob_bist.sv:128: BIST data write enable stuck at 1                       access count of a run, bist_fault
bank   rob_retire.sv:125: one term of the oldest-ready pick stuck at 0          oldest-first pairs, mixed
=====  ======================================================================  ===========================

After the new tests the same draw gave 30 of 30 and 20 of 20 at the bank,
and 29 of 30 and 18 of 20 at the top. Coverage at the top rose to 100% of
lines (881 of 881) and of branches (393 of 393), and all eleven runs took
10.6 s of simulation together.

The three top survivors change nothing that a port or a macro pin can see:

- ``tap_serial`` is read only in the cycle after a synchronized TAP start
  edge, and that edge loaded it. A reset clears the request at the same time,
  so its reset value is never read.
- The mutated ``element`` clear happens in the idle and drain states whenever
  the bank holds no slot. Every run is entered through the drain with no slot
  allocated, because steering holds the bank until ``run`` falls, so
  ``element`` is already 0 at every entry, and it drives nothing outside the
  run.
- ``second_edge`` differs only if a functional second-beat read meets
  ``bist_sel`` high. The select rises only with no slot allocated, and no
  grant reaches a bank that holds nothing.

These rest on reasoning over the RTL, not on a proof. The oldest-first test
met 911 of the 992 ordered slot pairs of bank 0.
