Placement of the bank and the top
=================================

Both levels were run through detailed placement with the synthesized netlists
(``make place-bank``, ``make abstract-bank``, ``make place-top``) and judged at
the slow corner (SS, 0.63 V, 100 C) with placement parasitics, in each mode of
the level's SDC. The top was placed against the abstract and timing views of
the placed bank. Every run used 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed utilization
     - func / bist WNS (ps)
     - func / bist TNS (ps)
     - shift / capture WNS (ps)
     - global route overflow
   * - rob_bank
     - 93.74 x 85.86
     - 49.7%
     - +61.0
     - 0
     - +369.5
     - 1 track, tightest gcell 105%
   * - rob_top
     - 423.04 x 264.60
     - 65.0% (banks included)
     - -34.9
     - -278.8
     - +573.3
     - 19 tracks, tightest gcell 101%

The bank netlist held 3,507 flops and 2,394 um2 of cells. With 255 um2 for the
scan flops, 20% for hold buffers and repair, and the macros' 1,039 um2, the
core comes to 7,808 um2 for 54% routed utilization (92.66 x 84.78 um of core
inside a 0.54 um margin). The top is four banks and three 11.99 um channels
wide inside a 6 um ring, at 1.6:1, which leaves an 80.5 um spine.

Scan chains, read from ``scan_chains.txt`` in each work folder:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - balance
     - lockup latches
   * - rob_bank
     - 12
     - 292 to 293
     - 0.3%
     - 12 (one at each chain's end)
   * - rob_top
     - 12
     - 223
     - 0.0%
     - 1 (clk to cfg_clk, chain 11)

The worst placed paths are inside steering at the top
(``u_req_steer.entry_line[21]`` to ``u_req_steer.token_ready[4]``, -34.9 ps)
and the downstream issue pick in the bank (``u_slot_state.allocated[6]`` to
``u_dn_queue.dn_addr[17]``, +61.0 ps). The target at placement is -55 ps.

Scan ports far from their chains
--------------------------------

The first top run with the real netlists read -86.5 ps in func and bist::

   -86.5 scan_in[11] -> u_rtn_dist.bank_source[4]$_DFF_P_/SI
   -68.6 scan_in[0]  -> u_rsp_merge.rsp_data[99]$_DFF_P_/SI

The scan ports carry no logic in the netlist, so the pin placer put them
anywhere on the north edge, and a chain's first flop could lie on the far side
of the die from its ``scan_in`` pin (seven buffers, 600 ps). The SI setup check
is timed in every mode, since ``scan_en`` held at 0 does not disable it. The
fix gives each chain's ``scan_in`` and ``scan_out`` pins a slot of one twelfth
of the edge, and hands the strips of flops, west to east, to the chains in the
order of their ``scan_in`` pins. The same was done on the bank's south edge.

.. list-table::
   :header-rows: 1

   * - top, func
     - WNS (ps)
     - TNS (ps)
   * - scan ports placed freely
     - -86.5
     - -166.2
   * - scan ports in slots by chain
     - -34.9
     - -278.8

Synchronizer stages at chain ends
---------------------------------

The first stitch looked for a synchronizer's first stage by walking back from
its D pin through buffers only, and found 4 of the 5 (the Q of an ASAP7 flop
is an inverter behind QN). The check now walks the timing graph back to its
startpoints and refuses, as a chain's last flop, any flop whose data comes from
another clock or from an asynchronous reset port. All five first stages
(``u_core_rst_sync``, ``u_cfg_rst_sync``, ``u_cfg_port.u_req_sync``,
``u_cfg_port.u_ack_sync``, ``u_bist_seq.u_start_sync``) were then recognised.
Flops reset from ``core_rst_n`` are refused too, because ``rst_n`` lies in
their fan-in through the test-mode bypass. That only moves a chain's end by a
flop or two.

Floorplan check
---------------

``make check-floorplan`` passed on both placed levels. On the hand-made bad
bank in ``tests/cases/floorplan_bad_bank`` it fails 10 checks and exits 1::

   FAIL  every instance is placed (1 unplaced)
   FAIL  signal pins at or below M6 (1 above)
   FAIL  12 scan chains (2 found)
   FAIL  chain 1 ends in a lockup latch
   FAIL  chain balance 50.0% (at most 5%)
   FAIL  placed utilization 166.1% (routed target 54%)
   FAIL  3 signal pins on the south edge (1 elsewhere, such as ['scan_in[0]'])
   FAIL  macros unrotated (FN N E N N)
   FAIL  two macros mirrored (MY) to share pin channels
   FAIL  macros flush with the north edge of the core
   check_floorplan: bank failed 10 checks

Not yet checked
---------------

Hold was not repaired or judged, since the flow repairs hold after the clock
tree. ``signoff run --early`` was not run on these layouts. The congestion
figures come from a global route of the placed design, not from a routed one.
The power grids were not analysed for drop, and the top's grid reaches the
banks only through M6 to M7 vias that were not checked against the deck.
