Production-test hand-off
========================

The hand-off for production test is a set of plain text files in
``build/handoff/``, written from the final netlists of both levels and each
read back by the netlist simulation that proves it. You build and prove them
with ``make -f flow/handoff_test.mk handoff-test``, and
``make -f flow/handoff_test.mk handoff-test-bad`` shows every simulation
failing on a bad input. The simulations use the kit's cell models without
timing, so they prove connectivity, order and sequence, not timing.

The run read one copy of each final netlist, taken once at the start so that
a layout run meanwhile cannot mix two versions::

   handoff: rob_bank from build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v (2026-12-20 12:00:59, sha256 a932e3f4bf26)
   handoff: rob_top from build/rob_top/flow/results/asap7/rob_top/base/6_final.v (2026-12-20 12:08:03, sha256 e0f4d3f95268)

Files
-----

==================  ==========================================  ==================================
File                Contents                                    Read back by
==================  ==========================================  ==================================
rob_bank.chains     the bank's 12 chains, 3,507 scan flops      scan shift, bank and top
rob_top.chains      108 chains: the top's 12 (2,680 flops) and  scan shift, top
                    96 through the banks, each naming its bank
                    chain
chain_balance.txt   min, max and spread of each level           the record only
bist_register.txt   43 register operations                      BIST replay
bist_tap.vec        3,140 TCK cycles                            BIST replay
tap_test.vec        2,839 TCK cycles                            TAP replay
==================  ==========================================  ==================================

Each file states its format in its header. A chain file holds one record a
line (``chain``, ``segment``, ``lockup``, ``cell``, ``bank``) and names the
netlist and its hash, and the scan shift refuses a chain file traced from
another netlist. The first records of each level, and a top chain that
passes through a bank::

   chain 0 scan_in[0] scan_out[0] 292 1 12 0
   segment 0 0 291 clk rising
   lockup 0 291 scan_lockup_0_end clk low
   cell 0 0 u_slot_alloc_alloc_line__14____DFF_P_ QN 1

   chain 11 scan_in[11] scan_out[11] 224 1 82 0
   segment 11 0 81 clk rising
   segment 11 82 223 cfg_clk rising
   lockup 11 81 scan_lockup_11_0 clk low

   chain 55 scan_in[55] scan_out[55] 293 1 2 1
   bank 55 u_bank3 7 0
   segment 55 0 292 clk rising
   lockup 55 292 u_bank3/scan_lockup_7_end clk low

The final chains keep the order that the stitch wrote. The final netlists
hold 12 to 42 buffers and inverters on each bank chain, 11 to 139 on each of
the top's own chains, and 2 to 8 at the top on each chain through a bank.
The stitch inserted none of them.

.. code-block:: text

   # level     chains   min   max spread_%  flops  source
   rob_bank        12   292   293     0.34   3507  build/handoff/rob_bank.chains
   rob_top         12   223   224     0.45   2680  build/handoff/rob_top.chains
   # shift depth over all 108 scan ports of rob_top: 293 cycles

The register table has one access a line, with its address, data, mask,
expected value and poll limit::

   ## all eight banks together
   write  000C    000100FF  -         -         -
   poll   000C    -         80000000  00000000  78
   poll   0010    -         FFFF00FF  00FF0000  78
   read   0010    -         FFFFFFFF  00FFFF00  -

A vector file has one TCK cycle a line: ``TRST_N TMS TDI TDO MASK LABEL``,
with TRST_N, TMS and TDI driven while TCK is low and TDO compared at the
rising edge where MASK is 1. The TAP reset by ``tap_trst_n`` opens the TAP
test::

   0 1 0 0 1 trst
   0 1 0 0 1 trst
   1 0 0 0 0 -

Results
-------

.. code-block:: text

   SCAN PASS: 12 chains, lengths, order and parity of every scan flop as the chain files give them
   SCAN PASS: 108 chains, lengths, order and parity of every scan flop as the chain files give them
   BIST PASS: 43 register operations and 3140 TCK cycles (1418 TDO bits) as the pattern files give them
   TAP PASS: 2839 TCK cycles, 2359 TDO bits as the vector file gives them
   handoff-test: PASS, files in build/handoff

The scan shift drives 0011 for the longest chain and eight cycles more, then
a one walking through zeros for as long again (602 cycles), and compares
every ``scan_out`` and every scan flop in every cycle with the bit that its
position and parity in the chain file give. The BIST replay saw at the bank
pins all eight banks run together (8 at once), one after another (1 at once,
in order 0 to 7) and each alone, from the registers and from the TAP, and go
of each bank was checked high 30 times. Each simulation took 1 to 12 s on one
thread.

Bad inputs
----------

===================================  ===========================================================
Case                                 Line that shows the failure
===================================  ===========================================================
handoff_chain_wrong_length           ``SCAN: chain 51 (u_bank3 chain 3) length 294 ... FAIL:
                                     file gives length 294 and 293 cells; scan_out reads 0 at
                                     cycle 295, expected 1 for length 294 (measured 293,
                                     inversion 1)``
handoff_register_wrong_expected      ``BIST: MISMATCH register table line 32: 0010 reads
                                     00ffff00, expected 00fffe00 under mask ffffffff``
handoff_bist_tap_wrong_expected      ``TAP: MISMATCH .../bist_tap.vec:429 (go5): tap_tdo 1,
                                     expected 0``
handoff_bist_fault_bank3             ``BIST: mismatched fields: go3``
handoff_tap_wrong_expected           ``TAP: MISMATCH .../tap_test.vec:638 (sib4): tap_tdo 0,
                                     expected 1``
===================================  ===========================================================

With read data bit 5 of bank 3's first data macro held at 1, the unchanged
pattern files read go low on bank 3 in all 30 of its checks and high on the
seven other banks in all of theirs, and nothing else mismatched.

Before and after
----------------

==============================  ===================================  ===================================
Item                            Before                               Now
==============================  ===================================  ===================================
chain lengths in the shift      traced by the shift script itself    read from the hand-off chain files
shift patterns                  zeros, then random data              0011 flush, then a walking one
order of the scan flops         not checked                          every flop compared in every cycle
BIST sequence                   written into the testbench           replayed from the pattern files
banks alone                     not run                              each bank alone, by both ports
planted fault                   in every bank's macros               also in one bank, others must pass
TAP instructions and SIBs       IDCODE and MBIST only                every code, every SIB, both resets
==============================  ===================================  ===================================

Open
----

The TAP files wait a fixed number of TCK cycles for each BIST run, twice
the run time at 900 MHz, because a vector file cannot poll. The waits and the
register poll limits must be scaled on a tester that runs the core clock
slower. The chain files are traced from the final Verilog netlist alone and
were not compared with the final DEF. No SVF form of the vector files is
written.
