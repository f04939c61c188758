Releases
========

Raven-ROB is built as eight copies of the bank partition ``rob_bank`` under
the top ``rob_top``. Release 1.0 built both levels from the RTL to GDS.
Release 1.1 added performance counters as an all-layer ECO on the routed top
of release 1.0 and kept its banks. Release 2.0 built both levels from the RTL
again, with the counters, spare cells and a fixed register-port reset. Only SIGNOFF PASS of the sign-off command
is signed off, and you rebuild each release with ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of the commit named in its
section.

The figures below come from these runs. Each figure names its run in the
tables.

.. list-table:: Release runs
   :header-rows: 1
   :widths: 18 10 40 32

   * - Run
     - Commit
     - What ran
     - Record
   * - release run
     - 456f19c
     - ``make signoff`` with ``--release --record``, whose two sign-off runs
       stopped at once because the sign-off command takes the flags only
       apart, then the sign-off command alone at each level on the same
       layouts (bank 26 minutes, top 62 minutes)
     - Whole sign-off runs (runs/signoff_runs.rst), section Release 1.0,
       and Static drop at 1.25 times each workload (runs/ir_drop.rst),
       section Release 1.0
   * - run of 1.0
     - 84b1e96
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout, 1 hour
       40 minutes
     - Whole sign-off runs (runs/signoff_runs.rst), section Release 1.0 in
       one run
   * - run of both releases
     - 096d1b5
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout, 2 hours
       57 minutes
     - Whole sign-off runs (runs/signoff_runs.rst), section Releases 1.0 and
       1.1 in one run, and Release 1.1: the counter ECO on the released top
       (runs/eco1.rst), sections The ECO run and Sign-off
   * - ECO record run
     - ae73426 (ECO scripts)
     - the ECO'd top built in a working checkout, then the sign-off command
       with ``--record`` on it, without the decks, coverage, mutants, gate
       simulation, crossings and the drop
     - Release 1.1: the counter ECO on the released top (runs/eco1.rst),
       sections The ECO run and Sign-off
   * - CI of 1.1
     - 096d1b5
     - ``make ci`` in another clean checkout, beside the run of both releases
     - Release 1.1: the counter ECO on the released top (runs/eco1.rst),
       section Landing checks
   * - release run of 2.0
     - 4224fb0
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout, 1 hour
       44 minutes
     - Whole sign-off runs (runs/signoff_runs.rst), section Release 2.0

Release 1.0
-----------

Release 1.0 is the first build of both levels from the RTL. Its RTL is that
of RTL freeze (commit e94e09a) with one later change, which moved the
test-mode reset bypass into the synchronizer wrapper ``rob_reset_sync``
(commit 6c34fe8) so that synthesis can no longer merge it into the reset
gates. It contains:

* the ordering point with register map revision 1, which ends at
  BIST_STATUS and whose ID reads 0x524F_4201
* placement-ordered scan with 12 chains a level, March C- BIST on the 40
  register-file macros and an IEEE 1149.1 test port
* both levels from synthesis to GDS on the 54% outline, with scan stitched
  in placement order
* the sign-off configurations with the release bars, and at the top nine
  planted faults of the project's own checks
* the own checks, the test hand-off files and the hand-off views with their
  read-back

The layouts of release 1.0 were built at commit 456f19c and signed off in the
release run. The top's figures were written to runs/signoff.csv between its
sign-off runs (commits b1fd3ed and e26332c), and commit 84b1e96 differs from
456f19c only in records, documents and pictures. One ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of 84b1e96 then rebuilt the
release from the RTL with the same figures, SIGNOFF PASS at ``rob_bank`` (29
checks) and ``rob_top`` (31 checks) and every own script passing. The run of
both releases gave the same figures a third time.

To rebuild release 1.0, run ``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of commit 84b1e96. A checkout of 456f19c builds the same
layouts, but its runs/signoff.csv does not yet hold the top's figures, which
a release run compares with.

.. list-table:: Figures of release 1.0
   :header-rows: 1
   :widths: 24 19 21 14 22

   * - Figure
     - rob_bank
     - rob_top
     - Limit
     - Run, check
   * - Setup slack, SS with OCV, every mode
     - +97.4 ps
     - +104.5 ps
     - 0
     - run of 1.0, sign-off slack
   * - Hold slack, SS and FF, every mode
     - +13.3 ps
     - +8.9 ps
     - 0
     - run of 1.0, sign-off slack
   * - Flat timing, top and eight banks
     - \-
     - setup +96.8 ps, hold +13.8 ps
     - 0
     - run of 1.0, ``flat-timing``
   * - IR drop at the workload's power, VDD and VSS
     - 0.23% and 0.24%
     - 1.39% and 1.33%
     - 0.4%, 2.0%
     - run of 1.0, sign-off ir
   * - Drop estimate at 1.25 times the worst workload
     - 0.312% (sustained, VSS)
     - 1.755% (sustained, VDD), also the worst over both levels
     - 0.5%, 2.5%, 3% over both levels
     - release run and run of 1.0, ``ir-drop``
   * - Calibration of the estimate against sign-off, VDD and VSS
     - +0.6% and +0.2%
     - +6.9% and +2.0%
     - 10%
     - release run and run of 1.0, ``ir-drop``
   * - Power, sustained workload
     - 15.33 mW
     - 140.35 mW, eight banks included
     - \-
     - run of 1.0, sign-off power
   * - Die
     - 92.286 x 83.700 um, 7,724 um2
     - 417.204 x 260.820 um, 108,815 um2
     - 7,730 and 109,000 um2
     - run of 1.0, sign-off goals
   * - Bank utilization
     - 53.8%
     - \-
     - 54%
     - run of 1.0, ``layout-figures``
   * - Cells at synthesis
     - 17,342
     - 11,113
     - \-
     - run of 1.0, sign-off size
   * - Cells after layout
     - \-
     - 149,723 over all levels
     - \-
     - release run, sign-off size
   * - SLVT share of cells
     - \-
     - 0.57% over both levels
     - 35%
     - run of 1.0, ``layout-figures``
   * - Hold buffers, share of cell area
     - \-
     - 3.67% over both levels
     - 10%
     - run of 1.0, ``layout-figures``
   * - Chains, length and balance
     - 12 of 292 to 293 flops, 0.3%
     - 12 of 223 to 224 flops, 0.4%
     - 350 flops, 5%
     - run of 1.0, ``layout-figures``
   * - Clock skew at the top
     - \-
     - 27.8 ps
     - \-
     - release run, sign-off clocks
   * - Global route overflow when detailed routing starts
     - 0
     - 1 track
     - 0
     - release run
   * - Line rate and same-ID gap, sustained workload
     - 99.5%, 3 cycles
     - 99.5%, 3 cycles
     - 95%, 5 cycles
     - release run, sign-off goals
   * - Coverage, lines
     - 412 of 412
     - 877 of 877
     - 90%
     - release run, sign-off coverage
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 85%, 70%
     - release run, sign-off mutants

In the release run and again in the run of 1.0, the project's own
simulations passed on the final netlists. ``scan-shift`` shifted through 12 bank chains and 108 top chains,
``bist-netlist`` replayed BIST from the register port and the TAP,
``reset-xcheck`` found no unknown control output after each reset, and
``bench-invariants`` ran eleven runs in both simulators without an assertion
firing. ``handoff-views`` read back 44 views, and the top's slack from its
own views was within 1 ps of sign-off in all 24 figures. The records give no
time for ``make ci`` at the commits of release 1.0.

Release 1.0 left these items open:

* The top's global route ends one track over its adjusted capacity on the
  horizontal gcell edge at (153.90, 117.42 um), beside the keep-out's
  south-west corner, where 26 repair-buffer and merge nets pass under the
  keep-out without a pin. The router reports free tracks there, and the
  detailed router ends without violations, but detailed routing should start
  at no overflow. Four attempts are recorded in Closure at the 54% outline
  (runs/closure.rst), sections The keep-out's corners to The obstruction out
  to whole gcells, with the rows cut clear.
* The three top mutants that survive are equivalent under assertions that
  only the project's own bench runs (``make bench-invariants``), because the
  sign-off bench may not reach inside the design. They are not proved.
* The register files have a typical view only, derated by 10%, and power and
  IR rest on their stated power, so these figures are estimates.
* The drop estimate uses the activity of the busiest bank for all eight, has
  no run of scan shift, and leaves out glitches and electromigration.
* The register port keeps the short-reset hazard that the testbench of
  release 1.1 later found (Raven-ROB design review, R4-9).

Release 1.1
-----------

Release 1.1 adds the performance counters PERF_CTRL, RESPONSE_COUNT,
STALL_COUNT and CYCLE_COUNT and register map revision 2, whose ID reads
0x524F_4202, so that a system test can measure the line rate and the request
port's stalls on the part. The RTL and testbench changes were patches in
``eco/``, applied by make to a copy. The patched top was synthesized and
compared register by register with the released netlist by the equivalence
checker. The layout ECO then placed the cones of the 99 new flops and 33
changed endpoints on a copy of the routed database of release 1.0, repaired
every mode in rounds with every start cell held in size and place, and routed
the changed nets on every layer. It contains:

* the counters and revision 2 on the ECO'd top ``rob_top_eco1``
* the banks and every database of release 1.0, unchanged
* the pins, pin order, outline, placement and clock tree of release 1.0,
  held by the sign-off command's frozen check
* a top abstract equal to that of release 1.0, apart from order and number
  format
* the interface's requirement of four ``cfg_clk`` cycles of register-port
  reset, to avoid the short-reset hazard (Raven-ROB design review, R4-9)

The picture of its routed top, with the cells that the ECO added, is
doc/images/rob_top_eco1_layout.png.

Release 1.1 was signed off together with release 1.0 in the run of both
releases, in a clean checkout of commit 096d1b5. That run rebuilt release
1.0 with the figures of its own section, ran the ECO on it and gave SIGNOFF
PASS at ``rob_bank`` (29 checks), ``rob_top`` (31 checks) and
``rob_top_eco1`` (31 checks, the frozen check 7 of 7 items and the goals 8 of
8). Every own script of both releases passed but the read-back of the release
1.1 views::

   handoff readback: FAIL rob_top signoff_slack: no sign-off report of this layout and these constraints

The sign-off report of ``rob_top_eco1`` lists two final DEFs, the ECO'd one
and the released one that its frozen table starts from, and the check took
only a report that lists one. Commit 07cff3f accepts a report that lists the
layout among those it read, and ``make handoff-views-eco1`` of that commit
passed 22 of 22 on the same build and report. The later commits up to
8d1ca0d changed that check, the hand-off targets, records and documents, and
the ECO scripts in form only. A rebuild with the reworded scripts gave a
final DEF equal byte for byte.

To rebuild releases 1.0 and 1.1 together, run ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 096d1b5. Note that
the run ends with the one failure above, because the fixed read-back is in
a later commit. Main no longer builds ``rob_top_eco1`` (commits 17f6a88 and
5e4a690).

The release 1.0 column repeats the figures of the top from the table above,
and the run column names the run of the release 1.1 figure. The flow rows
give both releases from the ECO record run.

.. list-table:: Figures of release 1.1, the top
   :header-rows: 1
   :widths: 26 16 20 14 24

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit
     - Run, check
   * - Setup slack, SS with OCV, func and bist
     - +104.5 ps
     - +31.1 ps
     - 0
     - run of both releases, sign-off slack
   * - Hold slack, SS and FF, every mode
     - +8.9 ps
     - +10.6 ps
     - 0
     - run of both releases, sign-off slack
   * - Flat timing, top and eight banks
     - setup +96.8 ps, hold +13.8 ps
     - setup +11.3 ps, hold +13.8 ps
     - 0
     - run of both releases, ``flat-timing-eco1``
   * - IR drop at the workload's power, VDD and VSS
     - 1.39% and 1.33%
     - 1.395% and 1.330%
     - 2.0%
     - run of both releases, sign-off ir
   * - Drop estimate at 1.25 times, over both levels
     - 1.755%
     - 1.757% (sustained, VDD), same calibration
     - 3%
     - run of both releases, ``ir-drop-eco1``
   * - Power, sustained workload, eight banks included
     - 140.35 mW
     - 140.57 mW
     - \-
     - run of both releases, sign-off power
   * - Die
     - 108,815 um2
     - 108,815 um2, outline frozen
     - 109,000 um2
     - run of both releases, sign-off goals
   * - Cells at synthesis
     - 11,113
     - 11,845
     - \-
     - run of both releases, sign-off size
   * - Cells of the top after layout, without fill
     - 23,802
     - 25,562
     - \-
     - ECO record run, flow
   * - ECO changes
     - \-
     - 2,104 cells added (885 of the patch, 1,201 hold buffers, 18 repair
       buffers), 344 removed, 0 moved, 0 resized, 3,405 nets routed again
     - about 2,100 cells and 3,400 nets planned, none moved or resized
     - run of both releases, sign-off goals and the ECO's log
   * - SLVT share of cells, over both levels
     - 0.57%
     - 0.60%
     - 35%
     - run of both releases, ``layout-figures-eco1``
   * - Hold buffers, share of cell area over both levels
     - 3.67%
     - 3.97%
     - 10%
     - run of both releases, ``layout-figures-eco1``
   * - Hold buffers of the top alone
     - 2,111, 6.3% of its cell area
     - 3,098, 8.8% of its cell area
     - \-
     - ECO record run, flow
   * - Top chains, length and balance
     - 12 of 223 to 224 flops, 0.4%
     - 12 of 231 to 232 flops, 0.4%
     - 350 flops, 5%
     - run of both releases, ``layout-figures-eco1``
   * - Clock skew
     - 27.8 ps
     - 33.7 ps
     - \-
     - run of both releases, sign-off clocks
   * - Clock pin slew at TT
     - 26.9 ps
     - 40.3 ps
     - 60 ps
     - run of both releases, sign-off clocks
   * - Port skew
     - 16.5 ps
     - 20.8 ps
     - \-
     - run of both releases, sign-off clocks
   * - Global route overflow when detailed routing starts
     - 1 track
     - 1 track for the patch, 14 tracks in the first repair round
     - 0
     - ECO record run, flow
   * - Line rate and same-ID gap, sustained workload
     - 99.5%, 3 cycles
     - 99.5%, 3 cycles
     - 95%, 5 cycles
     - run of both releases, sign-off goals
   * - Coverage and mutants
     - see release 1.0
     - passed, counts not recorded
     - 90%, 85% and 70%
     - run of both releases, sign-off coverage and mutants
   * - ``make ci``
     - not recorded
     - 10 of 10 stages in 32 minutes, at full load beside the run of both
       releases (``function-eco1`` 121 s)
     - \-
     - CI of 1.1

The bank of release 1.1 is that of release 1.0, and the run of both releases
read the same bank figures as the run of 1.0. Bank chains stayed at 292 to
293 flops (0.3%). Setup at SS in func and bist fell from +104.5 to +31.1 ps on
the register port's paths from ``cfg_clk`` to ``clk``, which carry a 1.111 ns
bound and the hold buffers of the scan modes, and on the new counters. At
``rob_top_eco1`` the run of both releases also passed equivalence, gate
simulation, crossings, LVS and DRC, and on the ECO'd top the chain shift,
BIST replay, reset check and hand-off files.

Release 1.1 left these items open, beside every item of release 1.0, whose
banks and base layout it keeps:

* The ECO's repair rounds start detailed routing with the global route 14
  tracks over its adjusted capacity on 13 gcell edges around the register
  port. The router reports free tracks there, and the detailed router ends
  without violations. The patch itself routes at 1 track over, as in release
  1.0.
* A register-port reset (``cfg_rst_n``) of two or three ``cfg_clk`` cycles
  that falls early in an access can make the next access return the dropped
  access's data or lose its write (Raven-ROB design review, R4-9). The
  interface requires four cycles, which the testbench found safe, but this is
  not proved.
* The testbench checks CYCLE_COUNT within a window of about 20 to 40 cycles,
  so an error of one cycle in it would pass, and it cannot see from the ports
  at which edge a register write takes effect.
* No run holds ``req_valid`` through a core reset (Raven-ROB design review,
  R4-8) or writes a count while a reset falls.

Release 2.0
-----------

Release 2.0 is a new base-layer revision, built from the RTL at both levels.
It contains:

* the counters of release 1.1 in the RTL, with register map revision 2 and
  the ID at 0x524F_4203
* the register port's reset asserted from the synchronizer's second stage,
  its acknowledge held to the registered request and a drain of three cycles
  after its reset, so that a ``cfg_rst_n`` of one cycle leaves the next
  access correct (Raven-ROB design review, R4-9, R5-1 and R5-2)
* spare-cell clusters in both levels (4 in each bank, 20 over the top's
  spine), fixed, tied and kept through every stage
* a delay chain at the root of the ``cfg_clk`` tree, which keeps the two
  trees level for the scan modes, and hold padded at global route only
  beyond 30 ps
* the top's pins placed where release 1.1's abstract has them, so that both
  abstracts equal release 1.1's

One ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
4224fb0 gave SIGNOFF PASS at both levels and passed every own script (Whole
sign-off runs (runs/signoff_runs.rst), section Release 2.0). The same command
in a checkout of that commit rebuilds it.

.. list-table:: Figures of release 2.0
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - rob_bank
     - rob_top
     - Run
   * - Setup slack, SS
     - +101.9 ps
     - +146.0 ps (release 1.1: +31.1 ps)
     - release run
   * - Hold slack, FF
     - +14.3 ps
     - +7.9 ps
     - release run
   * - Flat timing
     - \-
     - setup +113.0 ps, hold +14.1 ps
     - release run
   * - Hold buffers, share of the function's cell area
     - 2.87%
     - 4.13% (release 1.1: 8.8%); 3.01% over the block
     - release run
   * - IR drop at the workload, VDD and VSS
     - 0.19% and 0.24%
     - 1.66% and 1.44%
     - release run
   * - IR estimate at 1.25 times, both levels
     - \-
     - 2.124%
     - release run
   * - Spare cells
     - 132 in 4 clusters
     - 660 in 20 clusters
     - release run
   * - Chains
     - 292 to 293 (0.3%)
     - 231 to 232 (0.4%)
     - release run
   * - Power, sustained workload
     - 15.26 mW
     - 140.02 mW
     - release run

Release 2.0 left open the items that the README lists: the one-track
overflow of the top's global route, the new mutant survivor, the top's thin
hold margin on the request port's input registers, the rows in the channels
beyond the spare clusters' reach, and the drop estimate's limits.

Release 2.1
-----------

Release 2.1 is a new revision of the top, built from the RTL. The banks are
release 2.0's, built again from the same sources with the same figures. It
contains:

* a word synchronizer (``rob_sync_bus``) that hands the TAP every bank's
  ``run``, ``go`` and ``done`` from one ``clk`` edge, in place of a
  synchronizer for each bit, so that Capture-DR never mixes the states before
  and after an edge (Raven-ROB design review, R6-1 to R6-6, and BIST status
  at the TAP, runs/bist_status.rst)
* the ID at 0x524F_4204, with register map revision 2 as before

One ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
b0fc836 gave SIGNOFF PASS at both levels and passed every own script (Whole
sign-off runs (runs/signoff_runs.rst), section Release 2.1). The same command
in a checkout of that commit rebuilds it.

.. list-table:: Figures of release 2.1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - rob_bank
     - rob_top
     - Run
   * - Setup slack, SS
     - +101.9 ps
     - +143.8 ps (release 2.0: +146.0 ps)
     - release run
   * - Hold slack, FF
     - +14.3 ps
     - +14.0 ps (release 2.0: +7.9 ps)
     - release run
   * - Flat timing
     - \-
     - setup +113.0 ps, hold +14.1 ps
     - release run
   * - Hold buffers, share of the function's cell area
     - 2.87%
     - 4.06%; 3.00% over the block
     - release run
   * - IR drop at the workload, VDD and VSS
     - 0.19% and 0.24%
     - 1.51% and 1.32%
     - release run
   * - IR estimate at 1.25 times, both levels
     - \-
     - 1.914%
     - release run
   * - Chains
     - 292 to 293 (0.3%)
     - 234 (0.0%)
     - release run
   * - Synthesized cells
     - 17,342
     - 11,935 (release 2.0: 11,862)
     - release run
   * - Power, sustained workload
     - 15.26 mW
     - 140.2 mW
     - release run

Release 2.1 leaves open the items that the README lists. Its TAP status is
three to six TCK old, where release 2.0's was about two, and the documents
bound ``clk`` to 5 ns while the TAP reads it.
