Clock tree, routing and ECO of the top
======================================

The top was taken from its placed database through the clock tree, global and
detailed routing, an ECO on the routed database and the GDS, with the eight
banks as hardened blocks read from the bank's final views. Every run used 8
threads. Setup and hold were repaired in each mode of the top's SDC (func,
bist, shift, capture) at the slow (SS, 0.63 V, 100 C) and fast (FF) corners in
one session. The tools are described in ``tools/README.rst``.

You build the stages with these targets, each of which runs the ones before it:

==================  ==============================================================
Target              Result in ``build/rob_top/flow/``
==================  ==============================================================
``place-top``       ``bank/``, a copy of the bank's views, and ``.../3_place.odb``
``route-top``       ``.../4_cts.odb`` to ``5_route.odb``, and the report on
                    extracted wires (``reports/.../top_final.summary``)
``eco-top``         ``6_1_fill.odb`` from the ECO, then ``6_final.odb``, ``.def``,
                    ``.v`` and ``.spef``
``gds-top``         ``.../6_final.gds``, with the bank's ``6_final.gds`` merged in
==================  ==============================================================

``make gds`` builds both levels. The top copies the bank's LEF and its slow
and fast timing views into ``bank/`` and compares them with the last copy. A
changed view reruns the top from the floorplan. A changed top hook reruns its
own stage, a changed router setting in ``tools/`` reruns the top from the
clock tree, and a changed ``config.mk`` reruns the top from the floorplan, as
placement already did.

Results
-------

Figures are those of the sign-off command (``--only slack, electrical,
clocks, routing, placement, macros, grid``) on ``6_final.def`` and
``6_final.gds``, in which every group passed. Slack is the worst in ps, setup
over hold, and includes 5% OCV and the SDC's 30 ps setup and 10 ps hold
uncertainty. No endpoint misses, so every TNS is 0. The banks are timed by
their Liberty views, not flat.

=======  ===============  ===============  ===============
Mode     SS               TT               FF
=======  ===============  ===============  ===============
func     +102.2 / +45.8   +207.4 / +28.5   +260.2 / +15.1
bist     +102.2 / +45.8   +207.4 / +28.5   +260.2 / +15.1
shift    +659.7 / +45.8   +751.9 / +28.5   +804.7 / +15.1
capture  +659.7 / +45.8   +751.9 / +28.5   +804.7 / +15.1
=======  ===============  ===============  ===============

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Clock latency (clk)         404 ps mean at the registers (TT 292, FF 228)
Clock skew                  27.5 ps
Clock slew at registers     27.0 ps at TT
Port skew                   14.3 ps
Cells                       23,552, 2,866 um2
Hold buffers                2,505 cells, 215.7 um2 (7.5% of cell area)
SLVT cells                  786 (3.3%)
Utilization                 65.1% (cells, taps and banks over the core)
Wire length                 762,525 um on M2 to M7, 268,984 vias
Global route overflow       1 track on one gcell edge (M4), see below
Router violations           0
==========================  ==========================================

The worst setup path at SS runs from ``req_id[1]`` to the steering head
register. The worst hold path at FF is a scan path (SI) inside steering.

Timed flat, with the routed netlists and SPEF of the top and of all eight banks
(``make flat-timing``), the worst slack in every mode was +100.2 ps of setup at
SS and +14.3 ps of hold at FF, and no endpoint missed.

Clock tree against the banks
----------------------------

The tree builder takes each bank's clock pin with the insertion delay that the
bank's view states (its tree paths, 212 ps at SS and 121 ps at FF at the
pins' slew), so a bank's registers are balanced against the top's. The report
after each stage (``top_*.summary``) reads the view's tables at each pin's
slew and adds them to the pin's arrival::

   final    slow           clk register latency mean  401.5 min  387.8 max  414.9 ps over 2538 pins
   final    slow           u_bank0    pin  211.3 + bank  212.6 =  423.9 ps,  +22.4 from the mean
   final    slow           u_bank2    pin  188.6 + bank  212.5 =  401.1 ps,   -0.4 from the mean

The top has no clock gates of its own. The gated branches are the register
files' clock pins inside the banks, which the bank's own tree balances. The
first tree was built without a skew limit, and the builder spent skew on
timing: the banks' registers came 26 to 40 ps after the top's at SS. The tree
builder now gets a skew limit (set in the router's make include in
``tools/``). At 20 ps the tree grew deeper, and the hold repair with it.

=================================  ================  ================  ================
Tree                               no limit          20 ps             40 ps
=================================  ================  ================  ================
Bank registers from the mean (SS)  +26 to +40 ps     -8 to +2 ps       -1 to +23 ps
Top register latency (SS)          378 ps            465 ps            402 ps
Hold buffers (share of area)       5.8%              8.6%              7.5%
=================================  ================  ================  ================

The last two columns were run on the same netlist and bank views, the first on
an earlier placement. The 40 ps limit is kept.

Noise repair over the banks
---------------------------

The first routed run grew from 23,085 cells after the tree to 41,061. Design
repair on global routes inserted 22,832 buffers in 19,921 nets, nearly every
net that crosses or enters a bank, to sharpen edges against crosstalk, which
no limit of the specification asks for. The router's own noise repair is
turned off by a setting in its make include, which the clock tree's set-up
hook applies and the database keeps.

=========================  ============  ============
Global route stage         noise repair  none
=========================  ============  ============
Buffers added by repair    22,832        22
Cells after routing        41,061        22,859
SLVT share                 18.6%         5.9%
Overflow after repair      34 tracks     14 tracks
=========================  ============  ============

The keep-out's corridors
------------------------

The global route left one track short on a few dozen gcell edges, all within
a few microns of the sensor keep-out. The banks obstruct M1 to M6 and the top
has only M2, M4 and M6 for horizontal wires, so everything that runs along the
spine must pass the keep-out through the 28 um above it or the 28 um below
it. Counted from the route guides at the keep-out's centre, 867 nets passed
below it and 666 above. Of these, 453 came from the return distribution (the
return bus to banks 0, 1, 4 and 5) and about 190 were bank 2's response data.
M4 below the keep-out was close to full. The gcell edges that overflowed lie
where the M5 straps' via stacks to the rails block M4 tracks.

The placement also packed the steering, tail table and downstream merge
against the keep-out's east edge and its corners. The floorplan's keep-out
hook now adds a soft placement blockage over the keep-out's whole column of
the spine, 3 um wider on each side (``KEEPOUT_HALO``), so that logic moves out
of the corridors and repair can still put buffers on the passing wires. A
first try with a hard 3 um ring stopped detailed placement, because the cut
rows' end caps stand in it. The global route also keeps a fifth of M3 to M7
for the detailed router instead of a quarter.

==============================  ==========  ============  ==============
Overflow (tracks)               none        3 um ring     column blocked
==============================  ==========  ============  ==============
Placed design                   107         8             2
Global route, first             18          11            6
Global route, after repair      14          12            7
==============================  ==========  ============  ==============

Putting the M5 VDD and VSS straps half a pitch apart, so that a strap column
blocks M4 at every second row only, made it worse (72 on the placed design,
14 after repair) and was taken back. The final run, with the balanced tree,
ended with one track over on one M4 gcell edge under bank 6, where the
router still had free tracks, and the detailed router finished with no
violation.

Port buffers and the grid
-------------------------

The first sign-off run failed two groups::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources

Repair on global routes had taken out the buffer that placement put at
``scan_en``, and ``test_mode`` never had one, because each mode holds it by
case analysis. The clock tree's set-up hook now puts a BUFx2 at both ports and
keeps it dont_touch. The top's grid now has its supply pins on the M9 straps,
where the bumps land. The bumps themselves are not yet sign-off sources.

The ECO
-------

The ECO extracts the routed top, times it in every mode and corner, and
mends what misses 0 ps of setup, 10 ps of hold or a slew, load or fanout limit.
It then routes again only the nets whose pins changed. Sign-off read the
return port's registers 3 ps below the flow (+4.3 ps against +7.3 ps at FF),
so the ECO aims hold at 10 ps. On the final run it added 193 cells,
resized 92 and routed 558 nets again, with no router violation. A
margin that is no number stops the ECO with an error.

Known risks
-----------

The response merge and the return fan-out meet timing with room at SS on
extracted wires (flow's reading):

==============================================  ===========
Path                                            Setup slack
==============================================  ===========
``u_bank6`` response data to the port register  +116.9 ps
Return register to ``u_bank4`` return data      +143.7 ps
==============================================  ===========

``scan_en`` reaches 2,688 loads (the top's scan flops and the banks' pins)
through 200 buffers in 16 levels. In capture mode its worst setup path has
4,350 ps to spare.

Not checked
-----------

- Sign-off groups other than the seven above were not run: drc, lvs,
  antenna, power, ir, parasitics, sdc, constrained and the function checks.
- The global route ends one track over the detailed router's reserve. It
  was not brought to zero.
- The grid's drop was not analysed with bump sources, and the M6 to M7 vias
  onto the banks were not checked against the deck.
- The netlist after routing was not proved equal to the RTL.
