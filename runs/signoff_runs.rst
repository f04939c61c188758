Whole sign-off runs
===================

Each run below is a whole ``signoff run`` (every check, every mode and
corner) of one level on the layout that the flow of the named commit builds.
The bank runs first, because the top's ``levels`` check needs the bank's run
to pass on the same GDS and RTL.

Bank: registers with dots and brackets in their names
-----------------------------------------------------

The first whole bank run, on the routed bank of "Take the bank through clock
tree, routing, ECO, GDS and views", passed 23 checks and failed five::

   FAIL  structure    4 of 6 items passed
         fail latch: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0_end, ...
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  parasitics   0 of 3 items passed
         fail SS: 7517 of 21715 loaded nets have no or partial parasitics (unrouted or open?): _00001_, ...
   ERROR power        error run: the parasitics do not fit the layout (net u_slot_state_slot_id\[30\]$_DFFE_PP_ not found)
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for rob_bank

The lockup latches and the unread ``test_mode`` port are intended, and are
now listed with their reasons. The parasitics came from the register names.
Synthesis had joined flattened names with a dot, and the place-and-route
tool's own SPEF round trip then dropped every net on such an instance. With
an underscore in place of the dot, the sign-off command's OpenROAD still
matched no pin of an instance whose name holds brackets (a test on the
routed bank: 7,517 partially annotated drivers with the names as they were,
the same with only the dollar signs replaced, none with the brackets
replaced). The floorplan now gives every instance a plain name before the
scan swap (``flow/scripts/plain_names.tcl``), which renamed 3,507 registers
of the bank.

Bank: plain names
-----------------

On the bank rebuilt with plain names, 26 checks passed and one failed::

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 0.52 % (at most 0.4), 3.64 mV at rebuffer1631 (84.672, 81.27)

The worst cells sat at the east end of the rows beside the header register
file, where the rows stop at the macro's halo. The nearest M5 strap of the
core grid was 3.2 um away, so those cells were fed over thin M1 and M2 rails.
The core grid's M5 straps now come every 2.7 um instead of every 5.4 um.

Bank: final
-----------

With the denser straps, and fed at the 144 points per rail where the top's M7
straps land on the bank's M6 pins (``signoff/rob_bank_power.toml``, written by
``scripts/power_sources.py``), the bank gives SIGNOFF PASS::

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   SIGNOFF PASS rob_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ===============  ===============  =========
Figure                 plain names      final            limit
=====================  ===============  ===============  =========
Setup slack, SS        +98.7 ps         +97.0 ps         0
Hold slack, FF         +12.1 ps         +10.5 ps         0
Power, workload        15.4 mW          15.4 mW
IR drop, VDD           0.52%            0.29%            0.4%
=====================  ===============  ===============  =========

The power includes each register file brought to the stated SRAM power
(``[power] macro_mw``), so power and drop are estimates that rest on the
stated SRAM power. Paths into and out of the register files rest on their
typical view, derated by 10%.

Top: first whole run
--------------------

The first whole top run, on the top routed against the final bank with the
first grid (M7 straps 0.544 um wide every 10.8 um, M8 and M9 every 12.5 um),
passed 26 checks and failed three::

   FAIL  structure    2 of 6 items passed
         fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": scan_en_buffer.A, test_mode_buffer.A
         fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_en, test_mode
   FAIL  crossings    3 of 6 items passed
         fail unlisted/func: 1846 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_rst_sync_meta__DFF_P_ (cfg_clk), ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.2614 % (at most 2), 29.8 mV at u_bank7 (370.152, 50.133)
         fail drop/VSS: 2.7043 % (at most 2), 18.9 mV at u_bank4 (52.92, 50.517)

The buffers that the clock-tree set-up puts at ``scan_en`` and ``test_mode``
had moved the port onto a new net, so the netlist joined port and buffer with
an ``assign``, which sign-off read as an undriven buffer input and a port net
with two drivers. The hook now leaves the port's name on the port's net and
moves the loads instead. Every crossing got an entry with its scheme and
reason. The drop came from the mesh: a 16 um bump pad landed on one M9 strap
of its net, and the banks were fed over 0.544 um M7 straps.

Top: strengthened grid
----------------------

With M8 and M9 straps every 6.4 um (a pad now lands on two or three straps of
its net) and 0.8 um M7 straps, the second whole run passed 27 checks,
``structure`` and ``ir`` among them (1.91% of VDD against 2.0%), and failed
two::

   FAIL  crossings    11 of 16 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg_port_port_addr__13____DFF_P_ (cfg_clk) to scan_out[11] (clk)
         fail reset/cfg_rst_n: in mode capture, cfg_rst_n to u_cfg_port_cfg_ack__DFF_P_: stage 1 of 2 ...
   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 77 of 'Max. horizontal width of M7 : 640nm' at (213.25, 130.92) in rob_top, ...

Chain 11 now ends on another register-port flop, and in capture mode
``test_mode`` bypasses the reset synchronizers. Both have entries of their
own since, and ``signoff run --only crossings`` passes 17 of 17 on the same
layout. The 0.8 um M7 straps break the deck's 0.64 um width limit on M7; they
are 0.62 um wide since. No whole run has been made on that last grid.

Top: final grid, checks run alone
---------------------------------

On the top rebuilt with 0.62 um M7 straps, ``signoff run --only
power,ir,slack`` passed every item: setup +99.4 ps at SS, hold +12.4 ps at FF,
140.4 mW, and 1.96% of drop on VDD against the top's 2.0%. ``--only drc`` on
that layout passed every rule that stock blocks keep.

=====================  ===============  ===============  =========
Figure                 first run        second run       limit
=====================  ===============  ===============  =========
Setup slack, SS        +114.3 ps        +107.0 ps        0
Hold slack, FF         +10.5 ps         +11.1 ps         0
Power, workload        140.3 mW         141.1 mW
IR drop, VDD           4.26%            1.91%            2.0%
IR drop, VSS           2.70%            under 1.91%      2.0%
=====================  ===============  ===============  =========

The top's power counts each bank at the 15.4 mW of the bank's own run. The
``levels`` check passed in both runs, on the bank's SIGNOFF PASS.

Both levels from a clean checkout
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
20f39db, with 8 threads for the layout. It synthesized both levels, built
them to GDS with their ECOs (13 minutes), checked the committed feed points
against the layouts, and then ran the sign-off command at each level, whole,
beside the project's own scripts::

   SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   drop/VDD: 0.22771 % (at most 0.4), 1.59 mV at clkbuf_leaf_1_clk (72.414, 74.79)
   drop/VSS: 0.24057 % (at most 0.4), 1.68 mV at u_header_u_macro (88.706, 74.16)
   drop/VDD: 1.3806 % (at most 2), 9.66 mV at rebuffer15715 (271.269, 91.26)
   drop/VSS: 1.3291 % (at most 2), 9.3 mV at u_bank5 (156.447, 48.357)
   die_area_um2: 1.0882e+05 (at most 1.09e+05)
   rob_bank: build/signoff/rob_bank/report.json says PASS

The bank's run took 18 minutes and the top's 37, 25 of them in DRC.

=========================  ==============  ==============  ==============
Figure                     rob_bank        rob_top         limit
=========================  ==============  ==============  ==============
Setup slack, SS            +97.4 ps        +136.6 ps       0
Hold slack, FF             +13.3 ps        +14.2 ps        0
Power, workload            15.33 mW        140.57 mW
IR drop, VDD / VSS         0.23% / 0.24%   1.38% / 1.33%   0.4%, 2.0%
Die area                   7,724 um2       108,815 um2     7,730, 109,000
Cells (synthesis)          17,342          11,113
Cells, all levels                          149,723
Mutants, all / control     30/30, 20/20    29/30, 18/20    85%, 70%
Coverage, lines            412 of 412      877 of 877      90%
Clock skew at the top                      20.4 ps
=========================  ==============  ==============  ==============

The own scripts ran in the same checkout, beside the sign-off runs, and the
drop estimate and the views' read-back after them:

==================  ======  ==========================================================
Stage               Result  Line
==================  ======  ==========================================================
layout-figures      pass    SLVT 0.62%, hold buffers 3.83% of cell area, chains 293
                            (0.3%) in the bank and 224 (0.4%) at the top, bank
                            utilization 53.8%
flat-timing         pass    worst setup 113.1 ps, worst hold 13.8 ps in func, bist,
                            shift and capture at SS and FF, 37 of 198,936 nets without
                            parasitics (named in the run's listing)
reset-xcheck        pass    no control output unknown after each reset
scan-shift          pass    12 bank chains and 108 top chains, every scan flop
bist-netlist        pass    43 register operations and 3,140 TCK cycles replayed
handoff-test        pass    chain files, BIST and TAP pattern sets read back
bench-invariants    pass    eleven runs in both simulators, no assertion fired
ir-drop             fail    calibration at the top +17.1% against 10%; 1.99% over both
                            levels at 1.25 times (runs/ir_drop.rst)
handoff-views       pass    44 read-backs; the top's slack from its own views within
                            1 ps of the sign-off run in all 24 figures
==================  ======  ==========================================================

The whole ``make signoff`` took 2 hours 17 minutes and ended with one failed
stage, ``ir-drop``.

The top's global route ended two tracks over the adjusted capacity in the
gcell at the keep-out's north-east corner (178.98, 142.50 um), where the
router still had free tracks, and the detailed router finished without
violations. Detailed routing should start at no overflow, so this stays open
(runs/closure.rst, section The keep-out's corners).

Faults of the own checks
------------------------

The bad inputs of the own checks now stand in ``signoff/rob_top.toml`` as
``[[fault]]`` entries, so that the top's whole run plants each in a copy of
the project and shows its check failing. Each was run first with
``signoff run signoff/rob_top.toml --only faults`` on the layouts of commit
20f39db.

============================  ===============================================  ================================
Fault                         Planted in the copy                              Command and line
============================  ===============================================  ================================
steering_skid_without_reset   patch: the steering skid's valid bit loses its   ``make reset-xcheck``:
                              reset                                            req_ready failed
scan_enable_tied_low          the bank netlist's first scan flop gets SE tied  ``make scan-shift``:
                              to 0 (reset_n__DFF_P_, chain 10)                 SCAN FAIL: 1 of 12 chains
register_file_stuck_bit       patch: bit 5 of word 37 stuck at 1 in every      ``make bist-netlist``:
                              64x64 register file                              go low on all eight
bist_patterns_expect_go_low   patch: the BIST register patterns expect bank    ``make handoff-test``:
                              0's go low                                       MISMATCH register table
cell_in_keepout               a logic cell of the top's DEF moved to the       ``make layout-figures``:
                              keep-out's centre                                no cell inside the
                                                                               keep-out (1 found)
flat_setup_uncertainty        patch: 900 ps of setup uncertainty on ``clk``    ``make flat-timing``,
                                                                               func at SS: setup missed
tap_serial_one_stage_late     patch: the three invariant cases of              ``make bench-invariants-one``:
bist_releases_before_drain    tests/cases/invariant_*                          the planted invariant
bist_takes_macros_early                                                        fires
============================  ===============================================  ================================

The first run passed 8 of 9::

   FAIL  faults       8 of 9 items passed, 690 s
         fail bist_releases_before_drain: the command exited with 2 and did not print 'INVARIANT bist_drain_empty'

The early release of a draining bank also takes the register files while
slots are allocated, so ``bist_sel_quiet`` fired first, and the invariant
runs printed only the first assertion of a failing run. They now list every
invariant that fired with its count, and the three faults name their own.
The second run passed 9 of 9 in 697 s, with every clean copy passing its
command.

The drop estimate's two bad inputs (``tests/cases/ir_drop_bad``) stay in
``make own-checks-cases``: the estimate calibrates against the sign-off
run's own report, which a copy taken during that run does not have yet. The
views' read-back keeps its bad inputs in ``make handoff-views-bad``, because
its command writes every view anew and takes 13 minutes, twice for a fault.

Release 1.0
-----------

The release run started as ``make signoff SIGNOFF_FLAGS="--release
--record"`` in a clean checkout of commit 456f19c, with 8 threads for the
layout. It synthesized both levels and built them to GDS with their ECOs
(12 minutes), checked the committed feed points against the layouts, and ran
the own scripts. Both sign-off runs stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two flags do not go together, so the same layouts were signed off in
three runs of their own. The bank's layout was the one recorded before
(its final netlist has the same hash, 7877b3d1236a), so its figures stood:

1. ``signoff run signoff/rob_bank.toml --release``, whole.
2. ``signoff run signoff/rob_top.toml --record`` with ``--only`` the checks
   that give the recorded figures, and ``--only power`` again once the
   bank's report was back, because the first counted the banks at nothing
   while the bank's run had emptied its folder (17.71 mW against 140.35 mW).
   The record was committed (commits b1fd3ed and e26332c), and the checkout
   brought to e26332c, which changes nothing else.
3. ``signoff run signoff/rob_top.toml --release``, whole.

::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, rebuilt

   drop/VDD: 0.22771 % (at most 0.4), 1.59 mV at clkbuf_leaf_1_clk (72.414, 74.79)
   drop/VSS: 0.24057 % (at most 0.4), 1.68 mV at u_header_u_macro (88.706, 74.16)
   drop/VDD: 1.3949 % (at most 2), 9.76 mV at rebuffer15257 (269.514, 91.26)
   drop/VSS: 1.3291 % (at most 2), 9.3 mV at u_bank5 (156.447, 48.357)
   PASS  faults       9 of 9 items passed, 698 s
   PASS  record       17 of 17 items passed, 0 s

The bank's run took 26 minutes and the top's 62, of which DRC took 44 and
the nine faults 12 beside it.

=========================  ==============  ==============  ==============
Figure                     rob_bank        rob_top         limit
=========================  ==============  ==============  ==============
Setup slack, SS            +97.4 ps        +104.5 ps       0
Hold slack, FF             +13.3 ps        +8.9 ps         0
Power, workload            15.33 mW        140.35 mW
IR drop, VDD / VSS         0.23% / 0.24%   1.39% / 1.33%   0.4%, 2.0%
Die area                   7,724 um2       108,815 um2     7,730, 109,000
Cells (synthesis)          17,342          11,113
Cells, all levels                          149,723
Mutants, all / control     30/30, 20/20    29/30, 18/20    85%, 70%
Coverage, lines            412 of 412      877 of 877      90%
Clock skew at the top                      27.8 ps
Global route overflow      0               1 track
=========================  ==============  ==============  ==============

The own scripts ran on the same layouts, beside the sign-off runs, and the
drop estimate and the views' read-back after them:

==================  ======  ==========================================================
Stage               Result  Line
==================  ======  ==========================================================
layout-figures      pass    SLVT 0.57%, hold buffers 3.67% of cell area, chains 293
                            (0.3%) in the bank and 224 (0.4%) at the top, bank
                            utilization 53.8%
flat-timing         pass    worst setup 96.8 ps, worst hold 13.8 ps in func, bist,
                            shift and capture at SS and FF, 37 of 199,174 nets
                            without parasitics
reset-xcheck        pass    no control output unknown after each reset
scan-shift          pass    12 bank chains and 108 top chains, every scan flop
bist-netlist        pass    register port and TAP replays on the final netlists
handoff-test        pass    chain files, BIST and TAP pattern sets read back
bench-invariants    pass    eleven runs in both simulators, no assertion fired
ir-drop             pass    calibration top +6.9% (VDD) and +2.0% (VSS), bank +0.6% and
                            +0.2%; worst 1.755% over both levels at 1.25 times
                            (sustained workload, VDD), runs/ir_drop.rst
handoff-views       pass    44 read-backs; the top's slack from its own views within
                            1 ps of the sign-off run in all 24 figures
==================  ======  ==========================================================

The top's setup slack fell from +136.6 to +104.5 ps and its hold slack from
+14.2 to +8.9 ps with the rows cut clear of the keep-out (runs/closure.rst),
both still positive in every mode and corner. Its global route ended one
track over at the keep-out's south-west corner, and detailed routing ended
without violations.

Release 1.0 in one run
----------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once, uninterrupted, in a clean
checkout of commit 84b1e96 with an empty build folder on a newly laid
machine, from 05:56 to 07:36 UTC (1 hour 40 minutes), with 8 threads for the
layout. It synthesized both levels, built them to GDS with their ECOs, wrote
the bank's views, checked the committed feed points, and then ran the two
lanes side by side::

   === stage: gds passed in 631 s
   === stage: views-bank passed in 13 s
   === stage: power-sources-check passed in 14 s
   === stage: signoff-bank passed in 962 s
   === stage: signoff-top passed in 2635 s
   === stage: ir-drop passed in 1138 s
   === stage: handoff-views passed in 619 s
   4 passed, 0 failed
   === stage: layout-figures passed in 36 s
   === stage: flat-timing passed in 1474 s
   === stage: reset-xcheck passed in 9 s
   === stage: scan-shift passed in 20 s
   === stage: bist-netlist passed in 11 s
   === stage: handoff-test passed in 43 s
   === stage: bench-invariants passed in 496 s
   7 passed, 0 failed

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  drc          3 of 3 items passed, 2173 s
   PASS  faults       9 of 9 items passed, 455 s
   PASS  record       17 of 17 items passed, 0 s

   drop/VDD: 0.22771 % (at most 0.4), 1.59 mV at clkbuf_leaf_1_clk (72.414, 74.79)
   drop/VSS: 0.24057 % (at most 0.4), 1.68 mV at u_header_u_macro (88.706, 74.16)
   drop/VDD: 1.3949 % (at most 2), 9.76 mV at rebuffer15257 (269.514, 91.26)
   drop/VSS: 1.3291 % (at most 2), 9.3 mV at u_bank5 (156.447, 48.357)

   flat_timing: PASS, worst setup 96.8 ps, worst hold 13.8 ps in func/bist/shift/capture at SS/FF, top routed
   ir_drop: PASS, worst 1.755% of 0.70 V over both levels (workload VDD) with bumps at 50 um, an estimate on the stated register file power
   handoff readback: PASS rob_top signoff_slack: worst setup 104.5 ps and hold 8.9 ps from the views, 24 figures within 1.0 ps of sign-off

The layouts equal those of the split release run above: both sign-off runs'
figures (setup +97.4 and +104.5 ps, hold +13.3 and +8.9 ps, 15.33 and
140.35 mW, the four drops) and the own scripts' figures (SLVT 0.57%, hold
buffers 3.67%, chains 292 to 293 and 223 to 224, the drop estimate's
calibration of +6.9%, +2.0%, +0.6% and +0.2%) came out the same, and the
record check passed against runs/signoff.csv without a new record. The
top's global route again ended one track over beside the keep-out's
south-west corner, with no violation after detailed routing.

Releases 1.0 and 1.1 in one run
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean checkout of
commit 096d1b5 with an empty build folder, from 12:58 to 15:55 UTC (2 hours 57 minutes), with 8 threads for
the layout. It built release 1.0 to GDS, the bank's views and the feed
points as before, then synthesized the patched top, compared it with the
released netlist, ran the layout ECO on the released top and checked the
committed frozen table against it, and then ran the two lanes side by side::

   === stage: gds passed in 686 s
   === stage: views-bank passed in 15 s
   === stage: power-sources-check passed in 12 s
   === stage: gds-eco1 passed in 423 s
   === stage: eco1-frozen-check passed in 24 s
   === stage: signoff-bank passed in 781 s
   === stage: signoff-top passed in 2669 s
   === stage: signoff-eco1 passed in 2261 s
   === stage: ir-drop passed in 1202 s
   === stage: ir-drop-eco1 passed in 1188 s
   === stage: handoff-views passed in 764 s
   === stage: handoff-views-eco1 FAILED in 430 s
   6 passed, 1 failed
   === stage: layout-figures passed in 23 s
   === stage: flat-timing passed in 1162 s
   === stage: reset-xcheck passed in 8 s
   === stage: scan-shift passed in 14 s
   === stage: bist-netlist passed in 11 s
   === stage: handoff-test passed in 32 s
   === stage: bench-invariants passed in 472 s
   === stage: layout-figures-eco1 passed in 33 s
   === stage: flat-timing-eco1 passed in 1297 s
   === stage: reset-xcheck-eco1 passed in 9 s
   === stage: scan-shift-eco1 passed in 18 s
   === stage: bist-netlist-eco1 passed in 10 s
   === stage: handoff-test-eco1 passed in 37 s
   13 passed, 0 failed

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rob_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 265 s
   PASS  drc          3 of 3 items passed, 2253 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

   drop/VDD: 1.3951 % (at most 2), 9.77 mV at rebuffer15257 (269.514, 91.26)
   drop/VSS: 1.3296 % (at most 2), 9.31 mV at u_bank5 (156.447, 48.357)

   flat_timing: PASS, worst setup 11.3 ps, worst hold 13.8 ps in func/bist/shift/capture at SS/FF, top routed
   layout_figures: PASS, SLVT 0.60%, hold buffers 3.97% of cell area, chains 293 (0.3%) in the bank and 232 (0.4%) at the top
   ir_drop: PASS, worst 1.757% of 0.70 V over both levels (workload VDD) with bumps at 50 um, an estimate on the stated register file power

Release 1.0 came out as in its own release run: setup +97.4 and +104.5 ps,
hold +13.3 and +8.9 ps, 15.33 and 140.35 mW, the same drops, flat timing
+96.8 and +13.8 ps, SLVT 0.57%, hold buffers 3.67%, and its record check
passed unchanged. The ECO of the clean run equals the one recorded in
runs/eco1.rst: 2,104 cells added, 344 removed, none resized or moved, the
same frozen table. On the ECO'd top the sign-off command read setup +31.1 ps
and hold +10.6 ps, 140.57 mW, clock skew 33.7 ps (27.8 ps in release 1.0),
clock pin slew at TT 40.3 ps (26.9 ps, limit 60) and port skew 20.8 ps (16.5
ps), with coverage, mutants, gate simulation, equivalence, rtl, crossings,
LVS and DRC passed.

The one failure is the read-back of the release 1.1 views: 21 of 22 items
passed and the LEF comparison found the new abstract equal to release 1.0's,
but the slack comparison printed ``handoff readback: FAIL rob_top
signoff_slack: no sign-off report of this layout and these constraints``. The
sign-off report of ``rob_top_eco1`` lists two final DEFs, the ECO'd one and
the released one that its frozen table starts from, and the check took only a
report with exactly one. Commit 07cff3f accepts a report that lists the
layout among those it read (a release 1.0 report lists one, so that check is
unchanged). ``make handoff-views-eco1`` of that commit, on the same build
and the same sign-off report, into a folder of its own, then passed::

   lef-compare: PASS, outline, 969 pins and obstructions equal, apart from the order of pins and shapes and the format of numbers
   handoff readback: PASS rob_top signoff_slack: worst setup 31.1 ps and hold 10.6 ps from the views, 24 figures within 1.0 ps of sign-off
   22 passed, 0 failed

CI (``make ci``) ran in another clean checkout of commit 096d1b5 beside this
run and passed 10 of 10 stages.

Release 2.0 on the working build
--------------------------------

Before the release run, ``make signoff`` ran on the working build of the
release 2.0 flow (spare cells, the delayed ``cfg_clk`` tree and the register
port's reset fix, with the top's pins still placed by the placer). The bank
signed off::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=15.261 setup_slack_ns=0.10193 hold_slack_ns=0.014327 ...

The top passed 29 checks, with setup +146.7 ps and hold +13.2 ps, and failed
two::

   ERROR faults       8 of 9 items passed, 667 s
         error cell_in_keepout: the command fails without the fault: make[2]: *** [flow/checks.mk:38: layout-figures] Error 1
   FAIL  record       ...
         fail setup_slack_ns: 0.14673, recorded as 0.10448 (within 0.0222)

The layout figures now hold the spare cells of the bank's placed DEF
against its final one, and the copy of the project that the keep-out fault
plants into lacked that DEF (over 1 MB, so copied only when named). The
fault now names it, and ``signoff run --only faults`` passed 9 of 9. The
record still held release 1.0's top. ``signoff run --record --only`` on
the checks that give the figures renewed runs/signoff.csv on the layouts
that the flow of commit f9944e8 builds, with the top's pins placed as in
release 1.1.

Of the own scripts, layout figures, flat timing (+113.0 ps, +9.5 ps), the
register port's reset-width sweep, scan shift, the BIST replay and the
hand-off tests passed. The reset check and the invariant runs stopped at
elaboration, because their list of the kit's cell models lacked the new
AND2x2 of the register port's reset synchronizer. With it (commit 3c2ea5d)
both passed on the same build. The drop estimate passed. The read-back of
the views failed 24 of its 44 items, every SDC read-back, on the timing
analyzer's setup check::

   handoff readback: FAIL rob_top sdc_capture_fast: check_setup: Warning: There are 80 unclocked register/latch pins.

The pins are the spare flops' clock pins (80 at the top, 16 in each bank),
tied low by plan. Commit 4224fb0 accepts the warning only when its count
matches the pins listed and every one is a spare flop's ``CLK``, and the
read-back then passed 44 of 44 on the same views. The abstract comparison
with release 1.1 was not run here, since this top still had its pins where
the placer put them.

Release 2.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
4224fb0 with an empty build folder, from 19:42 to 21:27 UTC. It synthesized
both levels and built them to GDS with their spare cells, the delayed
``cfg_clk`` tree and the top's pins at release 1.1's places (10 minutes), and
then ran both sign-off runs and every own script::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, rebuilt

The bank's run took 15 minutes and the top's 45, 15 of them in DRC. The
top's faults check planted all nine faults of the own checks (9 of 9), and
its record check held 17 figures to runs/signoff.csv, which the record runs
on the layouts of commit f9944e8 had renewed; the layouts of the release run
are the same.

=========================  ==============  ==============  ==============
Figure                     rob_bank        rob_top         limit
=========================  ==============  ==============  ==============
Setup slack, SS            +101.9 ps       +146.0 ps       0
Hold slack, FF             +14.3 ps        +7.9 ps         0
Power, workload            15.26 mW        140.02 mW
IR drop, VDD / VSS         0.19% / 0.24%   1.66% / 1.44%   0.4%, 2.0%
Die area                   7,724 um2       108,815 um2     7,730, 109,000
Cells (synthesis)          17,342          11,862
Mutants, all / control     30/30, 20/20    28/30, 18/20    85%, 70%
Coverage, lines            412 of 412      930 of 930      90%
Coverage, branches         149 of 149      420 of 421      90%
Clock skew at the top                      26.4 ps
Clock pin slew at TT                       29.1 ps         60 ps
=========================  ==============  ==============  ==============

==================  ======  ==========================================================
Stage               Result  Line
==================  ======  ==========================================================
layout-figures      pass    SLVT 0.92%, hold buffers 3.01% of the function's cell
                            area over the block and 4.13% at the top, chains 292 to
                            293 (0.3%) in the bank and 231 to 232 (0.4%) at the top,
                            132 and 660 spare cells, every one as placed
flat-timing         pass    worst setup 113.0 ps, worst hold 14.1 ps in func, bist,
                            shift and capture at SS and FF, 1,337 of 198,929 nets
                            without parasitics (the spare cells' open outputs and
                            the nets of release 1.0's listing)
reset-xcheck        pass    no control output unknown after each reset
cfg-reset-widths    pass    600 of 600 register-port resets of 1 to 4 cycles
scan-shift          pass    12 bank chains and 108 top chains, every scan flop
bist-netlist        pass    the register and TAP pattern sets on the final netlists
handoff-test        pass    chain files, BIST and TAP pattern sets read back
bench-invariants    pass    every bench run in both simulators, no assertion fired
ir-drop             pass    2.124% over both levels at 1.25 times the sustained
                            workload (VDD); calibration +4.2% and +4.7% at the top,
                            +1.7% and +0.8% in the bank
handoff-views       pass    44 read-backs, the top's slack from its own views within
                            1 ps of sign-off in all 24 figures, both abstracts equal
                            to release 1.1's (722 and 969 pins)
==================  ======  ==========================================================

The whole run took 1 hour 44 minutes. Before it, a first release run of
commit f115dc5 was stopped after its bank had signed off, because the
read-back of the views would have failed on the 96 spare flops' clock pins,
which the timing analyzer reports as unclocked (section Release 2.0 on the
working build). Commit 4224fb0 lets the read-back accept exactly
those pins, and the release run above started again from an empty build
folder.

Release 2.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
b0fc836 with an empty build folder, from 07:01 to 07:59 UTC. It synthesized
both levels and built them to GDS (5 minutes), and then ran both sign-off
runs and every own script::

   SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, antenna, rebuilt

The bank's run took 9 minutes and the top's 25, 19 of them in DRC. The
top's faults check planted all ten faults of the own checks (10 of 10),
among them the old bit-by-bit status synchronizer, and its record check held
17 figures to runs/signoff.csv, which ``signoff --record`` on the working
build of commit d9b0e80 had renewed (commit b0fc836); the release run's
layouts gave the same figures. The bank's figures equal release 2.0's.

=========================  ==============  ==============  ==============
Figure                     rob_bank        rob_top         limit
=========================  ==============  ==============  ==============
Setup slack, SS            +101.9 ps       +143.8 ps       0
Hold slack, FF             +14.3 ps        +14.0 ps        0
Power, workload            15.26 mW        140.2 mW
IR drop, VDD / VSS         0.19% / 0.24%   1.51% / 1.32%   0.4%, 2.0%
Die area                   7,724 um2       108,815 um2     7,730, 109,000
Cells (synthesis)          17,342          11,935
Mutants, all / control     30/30, 20/20    30/30, 18/20    85%, 70%
Coverage, lines            412 of 412      947 of 947      90%
Coverage, branches         149 of 149      428 of 429      90%
Clock pin slew, worst      26.5 ps         24.2 ps         60 ps
=========================  ==============  ==============  ==============

==================  ======  ==========================================================
Stage               Result  Line
==================  ======  ==========================================================
layout-figures      pass    SLVT 0.65%, hold buffers 3.00% of the function's cell
                            area over the block and 4.06% at the top, chains 292 to
                            293 (0.3%) in the bank and 234 (0.0%) at the top, 132
                            and 660 spare cells
flat-timing         pass    worst setup 113.0 ps, worst hold 14.1 ps in func, bist,
                            shift and capture at SS and FF
reset-xcheck        pass    no control output unknown after each reset
cfg-reset-widths    pass    600 of 600 register-port resets of 1 to 4 cycles
bist-status         pass    12 of 12 seeds, 300 captures each, no mixed word
scan-shift          pass    12 bank chains and 108 top chains, every scan flop
bist-netlist        pass    43 register operations and 3,140 TCK cycles of the
                            pattern sets on the final netlists
handoff-test        pass    chain files, BIST and TAP pattern sets read back
bench-invariants    pass    every bench run in both simulators, no assertion fired
ir-drop             pass    1.914% over both levels at 1.25 times the sustained
                            workload (VDD); calibration +7.8% and +2.0% at the top,
                            +1.7% and +0.8% in the bank
handoff-views       pass    44 read-backs, the top's slack from its own views within
                            1 ps of sign-off in all 24 figures, both abstracts equal
                            to release 1.1's (722 and 969 pins)
==================  ======  ==========================================================

The whole run took 58 minutes.
