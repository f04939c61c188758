Own layout checks, first results
================================

Three checks of the project cover what the sign-off command does not measure
on the routed levels: the layout figures (SLVT share, hold buffers, scan
chains, utilization and the floorplan targets), flat timing of the top over
the eight banks, and static drop over both levels at 1.25 times each
workload. You run them from the repository:

==========================  ===============================================
Target                      Result in ``build/own_checks/``
==========================  ===============================================
``make layout-figures``     printed only
``make flat-timing``        ``flat_timing/flat_MODE_CORNER.rpt``, ``.log``
``make ir-drop``            ``ir_drop/ir_LEVEL.log``, feed points and the
                            instance voltages of each worst case
``make own-checks``         all three
``make own-checks-cases``   each check on its bad input, which must fail
==========================  ===============================================

The targets stand in ``flow/checks.mk``. Each script reports its progress,
ends with one PASS or FAIL line that carries its figure, and exits non-zero
on a miss, on a missing file or report, or on a line that it cannot read.
The top counts as routed once its ``6_final.def`` is newer than its
``3_5_place_dp.def``. Until then the layout figures and the drop read the
placed DEF, and flat timing estimates the top's wires from placement and
keeps every clock ideal, and each check says so.

Both levels were being placed and routed again while these runs were made,
so each check read the newest final files at its start. The drop was run on
the final DEFs as they stood at 08:08 (bank) and 08:17 (top). Flat timing copies
its inputs first and prints when each was written, and so does the drop
check since that run.

Layout figures
--------------

``scripts/layout_figures.py`` reads both DEFs. It counts standard cells
without fill, decap and tap cells, and takes as hold buffers the cells that
the repair names ``hold`` and a number. It traces every scan chain through
the nets of the DEF, from each ``scan_in`` port through buffers and
inverters to the next scan input, and at the top through each bank's
``scan_in`` pin by the bank's own traced chain. It then runs the floorplan
check (``scripts/check_floorplan.py``) on the same DEFs, which in its routed
mode judges the bank's utilization against the routed band and the keep-out
by the wires that cross it.

The run read the bank's final DEF written at 08:57 and the top's written
at 08:46. Cell counts leave out fill, decap and tap cells, and the whole
block counts the top's cells and eight times the bank's.

==========================  ==============  ==============  ==============
Figure                      Bank            Top             Whole block
==========================  ==============  ==============  ==============
Cells                       21,071          23,552          192,120
SLVT cells (at most 35%)    3 (0.01%)       786 (3.34%)     810 (0.42%)
Hold buffers (under 10%)    1,305 cells,    2,505 cells,    12,945 cells,
                            115.4 um2       215.7 um2       1,138.9 um2
                            (3.86%)         (7.53%)         (4.25%)
Longest chain (flops)       293             224             293
Chain balance (within 5%)   292 to 293      223 to 224
                            (0.3%)          (0.4%)
Utilization                 51.8% (target   65.1% with the
                            54%)            banks
==========================  ==============  ==============  ==============

Chains may hold at most 350 flops. All 108 scan ports of the top were traced to distinct scan outputs, 96 of
them through exactly one bank chain. Every floorplan target passed on the
routed DEFs, and no wire on M1 to M7 crosses the keep-out.

.. code-block:: text

   layout_figures: PASS, SLVT 0.42%, hold buffers 4.25% of cell area, chains 293 (0.3%) in the bank and 224 (0.4%) at the top, bank utilization 51.8%, top routed

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist over the bank's
final netlist in the timing analyzer, reads the top's parasitics and the
bank's under each of ``u_bank0`` to ``u_bank7``, and reads the top's SDC in
each mode with propagated clocks. The SDC brings the 5% derates on cells
and nets, 10% on the register files, and the 30 ps setup and 10 ps hold
uncertainty. In bist each bank's BIST select flop is held as the bank's own
SDC holds it, because the top's SDC leaves that to the banks' timing views.
Setup is judged at SS, hold at SS and FF. Every session reads the Liberty of
RVT, LVT and SLVT and the two register files.

The run read the top's final netlist and parasitics written at 08:45 and
the bank's written at 08:22. Slack is in ps, and no endpoint missed, so every
TNS is 0.

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========
func     +100.2      +29.4       +272.3      +10.9
bist     +100.2      +29.4       +272.3      +10.9
shift    +668.5      +29.4       +817.1      +10.9
capture  +668.5      +29.4       +816.8      +10.9
=======  ==========  ==========  ==========  ==========

.. code-block:: text

   flat_timing: PASS, worst setup 100.2 ps, worst hold 10.9 ps in func/bist/shift/capture at SS/FF, top routed

The worst setup path at SS is the bounded crossing from the register port's
``access_write`` (``cfg_clk``) to a scratch register on ``clk``, and the
worst hold path at FF runs between two bits of the BIST sequencer's TAP mask
at the top. Thirty-six of 200,634 nets have no parasitics. Setup at FF is
reported and not judged.

Static drop
-----------

``scripts/ir_drop.tcl`` runs three sessions of the layout tool on the DEFs.
The first places the bumps over the top (a 50 um pitch on an 8 by 5 grid
centred on the die, VDD and VSS alternating, 20 of each, each a 16 um pad
whose M9 nodes are the source) and finds where the top's M7 straps land on
each bank's M6 pins. Banks of one column share one set of such feed points,
so the bank is solved from each of the four sets and the worst is kept. The
bank is solved first, and each bank instance at the top then draws the
bank's total power. Drops of the two levels are added per rail and
workload.

Power is taken at the typical corner (0.7 V) with wires estimated from
placement, because the analyzer does not match the routed SPEF to names
with brackets in a DEF. There is no activity from the testbench yet, so each
workload has a stated data activity per core clock cycle: traffic 0.2 at
900 MHz, all eight BIST controllers 0.1 at 900 MHz, and scan shift 0.5 with
both core clocks at 10 ns. Every register file is set to exactly its stated
power (1.8 mW for 64x64 and 1.0 mW for 32x46), and then every instance is
scaled by 1.25. Layer resistances are the platform's, with 0.01 ohm for M8
and M9 as the sign-off command takes them. Every figure is an estimate
that rests on the stated register file power.

.. code-block:: text

   ir_drop: estimates at 1.25 times each workload, register files at their stated power
   workload rail    bank mW     top mW    bank %     top %     sum %
   traffic  VDD       18.65     163.04     3.837     3.186     7.024
   traffic  VSS       18.65     163.04     3.393     3.452     6.845
   bist     VDD       16.03     137.11     3.835     2.722     6.557
   bist     VSS       16.03     137.11     3.391     2.939     6.329
   shift    VDD       10.24      85.14     1.182     1.731     2.913
   shift    VSS       10.24      85.14     1.045     1.857     2.902

The run ended in FAIL at a worst sum of 7.02%, with 14 of the 18 figures
over their limits: every bank figure, the top in traffic and BIST, and every
sum but those of scan shift. Both levels miss their shares in traffic and
BIST. At the bank the worst
node is the header register file's (``u_header``) at the east end of the
macro row, about 7 um east of the last M7 strap of the third column, with
26.9 mV against about 10 mV for the worst standard cell (a clock root
buffer near the north edge) and 1.4 mV on average. The analyzer reports each
register file at one node of its pins. Whether it spreads the current over
all of the file's M4 rails was not checked, so the bank's figure may
overstate the drop at the register files. The column "top mW" is the
whole block, banks included. The top's figure comes from 163 mW in traffic (the specification estimated about 100 mW), of which the
eight banks draw 149 mW.

Bad inputs
----------

Each check was seen to fail once on an input kept under ``tests/cases/``.

- ``layout_figures_bad``: a small bank and top with SLVT cells, two large
  hold buffers and chains of 3 and 0 flops. It misses the SLVT share, the
  hold-buffer area, the chain balance, the chains through the banks and
  several floorplan targets.
- ``flat_timing_bad``: the top's SDC with 900 ps of setup uncertainty on
  ``clk``, run in func at SS only. It misses setup.
- ``ir_drop_bad``: bumps at a 200 um pitch, which leaves one VDD and one VSS
  bump on the top. It misses at the top and in every sum.

The lines that ended each run (``make own-checks-cases``):

.. code-block:: text

   layout_figures: FAIL, 16 checks missed; SLVT 50.77%, hold buffers 27.83% of cell area, chains 3 (100.0%) in the bank and 1 (0.0%) at the top, bank utilization 3244.6%, top routed
   flat_timing: FAIL, worst setup -763.7 ps, worst hold 44.1 ps in func at SS, top routed (setup in func at SS)
   ir_drop: FAIL, worst 81.376% of 0.70 V over both levels with bumps at 200 um (estimate on the stated register file power), 18 figures over their limits

The drop check misses on the layout as it stands as well, so its bad input
shows only that the figure follows the feed: with two bumps the top's drop
in traffic rises from 3.2% to 72% of the supply.

Not checked, and known weaknesses
---------------------------------

The drop is the weakest of the three figures. Its activity is a stated
rate, spread evenly over every net and the same in all eight banks, and not
the testbench's sustained workload, which has not yet given activity for
power. Power is taken at the typical corner, where leakage is about a
seventh of that at SS. The layer resistances are those that the flow uses
(the platform's wire values), not the kit's that the sign-off command reads,
so the two do not give the same drop. The 16 um pad, the bump grid centred
on the die and the checkerboard of VDD and VSS are choices of this script.
The levels' worst drops are added although they lie in different places,
and the register files are scaled by 1.25 together with everything else.

Flat timing reads the top's SDC as it stands. Its ``at_mean_arrival`` then
picks the reference register over all registers of both levels, so the
top's port budgets count from a mean that is mostly the banks' registers,
not from the top's port registers as in the top's own sign-off. On an
earlier route of the top this moved one ``rtn_data`` input path to -7 ps of
hold. The register files have a typical view only, which is derated by 10%
at both corners. Unconstrained endpoints are not counted, and slew and load
misses are written to the report but not judged. About 36 of 200,000 nets
have no parasitics (driver and load on one pin shape), and the check fails
only above one net in a hundred. The placed path (wires estimated from
``3_5_place_dp.def`` with ideal clocks) has not been run, because the top
was routed before these checks were.

The layout figures find hold buffers by the repair's names alone. Buffers
that design repair or setup repair added, and that also serve hold, are not
counted, and no netlist before the repair was compared. The SLVT share
counts cells, not area. The routed utilization band of 50% to 56% is the
spread that the specification gives for 8% to 24% growth after placement.

The routed top's ``6_final.def`` no longer carries the routing obstructions
of the sensor keep-out on M1 to M7, which its placed DEF has. No wire crosses
the keep-out, so the check passes on the wires, but the final database and
any view written from it do not keep the keep-out for later changes.

Rerun on the final bank
-----------------------

``make own-checks`` was run again once the bank had its final grid (M5 every
2.7 um) and plain instance names, on the top routed with the earlier grid (M8
and M9 every 12.5 um):

============================  ==================================================
Check                         Result
============================  ==================================================
Layout figures                PASS: SLVT 0.52% of cells, hold buffers 4.01% of
                              cell area, chains 293 flops (0.3%) in the bank
                              and 224 (0.4%) at the top, bank utilization 51.8%
Flat timing                   PASS: worst setup +96.6 ps, worst hold +10.5 ps,
                              in every mode at SS and FF
IR at 1.25 times              FAIL: worst 6.98% of 0.70 V over both levels
                              (traffic, VDD: bank 3.78%, top 3.20%)
============================  ==================================================

The IR estimate and the sign-off command disagree by a factor of ten on the
bank (3.78% at 1.25 times here, 0.29% at 1 times in the bank's sign-off run,
fed at the same points). The estimate injects each register file's current at
one node and gives every net the same toggle rate, and its worst bank point is
the header register file itself. Until the two agree, the estimate stays a
listed miss. The top's grid was strengthened after this run, and the estimate
was not run on it.
