=======================
Raven-ROB design review
=======================

The plan of Raven-ROB was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Each fault that they
could show is listed below as DR-1 to DR-12, with the fix that the plan and
the Raven-ROB specification now carry. A second review of the refined ordering
rules found two more cases, listed as R2-1 and R2-2. The changes made for
closure after RTL freeze, to the outline, the reset bypass and the grid with
its drop estimate, were reviewed in the same way and are listed as R3-1 to
R3-3. The performance counters of release 1.1 and the plan of their ECO on the
released layout were reviewed by a reviewer who had not seen the change, and
its findings are listed as R4-1 to R4-8. The testbench of release 1.1, written
from the interface by an engineer who had not seen the RTL, found R4-9 in the
register port of release 1.0. The changes of release 2.0 (the spare cells,
the delayed register-port clock tree and the fix of R4-9) were reviewed by a
reviewer who had not seen them, and its findings are listed as R5-1 to R5-4.
After release 2.0 the TAP's reading of the BIST status was found to mix the
bits of two states (R6-1). Its fix, a word synchronizer, was reviewed by a
reviewer who had not seen it, and its findings are listed as R6-2 to R6-6.

The last column names the testbench runs, the Murphi models, the sign-off
checks (with their mode and level) or the project's own scripts that cover
each case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slot's last beat returns in the same cycle in which a later read of
       the same line looks the slot up. The lookup records a wait, but the
       release was an event that has already passed, so the later read never
       issues and its ID hangs. Taking beat 1 as the last beat would also
       release too early when beat 1 returns first.
     - high
     - The release is a level. A held request is released in any cycle in
       which the slot it names is not outstanding, and a slot stays
       outstanding until both beats, in either order, or its write
       completion have returned. A lookup also sees entries inserted in the
       cycles before it.
     - ``model/chain.m``, run same_line (lookup meets the last return, beat
       1 first)
   * - DR-2
     - A burst of returns to one bank keeps the header macro's only write
       port busy. A header write made at allocation waits, the slot retires
       first and its response carries the previous occupant's ID. With three
       header writes per line, one bank at the port rate would need 1.5
       writes a cycle.
     - high
     - The ID and write flag stay in slot flops from allocation and are
       written with the first returned beat's source and code in one masked
       write. The header takes at most one write per returned beat, and
       allocation never writes it.
     - Run mixed (all traffic to one bank with back-to-back returns, ID and
       write flag of every response checked)
   * - DR-3
     - ``scan_en`` was held by case analysis in all four modes. The
       sign-off constraint check rejects an enable that keeps one value in
       every mode, and the enable net to about 30,000 flops is never timed.
     - high
     - Capture holds only ``test_mode`` and leaves ``scan_en`` free, so its
       net and its 40% port budget are timed.
     - Sign-off timing (sdc, constrained, slack), capture mode, both levels
   * - DR-4
     - Slot 0 of bank 2 issues line X and ``rst_n`` pulses while the tag
       pipeline keeps X. After the reset slot 0 takes line Y, X's beats
       arrive with the same tag, and Y's ID receives X's data, because the
       tag has no generation.
     - high
     - The tag pipeline and the interconnect's response side must be reset
       with ``rst_n``, as the interface states. A return to a free slot is
       dropped and sets a sticky STATUS bit.
     - Run reset_core (mid-traffic reset of the testbench's downstream and
       interconnect models with ``rst_n``, first request after the reset,
       return to a free slot and STATUS)
   * - DR-5
     - A request of an ID is steered in the cycle in which that ID's tail is
       granted. If the clear is written last, the tail ends invalid and the
       next request of the ID starts as a second head, which can overtake.
       Separately, a request whose predecessor is granted while its
       allocation is on its way reaches the slot state just in time, and one
       more stage in the bank's allocation path would miss the grant and
       hang the ID.
     - medium
     - Steering's tail write wins over the clear, and a request steered in
       the grant cycle that reads the granted slot as its tail starts as a
       head. Each bank compares the allocations in its input pipeline with
       the grants received meanwhile.
     - ``model/pipeline.m``, run same_id (same-ID request steered in the
       grant cycle and one and two cycles before and after it)
   * - DR-6
     - Only bank 4 has a ready head. Its offer still reaches the arbiter
       one and two cycles after the grant, which grants the same slot again.
       The line leaves twice, the slot is freed twice, and two later requests
       share one slot.
     - medium
     - The arbiter masks a granted bank for the two cycles after its grant.
       One bank retires at most one line every three cycles, the port rate
       of one line every two cycles comes from the eight banks together, and
       the specification states both.
     - ``model/pipeline.m``, runs mixed (single ready bank, every line
       leaves once), reset_core (first line after the reset) and workload
       (line rate)
   * - DR-7
     - The TAP, the SIBs and the sequencer's start bit power up at random
       and nothing clears them. A start bit at 1 starts BIST once ``rst_n``
       is released, ``req_ready`` is unknown after reset in four-state
       simulation, and a start left set restarts BIST after every core
       reset.
     - medium
     - The ``tap_trst_n`` port clears these flops asynchronously, and they
       are off the chains. The core acts only on a rising edge of the
       synchronized start that it sees after its own reset.
     - The project's four-state reset simulation of control outputs (``make reset-xcheck``), runs
       reset_core (core reset with the start bit left set), reset_tap and
       tap (``tap_trst_n`` and TMS reset)
   * - DR-8
     - BIST waits for an empty bank, but at one request a cycle each bank
       receives a request about every eight cycles and never empties. With
       all eight banks in the mask, run and done stay low.
     - medium
     - Steering holds back requests for a bank from the cycle of its start.
       The bank drains, runs and is released at done, and its wait bit shows
       the drain.
     - Run bist (all eight banks started during the sustained workload, done
       with go high, and the traffic's responses checked)
   * - DR-9
     - An 84 by 76 um bank gives 3,447 um2 at 54%. The macros take
       1,038 um2 and about 3,000 scan flops 1,094 um2, which leaves
       0.073 um2 for each of the other 18,000 cells, before 8 to 24% of
       growth for hold buffers and repair.
     - high
     - The bank is sized from its synthesized area with scan, its macros and
       an allowance for hold buffers and repair, which gives about 92 by
       84 um for 21,000 cells. The top grows to about 416 by 260 um.
     - ``scripts/check_floorplan.py`` (utilization of the placed bank), the
       routed bank's utilization in the runs table
   * - DR-10
     - The plan gave the bank 0.875% and the top 2.125% at 1.25 times. An
       estimate scaled from an ASAP7 grid puts the top at about 1.8 to 1.9%
       at the workload's power, above its 1.7% share, while a block's own
       drop is near 0.2%.
     - medium
     - The bank gets 0.5% and the top 2.5% at 1.25 times (0.4% and 2.0% at
       the workload's power). The macros' clocks are gated by their enables,
       and the SRAM power is set to the stated figures.
     - Sign-off ir, both levels, and the project's IR script (``make ir-drop``) over the three
       workloads at 1.25 times
   * - DR-11
     - The ``set_false_path -hold`` of each crossing also applied in shift
       and capture, where ``clk`` and ``cfg_clk`` are pulsed in step, so
       hold between the ``cfg_clk`` front end and the registers was never
       checked.
     - low
     - The crossing exceptions apply in func and bist only.
     - Sign-off timing (slack, hold at both corners), shift and capture
       modes, both levels
   * - DR-12
     - The response sideband was counted as 24 bits, giving a 281-bit bus.
       ID, source, code, write and last make 6 + 12 + 3 + 1 + 1 = 23 bits.
     - low
     - The response is 256 data bits, 23 sideband bits and the valid, 280
       bits in all.
     - Port list of the Raven-ROB interface, sign-off design at the top level
   * - R2-1
     - Request B waits behind slot A for the same line. A's returns arrive,
       but B cannot issue yet, and A retires and its slot is given to C for
       the same line. A release that holds only while A is not outstanding
       now holds B behind C, while C, which is younger, waits behind B. The
       line deadlocks.
     - high
     - The release is permanent. A wait bit, once cleared because its slot
       was not outstanding, stays clear, and a later reuse of that slot has
       no effect on it.
     - ``model/chain.m``, run same_line (slot-reuse case)
   * - R2-2
     - A request is steered to a bank with no allocated slot, and the BIST
       start reaches the bank before the allocation does. The bank looks
       empty and starts March C-, so the request's slot is taken while the
       test overwrites its words and its returns are lost.
     - high
     - The start travels the request path as a marker behind the last
       request, and the bank starts only when the marker has arrived and no
       slot is allocated.
     - Run bist (start right after a request to an empty bank)
   * - R3-1
     - The bank was sized with 20% growth for hold buffers and repair, grew
       14.4%, and routed at 51.8% in a 93.74 by 85.86 um outline. The bank
       (8,049 um2) and the top derived from it (111,935 um2) exceed the
       outline goals of 7,730 and 109,000 um2 that joined the limits at RTL
       freeze.
     - medium
     - The floorplan script sizes the bank with the measured growth and
       snaps its height down to pairs of rows (92.286 by 83.700 um), and the
       top follows from it (417.204 by 260.820 um). Bank columns are rounded
       down to the placer's grid, so that no channel exceeds 12 um.
     - Sign-off goals (die area) at both levels, the floorplan check in CI,
       ``make layout-figures`` (routed utilization and channels)
   * - R3-2
     - The test-mode reset bypass is a bare multiplexer in ``rob_top``.
       Synthesis merges it into every reset gate, so the ``rst_n`` pin reaches
       the core's flops beside the synchronized reset, two reset trees are
       built, and the crossing list needs an unverified entry of scheme
       ``other`` for every path from ``rst_n``.
     - medium
     - The bypass is part of the reset synchronizer wrapper
       ``rob_reset_sync``, built from kept library cells, and one reset net
       leaves it for each domain. The crossing list names the synchronizers,
       and only the capture-mode bypass keeps an entry of its own.
     - Sign-off crossings and equiv at the top, runs reset_core and
       reset_cfg, ``make reset-xcheck``
   * - R3-3
     - The project's own drop estimate read 6.98% over both levels at 1.25
       times, tenfold the sign-off command's bank drop, because it put each
       register file's current on one node and gave every net one toggle
       rate. Its figure could be trusted neither way, while the top's own
       sign-off drop stood at 1.96% against its 2.0% share.
     - medium
     - The estimate spreads each register file's stated power over the
       macro, takes each workload's activity from a run of the testbench on
       the final netlists, solves on the sign-off grids and feed points, and
       must reproduce the sign-off drop at the workload's power within 10%
       before it reports. The top's M8 and M9 straps are 1.92 um wide.
     - ``make ir-drop`` (calibration line and the three workloads),
       sign-off ir at both levels
   * - R4-1
     - The released top holds decap cells in every free site of the spine.
       If they stay as locked start cells, no new flop, gate or hold buffer
       of the ECO can be legalized.
     - high
     - Decap and filler cells are both spacer cells of the kit. The ECO
       removes all of them before it places the new cells, and fills the
       rows again at the end. They are not start cells of the frozen layout.
     - Sign-off frozen (placement) and placement at ``rob_top_eco1``,
       ``make layout-figures-eco1``
   * - R4-2
     - A new flop inserted between two chain neighbours is clocked from a
       leaf 11 ps later than its predecessor, and the release's hold
       buffers of that link are dropped, so shift-mode hold at its scan
       input reads -8.9 ps at FF. Twenty new sinks on one leaf would also
       delay that leaf's other sinks by 6 ps.
     - high
     - The first new flop behind a released flop takes over the net, with
       its hold buffers, that led to the old successor. A leaf takes at most
       four new flops. Hold is then repaired in every mode, with every start
       cell held, so that repair only adds buffers.
     - Sign-off slack (hold in shift and capture at FF) and clocks at
       ``rob_top_eco1``, ``make flat-timing-eco1``, ``make
       handoff-test-eco1`` (chain shift)
   * - R4-3
     - The new cells lie near the register port, 150 um from chain 0 and
       180 um from chain 11, so twelve groups, one to each chain near them,
       cannot all be near.
     - medium
     - The new flops are inserted into the release's placement order where
       they lengthen it least, and the order is cut into 12 equal chains
       again, so that chain ends move by a few flops and no group travels.
     - ``make layout-figures-eco1`` (chains 231 to 232 flops),
       ``make handoff-test-eco1``
   * - R4-4
     - The plan did not write new chain definitions, so the chain shift
       check and the hand-off would read the release's lengths and order.
     - medium
     - The ECO writes the chain definitions of release 1.1, which the checks
       and the hand-off of the ECO'd top read.
     - ``make handoff-test-eco1``
   * - R4-5
     - Copying every gate of the new flops' reset cone would also copy the
       test-mode reset bypass, and a second core reset net would leave the
       pins.
     - medium
     - A cone ends at every named cell, so the kept cells of the reset
       synchronizer wrapper are joined, not copied.
     - Sign-off crossings (reset scheme) and equiv at ``rob_top_eco1``
   * - R4-6
     - The database holds plain names (``u_cfg_port_reply_rdata__0____DFFE_PP_``)
       and the netlist escaped ones (``\u_cfg_port_reply_rdata[0]$_DFFE_PP_``),
       so a literal match finds no common register.
     - medium
     - The ECO maps the netlist's names as the layout flow renamed them, and
       stops on a cone input that it cannot find in the database.
     - The ECO script (it stops on a missing name), sign-off equiv and rtl
       at ``rob_top_eco1``
   * - R4-7
     - Cells of the incrementers connect only to new cells, so a centre of
       placed pins is not defined for them.
     - low
     - New cells are placed at the mean of their neighbours over several
       rounds, taking the positions found in earlier rounds.
     - The ECO script (it stops on a cell without a position)
   * - R4-8
     - With ``req_valid`` held high through a core reset, a write that sets
       ``enable`` in the first cycles after the reset counts a stall while
       ``req_ready`` is still low from the reset, although the document said
       that nothing is counted during a reset.
     - low
     - The document states that these cycles count as stalls, as the
       definition of STALL_COUNT says.
     - Run reset_core (nine core resets with ``req_valid`` held high
       through them and the enable write acting in the first edges after
       each, three of them while ``req_ready`` is still low)
   * - R4-9
     - ``cfg_rst_n`` is held low for two or three ``cfg_clk`` cycles, two or
       three cycles into an access. The register port returns to idle
       before the core's acknowledge of the dropped access has crossed
       back, so the next access is acknowledged with the dropped access's
       read data, or its write is lost. The interface allowed two cycles.
     - medium
     - Release 1.1 required ``cfg_rst_n`` low for four cycles. Release 2.0
       fixes the port: after its reset it waits three cycles before it
       raises a request, so that the core's acknowledge of the dropped
       access has come and gone (see also R5-1 and R5-2).
     - Run reset_cfg (48 resets of one to four cycles after each
       ``cfg_clk`` edge of a read and of a write, an access in the first
       cycle after each), and ``make cfg-reset-widths``
   * - R5-1
     - A one-cycle ``cfg_rst_n`` falls while the request or the acknowledge
       of an access is crossing. The port's reset comes three edges after
       the pin is sampled low, and in those edges the port acknowledges the
       dropped access to the host's next access, which it raised as the pin
       rose. The host takes the old read data, and its write is never made.
       Resets of two and three cycles fail alike, and the drain state of
       R4-9 does not help.
     - high
     - The register port's synchronizer asserts the reset from its second
       stage, two edges after the pin is sampled low, and the port
       acknowledges only while its registered copy of ``cfg_req`` is high.
       The host holds ``cfg_req`` low while ``cfg_rst_n`` is low, as the
       interface now states.
     - Run reset_cfg, and ``make cfg-reset-widths``: the port and its synchronizer in 600
       cases of resets of 1 to 4 cycles at ten points of an access, five
       clock phases and three start gaps, each followed by a write and a
       read in the first cycle after the reset
   * - R5-2
     - The port is idle, and a write is started in the first cycle after a
       one-cycle ``cfg_rst_n``. The port raises the request before its own
       reset arrives, the core makes the write, and after the reset and the
       drain the port raises it again, so the write is made twice. A
       STATUS clear then loses a stale return set between the two writes,
       and a BIST start is issued twice.
     - medium
     - The same fix: the port's reset now acts before a request raised as
       the pin rises reaches the port's state machine.
     - As for R5-1, counting the core's writes of each access
   * - R5-3
     - A metal-only change clocks a spare flop from a leaf net and leaves its
       ``SE`` and ``SI`` tied, as the plan allowed. The flop is then a
       clocked scan flop on no chain, which the chain tracer refuses, so the
       scan shift and hand-off checks that the integration guide asks for
       after the change fail, and the patterns do not model the flop.
     - medium
     - The plan and the integration guide require a spare flop that a
       change clocks to join the nearest chain.
     - ``make scan-shift`` and ``make handoff-test`` after a change
       (the tracer refuses a clocked scan flop on no chain)
   * - R5-4
     - The delay chain at the root of ``cfg_clk`` raises its insertion delay
       from about 160 ps to 470 ps at SS, but the integration guide told the
       chip's tree to balance only ``clk`` against the macro's views. A chip
       that leaves ``cfg_clk`` as before sees the register port's outputs
       300 ps later and must hold its inputs 160 ps longer at FF.
     - low
     - The integration guide names both clocks, gives the new insertion
       delays and says what changed since release 1.1.
     - ``make handoff-views`` (the timing views carry each tree's insertion
       delay)
   * - R6-1
     - A bank's last March C- read fails, so ``go`` falls in the ``clk`` edge
       in which ``done`` rises and ``run`` falls. Each status bit crossed to
       ``tap_tck`` through its own synchronizer, on paths bounded to 1,111 ps
       with clock latency ignored. A ``tap_tck`` edge between the arrivals of
       ``done`` and ``go`` loads ``done`` 1 with the old ``go`` 1, and
       Capture-DR shows the pass pattern for a failing bank.
     - high
     - ``rob_sync_bus`` copies the 24 status bits at one ``clk`` edge under a
       request and acknowledge, and the TAP loads the copy only after the
       synchronized acknowledge. The crossing entry lists the copy as
       qualified.
     - ``make bist-status`` and its bad case ``bist_status_bit_by_bit``, run
       bist_fault (a fault on the last read, polled through the TAP),
       sign-off crossings at the top
   * - R6-2
     - A tester runs BIST from the TAP a second time and polls at once, as
       the interface described. The copy is up to six ``tap_tck`` cycles old,
       so the first capture, 80 ns after the start, still shows the previous
       run's pass while the new run fails.
     - medium
     - The interface and the integration guide state that a capture shows
       the new run only from the eighth rising edge of ``tap_tck`` after the
       update that starts it.
     - ``make bist-status`` (the copy at most six ``tap_tck`` cycles old over
       100 seeds, runs/bist_status.rst), the TAP runs of the bench, which
       idle eight cycles after a start
   * - R6-3
     - The integration guide said to take a serial run's result from the TAP
       once BIST_CTRL's ``busy`` reads 0. A capture made at once after that
       read can predate the last bank's ``done`` and shows it as not passed.
     - medium
     - The guide says to read BIST_STATUS through the register port once
       ``busy`` is 0.
     - Document only
   * - R6-4
     - With ``clk`` at 7 ns or slower, the ``clk`` side answers a request
       more than a ``tap_tck`` cycle late. After a ``tap_trst_n`` pulse the
       TAP can then load a copy that is still being rewritten, and the copy
       can be older than six ``tap_tck`` cycles.
     - medium
     - The specification and the interface bound ``clk`` to a period of at
       most 5 ns while the TAP reads BIST status, as in func and bist.
     - ``make bist-status`` at 5,000 ps passes 100 seeds, and at 7,000 and
       10,000 ps fails 83 and 100 (runs/bist_status.rst)
   * - R6-5
     - The documents still put every ``rob_tap`` flop in ``tap_tck``, reset
       by ``tap_trst_n`` and off the chains, gave the copy's age against
       Capture-DR loosely, and said that the status segments capture zeros at
       once under ``rst_n``.
     - low
     - The specification names the ``clk`` flops of ``rob_sync_bus`` as chain
       flops without reset, the age counts to the edge that leaves
       Capture-DR, and the reset tables give the six-cycle lag.
     - Document only
   * - R6-6
     - The status bench delays only the banks' bits, so it cannot see the TAP
       load a copy while the copy changes, the fault that the handshake is
       there to prevent.
     - low
     - A monitor in the bench fails a run on any load within 1,111 ps of a
       change of the copy.
     - ``make bist-status-bad`` (case ``bist_status_copy_every_clk``). A
       mutant that loads the first answer after a reset still passes.

The reviewers found the following sound: the same-ID loop (a gap of two cycles
against five), back-to-back same-ID links within one bank and across banks,
the response merge at about 500 ps of the 1,111 ps cycle, the macro read at
240 ps with derate, the port budgets and their order in the limits, the pin
counts per edge and on the bank's pin edge, the chain counts (about 250 flops
per bank chain), the keep-out inside the spine, and the top's cell estimate.
For release 1.1 the reviewer also found sound, by a simulation of the
document's rules against the patched register path: a clear in any cycle
against a response every third cycle, clear and enable in one write, enable
set at edge E and cleared at edge D, a count loaded near the top while
counting, a read while counting, each reset alone in mid-count, the new ID
and the error on the next address, and the reviewer found that the netlist
holds exactly 99 new flops and two changed register groups.
For release 2.0 the reviewer found sound: hold in shift and capture at FF
across the two clocks after the change (+92.5 ps from ``cfg_clk`` to ``clk``
and +39.1 ps the other way on the extracted top, with OCV and the spread
inside each tree), the delay chain's ratio between the corners, the
register port's budgets, which count from its own registers' mean arrival,
the hold margin at global route, the spare flops as unclocked and untimed
pins in every mode, their equivalence (the placed bank with its spare
registers proved equal to the RTL), the cluster mix and tie fanout, the reach
of the grids, the clusters beside the keep-out and at the ends of the spine,
their legality and routing, and the core's access data, which never changed
while the core made an access.
For the word synchronizer the reviewer found sound: the rounds at 900 MHz
(the acknowledge returns 2 to 5.5 ns after each request edge, and the copy is
steady about 40 ns before it is loaded), the clock latency that the crossing
bound ignores (about 0.3 ns on the routed top), ``tap_trst_n`` at any time
while ``clk`` runs at speed (the first edge after its release is a
Test-Logic-Reset edge, which loads nothing), metastability resolving either
way, a core reset in any part of a round, four-state power-up with either TAP
reset, a stopped ``clk``, the sign-off crossing entries on the routed netlist,
and the scan chains.
