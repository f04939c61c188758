Clock tree, routing and ECO of the bank
=======================================

The bank was taken from its placed database through the clock tree, global
and detailed routing, an ECO on the routed database, the GDS and its hand-off
views. Every run used 8 threads. Setup and hold were repaired and judged in
each mode of the bank's SDC (func, bist, shift, capture) at the slow (SS,
0.63 V, 100 C) and fast (FF) corners in one session. The tools are described
in ``tools/README.rst``.

You build the stages with these targets, each of which runs the ones before it:

==================  ==============================================================
Target              Result in ``build/rob_bank/``
==================  ==============================================================
``route-bank``      ``flow/.../4_cts.odb`` to ``5_route.odb``, and the report on
                    extracted wires (``reports/.../bank_final.summary``)
``eco-bank``        ``6_1_fill.odb`` from the ECO, then ``6_final.odb``, ``.def``,
                    ``.v`` and ``.spef``
``gds``             ``flow/.../6_final.gds``
``views-bank``      ``views/rob_bank.lef`` and ``rob_bank_slow.lib``,
                    ``rob_bank_typical.lib``, ``rob_bank_fast.lib``
==================  ==============================================================

A changed hook reruns its own stage and those after it. A changed
``config.mk`` reruns the bank from the floorplan, as placement already did.

Results
-------

Figures are those of the sign-off command (``--only slack, electrical,
clocks, routing, placement, macros, grid``) on ``6_final.def`` and
``6_final.gds``, in which every group passed. Slack is the worst in ps, setup
over hold. The slow and fast corners include 5% OCV and the SDC's 30 ps setup
and 10 ps hold uncertainty.

=======  ===============  ===============  ===============
Mode     SS               TT               FF
=======  ===============  ===============  ===============
func     +95.0 / +30.1    +141.5 / +20.7   +166.4 / +7.5
bist     +95.0 / +30.1    +141.5 / +20.7   +166.4 / +9.0
shift    +339.5 / +30.1   +386.0 / +20.7   +410.9 / +7.5
capture  +339.5 / +30.1   +386.0 / +20.7   +410.9 / +7.5
=======  ===============  ===============  ===============

No endpoint misses, so every TNS is 0. The routed netlist after the ECO
(``6_final.v``) was proved equal to the RTL by the equivalence checker, with
``scan_en`` held at 0 (``make equivalence-bank EQ_NETLIST=...``).

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Clock latency               209.7 ps mean at the registers at SS
                            (TT 150.2, FF 116.6)
Clock skew                  12.8 ps
Clock slew at registers     20.4 ps at TT
Port skew                   7.6 ps
Hold buffers                1,614 cells, 138.4 um2 (4.6% of cell area)
SLVT cells                  1 of 21,449 (LVT 299)
Utilization                 52.2% (cells, taps and macros over the core)
Wire length                 167,811 um on M2 to M6, 235,321 vias
Router violations           0 (antenna: the kit has no rules)
Global route overflow       0
==========================  ==========================================

The ten macro clock pins, each behind its wrapper's clock gate and one tree
buffer, arrive within 2.8 ps of the registers' mean at SS and 1.5 ps at FF,
so the gated branches need no hand balancing. The views state the insertion
delay as the clock's tree path (213 to 282 ps at SS and 120 to 164 ps at FF
over the table's input slews).

The BIST select
---------------

The select drives 471 loads in the muxes of the five wrappers, 338 of them on
the inverted sense. In the placed netlist it reached them through 25
repeaters that synthesis and timing-driven placement had grown. The clock
tree's set-up hook takes these apart, hangs the loads on the flop and on one
inverter beside it, and lets design repair build the tree from the loads.

=========================  =================  =================
Select tree                placed             rebuilt, routed
=========================  =================  =================
Repeaters, levels          25, 6              20, 5 (22, 6 with the
                                              ECO's hold buffers)
Widest net                 54 pins            57 pins
Worst path to a macro pin  +318.9 ps (SS,     +255.8 ps (SS,
                           ideal clock)       extracted)
=========================  =================  =================

``scan_en`` reaches the enables of the 3,507 scan flops and ten clock gates
through a tree of five levels built in placement. In capture mode its worst
setup path has over 4,800 ps to spare.

Global route overflow
---------------------

The first routed runs were made on an earlier placement, in which the
floorplan's own repair had taken the route stage's margins. Their global
route left two tracks short on M4, in two gcells at about (47, 18) um, where
the return and response buses leave the south pin edge and the dense issue
logic sits. The detailed router cleared them in five passes, but detailed
routing must start with no overflow. A second run moved the shortfall to M3
in the same place. Usage over the die was 31% (M3 39%, M4 34%), so the global
route now keeps a fifth of M3 to M6 for the detailed router instead of a
quarter, and a quarter of M2, which carries the pin access. The setting lives
in the global route's own hook. Put in the platform's routing-layer script at
first, it also reached the placed database, since the floorplan stores it,
and changed the placement.

=====================  ==================  ===================
Global route           a quarter kept      a fifth on M3 to M6
=====================  ==================  ===================
Overflow               2 tracks (M4)       0
Tightest area          107%                106%
Router violations      0                   0
=====================  ==================  ===================

The margins were then given names of their own, so that the floorplan's
repair runs as before and the placement is again the one in the placement
record (func WNS +61.0 ps). On that placement the first global route has no
overflow with either setting (tightest area 104%), and the routed bank has
none after repair.

Scan output buffers
-------------------

The first sign-off run failed ``electrical``::

   fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[1], scan_out[2] and 7 more

The stitch drives each ``scan_out`` pin from its chain's lockup latch. The
clock tree's set-up hook now puts a BUFx2 at each pin. The latch is held
dont_touch, so the port is moved to a new net behind the buffer rather than
the latch's output being moved. ``electrical`` then passed 25 of 25 items.

Hold that sign-off reads without wires
--------------------------------------

The same run, on the earlier placement, failed hold at FF in func, shift and
capture by 1.0 ps on four header macro data pins, where the flow had read
+14.3 ps::

   fail hold/func/FF: -0.001041 ns (at least 0), u_rtn_write.header_source[1]$_DFF_P_/QN to u_header.u_macro/wdata_in[8]; 4 of 7452 endpoints miss, by 0.002632 ns in all

The flop's QN net runs 60 um to an inverter under the macro. Sign-off timed
it at 1.0 fF and 36.4 ps from clock to QN, the flow at 9.5 fF and 59.4 ps.
OpenROAD, reading the flow's own SPEF on the sign-off database, also leaves
7,439 drivers partially annotated and gives that net no wire at all. Every
net with a pin on a register is affected, because the SPEF writes the
registers' names with escaped characters (``u_rtn_write\.header_source\[1\]\$_DFF_P_``)
and the reader then matches none of their pins. Those nets are timed with pin
loads alone, which makes their data earlier and their clocks earlier too, so
most paths lose little and a few lose up to 43 ps of hold.

The ECO therefore reads its early side the same way: it writes a copy of its
SPEF without the nets that touch such a name (about 8,400 of them) and reads
it for hold only, with the full SPEF for setup. It pads hold to 6 ps, because
a bank's hold reads up to that much worse when the top is timed flat.

=====================================  ========  =============  ========
Hold at FF (ps)                        flow      ECO's early    sign-off
                                                 reading
=====================================  ========  =============  ========
Earlier placement, no ECO              +14.3     -15.7          -1.0
Earlier placement, ECO aimed at 0 ps   +14.4     +5.5           +5.3
Earlier placement, ECO aimed at 6 ps   +14.4     +7.0           +6.6
Present placement, ECO aimed at 6 ps   +15.1     +7.3           +7.5
=====================================  ========  =============  ========

On the present placement the ECO added 341 hold buffers, resized 70 cells and
moved 3, and routed 803 nets again with no violation. An ECO given a margin
that is no number stops, and ``make eco-bank`` then fails with "the ECO wrote
no database". The ECO also stops when the router leaves a violation, which
no run has shown yet.

Not checked
-----------

- Sign-off groups other than the seven above were not run: drc, lvs,
  antenna, power, ir, parasitics, sdc, constrained and the function checks.
- The register files have a typical Liberty view only, so every path into or
  out of them is an estimate, derated by 10% as the SDC states.
- The sign-off figures rest on the register nets without their wires. Setup
  there reads better than the flow's (+95 ps against +69 ps at SS), and the
  flow's own reading with wires was kept to the same limits. A renaming of the
  registers in synthesis, or a fix of the SPEF round trip, would remove the
  difference, and the ECO's early-side copy with it.
- The views were written from the func constraints without port drivers and
  without case analysis, so ``test_mode`` and ``scan_en`` keep their arcs. They
  were not yet read by the top.
