Spare cells in both levels
==========================

Both levels were built with their spare clusters from the RTL of commit
7a1889a to GDS (``make place-bank``, ``make gds-bank views-bank``, ``make
place-top``, ``make gds``, 4 threads). To see what the spares cost, each
level was also built again from the same netlist in a scratch folder with
``POST_GLOBAL_PLACE_TCL`` set back to the scan stitch alone, through the
flow's own ECO stage. Both runs of the top used the same bank views, those
of the bank with spares.

The placement step reports each level's clusters::

   Spare cells: 4 clusters of 33 cells, 132 in all, on a 45.6 x 27.3 um grid over the logic region, every cell within 1.4 um of its node
   Spare cells: 20 clusters of 33 cells, 660 in all, on a 42.0 x 39.4 um grid over the spine region, every cell within 1.5 um of its node

Results
-------

Slack is the flow's final report on extracted wires after the ECO stage,
setup at SS and hold at FF, in the worst mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Placed WNS, func (ps)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers, share of the function's cells
     - Utilization
     - Overflow, DRC
   * - bank
     - with spares
     - +50.4
     - +74.5
     - +14.1
     - 966, 2.87%
     - 53.86% (53.64% without the spares' 16.4 um2)
     - 0, 0
   * - bank
     - without
     - +53.4
     - +66.8
     - +13.8
     - 1,112, 3.3%
     - 53.78%
     - 0, 0
   * - top
     - with spares
     - -149.5
     - +21.5
     - +15.8
     - 3,658, 10.20%
     - 64.84% with the banks (64.76% without the spares' 81.9 um2)
     - 0, 0
   * - top
     - without
     - -152.6
     - +59.5
     - +13.0
     - 3,870, 10.96%
     - 64.66% with the banks
     - 0, 0

The tree builder found the same sinks in both runs of each level (bank
3,529 on ``clk``; top 2,646 on ``clk``, 144 on ``cfg_clk`` and 156 on
``tap_tck``), so no spare flop, dont_touch and with its clock pin tied low,
reached a tree or stopped it. ``make layout-figures`` found every spare cell
of both final DEFs as placed, in master, place, orientation, status and
connections. Every site of the bank's logic area lies within 36.4 um of a
cluster's centre and every site of the top's spine within 41.6 um. The
farthest rows are those of the channels, 63.0 um at the top of the channel
between ``u_data2`` and ``u_data3`` in the bank and 125.3 um at the south end
of the top's central channel.

The top's worst setup path with spares is the ``cfg_clk`` to ``clk``
max-delay path from ``u_cfg_port_access_write`` to the cycle counter, through
15 hold buffers that scan-mode hold repair put on it. No spare cell is on it.
The two top runs also built different clock trees (mean ``clk`` latency 495.6
against 415.6 ps at SS). One run of each does not tell how much of the 38 ps
comes from the spare cells and how much from the spread of repair.

Faults met on the way
---------------------

- The first script set dont_touch before it tied the inputs, and the database
  refused the connection (ODB-0369). Cells and tie nets now get dont_touch
  last. A change that uses a spare cell must lift it first in the same way.
- The database has no FIXED status. FIRM is written as FIXED in DEF.
- The first clusters left every ``CLK`` pin open, since the flops' and the
  clock gate's clock pins are of type CLOCK, not SIGNAL. The DEF showed it,
  and the inputs are now taken by direction.
- The chain tracer refused the bank's final netlist with ``16 scan flops on no
  chain``, which stopped ``make scan-shift``. It and the stitch's cross-check
  now set apart a scan flop whose clock is tied to a constant.
- Every repair warns that the tie cells hold too many pins::

     [WARNING RSZ-9918] 32 constant output(s), such as spare_x0_y0_tie_0/L, hold too many pins or too much wire and were left so.

  The resizer would give each tied input a tie cell of its own. dont_touch on
  the tie cells and nets keeps eight inputs on each, as planned.

Checks
------

- ``make equivalence-placed-bank``: EQUIVALENT (exit 0) on the placed bank
  with its 16 spare flops, which the checker leaves free and unobserved.
- ``make check-placed-bank``: every landing check passed in every mode.
  ``signoff run signoff/rob_bank.toml --early`` on the placed DEF: SIGNOFF
  PARTIAL, lock, placement, exceptions, constrained and sdc passed, with
  ``0 register clock pins have no clock`` in every mode.
- ``make scan-shift``: 12 bank chains and 108 top chains pass.
  ``make tap-netlist`` passes.
- ``make check-floorplan-bad``: the floorplan check fails on each of the four
  faults planted into the placed bank::

     FAIL  every cluster holds 25 cells of the planned mix and 8 TIELOx1_ASAP7_75t_R (1 do not, such as ['x0_y0'])
     FAIL  every spare cell within 3 um of its node (33 farther, such as ['spare_x1_y0_ao22x1_0', ...])
     FAIL  every spare cell FIXED (1 not, such as ['spare_x0_y1_sdfhx1_0'])
     FAIL  every spare input tied low by a TIELOx1_ASAP7_75t_R of its cluster (1 not, such as ['spare_x0_y1_sdfhx1_1/D'])

Failed or not checked
---------------------

- ``make layout-figures`` fails one check, the top's own hold-buffer share
  (10.20% with spares, 10.96% without, limit 10%). It fails alike without
  spares, on the RTL of release 1.1 that is now built from the start. Over
  the whole block the share is 3.74%.
- ``make bist-netlist`` fails on one register line: the ID reads
  0x524F4203, which the RTL gives since commit 7a1889a, where the BIST
  pattern script expects 0x524F4201. Every BIST run and go bit matched.
- No whole sign-off run, flat timing, drop estimate or hand-off was run on
  these layouts.
