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

These rest on reasoning over the RTL, not on a proof. The invariants that
they rest on are now asserted in simulation (next section), which is still no
proof. The oldest-first test met 911 of the 992 ordered slot pairs of bank 0.

Invariants of the equivalent survivors
--------------------------------------

``tb/rob_invariants.sv`` asserts the invariant behind each argument above, as
concurrent assertions sampled at ``clk`` and held off until the domain's reset
has been low once: one checker on the BIST sequencer, and one checker on each
of the eight banks. Every failure prints ``INVARIANT <name>:`` through
``$error``.

==================  ======================  ============================================================
Assertion           Survivor                Invariant, on the signals it reads
==================  ======================  ============================================================
tap_serial_loaded   rob_bist_seq.sv:61      Whenever ``u_bist_seq`` reads ``tap_serial``, that is when
                    (assignment at line     it accepts a start that the register port does not give
                    64)                     (``accept && !csr_start``, where ``accept_serial`` goes into
                                            ``serial``), the cycle before had a synchronized start edge
                                            out of reset (``rst_n && tap_start_edge``), and
                                            ``tap_serial`` equals the ``tap_bist_serial`` of that cycle:
                                            that edge loaded it, so its reset value is never read.
bist_drain_empty    rob_bist.sv:100         In every cycle in which ``u_bankN.u_bist.state`` is
                                            ``STATE_DRAIN``, ``u_bankN.allocated`` is 0. Eight banks.
bist_sel_quiet      rob_retire.sv:218       In every cycle in which ``u_bankN.bist_sel`` is high,
                                            ``u_bankN.allocated`` is 0 and ``granted_own``,
                                            ``data_ren`` and ``header_ren`` of ``u_bankN.u_retire`` are
                                            low: no slot, no grant and no functional macro read. Eight
                                            banks.
==================  ======================  ============================================================

Two corrections to the arguments above, from reading the mutated logic:

- The element mutant is, in the tool's words, "the case match for 'if (idle)
  begin' inverted, in the logic of u_bankN.u_bist.element": the match of
  ``STATE_WAIT`` at line 100, not the ``idle`` condition. After the case
  becomes a mux tree the ``STATE_RUN`` arm still comes first, so the mutant
  holds ``element`` in WAIT and clears it in IDLE and DRAIN whenever ``idle``
  is high. In the RTL as written ``element`` is not 0 between runs: it keeps 5,
  the last element, from the end of a run until the WAIT clear. "Already 0 at
  every entry" holds for the mutant, and it needs ``bist_drain_empty``: every
  run leaves RUN through at least one DRAIN cycle, where the mutant then
  clears ``element``, and a reset clears it before the first run.
- ``bist_sel`` rises and falls at the same edges as ``run``, so
  ``bist_sel_quiet`` also covers every DRAIN cycle; ``bist_drain_empty`` is the
  narrower statement that the element mutant needs.

What the arguments take from the structure of a single module is not
asserted: ``element`` is read only under ``running`` or in the RUN arm; the
reset clears ``tap_request`` in the block that loads ``tap_serial``; and the
mutated ``second_edge`` differs only when ``bist_sel``, ``data_ren`` and
``data_raddr[0]`` are high together, which ``bist_sel_quiet`` excludes.

The sign-off bench does not hold these checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command forbids a bench that reaches inside ``dut``, and its
mutant check simulates the bench on a flattened copy of ``rob_top`` whose nets
are renamed, so no reference into the design can build there (the gate-level
runs would meet the same limit, not tried). A copy of the project with the
checkers in the bench and in design.json's bench files gave (``--only
design,bench,coverage,mutants``, build/h_invariants/literal_top; the line
numbers are those of that copy)::

  FAIL  design       13 of 14 items passed, 12 s
          fail bench/inside: 71 places where the bench reaches inside the design: tb/rob_invariants.sv:133 dut.u_bist_seq, ...
  PASS  bench        16 of 16 items passed, 345 s
  PASS  coverage     3 of 3 items passed, 356 s
  ERROR mutants      0 of 1 items passed, 370 s
          error run: the bench does not build: %Error: tb/rob_invariants.sv:133:34: Can't find definition of 'u_bist_seq' in dotted scope/variable: 'rob_tb.dut.u_bist_seq'; ...

So ``rob_tb`` instantiates ``rob_invariants`` only when ``ROB_INVARIANTS`` is
defined. The sign-off command does not define it, and design.json's bench is
unchanged; ``tools/bench_invariants.sh`` defines it. The assertions therefore
can't catch a mutant in the sign-off count. They check, in every run of the
bench, the invariants that make the three survivors equivalent.

Runs with the assertions
~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-invariants`` (tools/bench_invariants.mk) runs the eleven
runs of design.json's bench with the assertions, in the simulator and in
Verilator with the sign-off command's flags. All 22 end on BENCH PASS with no assertion
failing. Over the eleven runs the assertions judged 4 reads of ``tap_serial``
(reset_core 1, reset_tap 1, tap 2), 404 DRAIN cycles and 65,044 cycles with
``bist_sel`` high in the simulator, and 4, 408 and 65,688 in Verilator. The five runs
without BIST (workload, same_id, same_line, mixed, reset_cfg) judge none.

``make bench-invariants-bad`` applies each case of ``tests/cases/invariant_*/``
to a copy of rtl/ under build/h_invariants/bad/, runs the run that its
``expect.txt`` names in the simulator, and fails unless that case's assertion fires:

=====================  =========================================  =====  =====================================
Case                   Patch                                      Run    Result
=====================  =========================================  =====  =====================================
invariant_tap_serial   rob_bist_seq.sv: ``tap_serial`` loaded     tap    tap_serial_loaded fired once, on the
                       through one more register stage, so the           serial start (read 0, edge gave 1);
                       read in the cycle after the edge sees the         the bench failed later ("serial BIST
                       older value                                       through the TAP never showed busy")
invariant_bist_drain   rob_top.sv: ``bist_active`` is             bist   bist_drain_empty fired 32 times
                       ``bank_bist_wait`` alone, so steering             (first: bank 5 holds slots 03eb7edf
                       releases a bank when its run starts               in DRAIN), bist_sel_quiet 4,835 times;
                                                                         the bench failed later (data
                                                                         mismatch)
invariant_bist_sel     rob_bist.sv: ``sel`` rises with the        bist   bist_sel_quiet fired 2,573 times,
                       start in IDLE, not once the bank is idle          bist_drain_empty never; the bench
                                                                         failed a few cycles later
=====================  =========================================  =====  =====================================

In each case the assertion fired before the bench's first error. A Verilator
build of rtl/ with all three patches, run with the error limit raised, fired
tap_serial_loaded in the tap run and bist_drain_empty (32) and bist_sel_quiet
in the bist run, so the assertions act in Verilator too.

Sign-off after the assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rob_top.toml --only bench,coverage,mutants --out
build/h_invariants/top`` (``-j 3``, 19 minutes, the draw unchanged) on the
current RTL, with rob_top's ``rob_reset_sync`` wrappers::

  PASS  coverage     3 of 3 items passed, 254 s
  PASS  bench        16 of 16 items passed, 256 s
  PASS  mutants      2 of 2 items passed, 1140 s
          note: survivor 4 (all): rtl/rob_bist_seq.sv:61: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_bist_seq.tap_serial
          note: survivor 94 (control): rtl/rob_bist.sv:100: the case match for 'if (idle) begin' inverted, in the logic of u_bank1.u_bist.element
          note: survivor 100 (control): rtl/rob_retire.sv:218: '~bist_sel' stuck at 1, in the logic of u_bank4.u_retire.second_edge

with the items "all: 96.667 % (at least 85), 29 of 30 caught (0 others proved
equivalent)" and "control: 90 % (at least 70), 18 of 20 caught (0 others
proved equivalent)", lines 877 of 877 and branches 389 of 389.

=============================  ===============================  ===============================
Top level                      Before (runs above)              After (build/h_invariants/top)
=============================  ===============================  ===============================
all draw                       29 of 30                         29 of 30
control draw                   18 of 20                         18 of 20
survivors                      the three above                  the same three, none killed
coverage, lines                881 of 881                       877 of 877
coverage, branches             393 of 393                       389 of 389
simulation of the eleven runs  10.6 s                           14.8 s
=============================  ===============================  ===============================

The lines and branches fell by four each because rob_top's reset logic moved
into ``rob_reset_sync``, whose select is made of library cells. The second
simulation time was taken on a shared machine.

The three survivors are equivalent under these assertions, which no run broke:

- survivor 4, rob_bist_seq.sv:61, reset value of ``tap_serial`` stuck at 1:
  equivalent under ``tap_serial_loaded``;
- survivor 94, rob_bist.sv:100, ``STATE_WAIT`` match inverted in the logic of
  ``element`` (drawn in bank 1): equivalent under ``bist_drain_empty``, checked
  in all eight banks;
- survivor 100, rob_retire.sv:218, ``~bist_sel`` stuck at 1 in
  ``second_edge`` (drawn in bank 4): equivalent under ``bist_sel_quiet``,
  checked in all eight banks.

Release 2.0
-----------

The release run of commit 4224fb0 drew 30 mutants at the top and caught 28
(93.3%, at least 85), and 18 of 20 in control logic (90%, at least 70).
Lines 930 of 930 and branches 420 of 421 were covered. Two of the three
known survivors were drawn again (4 and 94) and survived as before. One
survivor is new::

   24,all,survived,,rtl/rob_reset_sync.sv:32: u_cfg_rst_sync.held stuck at 1 at pin B of u_cfg_rst_sync.early.u_active

With ``held`` stuck at 1 the register port's reset still asserts from the
synchronizer's second stage but ends one edge earlier, so the first access
after a reset is acknowledged one cycle sooner. The interface states when
the port's reset ends and the wait after it, but not the latency of the
handshake itself, and the testbench checks only that the first acknowledge
comes no earlier than the fourth edge of the access. Commit f91231f, after
the release run, checks that the first access after a reset comes six
cycles later than the fastest undisturbed access, as the interface's two
rules give. ``signoff run signoff/rob_top.toml --only
lock,design,bench,coverage,mutants`` with it drew the same 30 mutants and
caught 29 (96.7%) and 18 of 20 in control logic, with the same coverage::

   24,all,caught,test=reset_cfg,rtl/rob_reset_sync.sv:32: u_cfg_rst_sync.held stuck at 1 at pin B of u_cfg_rst_sync.early.u_active

The survivors are then the three known ones (4, 94 and 101), equivalent
under the invariant assertions as above. No whole sign-off run has been made
with this bench; release 2.0's run stands with the survivor open. The branch not covered is the drain state's
wait for a late acknowledge (rob_cfg_port.sv:93), which no run reaches
because the drain outlasts the core's acknowledge in every case.

Release 2.1
-----------

The release run of commit b0fc836, with the bench of commit f91231f and the
last-read fault of run bist_fault, drew 30 mutants at the top and caught all
30, and 18 of 20 in control logic (90%). Lines 947 of 947 and branches 428 of
429 were covered; the branch not covered is again the drain state's wait for
a late acknowledge. The two survivors are the known ones (94 and 101),
equivalent under the invariant assertions. Two of the caught mutants sit in
the new word synchronizer, both caught by run bist_fault::

   17,all,caught,test=bist_fault,"rtl/rob_sync_bus.sv:34: u_tap.u_status_sync.held[21] inverted in 'held <= source_data;' ..."
   105,control,caught,test=bist_fault,"rtl/rob_sync_bus.sv:59: u_tap.u_status_sync.primed inverted as the condition of 'dest_data <= held;' ..."

The bank caught 30 of 30 and 20 of 20, as in release 2.0.
