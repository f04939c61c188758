Release 1.1: the counter ECO on the released top
=================================================

Release 1.1 adds PERF_CTRL, RESPONSE_COUNT, STALL_COUNT and CYCLE_COUNT and
moves the ID to revision 2. The RTL and testbench changes are patches in
``eco/``, and the layout is an ECO on the released top's routed database
(``build/rob_top/flow/results/asap7/rob_top/base/6_final.odb``), written to
the flow variant ``eco1``. The banks and every release 1.0 database stay as
they were. ``make eco1-layout`` runs the stages below, each again only when
the content of one of its inputs changes.

#. ``make synth-eco1`` synthesizes the patched RTL with the release's script
   and settings (11,845 standard cells against 11,113).
#. The equivalence checker compares the released and the patched netlists
   register by register. Of 2,836 paired registers only
   ``u_cfg_port_reply_error`` differs, and the 99 new flops have no partner,
   so the 32 read-data registers that read them are not compared.
#. ``scripts/eco_cones.py`` takes the cones of the 99 new flops and of the 33
   changed endpoints (``reply_rdata[31:0]`` and ``reply_error``) from the
   patched netlist, 786 gates, back to registers, ports, bank pins and the
   kept cells of the reset wrapper.
#. ``flow/scripts/top_eco1.tcl`` adds them to a copy of the released
   database, sweeps what drives nothing, places and legalizes the new cells
   with every start cell locked, clocks the new flops from nearby leaves,
   stitches them into the chains and routes the changed nets
   (``6_0_eco1_patched.odb``).
#. ``flow/scripts/top_eco1_repair.tcl`` repairs every mode in rounds on
   extracted wires with every start cell held in size and place, fills the
   rows and writes ``6_1_fill.odb``, which the flow's final report and GDS
   steps turn into ``6_final``.

The ECO run
-----------

The clean ``make signoff`` of commit 096d1b5 gave these lines
(``6_0_eco1.log`` and ``6_0_eco1_repair.log``)::

    Top ECO1: 99 registers, 786 gates and 33 endpoints in the patch
    Top ECO1: swept 343 cells that drove nothing
    Top ECO1: 164 scan links changed
    Top ECO1: 344 cells removed in all
    Top ECO1: 12 chains of 231 to 232 flops
    Top ECO1: 1271 nets to route
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Top ECO1: 6_0_eco1_round1 slow  setup WNS -37.8 ps, hold WNS 41.4 ps
    Top ECO1: 6_0_eco1_round2 slow  setup WNS -13.7 ps, hold WNS 41.4 ps
    Top ECO1: 6_0_eco1_round3 slow  setup WNS  11.1 ps, hold WNS 41.4 ps
    Top ECO1: 2104 cells added, 344 removed, 0 resized, 0 moved, 3213 nets routed again

The 344 removed cells are the old read-data cone of the register port (74
gates and 56 buffers of the release's repair) and 214 hold buffers, on that
cone and on one scan link that the new chains cut. The added cells are the
885 cells of the patch, 1,201 hold buffers and 18 buffers of repair. Before
repair the patched layout read -218 ps of setup in func and -168 ps of hold in
shift, from unbuffered decode nets of the
synthesized cones and from the register port's paths between ``cfg_clk`` and
``clk``, which the scan modes time with both trees in step (140 ps apart at
FF). The first repair round added 1,150 hold buffers for those paths.

.. list-table:: Flow figures of the top before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells of the top, without fill
     - 23,802
     - 25,562
   * - Hold buffers of the top
     - 2,111, 6.3% of its cell area
     - 3,098, 8.8% of its cell area
   * - SLVT cells of the top
     - 4.51%
     - 4.48%
   * - Top chains
     - 223 to 224 flops
     - 231 to 232 flops
   * - Global route overflow when detailed routing starts
     - 1 track
     - 1 track (patch), 14 tracks (first repair round)

The chains are the release's placement order with each new flop inserted
where it lengthens the order least, cut into 12 equal chains again. The first
new flop behind a released flop takes over the net, with its hold buffers,
that led to the old successor. The new flops' clocks come from eight leaves
of the ``clk`` tree, at most four new flops a leaf.

The scripts were then changed only in form (shared procedures in
``top_eco1_procs.tcl``, the router's own repair options taken from
``tools/eco1.mk``), and a rebuild with them, at 4 threads in place of 8, gave a
final DEF equal byte for byte to that of the clean run.

Sign-off figures of each mode are given in section Sign-off below.

What failed on the way
----------------------

* **Cones by structure.** The first script compared each endpoint's cone by
  its structure in the two netlists. Synthesis maps unchanged logic anew when
  the netlist changes, so 810 endpoints looked changed (1,414 before buffers
  and inverter pairs were seen through). The equivalence checker's
  comparison replaced it and found one.
* **The patch at the mean of its neighbours.** All 885 cells went to the
  register port beside the keep-out's north-east corner, the densest part of
  the spine. The patch routed, but repair added 810 hold buffers there, the
  global route ended 91 tracks over on 83 gcell edges, and the detailed
  router stopped after 64 iterations with 4,247 violations (1,575 end-of-line
  keep-out, 1,222 shorts), all within 190 to 210 um by 150 to 170 um. Repair
  also moved 28 start cells to make room for hold cells.
* **Two empty sites around each new cell.** The patch then routed, but after
  repair and route the func setup read -204.9 ps (hold buffers on the
  register port's read paths) and repair had again moved 28 start cells.
  From then on every start cell is held in size and place during repair, and
  repair works in rounds on extracted wires.
* **Rounds without spreading.** The first round aimed 100 ps further and
  reached -52.6 ps, but the second round's global route ended 217 tracks
  over, and the run was stopped.
* **Incremental placement of the patch.** Spreading the new cells by the
  placer, with every start cell locked and routability on, took the global
  route to 1 track over and the detailed router to 7 iterations. Repair at a
  setup margin of 0 ended at +1.3 ps in the flow, and at 10 ps at +9.7 ps.
* **A shared inverter on a scan output.** The first layout of these scripts
  failed sign-off's equivalence: the bank inputs ``rtn_data[194]`` differed
  from the synthesized netlist, and the sustained workload failed on the
  final netlist. The chain 0 output ran from its last flop through the
  inverter that also drives ``rtn_data[194]`` to the banks, and moving the
  output to the new last flop had moved that inverter's input. The script
  now takes over the output path only from the first cell, seen from the
  port, whose input net has other loads. The final layout passes
  equivalence.

Sign-off
--------

The sign-off command's figures of the released top (the release 1.0 run of
commit 84b1e96) and of the ECO'd top (the ``--record`` run of the final
scripts, whose figures runs/signoff.csv holds) are, in ps:

.. list-table:: Worst slack by mode and corner
   :header-rows: 1

   * - Mode
     - Setup SS, 1.0
     - Setup SS, 1.1
     - Hold FF, 1.0
     - Hold FF, 1.1
     - Hold SS, 1.0
     - Hold SS, 1.1
   * - func
     - +104.5
     - +31.1
     - +8.9
     - +10.6
     - +38.7
     - +40.0
   * - bist
     - +104.5
     - +31.1
     - +8.9
     - +10.6
     - +38.7
     - +40.0
   * - shift
     - +664.8
     - +666.8
     - +8.9
     - +10.6
     - +38.1
     - +38.5
   * - capture
     - +664.8
     - +666.8
     - +8.9
     - +10.6
     - +38.1
     - +38.5

The frozen check holds the ECO'd top to the released one item by item:
ports, pins, pin order, outline, placement and clock tree, and the except
list itself (every name on it matches a change). All seven pass.

Setup at SS in func and bist falls from +104.5 to +31.1 ps on the register
port's paths from ``cfg_clk`` to ``clk``, which carry a 1.111 ns bound and
the hold buffers of the scan modes, and on the new counters. The frozen check
passes all seven items with the generated table's 344 removed cells and 99
new clock sinks as exceptions, and the goals read 0 cells moved, 0 resized,
2,104 added, 344 removed and 3,405 nets routed again. The same run passed
equivalence with the patched netlist, the sustained workload on the final
netlist (140.57 mW with the banks' own runs, against 140.35 mW) and the bench
of the patched RTL (99.5% line rate, same-ID gap 3 cycles).

Landing checks
--------------

``make ci`` in a clean checkout of commit 096d1b5, with an empty home
folder, passed all 10 stages in 32 minutes, while the whole sign-off of both
releases ran beside it at full load. Its new stage, ``function-eco1`` (lock,
design and bench of rob_top_eco1 on the patched sources), took 121 s.

