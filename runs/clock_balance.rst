The top's scan-mode hold
========================

Release 1.1 put 1,201 hold buffers on the register port's paths between
``cfg_clk`` and ``clk``, and the top's own hold buffers rose to 8.8% of its
cell area. These runs built the top of release 2.0 (the counters in the RTL,
no spare cells) three times from the same netlist and bank views, with
``make gds`` and 8 threads, to find the cause and fix it there.

Cause
-----

The first build, on the RTL of commit 7a1889a with the release's clock
scripts, ended with 3,767 hold buffers at the top, 10.4% of its cell area.
A script walked each hold buffer's net forward to the first register or port
and back to the first register, and counted the pairs of units::

   551 u_cfg_port_access -> u_perf
   550 other -> u_rtn                  (the return port's inputs)
   442 u_cfg_port_access -> u_csr
   313 u_cfg_port_access -> u_cfg_port_reply
   249 u_bank -> u_rsp
   244 u_dn -> u_dn

About 1,500 buffers sat behind the register port's address, data and write
flag, which are ``cfg_clk`` registers read by ``clk`` registers. In func and
bist these crossings are bounded with their latency ignored and have no hold
check, but in shift and capture the two clocks are pulsed in step and timed
together. The flow's own tree report showed why they needed padding::

   Balance built  slow  clk mean  466.2 ps, cfg_clk mean  161.4 ps, cfg_clk -304.8 ps
   Balance built  fast  clk mean  264.9 ps, cfg_clk mean   87.7 ps, cfg_clk -177.2 ps

The ``cfg_clk`` tree serves 144 registers, the core's tree 2,637 at the top
and the clock pins of the eight banks, so every path from the register port into the core
was launched 177 ps early at FF. The same hold buffers lie on the crossings'
max-delay paths in func, which is why release 1.1's setup margin fell to
+31.1 ps on them.

Fix
---

``flow/scripts/top_cts_balance.tcl`` grows a chain of ``BUFx4`` stages
between the ``cfg_clk`` pin and the root of its tree after the tree is built,
one stage at a time, until the mean latencies of the two clocks at the top's
registers meet at SS. Ten stages were placed::

   Balance placed slow  clk mean  466.2 ps, cfg_clk mean  478.2 ps, cfg_clk  +11.9 ps
   Balance placed fast  clk mean  264.9 ps, cfg_clk mean  251.5 ps, cfg_clk  -13.4 ps

That cut the hold buffers after the tree from 1,877 to 757, but the second
build still ended at 2,183 (6.0%). Repair at global route had added 1,119 of
them (757 to 1,876), on ``u_cfg_port_access`` to ``u_csr`` and ``u_perf``,
``u_dn``, ``u_req_steer`` and the banks' outputs into ``u_rsp``. On the global
routes the core's tree read 514.9 ps at SS with its registers spread over 39
ps, against 441.8 ps and 20 ps on extracted wires, and the register port's
tree did not grow alike. Those buffers mended misses that the routed design
does not have. Repair at global route now pads hold only where it misses by
more than 30 ps (``flow/scripts/top_route_grt.tcl``), and the ECO stage on
extracted wires repairs hold to the full 10 ps margin, as before. In the
third build, global route added no hold buffer, and the ECO stage found
hold at -13.7 ps and added 492 cells.

Results
-------

==========================  ===============  ===============  ===============
Top, final report           no balance       balance at CTS   and hold margin
                                                              at global route
==========================  ===============  ===============  ===============
Hold buffers after CTS      1,877 (6.0%)     757 (2.4%)       757 (2.4%)
Hold buffers after GRT      not kept         1,876 (5.2%)     757 (2.2%)
Hold buffers, final         3,767 (10.4%)    2,183 (6.0%)     1,248 (3.5%)
Setup WNS, SS               +82.8 ps         +86.1 ps         +95.4 ps
Hold WNS, FF                +15.7 ps         +15.5 ps         +12.7 ps
``cfg_clk`` minus ``clk``   not measured     not measured     +26.8 ps SS,
mean latency, extracted                                       -2.0 ps FF
==========================  ===============  ===============  ===============

The shares are of the top's own cell area in the flow's final report, with
the spare cells of later builds counted apart. The hold buffers left at the
top are mostly those of the return and request ports (about 600), whose
minimum input delay of 0 counts from the registers' mean clock arrival, as
the specification's limits fix it. The sign-off figures of release 2.0 are
in section Release 2.0 of the whole sign-off runs (runs/signoff_runs.rst).
