=============================
Raven-ROB integration guide
=============================

Raven-ROB is delivered as one hard macro, ``rob_top``, which you place in the
cache slice between the interconnect and the tag pipeline. It holds eight
copies of the bank partition ``rob_bank`` and the top's own logic, with its
power mesh up to M9. Requests and responses use its west edge, the downstream
and return ports its east edge, and the register port, TAP, scan pins and
clocks its north edge. The ports and registers are given in the Raven-ROB
interface, and this guide covers what you need to place, connect, time, power
and test the macro.

Measured figures (the die, the views and their timing) come from the
hand-off views run, whose record is ``runs/handoff_views.rst`` and which names
the layouts that it read. Limits come from the Raven-ROB specification and
the locked limits of the top.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Mission and BIST
     - Shift and capture
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns from the tester
     - Everything not listed below, including the eight banks
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns, in step with ``clk``
     - Register port front end
   * - ``tap_tck``
     - 20 ns (50 MHz)
     - 20 ns
     - TAP, segment-insertion network and its test data registers

The three clocks are asynchronous to each other in mission and BIST use, and
every crossing inside the macro is synchronized, so you need no phase relation
between them. In shift and capture the tester must pulse ``clk`` and
``cfg_clk`` in step, because the chains pass between the two domains and the
former crossings are timed as ordinary paths.

Each clock has its own tree inside the macro, and every port budget below
counts from the mean clock arrival at the macro's port registers. The Liberty
views give each tree's insertion delay (its minimum and maximum clock tree
path) and time every port arc from the clock pin. Your tree should therefore
balance ``clk`` and ``cfg_clk`` at the macro pins against those insertion
delays, as it would for a flop of the same latency. Note that from release 2.0
on, ``cfg_clk`` has about the insertion delay of ``clk`` (about 470 ps at SS
and 250 ps at FF, against about 160 ps and 90 ps in release 1.1), because a
delay chain at its root keeps the two trees level for the scan modes. The
register port's outputs therefore come about 300 ps later after the
``cfg_clk`` pin at SS than in release 1.1, and its inputs must be held about
160 ps longer at FF, unless your tree takes the new insertion delay into
account.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Clock
     - Behaviour at the pin
   * - ``rst_n``
     - ``clk``
     - Asserted low, asynchronous at the pin. It passes a two-flop
       synchronizer and one register at the top, and one more register in
       each bank, so the ports follow it a few ``clk`` cycles late on entry
       and on exit.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - Asserted low, asynchronous at the pin, with its own synchronizer.
   * - ``tap_trst_n``
     - ``tap_tck``
     - Asserted low, clears every TAP, segment-insertion and test data
       register flop at once. Five ``tap_tck`` cycles with ``tap_tms`` high
       also reset the TAP.

Each domain can be reset alone. The table below gives what each reset does
to its own domain, to the other two and to the blocks around the macro.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Own domain
     - Other domains
     - Your side
   * - ``rst_n``
     - Every request in flight is abandoned. All slots are free, the token
       FIFOs and the tail table are empty, BIST controllers and the sequencer
       stop, and the registers return to their reset values.
     - The register port keeps its state, and an access waits until the core
       reset ends. The TAP keeps its state, and its BIST status segments
       capture zeros from at most six ``tap_tck`` cycles after the reset
       reaches the banks.
     - The tag pipeline and the interconnect's response side must be reset
       with ``rst_n``, because returns and responses of abandoned requests
       cannot be told from new ones (the tag has no generation).
   * - ``cfg_rst_n``
     - The register port goes idle, and an access in flight is dropped
       without ``cfg_ack``.
     - The core, its traffic, its registers and the TAP are unaffected.
     - The host must make the access again.
   * - ``tap_trst_n`` or TMS reset
     - The TAP enters Test-Logic-Reset with IDCODE selected, every
       segment-insertion bit closes and the sequencer segment's update bits
       clear.
     - The falling TAP start bit starts nothing, and a BIST that is running
       goes on to done. Traffic and the register port are unaffected.
     - None.

At power-up, run ``clk`` and ``cfg_clk``, and hold ``test_mode`` and
``scan_en`` at 0 from then on. Assert all three resets, then release them in
any order. No domain needs another out of reset, and a register access waits
while the core is in reset.

#. Hold ``rst_n`` low for at least 20 ns (four ``cfg_clk`` cycles), so that a
   register access in flight settles.
#. Hold ``cfg_rst_n`` low for at least one ``cfg_clk`` cycle, driven from
   ``cfg_clk`` (see the Raven-ROB interface, section Resets).
#. Release ``tap_trst_n`` while ``tap_tck`` is low, at least 5 ns before the
   next rising edge.
#. Reset the tag pipeline and the interconnect's response side together
   with ``rst_n``, so that nothing from before the reset reaches the macro
   after it.
#. Send the first request once ``req_ready`` rises.

Later, you can reset any one domain with the same pulse widths. A TAP start
bit left at 1 across a core reset does not start BIST again. In shift and
capture, ``test_mode`` bypasses both reset synchronizers and the tester drives
``rst_n`` and ``cfg_rst_n`` as synchronous inputs, in step with their clocks.

Port timing
===========

Every port is registered at the macro's edge, except ``cfg_ack``, the AND of
two ``cfg_clk`` flops (the acknowledge pulse and the registered ``cfg_req``).
The budgets below are the part
of the clock period that belongs to your side of the port, counted from the
mean clock arrival at the port registers. For an input it is the latest time
at which your logic delivers the signal, and for an output the time that your
logic needs after the macro's. The macro assumes a ``BUFx2_ASAP7_75t_R``
driving each input and a 5 fF load on each output. Every input may change
right at the clock edge (minimum input delay 0), and so may every output.

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 18 18

   * - Interface
     - Ports
     - Clock
     - Mission and BIST
     - Shift and capture
   * - Request
     - ``req_valid``, ``req_write``, ``req_addr``, ``req_id`` in
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - Request
     - ``req_ready`` out
     - ``clk``
     - 610 ps
     - 4.0 ns
   * - Response
     - ``rsp_*`` out
     - ``clk``
     - 610 ps
     - 4.0 ns
   * - Downstream
     - ``dn_valid``, ``dn_write``, ``dn_addr``, ``dn_tag`` out
     - ``clk``
     - 445 ps
     - 4.0 ns
   * - Downstream
     - ``dn_ready`` in
     - ``clk``
     - 555 ps
     - 4.0 ns
   * - Return
     - ``rtn_*`` in
     - ``clk``
     - 555 ps
     - 4.0 ns
   * - Register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` in,
       ``cfg_ack``, ``cfg_error``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 2.0 ns
     - 4.0 ns
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_trst_n`` in, ``tap_tdo`` out
     - ``tap_tck``
     - 8.0 ns
     - 8.0 ns
   * - Scan
     - ``scan_in`` in
     - ``clk``
     - 444 ps
     - 4.0 ns
   * - Scan
     - ``scan_out`` out
     - ``clk``
     - 100 ps
     - 4.0 ns
   * - Test controls
     - ``test_mode``, ``scan_en`` in
     - ``clk``
     - held at 0
     - ``test_mode`` held at 1, ``scan_en`` held at 1 in shift and 4.0 ns in
       capture
   * - Resets
     - ``rst_n``, ``cfg_rst_n`` in
     - ``clk``, ``cfg_clk``
     - asynchronous
     - 4.0 ns

In mission and BIST use, ``rst_n`` is bounded to one ``clk`` period
(1.111 ns) from the pin to its synchronizer, and ``cfg_rst_n`` to one
``cfg_clk`` period (5.0 ns). They have no hold check there. ``scan_out`` is
read by nothing outside shift, so its 100 ps only asks it to settle before the
end of the cycle. ``tap_trst_n`` is released in step with ``tap_tck`` and is
timed like the other TAP inputs. In shift and capture every port takes 40% of
the 10 ns period, and the TAP keeps 40% of 20 ns.

The setup uncertainty is 30 ps and the hold uncertainty 10 ps on every clock,
with 5% derates on cells and nets, and 10% on the register files. The macro
is timed at SS (0.63 V, 100 C) for setup and hold and at FF (0.77 V, 0 C) for
hold. The constraints of each mode are delivered as numbers (section Hand-off
views), so you can check your own side against exactly what the macro was
closed with.

Power
=====

The macro has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V
(typical corner). Its M8 and M9 mesh covers the whole die, and the supply
pins of the abstract are that mesh's M9 straps. Connect the bumps straight
onto them. The banks are fed through the mesh, and they have no supply pin of
their own at the macro.

Bumps
-----

The drop figures assume bumps on a 50 um grid centered on the die, VDD and
VSS alternating in a checkerboard, each with a 16 um pad that lands on the
M9 straps of its own net. The grid is derived from the die by the feed-point
script, as below, and the die of the run named above
(417.204 by 260.820 um) takes 8 columns and 5 rows, 20 bumps of each net.

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - y (um)
     - x 33.602
     - 83.602
     - 133.602
     - 183.602
     - 233.602
     - 283.602
     - 333.602
     - 383.602
   * - 230.410
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 180.410
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 130.410
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 80.410
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 30.410
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The columns lie at (W - 8 x 50) / 2 + 25 um plus multiples of 50 um, and the
rows at (H - 5 x 50) / 2 + 25 um plus multiples of 50 um, where W and H are the
die's width and height. The bump at the lower left is VDD. If your bump grid
falls elsewhere on the macro, the drop figures below no longer hold, and the
IR run should be repeated with your feed points.

Static drop
-----------

The drop is limited to 3% of the supply per rail at 1.25 times the worst of
three workloads (sustained traffic, all eight BIST controllers together, and
scan shift with half of the flops toggling). The drops of the two levels add,
and the limit is shared as 0.5% for a bank and 2.5% for the top, which is
0.4% and 2.0% at the workload's own power, the figures that sign-off holds
each level to.

Every figure is an estimate, because the register files are charged at their
stated power (section What the macro does not cover). The figures below come
from the IR run of release 1.0, whose record is ``runs/ir_drop.rst`` (section
Release 1.0). Before it reports, that run reproduces the sign-off command's
own drop at the workload's power within 10% at each level. "Both levels" is
the larger of the top's worst drop and the worst sum of a bank's own drop and
the top's drop at that bank's feed points.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Workload at 1.25 times
     - Rail
     - Bank
     - Top
     - Both levels
     - Limit
   * - Sustained traffic
     - VDD
     - 0.29%
     - 1.76%
     - 1.76%
     - 3%
   * - Sustained traffic
     - VSS
     - 0.31%
     - 1.52%
     - 1.52%
     - 3%
   * - Eight BIST controllers
     - VDD
     - 0.31%
     - 1.57%
     - 1.57%
     - 3%
   * - Eight BIST controllers
     - VSS
     - 0.25%
     - 1.31%
     - 1.31%
     - 3%
   * - Scan shift
     - VDD
     - 0.03%
     - 0.42%
     - 0.42%
     - 3%
   * - Scan shift
     - VSS
     - 0.04%
     - 0.49%
     - 0.49%
     - 3%

``make ir-drop`` runs the three workloads at 1.25 times over both levels.

Memory BIST
===========

Each bank runs March C- on its five register files. You start BIST either
from the register port or from the TAP, and both read the same status. A run
holds the requests for the banks under test at the request port, lets each
bank drain, tests it and releases it, so no response is lost, repeated or
reordered. A run lasts several hundred ``clk`` cycles a bank, so wait for
``done`` rather than count cycles.

From the register port
----------------------

#. Write BIST_CTRL (0x000C) with ``mask`` in bits 7 to 0 (bit b for bank b),
   ``serial`` in bit 8 (1 to run the banks one after another) and ``start``
   in bit 16. For example, 0x0001_00FF starts all eight banks together.
#. Read BIST_CTRL until ``busy`` (bit 31) is 0.
#. Read BIST_STATUS (0x0010). A bank of the mask has passed when its ``done``
   bit (bits 23 to 16) and its ``go`` bit (bits 15 to 8) are both 1.
   ``run`` (bits 7 to 0) and ``wait`` (bits 31 to 24) are then 0.

A start while ``busy`` is 1, or with a zero mask, starts nothing, and the
write still sets ``mask`` and ``serial``. ``done`` and
``go`` hold until the bank's next start or a core reset.

From the TAP
------------

The MBIST instruction (1000) selects a network of nine segment-insertion bits
(SIBs) from ``tap_tdi`` to ``tap_tdo``: SIB0 with the sequencer segment, then
SIB1 to SIB8 with the status segments of banks 0 to 7. A segment joins the
register from the scan after its SIB was opened. Bit 0 of a segment lies
nearest ``tap_tdo``, and the first bit that you shift in ends nearest
``tap_tdo``.

#. Reset the TAP and load MBIST into the instruction register.
#. Shift the 9 bits 0, 0, 0, 0, 0, 0, 0, 0, 1 and update, which opens SIB0.
#. Shift 19 bits and update: eight 0s for SIB8 to SIB1, the sequencer bits
   0 to 9 (``mask`` in bits 0 to 7, ``serial`` in bit 8, ``start`` 1 in bit 9),
   and a last 1 that keeps SIB0 open. The rising ``start`` bit starts BIST.
#. Shift 19 bits again with eight 1s first and the same sequencer bits, and
   update, which opens SIB1 to SIB8 without a new start.
#. Wait for the run, then shift 43 bits. Capture-DR loads each bank's
   ``done``, ``go`` and ``run`` from a copy of every bank's status taken at
   one ``clk`` edge, three to six ``tap_tck`` cycles earlier, and they leave
   ``tap_tdo`` first for bank 7: ``done``, ``go``, ``run`` and its SIB bit,
   then bank 6, and so on to bank 0, followed by the ten sequencer bits and
   SIB0. Shift in the same bits that you expect out, so that the update
   changes nothing.

A bank of the mask has passed when its ``done`` and ``go`` are 1 and its
``run`` is 0. Every capture shows a state that each bank had, but a bank
shows the new run only from its own start. With ``serial`` 1 a later bank of
the mask still shows the previous run's ``done`` and ``go`` while the banks
before it run, so from the TAP alone run the banks together, or read
BIST_STATUS through the register port once BIST_CTRL's ``busy`` is 0. The pattern set ``bist_tap.vec`` (section Scan) holds a tested
run from the TAP. To start again, shift the sequencer segment with ``start`` 0 and
then with ``start`` 1, and let at least eight ``tap_tck`` cycles pass after
that update before the next Capture-DR, so that the captured copy no longer
shows the previous run. If a register start and a TAP start reach the
sequencer in the same cycle, one of them is taken and the other is ignored as
a start while busy.

Scan
====

Every flop of the ``clk`` and ``cfg_clk`` domains is on a chain. The TAP and
its test data registers stay off the chains, because they set up the test.
The top has 12 chains and each bank 12 more, 108 in all, each of at most 350
flops and balanced within 5% at its level. Top chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and chain k of bank b from
``scan_in[12 + 12b + k]`` to ``scan_out[12 + 12b + k]``. Every bank chain ends
in a lockup latch at its ``scan_out``, and a top chain has one wherever it
changes clock domain.

To shift, hold ``test_mode`` at 1 and ``scan_en`` at 1, and pulse ``clk`` and
``cfg_clk`` together at 10 ns. To capture, keep ``test_mode`` at 1 and drop
``scan_en``. The chains are stitched in layout, so only the chain definition
files below tell which flop sits where.

``make handoff-test`` writes the test files into ``build/handoff/`` from the
final netlists, and proves each of them by a simulation of those netlists
that reads it. The format of each file is given in its own header.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``rob_bank.chains``
     - The 12 chains of a bank: ports, length, lockup latches and the flop at
       every position
   * - ``rob_top.chains``
     - The 108 chains at the top, the banks' chains included
   * - ``chain_balance.txt``
     - The measured length and balance of every chain at each level
   * - ``bist_register.txt``
     - BIST from the register port: accesses with their expected values
   * - ``bist_tap.vec``
     - BIST from the TAP: TMS and TDI with the expected TDO
   * - ``tap_test.vec``
     - TAP patterns: reset, IDCODE, BYPASS and the segment-insertion network

The TAP files are plain per-TCK vector tables, not SVF. Each line is one TCK
cycle, oldest first, with six fields::

   TRST_N TMS TDI TDO MASK LABEL

``tap_trst_n``, ``tap_tms`` and ``tap_tdi`` take TRST_N, TMS and TDI while
``tap_tck`` is low, at least 5 ns before its rising edge, and hold them
through it. TDO is the value expected on ``tap_tdo`` at that rising edge, and
is compared only where MASK is 1. LABEL names the bit that TDO carries (such
as ``go3`` for bank 3's go, ``sib4`` for segment-insertion bit 4, ``mark``
for the marker that shows a register's length), or ``-``. Lines that begin
with ``#`` are comments, and those that begin with ``## `` name the step that
follows. TCK runs at 50 MHz (20 ns), and ``clk`` at 900 MHz wherever the TAP
starts BIST.

``bist_register.txt`` has one register access or reset a line, with the
fields ``OPERATION ADDRESS DATA MASK EXPECTED LIMIT`` (hexadecimal, ``-``
where the operation uses none): ``reset`` holds ``rst_n`` low for LIMIT
``cfg_clk`` cycles; ``write`` writes DATA to ADDRESS; ``read`` reads ADDRESS
once and compares its data under MASK with EXPECTED; ``poll`` reads ADDRESS
until its data under MASK equals EXPECTED, at most LIMIT times. Every access
must end with ``cfg_error`` at 0.

Hand-off views
==============

``make handoff-views`` builds the views of both levels from the final layouts
into ``build/handoff/views/rob_top/`` and ``build/handoff/views/rob_bank/``,
then reads each view back in the tool that consumes it, and fails if a
readback can't run or finds a missing cell, layer, pin or an unannotated net.
The summary is ``build/handoff/views/readback.txt``, with a log for each view
beside the views. You place ``rob_top``. The bank's views are there for a flat
timing run through the banks and for your own checks of the bank.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File (of each level)
     - Contents
     - Read back in
   * - ``LEVEL.gds``
     - The merged layout, the banks and cells included, the register files
       as empty cells
     - KLayout
   * - ``LEVEL.lef``
     - Abstract with outline, pins and obstructions
     - the router, in a probe floorplan
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Port timing of the final layout at SS, TT and FF
     - the timing analyzer, in a probe design
   * - ``LEVEL.v``
     - Final netlist, the banks as cells at the top
     - the timing analyzer
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics extracted from the final layout
     - the timing analyzer
   * - ``LEVEL_MODE_CORNER.sdc``, for the modes func, bist, shift and
       capture and the corners slow, typical and fast
     - Constraints of each mode at each corner, as numbers
     - the timing analyzer, with the netlist and SPEF

Each Liberty view is written in a session that reads only its own corner's
libraries, because with several corners loaded the fast view takes the slow
clock-to-output delays and hides hold misses at your level. Every view
carries early and late delays, so that hold at your level sees the shortest
clock-to-output of its corner. The views are written from the mission
constraints without the port drivers, which would otherwise be counted into
every arc, and without the case analysis on ``test_mode`` and ``scan_en``, so
you hold those in your own constraints for each mode. Clocks are propagated,
and the insertion delay of each clock tree is in the view.

ASAP7 has a single set of extraction rules, so the slow and fast SPEF files
are extracted alike and carry the same wires, and the corners differ only in
the cell libraries. The flow's own ``6_final.spef`` is one extraction of the
same kind, made by the place-and-route tool. The bank's timing views, which
the flow writes for the top's own build, are timed on that file, and the
top's on the delivered SPEF.

The SDC files are written by the timing analyzer after it has read the
project's constraints for the mode at one corner. Every port budget in them
names the port register nearest the mean clock arrival at that corner as its
reference pin, which is why each corner has a file of its own. They source no
other file, and their times are in ps and loads in fF, the units of the ASAP7
libraries.

The top's worst setup and hold slack, timed from its own netlist, SPEF, SDC
and the bank's Liberty views, must agree with the sign-off run of the same
layout within 1 ps in every mode and corner, and the readback compares the
two. To time through the banks as well, link ``rob_top.v`` over
``rob_bank.v``, read the top's SPEF and the bank's SPEF once for each
instance (``read_spef -path u_bank0`` and so on), and read the top's SDC of
the mode. In bist mode you must then also hold each bank's BIST select at 1,
as the bank's own constraints do. Note that the kit's clock-gate Liberty
passes no clock edge while its test enable is held at 1, so in shift mode a
timing analyzer with the kit's libraries leaves the register files' clock
pins untimed. Sign-off times them.

``make handoff-views-bad`` shows the readback failing on a truncated LEF and
on a SPEF of another design.

Hand-off contents
=================

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Item
     - Where
     - Made by
   * - Bank and top databases
     - ``build/rob_bank/flow/results/asap7/rob_bank/base/``,
       ``build/rob_top/flow/results/asap7/rob_top/base/`` (``6_final.odb`` in
       the place-and-route tool's own format, and ``6_final.def`` for every
       other tool)
     - ``make gds``
   * - GDS of both levels
     - the same folders (``6_final.gds``), copied into the views
     - ``make gds``, ``make handoff-views``
   * - Abstracts, timing views, netlists, SPEF and SDC
     - ``build/handoff/views/``
     - ``make handoff-views``
   * - Chain definitions
     - ``build/handoff/rob_bank.chains``, ``rob_top.chains``
     - ``make handoff-test``
   * - BIST and TAP pattern sets
     - ``build/handoff/bist_register.txt``, ``bist_tap.vec``,
       ``tap_test.vec``
     - ``make handoff-test``
   * - Measured chain balance
     - ``build/handoff/chain_balance.txt``
     - ``make handoff-test``
   * - IR figures
     - ``runs/ir_drop.rst``, from the IR run
     - ``make ir-drop``

``make handoff`` runs both hand-off targets, ``handoff-views`` and
``handoff-test``, on the layouts that ``make gds`` has built.

Spare cells and metal-only changes
==================================

Both levels carry clusters of spare cells, so that a later change of the
logic can be made in metal alone. Each bank holds 4 clusters and the top 20,
each with four ``SDFHx1`` flops, twenty gates, an ``ICGx1`` clock gate and
eight ``TIELOx1`` tie cells, on the grids that the Raven-ROB specification
gives in section Spare cells. They lie inside the macro, so its outline, pins
and views are the same with them.

Every spare cell is named ``spare_xI_yJ_KIND_N``, where ``xI_yJ`` is the
cluster's column and row counted from the south-west, and each tie net
``spare_xI_yJ_tieN``. In a flat view the banks' cells carry the bank's name
in front (``u_bank3/spare_x1_y0_nand2x1_0``). Match the prefix from the start
of the name, for example ``get_cells spare_x*`` in the timing analyzer or
``string match spare_x*`` on each instance of the database, because the
request steering has a register of its own named ``spare_id``. A spare cell
is free while every input is still on a tie net of its cluster.

To make a change in metal on the final database of a level:

#. Find the cluster nearest the logic that changes, and free cells of the
   kinds that the new logic needs.
#. Clear dont_touch on the cells that you use and on their tie nets, since
   the database refuses a new connection to a dont_touch cell or net.
#. Cut each input that you use from its tie net and connect it to its new
   driver, and connect each output to its loads.
#. Connect the ``CLK`` pin of a spare flop or clock gate to the nearest leaf
   net of its clock's tree, a net driven by a clock buffer near the cluster.
   Stitch every flop that you clock into the nearest chain: connect ``SE`` to
   the level's ``scan_en`` net, ``SI`` to the element before it in the chain,
   and the element after it to its ``QN``. The chain checks refuse a clocked
   scan flop that is on no chain. A clock gate's ``SE`` goes to ``scan_en``.
#. Set dont_touch again on the cells that you used.
#. Route the touched nets alone: ``global_route -start_incremental``,
   ``odb::dbWire_destroy`` on the wire of each net whose pins changed,
   ``global_route -end_incremental`` and ``detailed_route``, then fill and the
   level's final report.

No cell moves or changes its master, so the placement, the outline and the
pins stay as they were. Then rerun, on the changed level:

- the equivalence check of the new netlist against the changed RTL,
- ``make scan-shift`` and ``make handoff-test``, which write the chain
  definitions and patterns again,
- the views of the changed level (``make views-bank`` after a bank change)
  and ``make handoff-views``. Note that ``make place-top`` builds the top
  again from its floorplan when a bank view changes, which a change in metal
  must avoid, so time the top's database with the new views instead,
- ``make layout-figures`` and ``make flat-timing``,
- the whole sign-off run of the level, and of the top after a bank change.

The spare checks of ``make check-floorplan`` and ``make layout-figures`` hold
an untouched layout, so after a change they fail on the cells that you used,
naming each of them. Record that list with the change.

Release 2.1
===========

Release 2.1 is a new revision of the top, built from the RTL. The banks are
release 2.0's, built again from the same sources, and for the chip's
floorplan it is the same macro as release 1.1.

- The TAP captures each bank's ``done``, ``go`` and ``run`` from a copy of
  all eight banks' status taken at one ``clk`` edge, so a capture never mixes
  the states before and after an edge. Release 2.0 could show a bank whose
  last read failed with ``done`` and ``go`` both 1 for one TCK cycle.
- The copy is three to six ``tap_tck`` cycles old at capture. After the
  update that starts BIST, take a capture as the result only from the eighth
  rising edge of ``tap_tck`` on, and keep ``clk`` at a period of 5 ns or less
  while the TAP reads the status (section Memory BIST, From the TAP).
- ID reads 0x524F_4204. The register map, the ports, their budgets, the
  clocks, supplies and bumps are unchanged, and both abstracts equal release
  1.1's.
- The top's views, GDS, netlist and SPEF are new, and its chains hold 234
  flops each (release 2.0: 231 to 232). The chain definitions and pattern
  sets are written again.

Release 2.0
===========

Release 2.0 is a new base-layer revision of the macro, built from the RTL at
both levels. For the chip's floorplan it is the same macro as release 1.1.

- Both abstracts equal release 1.1's apart from the order of pins and shapes
  and the format of numbers: the same outlines (92.286 by 83.700 um and
  417.204 by 260.820 um), the same pins in the same places on the same
  layers, and the same obstructions. The top's pins are placed from a table
  taken from release 1.1's abstract, and ``make handoff-views`` compares each
  new abstract with release 1.1's and fails on any difference that is not
  named.
- The ports, their budgets, the clocks, supplies and bumps are unchanged.
  The register map is revision 2, as in release 1.1, and ID reads
  0x524F_4203.
- The register port's reset needs only one ``cfg_clk`` cycle, and you can
  start an access in the first cycle after it ends, but you must hold
  ``cfg_req`` low while ``cfg_rst_n`` is low (see the Raven-ROB interface,
  section Resets). Release 1.1 required four cycles.
- ``cfg_clk`` now reaches the register port's registers about as late as
  ``clk`` reaches the core's, so balance it at the macro pin against the
  insertion delay that the views give, as section Clocks says.
- Both levels carry spare cells for metal-only changes (section Spare cells
  and metal-only changes).
  They add 16.4 um2 to each bank and 81.9 um2 to the top, inside the same
  outlines.
- Every view, the GDS, netlists and SPEF are new, at both levels, and the
  chain definitions and pattern sets are written again. The chains keep
  their ports and lockup latches.

Release 1.1
===========

Release 1.1 added the performance counters and moved the ID register to
revision 2 (0x524F_4202). It was made as an ECO on the routed top of release
1.0, so for the chip's floorplan it was the same macro: the top's LEF was
equal to release 1.0's apart from the order of pins and shapes and the
format of numbers, and the banks were release 1.0's. Its top chains held 231
to 232 flops, and its BIST register table expected the new ID. ``make
handoff`` in a checkout of commit 096d1b5 writes its hand-off again.

What the macro does not cover
=============================

- The register files (``fakeregfile_64x64`` and ``fakeregfile_32x46``) have
  a typical timing view only. Paths into and out of them are derated by 10%
  at every corner, and their timing is an estimate.
- Their layouts are empty cells in the GDS. You must merge the register files'
  own layouts before streaming out the chip.
- Power and drop rest on the stated power of the register files, 1.8 mW for
  each 64x64 and 1.0 mW for each 32x46 macro, 65.6 mW for all 40, in place of
  what their Liberty charges. Power and IR figures are therefore estimates.
- The tag pipeline and the interconnect's response side must be reset with
  ``rst_n``. A return of a request that a core reset abandoned would be taken
  as a return of a new request in the same slot, because the tag has no
  generation.
- A second return of the same beat to a slot that is still allocated is not
  detected. The tag pipeline must never send one.
- There is one power domain. Nothing in the macro can be switched off or run
  at another supply.
- Sign-off times the top with the banks as their Liberty views. Paths that
  pass a bank's port are checked across the hierarchy only by the project's
  flat timing run (``make flat-timing``), and the levels' port budgets are
  not matched by sign-off.
- The register files' contents after BIST are meaningless, and the banks
  under test hold the request port's traffic for them until their run ends.
