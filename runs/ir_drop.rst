Static drop at 1.25 times each workload
=======================================

Raven-ROB feeds each bank where the top's M7 straps cross the bank's M6
supply pins, and the top from bumps every 50 um. The specification limits
the static drop to 3% per rail over both levels at 1.25 times the worst of
three workloads, with 0.5% for the bank and 2.5% for the top. The sign-off
command judges each level alone at the sustained workload's power, so the
project's own estimate (``make ir-drop``) covers the three workloads, the
1.25 factor and the sum of the levels. It first solves the sign-off
command's own case and must reproduce its drop within 10%, or the run
fails.

You run it from the repository. It needs the sign-off command's IR reports
of the same two layouts:

.. code-block:: text

   signoff run signoff/rob_bank.toml --only power,ir --out build/NAME/signoff_bank
   signoff run signoff/rob_top.toml --only power,ir --out build/NAME/signoff_top
   make ir-drop IR_SIGNOFF_BANK=build/NAME/signoff_bank/report.json \
                IR_SIGNOFF_TOP=build/NAME/signoff_top/report.json

By default the reports are those of the whole sign-off runs in
``build/signoff/``. ``IR_THREADS`` (3) bounds the simulator and the number of
layout tool sessions that run at once. Results, logs, the worst nodes of each
case (``worst_LEVEL_CASE_NET.txt``), the voltages of every case and drop maps
of the worst case (``map_LEVEL_CASE_NET.png``) are written to
``build/own_checks/ir_drop/``. A run takes about 20 minutes on three threads.

Method
------

Activity comes from two runs of the testbench on the final netlists of both
levels (``tools/ir_activity.sh``), with the kit's cell models (timing checks
removed, 20 ps on each register output) and the register file models. Each
run writes the activity of every net under ``rob_tb.dut``: the sustained
workload (``+test=workload``) over its whole run, as the sign-off command
counts it, and the BIST run (``+test=bist``) from the start of all eight
controllers together to their finish. The testbench itself is not changed.
``scripts/ir_activity.py`` gives each net's activity to every pin on that net
in the level's DEF, ports included, and writes a table of pins with their
transitions a second and share of time high. A run that names fewer than 90%
of a level's connected nets fails.

``scripts/ir_power.tcl`` reads each routed level with its SPEF, the typical
libraries and the constraints of the workload's mode, and sets every pin and
input port that the table names. The constraints' clocks are then removed,
because the power analysis takes a clock's own activity over the run's on
every pin that the clock reaches, and the run already gives the clock nets
theirs. The register files' and the bank's views carry clock-to-output arcs,
behind which the power analysis leaves pins without activity and without any
power, even where they are set. The power sessions therefore read copies of
these views in which those arcs are combinational, as the sign-off command's
power check does. A pin that the run does not name is propagated, and such
nets are bounded to one transition a cycle of ``clk``, which a netlist
without glitches cannot exceed.

Scan shift has no run. Both core clocks run at 10 ns, every scan flop and
lockup latch toggles in half the cycles with a duty of 0.5, ``scan_in``
toggles alike, ``scan_en`` and ``test_mode`` are held high, the resets
inactive and the other inputs still. The logic behind the flops is
propagated from them, because it sees the shifted values as it would in
capture, and the constraints' clocks stay.

Each bank is solved with the power of the bank with the most register
toggles in the run (``u_bank1`` in the workload, ``u_bank2`` in BIST), and
each bank instance at the top draws that bank's power. Bank 0 stands for the
bank in the sign-off case, as in the sign-off command.

The register files draw their stated power, spread over their own supply
rails: each M4 rail is cut into pieces of about 2 um, and each piece draws
an equal share (658 pieces over the five files).

===========  =========  =========  ===================================================
Workload     64x64      32x46      Why
===========  =========  =========  ===================================================
Sustained    1.8 mW     1.0 mW     the stated power, one read and one write a cycle
BIST         0.9 mW     0.5 mW     March C- makes one read or one write a cycle in
                                   each file, half the stated accesses
Scan shift   0.2 mW     0.111 mW   ``scan_en`` opens the clock gates of both ports, so
                                   both may be clocked in every 10 ns cycle; the stated
                                   energy of a cycle at 100 MHz
===========  =========  =========  ===================================================

Note that the register files are not idle in shift. The wrappers gate
``rclk`` and ``wclk`` with the test enable on ``scan_en``, so every shift
cycle clocks them. They draw most of a bank's shift power (1.14 of 1.48 mW
at 1.25 times), which is still small beside the other workloads.

``scripts/ir_drop_level.tcl`` solves each level with the layout tool's
static analyzer on the routed DEF, without Liberty, so that every instance
draws exactly the power given to it. Each layer takes the kit's sheet
resistance from the platform's wire values and widths, and M8, M9 and V9,
which the kit leaves without one, take those of M7 and V8, as the sign-off
command does. The feed points are those of the sign-off configuration's
rule, each on the analyzer's nearest node of the net's top layer: at the top
the M9 straps under a 16 um pad at each bump (52 VDD and 47 VSS points), and
at the bank the crossings of the top's M7 straps with the bank's M6 pins.
The crossings depend on where a bank sits under the 10.8 um strap pitch, so
the banks fall into four sets:

=======  ===================  ========  =====================================
Set      Banks                Points    Crossings across the bank (x, um)
=======  ===================  ========  =====================================
set0     u_bank0, u_bank4     144       3.2 to 89.6, 9 columns
set1     u_bank1, u_bank5     128       6.9 to 82.5, 8 columns
set2     u_bank2, u_bank6     128       10.6 to 86.2, 8 columns
set3     u_bank3, u_bank7     144       3.5 to 89.9, 9 columns
=======  ===================  ========  =====================================

The bank is solved from each set. At the top each bank draws its power
spread over its own feed points, on the top's M7 straps, and the drop there
is read. The sum for a bank is its own worst drop from its set plus the
top's worst drop at its feed points. A cell of the top sees the top's drop
alone, so the figure over both levels is the larger of the top's worst and
the worst sum.

Calibration
-----------

The sign-off case repeats the sign-off command's own analysis at 1.0 times
the sustained workload: bank 0's activity, each register file at the stated
power drawn through the analyzer's node on its pins, each bank at the power
that the top's sign-off run gave it (15.33 mW, taken from its report), and
the sign-off configuration's feed points. The script compares its worst drop
with the sign-off command's and its drop at the sign-off command's worst
node, per level and rail. Both must lie within 10%, and the reports must be
of the layouts being estimated (the DEF hash that each report lists).

The sign-off runs were made on the bank's final DEF of 12:26 and the top's
of 13:10. The top was built again at 13:38, so the estimate below ran on
copies of that DEF and SPEF (``make ir-drop TOP_RESULTS=DIR``). The
committed bank configuration fails power and IR on this RTL, because the
bench's top-level RTL names two kit cells
(``INVx1_ASAP7_75t_R`` and ``AO22x1_ASAP7_75t_R`` in the reset synchronizer
wrapper) that the bank's bench has no model of. The bank's run was
therefore made with a copy of its configuration that adds functional models
of the two cells under ``[sim] models``. That copy is not part of the
repository, and the bank's sign-off remains open until the configuration
carries such models.

.. code-block:: text

   ir_drop: calibration, bank at 1.0 times the workload: VDD worst 1.812 mV against the
     sign-off's 1.810 mV (+0.1%) and 1.812 mV at its u_data2_u_macro (+0.1%), VSS worst
     1.903 mV against the sign-off's 1.950 mV (-2.4%) and 1.888 mV at its u_data1_u_macro
     (-3.2%), power 15.65 mW against 15.33 mW
   ir_drop: calibration, top at 1.0 times the workload: VDD worst 13.029 mV against the
     sign-off's 12.100 mV (+7.7%) and 12.633 mV at its rebuffer15374 (+4.4%), VSS worst
     11.266 mV against the sign-off's 11.200 mV (+0.6%) and 11.266 mV at its u_bank6
     (+0.6%), power 139.10 mW against 140.19 mW

Results
-------

.. code-block:: text

   workload rail  bank mW   top mW  bank %   top %  feed %   sum %  both %  sum at
   workload VDD     19.59   177.30   0.679   2.304   1.438   1.749   2.304  u_bank7
   workload VSS     19.59   177.30   0.838   1.945   1.215   2.053   2.053  u_bank5
   bist     VDD     14.60   135.68   0.339   2.042   1.085   1.412   2.042  u_bank7
   bist     VSS     14.60   135.68   0.420   1.489   0.913   1.333   1.489  u_bank5
   shift    VDD      1.48    14.73   0.075   0.257   0.082   0.157   0.257  u_bank5
   shift    VSS      1.48    14.73   0.093   0.222   0.095   0.188   0.222  u_bank5
   ir_drop: over the limit, bank VDD in workload 0.679% over 0.5%
   ir_drop: over the limit, bank VSS in workload 0.838% over 0.5%
   ir_drop: FAIL, worst 2.304% of 0.70 V over both levels (workload VDD) with bumps at
     50 um, an estimate on the stated register file power, 2 figures over their limits

Figures are in percent of 0.7 V at 1.25 times, with each limit in the
heading. The bank and power columns of the lines above are at 1.25 times, and
``top mW`` holds the whole block, banks included.

===============  ============  ============  ============  ============
Workload, rail   Bank (0.5%)   Top (2.5%)    Sum           Both (3%)
===============  ============  ============  ============  ============
Sustained, VDD   0.679         2.304         1.749         2.304
Sustained, VSS   0.838         1.945         2.053         2.053
BIST, VDD        0.339         2.042         1.412         2.042
BIST, VSS        0.420         1.489         1.333         1.489
Shift, VDD       0.075         0.257         0.157         0.257
Shift, VSS       0.093         0.222         0.188         0.222
===============  ============  ============  ============  ============

Every figure is an estimate that rests on the stated register file power.
The run fails on the bank's share in the sustained workload, and passes the
3% over both levels and the top's share. The top's worst lies in the spine
near (180, 133), on the adder cells whose propagated activity is above the
sign-off command's even after the bound (7.4 mV there at 1.0 times in the
sign-off run, 13.0 mV in the estimate). At the sign-off command's own worst
node the two agree within 5%, so the top's figure is on the high side.

The bank misses its share only from feed sets 1 and 2. In set 1 the last
crossing is at x = 82.5 um and the header register file (``u_header``, x =
85.7 to 91.7 um) is fed along 8 to 9 um of M6 pins; in set 2 the first
crossing is at x = 10.6 um and ``u_data0`` (x = 0.5 to 8.9 um) is as far
away. The worst nodes are the M4 rails of those files:

=======  ======  =====================  ====================  =================
Set      Rail    Worst node             Place (um)            At 1.25 times
=======  ======  =====================  ====================  =================
set1     VSS     ``u_header`` M4 rail   (90.67, 66.48)        5.865 mV, 0.838%
set1     VDD     ``u_header`` M4 rail   (90.67, 67.25)        4.751 mV, 0.679%
set2     VDD     ``u_data0`` M4 rail    (1.66, 74.50)         4.251 mV, 0.607%
set2     VSS     ``u_data0`` M4 rail    (1.66, 55.30)         4.019 mV, 0.574%
=======  ======  =====================  ====================  =================

From sets 0 and 3, with a crossing within 4 um of each edge, the same bank
reads at most 2.53 mV (0.36%). The drop map of the worst case
(``map_bank_workload_set1_VDD.png``) shows the header register file alone
beyond the last column of feed points.

The proposed change is to give every bank the crossings of bank 0: place the M7 straps over the banks by the banks' own
macro grid (``-grid banks`` in the top's grid script), at the 10.8 um pitch
from 3.2 um inside each bank's edge, or place banks 1, 2, 5 and 6 on the
strap pitch (x origin 114.048 and 222.048 um in place of 110.352 and
214.608 um). The grid scripts were not changed.

Before and after
----------------

The earlier estimate read 6.98% over both levels on older layouts (Own
layout checks, first results, section Static drop), ten times the sign-off
command's bank drop. Its solver session had Liberty loaded. On the placed
bank with the same given power, the analyzer with Liberty loaded counted
27.9 mW where 18.0 mW was given, and its worst drop rose from 1.8 mV to
155 mV. The analyzer already spreads a macro's current over
a node at the centre of each of its pin shapes. Spreading each register file
over pieces of its rails moved the bank's worst drop in the sign-off case
from 1.812 mV to 1.767 mV (VDD).

=========================  ======================  ======================
Figure                     Earlier estimate        This estimate
=========================  ======================  ======================
Bank, sustained, VDD       3.837%                  0.679%
Top, sustained, VDD        3.186%                  2.304%
Over both levels           7.024%                  2.304%
Activity                   0.2 per cycle on every  the testbench's runs,
                           net                     propagated and bounded
Power in the solver        with Liberty loaded     exactly as given
=========================  ======================  ======================

Bad inputs
----------

``make own-checks-cases`` runs the estimate on two bad inputs in
``tests/cases/ir_drop_bad/``, and each must fail:

- ``sparse_bumps.mk``: bumps at a 200 um pitch, which leaves one VDD and one
  VSS bump (3 M9 points each). The sign-off case still matches, and the top
  and every sum miss.
- ``signoff_bank_report.json``: a bank report that states 18.2 mV on VDD and
  18.9 mV on VSS and names no layout. The calibration fails.

.. code-block:: text

   ir_drop: FAIL, worst 39.008% of 0.70 V over both levels (workload VDD) with bumps at
     200 um, an estimate on the stated register file power, 13 figures over their limits
   ir_drop: the sign-off report of the bank judged another layout (DEF , here ea10822ee861)
   ir_drop: FAIL, the sign-off case is more than 10.0% from the sign-off command's drop,
     so the estimate is not trusted; worst 2.304% of 0.70 V over both levels (workload
     VDD) with bumps at 50 um, an estimate on the stated register file power

The estimate on the real feed points fails on the bank's share as well, so
the first case shows only that the figure follows the feed: with two bumps
the top's drop in the sustained workload rises from 2.3% to 38% of the
supply.

Run on the signed-off layouts
-----------------------------

In ``make signoff`` from a clean checkout of commit 20f39db (M7 straps every
5.4 um, the bank's sign-off check fed at u_bank1), the estimate ran after
both whole sign-off runs and failed its calibration at the top::

   ir_drop: calibration, bank at 1.0 times the workload: VDD worst 1.631 mV against the
     sign-off's 1.590 mV (+2.6%) and 1.631 mV at its clkbuf_leaf_1_clk (+2.6%), VSS worst
     1.683 mV against the sign-off's 1.680 mV (+0.2%) and 1.683 mV at its u_header_u_macro
     (+0.2%), power 15.65 mW against 15.33 mW
   ir_drop: calibration, top at 1.0 times the workload: VDD worst 11.311 mV against the
     sign-off's 9.660 mV (+17.1%) and 10.154 mV at its rebuffer15715 (+5.1%), VSS worst
     9.892 mV against the sign-off's 9.300 mV (+6.4%) and 9.444 mV at its u_bank5 (+1.5%),
     power 139.50 mW against 140.57 mW
   ir_drop: FAIL, the sign-off case is more than 10.0% from the sign-off command's drop,
     so the estimate is not trusted; worst 1.991% of 0.70 V over both levels (workload
     VDD) with bumps at 50 um, an estimate on the stated register file power

With the denser M7 straps the sign-off command's own drop at the top fell to
9.66 mV, and the estimate's worst node is no longer the one that sign-off
finds. It lies in the spine at ``_14988_`` (183.2, 132.8 um), beside the
keep-out, among the adder cells whose propagated activity the estimate
overstates. At the sign-off command's worst node the two agree within 5.1%.
The figures below are therefore not trusted by the script's own rule, and
they stand open in the pending list. They read, at 1.25 times:

===============  ============  ============  ============  ============
Workload, rail   Bank (0.5%)   Top (2.5%)    Sum           Both (3%)
===============  ============  ============  ============  ============
Sustained, VDD   0.291         1.991         1.577         1.991
Sustained, VSS   0.312         1.765         1.493         1.765
BIST, VDD        0.309         1.580         1.276         1.580
BIST, VSS        0.254         1.480         1.181         1.480
Shift, VDD       0.028         0.229         0.127         0.229
Shift, VSS       0.035         0.205         0.124         0.205
===============  ============  ============  ============  ============

Every figure is within its share and within 3% over both levels, and every
one is an estimate that rests on the stated register file power. The bank's
share, 0.84% with the M7 straps every 10.8 um, is 0.31% with them every
5.4 um. To close the calibration the combinational activity must come from a
simulation of the netlist rather than from propagation.

Activity from the final netlists
--------------------------------

The propagated activity was replaced by a run of the testbench on the final
netlists (Method, above). Run by hand on the signed-off layouts of commit
20f39db, the workload run passed (line rate 99.3%) and named every connected
net of both levels (26,972 of 26,972 at the top, 21,482 of 21,482 in
``u_bank1``).

The first whole run with it left the top 17% short of power, and its
calibration missed at the sign-off command's worst node (6.86 against
9.66 mV at ``rebuffer15715``). Without the bank's view the cells that drive
the banks' inputs saw only their short wires: ``rebuffer15716``, for
example, drives ``u_bank6/rtn_data[224]`` over 0.18 fF of wire, while the
bank's pin stands for about 17 fF, and it drew 0.11 uW against the sign-off
command's 2.05 uW. With the view loaded again, 7,367 top pins behind the
banks' outputs kept no activity and drew no power at all (``_14308_`` and
``_14309_``, for example, behind ``u_bank3/rsp_valid``). A trial showed that
this comes from the view's clock-to-output arcs, and that the pins keep the
run's activity once those arcs are combinational and the constraints' clocks
are removed, which is what the sign-off command's own power check does. Both
are now part of the estimate.

``make ir-drop`` on the same layouts then passed its calibration at both
levels, at the same worst nodes as the sign-off command::

   ir_drop: calibration, bank at 1.0 times the workload: VDD worst 1.599 mV against the
     sign-off's 1.590 mV (+0.6%) and 1.599 mV at its clkbuf_leaf_1_clk (+0.6%), VSS worst
     1.683 mV against the sign-off's 1.680 mV (+0.2%) and 1.683 mV at its u_header_u_macro
     (+0.2%), power 15.38 mW against 15.33 mW
   ir_drop: calibration, top at 1.0 times the workload: VDD worst 10.338 mV against the
     sign-off's 9.660 mV (+7.0%) and 10.338 mV at its rebuffer15715 (+7.0%), VSS worst
     9.491 mV against the sign-off's 9.300 mV (+2.1%) and 9.491 mV at its u_bank5 (+2.1%),
     power 140.98 mW against 140.57 mW
   ir_drop: PASS, worst 1.744% of 0.70 V over both levels (workload VDD) with bumps at
     50 um, an estimate on the stated register file power

===============  ==================  ==================  ===================
Calibration      Propagated          Run of the          Sign-off command
(1.0 times)      activity            netlists
===============  ==================  ==================  ===================
Top power        139.50 mW           140.98 mW           140.57 mW
Top VDD worst    11.311 mV (+17.1%)  10.338 mV (+7.0%)   9.660 mV
Top VSS worst    9.892 mV (+6.4%)    9.491 mV (+2.1%)    9.300 mV
Bank VDD worst   1.631 mV (+2.6%)    1.599 mV (+0.6%)    1.590 mV
Bank VSS worst   1.683 mV (+0.2%)    1.683 mV (+0.2%)    1.680 mV
===============  ==================  ==================  ===================

At 1.25 times, in percent of 0.70 V (limits in the header):

===============  ============  ============  ============  ============
Workload, rail   Bank (0.5%)   Top (2.5%)    Sum           Both (3%)
===============  ============  ============  ============  ============
Sustained, VDD   0.286         1.744         1.555         1.744
Sustained, VSS   0.312         1.598         1.476         1.598
BIST, VDD        0.305         1.542         1.190         1.542
BIST, VSS        0.250         1.408         1.097         1.408
Shift, VDD       0.029         0.455         0.202         0.455
Shift, VSS       0.035         0.450         0.193         0.450
===============  ============  ============  ============  ============

Every figure is within its share and within 3% over both levels, and every
one is an estimate that rests on the stated register file power. The top's
shift figure rose from 0.23% to 0.46% with the combinational views. Scan
shift keeps the constraints' clocks, so those arcs give the banks' outputs
the 10 ns clock's activity, two transitions a cycle, which overstates the
logic behind them. This reading was not traced pin by pin, and shift stays
far below the other workloads either way. These figures are of the layouts
of commit 20f39db.

Release 1.0
-----------

On the layouts of the release run (built at commit 456f19c, with the top's
rows cut clear of the keep-out), after both sign-off runs::

   ir_drop: calibration, bank at 1.0 times the workload: VDD worst 1.599 mV against the
     sign-off's 1.590 mV (+0.6%) and 1.599 mV at its clkbuf_leaf_1_clk (+0.6%), VSS worst
     1.683 mV against the sign-off's 1.680 mV (+0.2%) and 1.683 mV at its u_header_u_macro
     (+0.2%), power 15.38 mW against 15.33 mW
   ir_drop: calibration, top at 1.0 times the workload: VDD worst 10.435 mV against the
     sign-off's 9.760 mV (+6.9%) and 10.435 mV at its rebuffer15257 (+6.9%), VSS worst
     9.490 mV against the sign-off's 9.300 mV (+2.0%) and 9.490 mV at its u_bank5 (+2.0%),
     power 140.77 mW against 140.35 mW
   ir_drop: PASS, worst 1.755% of 0.70 V over both levels (workload VDD) with bumps at
     50 um, an estimate on the stated register file power

At 1.25 times, in percent of 0.70 V:

===============  ============  ============  ============  ============
Workload, rail   Bank (0.5%)   Top (2.5%)    Sum           Both (3%)
===============  ============  ============  ============  ============
Sustained, VDD   0.286         1.755         1.554         1.755
Sustained, VSS   0.312         1.524         1.478         1.524
BIST, VDD        0.305         1.570         1.189         1.570
BIST, VSS        0.250         1.314         1.097         1.314
Shift, VDD       0.034         0.422         0.203         0.422
Shift, VSS       0.035         0.490         0.189         0.490
===============  ============  ============  ============  ============

The worst is the sustained workload on VDD at the top, 1.755% against 3%, and
every figure is within its level's share. All are estimates that rest on the
stated register file power.

The one-piece release run (``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of commit 84b1e96, runs/signoff_runs.rst) printed the same
calibration lines and the same table, to the last digit, and passed at
1.755%.

The bad inputs of ``tests/cases/ir_drop_bad`` were run again with the new
activity on the layouts of commit 20f39db, and both failed: with bumps at
200 um the estimate read 36.9% over both levels with 12 figures over their
limits, and against the bank report that states tenfold drop the calibration failed
(bank VDD -91.2% and VSS -91.1% against the report's 18.2 and 18.9 mV), so
the estimate was not trusted.

Release 1.1
-----------

``make ir-drop-eco1`` ran the same estimate on the ECO'd top in the run of
both releases (runs/signoff_runs.rst, section Releases 1.0 and 1.1 in one
run), with the bench of the patched RTL for the activity and the sign-off
report of ``rob_top_eco1`` for the calibration. It read 1.757% over both
levels at 1.25 times the sustained workload (VDD), against 1.755% for
release 1.0, with the same calibration (+6.9% and +2.0% at the top, +0.6% and
+0.2% in the bank). The ECO leaves the grid and the feed points as they were.

Release 2.0
-----------

The release run of commit 4224fb0 ran the estimate on release 2.0's layouts,
whose top carries the spare cells and the delay chain of ``cfg_clk``. Its
calibration reproduced the sign-off command's drop within 10% at both
levels (top VDD +4.2%, VSS +4.7%; bank VDD +1.7%, VSS +0.8%), and at 1.25
times the worst workload it read::

   workload rail  bank mW   top mW  bank %   top %  feed %   sum %  both %  sum at
   workload VDD     19.23   176.75   0.248   2.124   1.275   1.506   2.124  u_bank7
   bist     VDD     13.28   124.71   0.233   1.813   0.892   1.110   1.813  u_bank7
   shift    VDD      2.47    26.84   0.049   0.509   0.174   0.221   0.509  u_bank7
   ir_drop: PASS, worst 2.124% of 0.70 V over both levels (workload VDD) with bumps at 50 um, an estimate on the stated register file power

The worst node is a leaf buffer of the core's tree at (181.3, 121.5) um,
beside the keep-out's east edge, where the top's sign-off drop is also
worst (1.66% against release 1.1's 1.395%). The estimate rose from 1.757%
to 2.124%, within the 3% limit.

The release run of commit b0fc836 ran the estimate on release 2.1's
layouts. Its calibration reproduced the sign-off command's drop within 10% at
both levels (top VDD +7.8%, VSS +2.0%; bank VDD +1.7%, VSS +0.8%), and at
1.25 times the worst workload it read::

   workload rail  bank mW   top mW  bank %   top %  feed %   sum %  both %  sum at
   workload VDD     19.23   176.95   0.248   1.914   1.277   1.508   1.914  u_bank7
   bist     VDD     13.28   125.08   0.233   1.740   0.894   1.112   1.740  u_bank7
   shift    VDD      2.55    27.41   0.042   0.508   0.178   0.218   0.508  u_bank7
   ir_drop: PASS, worst 1.914% of 0.70 V over both levels (workload VDD) with bumps at 50 um, an estimate on the stated register file power

The top's worst node moved to a repair buffer at (270.0, 91.3) um, and the
sign-off command's own drop there is 1.51% (release 2.0: 1.66%).

Not checked
-----------

Glitches are left out, as in the sign-off command, because the netlist run
gives each cell output 20 ps and no wire delay, and power is taken at the
typical corner. Scan shift has no run, and the logic behind its flops is
propagated. One bank's activity stands for all eight. The 1.25 factor scales
every instance, the register files included. The bounded nets take a duty of
0.5. M8 and M9 take M7's sheet resistance (0.401 ohm a square), as the
sign-off command does. A ``set_layer_rc`` of 8.4e-3 and 8.9e-3 kOhm/um would
give them 0.336 and 0.356 ohm a square at their 40 nm width, 11 to 16% less,
and was not used, so that the calibration compares like with like. Current
density and electromigration are not judged.
