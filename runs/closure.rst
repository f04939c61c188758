Closure at the 54% outline
==========================

Both levels were rebuilt from synthesis on the outline that the locked limits
now carry as goals (bank die at most 7,730 um2, top at most 109,000 um2), with
the reset synchronizer wrapper in the top's RTL. Every layout run used 8
threads. Slack is the flow's own report on extracted wires at SS (setup) and
FF (hold) in func, unless a sign-off run is named.

Outline
-------

The first routed bank had grown 14.4% from its scan netlist (3,031 against
2,649 um2) and sat at 51.8% of a core sized for 20% growth. With the measured
growth the floorplan script gives a core of 7,533.7 um2, snapped to 82.62 um
of height and 91.206 um of width, and the top follows from the bank::

   Bank size: 3029.7 um2 routed cells at 14% growth, core 7533.7 um2, outline 91.206 x 82.620 um
   Top size: bank 92.286 x 83.700 um, channel 11.988 um, outline 417.204 x 260.820 um, spine 81.00 um

=====================  ===================  ===================
Figure                 before               now
=====================  ===================  ===================
Bank die               93.744 x 85.860 um   92.286 x 83.700 um
                       (8,049 um2)          (7,724 um2)
Bank routed            51.8%                53.8% (cells, taps
utilization                                 and macros)
Top die                423.036 x 264.600    417.204 x 260.820
                       (111,935 um2)        (108,815 um2)
Spine                  80.46 um             81.00 um
=====================  ===================  ===================

The routed bank holds fewer hold buffers than before (1,127 cells of 101 um2
against 1,614 of 138 um2), so it came out at 53.8% and not at 54%.

Reset wrapper
-------------

With the test-mode bypass in ``rob_reset_sync`` as two kept library cells
(an inverter and an AO22), ``rst_n`` reaches only the bypass cell and the
synchronizer's first flop in the synthesized top, and one net,
``core_rst_n``, leaves the wrapper. The crossing list lost its ``other``
entry from ``rst_n``. Two consequences showed up in the runs:

- The bank's testbench builds the whole top around the bank, and its file
  list lacked the wrapper, so the first whole bank run failed bench,
  coverage, mutants, gatesim, power and ir with ``Cannot find file
  containing module: 'INVx1_ASAP7_75t_R'``. The wrapper is now listed.
- Synthesis now builds the register port's handshake levels with a
  synchronous reset, so their names end in ``SDFFE_PP0P`` and the crossing
  entry that named ``u_cfg_port_req_level__DFFE_PP_`` matched nothing::

     fail synchroniser/u_cfg_port_req_level__DFFE_PP_: ... matches no crossing that an earlier entry has not taken

  The entry names the flops by their base names since.

``make reset-xcheck`` passes on the new RTL.

Global route overflow
---------------------

Detailed routing must start with no overflow. The figures below are the
tracks over the global router's adjusted capacity when detailed routing
started; in every case the router reported free tracks there, and the
detailed router ended with no violation.

=====  =======================================  ==========  ==============
Level  Run                                      Overflow    Where
=====  =======================================  ==========  ==============
bank   a fifth of M3 to M6 kept                 10 (M3)     above the
                                                            middle of the
                                                            pin edge
bank   15% kept                                 0
top    a fifth of M3 to M7 kept                 4 (M2, M4,  below the
                                                M6)         keep-out, bank
                                                            6 to 7 channel
top    15% kept, older bank views               5 (M4)      same places
top    spine straps every 10.8 um, 15% kept     8 (M4)      keep-out's
                                                            south-east
                                                            corner
top    10% of M3 to M7 and a fifth of M2        1           keep-out's
                                                            south-west
                                                            corner, after
                                                            timing repair
top    10% of M3 to M7 and 15% of M2            0
=====  =======================================  ==========  ==============

The bank's shortfall lay on M3 above the middle of its pin edge, where the
return and response buses leave, and global routes of the placed bank alone
ended with 3 tracks over at a fifth kept and none at 15%. The top's lay on
the horizontal layers at the corners of the keep-out, through whose two 28 um
corridors every bus of the spine passes, and beside banks 6 and 7. The via
stacks from the rails to the spine's M5 straps block M4 tracks, so those
straps were thinned to every 10.8 um, which the spine's small current allows,
but the next placement put its shortfall at the keep-out's corner. Global
routes of that placement alone left 2 to 13 tracks over with 15% of M3 to M7
kept and none with 10%, while the die as a whole used 16% of its tracks. The
setting of 10% and of 15% on M2 gave no overflow either before or after
repair.

The grid
--------

On the last grid of the old outline the top's sign-off drop stood at 1.96%
of VDD against its 2.0% share. M8 and M9 carry only supply, so their straps
went from 1.6 to 1.92 um, under the deck's 2 um limit. On the new outline
``signoff run --only power,ir,crossings,slack,structure`` read::

   PASS  ir           2 of 2 items passed, 833 s
   drop/VDD: 1.7326 % (at most 2), 12.1 mV at rebuffer15374 (270.162, 91.26)
   drop/VSS: 1.5989 % (at most 2), 11.2 mV at u_bank6 (260.751, 48.357)

with 140.2 mW, setup +137.5 ps at SS and hold +12.7 ps at FF.

The floorplan check on that layout
----------------------------------

``make layout-figures`` on the same layout failed three items::

   FAIL  no wire on M7 inside the keep-out (4 found, and no obstruction left in the DEF)
   FAIL  channels 12.02 11.97 12.02 um (at most 12)

The grid generator ends the M7 straps that it cuts at the keep-out 0.24 um
inside the obstruction, so M7 is now blocked 1 um wider around it; a trial of
the grid alone then left no M7 inside the keep-out. The placer snaps banks to
a 0.048 um grid, to the nearest point, which widened two channels to
12.02 um. The bank columns are now rounded down on that grid, giving three
channels of 11.97 um, and the floorplan stops on a channel over the limit.

Whole runs on the 54% outline
-----------------------------

The first whole bank run failed bench, coverage, mutants, gatesim, power and
ir because the bank's bench files lacked the reset wrapper (above). With it
listed, the bank's whole run gave SIGNOFF PASS (28 checks): setup +97.4 ps at
SS, hold +13.3 ps at FF, 15.33 mW, drop 0.26% on VDD and 0.28% on VSS
against 0.4%, die 7,724 um2 against the 7,730 um2 goal.

The top's whole run on the layout with the M7 obstruction and the channels
mended passed 27 checks and failed two::

   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: dn_ready
   FAIL  levels       0 of 1 items passed
         fail rob_bank: no run of its own has judged this GDS

Placement had put a buffer at ``dn_ready``, and a later repair took it out.
The top's ECO now keeps every buffer that a port's net reaches out of
repair, and puts a BUFx2 between any port and a logic cell that it meets;
on that layout only ``dn_ready`` needed one. A first form of that step also
took unread ports, ports that feed bank pins and nets that already end in
several buffers, and put in eleven buffers; it was narrowed to what the
check reads. The levels check compares the bank GDS that the top reads with
the one that the bank's run judged. Every make of the GDS had merged the
bank's stream anew, with a new time of writing in it, so no bank run had
judged the bank GDS of the top. A level is now streamed again only when the
content of its final database, its settings or a stream that it takes in
has changed.

M7 pitch and the bank's feed
----------------------------

The reworked drop estimate (runs/ir_drop.rst) calibrated within 8% of the
sign-off command at both levels and then read the bank's own drop at 0.84%
of VSS at 1.25 times the workload, against the bank's 0.5% share, although
the sum over both levels stayed at 2.30% against 3%. The top's M7 straps,
every 10.8 um, land on each bank at another offset. Banks 1, 2, 5 and 6 had
their register files up to 11 um from a feed column of one rail, while bank
0, which the sign-off configuration fed, had one within 5.4 um. The sign-off
check of the bank therefore never saw its worst copies. The M7 straps now
come every 5.4 um, and the bank's sign-off feed points are those of the copy
that lies farthest from a feed column::

   power_sources: u_bank0 is at most 3.89 um from a feed column
   power_sources: u_bank1 is at most 5.74 um from a feed column
   power_sources: u_bank2 is at most 5.25 um from a feed column
   power_sources: u_bank3 is at most 3.60 um from a feed column

===========================  ==================  ==================
Bank feed                    M7 every 10.8 um    M7 every 5.4 um
===========================  ==================  ==================
Worst copy, farthest point   10.94 um (u_bank1)  5.74 um (u_bank1)
Feed points of that copy     128 a rail          352 VDD, 336 VSS
===========================  ==================  ==================

The keep-out's corners
----------------------

With the M7 straps every 5.4 um the global route ended two tracks over in
the gcell at the keep-out's north-east corner (178.98, 142.50 um), which the
keep-out covers in part and which offered 5 to 6 horizontal tracks to the
wires turning round it. Widening the routing obstruction out to whole gcells
of the global router (0.57 um) took half a micron more of each corridor, and
the global route then failed::

   [INFO GRT-9038] Overflow: 78 tracks on 64 gcell edges, 64 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

That change was taken back.

Rows cut clear of the keep-out
------------------------------

The congestion report of the signed-off layout (commit 20f39db) named five
nets in the north-east corner gcell, (178.98, 142.50) to (179.55, 143.07) um,
which the keep-out covers for 0.40 of its 0.57 um height. Read back from the
global route's database, they were:

===================  ==========================================================
Net                  Pins
===================  ==========================================================
clknet_1_0_0_clk     clock buffer at (207.31, 143.91) to one at (153.04, 142.83),
                     against the keep-out's north-west corner, under the
                     clock tree's non-default rule (M4 width 24 nm, spacing 48 nm)
net1386              buffer at (179.17, 143.64) to one at (179.50, 142.29), both
                     in the corner gcell
net2810, net2994,    repair buffers near x = 211 um to logic near x = 132 to
net6727, net8039     150 um, passing the keep-out along its north edge
===================  ==========================================================

The soft placement blockage beside the keep-out lets repair put buffers
there, and the rows ended at the keep-out's edges, so cells stood against its
corners and their pins drew wires into gcells that keep only a few tracks.
The rows are now cut 1 um clear of the keep-out on every side
(``KEEPOUT_CLEARANCE``), so no pin lies in a gcell that the keep-out covers in
part. A hard placement blockage of the same ring was tried first, and failed
detailed placement, because the tap and end cells at the row ends then lay
under it.

A trial of the top from the floorplan on, on the signed-off bank views, gave:

=================================  =====================  ==================
Figure                             Rows cut at the edges   Rows cut 1 um clear
=================================  =====================  ==================
Global route overflow              2 tracks (north-east)   1 track (south-west)
Setup before the ECO, SS           +109.0 ps               +77.1 ps
Hold before the ECO, FF            +7.4 ps                +0.3 ps
Router violations                  0                       0
=================================  =====================  ==================

The remaining track is one over the adjusted capacity of 25 on the horizontal
edge at (153.90, 117.42) um, where the keep-out takes a 0.08 um sliver off the
gcell row beneath it. All 26 nets on that edge pass through without a pin
there: repair buffers east of the keep-out, near x = 215 to 255 um and
y = 114 to 123 um, drive logic of the response merge near x = 130 to 150 um at
the same height, so their shortest paths run just under the keep-out's south
edge. A gcell origin that put the keep-out's edges a third of the way into
their gcells (``-grid_origin``) left the same edge and nets. The router
reported free tracks on that edge in every iteration, and detailed routing
ended without violations. This is the third attempt at the keep-out's
corners, after the thinner spine straps and the obstruction widened to whole
gcells, and the figure stays open in the README at one track.

The obstruction out to whole gcells, with the rows cut clear
-------------------------------------------------------------

The obstruction widened to whole gcells had failed (above) while the rows
still ended at the keep-out's edges, so cells stood under the wider
obstruction with their pins in gcells that kept no track. With the rows cut
1 um clear, no pin lies under an obstruction widened by at most one gcell
(0.57 um), so the two changes were tried together as a fourth attempt: the
M1 to M7 obstructions rounded out to the global router's 0.57 um grid, the
rows still cut 1 um clear. A trial of the top from the floorplan on, in a
checkout of commit 84b1e96 with only that change, on the bank of that
commit, gave::

   Top keep-out: 154.382 117.910 179.382 142.910 um on M1 M2 M3 M4 M5 M6 M7
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (176.7, 116.3) (179.0, 118.6) um: 114% of what detailed routing can fill; 0.6% of the die is above 100%.
   ...
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

   violation type: Vertical congestion
        comment: capacity:32 usage:33 congestion:1
        bbox = (152.1900, 142.5000) - (152.7600, 143.0700) on Layer -

=================================  =====================  =====================
Figure                             Rows cut 1 um clear    Same, and obstruction
                                                          to whole gcells
=================================  =====================  =====================
Overflow, first global route       1 track                3 tracks
Overflow, detailed routing start   1 track (south-west,   1 track (north-west,
                                   horizontal)            vertical)
Setup at global route, SS          +87.9 ps               +82.5 ps
Hold at global route, FF           +10.6 ps               +11.0 ps
Router violations                  0                      0
=================================  =====================  =====================

The shortfall moved from the south-west corner to the gcell column just west
of the north-west corner, where 33 nets climb past the keep-out on vertical
layers, and the first route was worse. The gcells that the keep-out covers
in part were not its whole cause: the wires of the response merge and of the
repair buffers that turn round the keep-out's west corners fill the gcells
beside them to within a track, wherever the edge lies. The change was taken
back. This is the fourth attempt; the figure stays open in the README at
one track.
