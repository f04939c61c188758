========================
Raven-ROB specification
========================

Raven-ROB is the ordering point of one slice of the system-level cache. It
takes one read or write per cycle from the interconnect, sends each request
downstream to the tag pipeline, collects the returned lines in any order and
hands them back to the interconnect in request order for each ID. Lines of
different IDs pass each other. Write data never enters the block, but each
write completion is ordered with the lines of its ID. The block is built in
ASAP7 at 900 MHz, with about 184,000 cells and 40 SRAM macros.

The design has two levels. The bank, ``rob_bank``, is one hardened partition
that is placed eight times as ``u_bank0`` to ``u_bank7``. The top,
``rob_top``, holds everything else. A request goes to the bank that its line
address hashes to, and it keeps one slot of that bank until its line has left
on the response port. Each bank holds about 17,500 cells and five macros, and
the top holds about 11,500 cells of its own, about 151,500 in all (section
Sizing gives the first synthesis, which corrected the planned 21,000 and
16,000).

Every port, register and protocol that you can observe from outside is given
in the Raven-ROB interface. This document covers how the design meets it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Job
   * - top
     - ``rob_req_steer``
     - Request port register and skid, hash of the line address to a bank,
       slot tokens of each bank, steering
   * - top
     - ``rob_tail_table``
     - Tail (valid, bank, slot) of each of the 64 IDs, written by steering and
       cleared by grants in the same cycle, with bypass
   * - top
     - ``rob_retire_arb``
     - Round-robin grant among banks with a ready head, two-cycle mask of a
       granted bank, grant broadcast, tail clearing
   * - top
     - ``rob_rsp_merge``
     - AND-OR merge of the eight 280-bit response buses into the response
       port register
   * - top
     - ``rob_dn_merge``
     - Round-robin merge of the eight downstream requests, port register and
       skid
   * - top
     - ``rob_rtn_dist``
     - Return port register and fan-out to the banks
   * - top
     - ``rob_cfg_port``, ``rob_csr``
     - Register port front end in ``cfg_clk``, handshake crossing, registers in
       ``clk``
   * - top
     - ``rob_tap``, ``rob_sib_net``
     - IEEE 1149.1 controller, instruction register, BYPASS, IDCODE,
       segment-insertion bits and test data registers
   * - top
     - ``rob_bist_seq``
     - Starts the bank controllers together or one after another
   * - bank
     - ``rob_slot_alloc``
     - Free slots and the tokens offered to the top
   * - bank
     - ``rob_scoreboard``
     - Line-address CAM and the same-line hold
   * - bank
     - ``rob_slot_state``
     - Per-slot state (ID, write flag, predecessor link, head, beats
       returned, wait)
   * - bank
     - ``rob_dn_queue``
     - Oldest-first downstream issue
   * - bank
     - ``rob_rtn_write``
     - Return capture, data and header macro writes
   * - bank
     - ``rob_retire``
     - Head pick, retirement offer, macro reads, response registers
   * - bank
     - ``rob_bist``
     - March C- controller for the bank's five macros
   * - both
     - ``rob_sram_64x64``, ``rob_sram_32x46``, ``rob_clock_gate``,
       ``rob_sync``
     - Macro wrappers with the BIST input multiplexers, clock gates and
       synchronizers
   * - top
     - ``rob_reset_sync``
     - Reset synchronizer with its test-mode bypass
   * - top
     - ``rob_sync_bus``
     - Word synchronizer by handshake, which gives the TAP every bank's BIST
       status from one ``clk`` edge

Sizing
======

The parameter ``SLOTS`` sets the slots of one bank, and the block holds eight
times as many outstanding lines. It is planned at 32. The requirements
(section Function) accept 24 to 48, but any value above 32 would change the
macro set, because a slot's data is two 256-bit beats in four 64x64 macros.
``SLOTS`` is therefore set within 24 to 32. At the first synthesis you pick
the value whose bank comes nearest 21,000 cells. If the count is still off at
that value, the planned size (the cell estimate and the floorplan derived from
it) is corrected, and no logic is added or removed to reach a number. Slot
fields stay 5 bits wide and the macros keep 64 and 32 words at every value,
and BIST tests every word.

The first synthesis of the complete RTL (``runs/synthesis.rst``) gave 12,232
cells per bank at 24 slots and 17,347 at 32, about 640 cells a slot, so no
value in the range reaches 21,000. ``SLOTS`` is 32, the value nearest the
estimate, and the planned size is corrected to about 17,500 cells per bank and
about 11,500 at the top (11,138 at the first synthesis). The locked cell
limits, twice the original estimates, hold both with room.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - Everything not listed below, including all eight banks
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - Register port front end (``rob_cfg_port``)
   * - ``tap_tck``
     - 20 ns (50 MHz)
     - ``rob_tap``, ``rob_sib_net`` and its test data registers, except the
       ``clk`` half of ``rob_sync_bus``

The three clocks are asynchronous to each other. Every crossing goes through
``rob_sync`` (two flops without reset) and is bounded in the constraints with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never
with clock groups. These exceptions apply in func and bist only. There is no
divided or generated clock.

Bits that are read together cross as one word. The TAP reads 24 BIST status
bits (run, go and done of eight banks), and a bank changes several of them at
one edge, for example go and done at the end of a run that fails on its last
read. Bit by bit they could mix the states before and after that edge.
``rob_sync_bus`` therefore copies the 24 bits in ``clk`` when a request level
from ``tap_tck`` arrives through ``rob_sync``, and raises an acknowledge level
that returns through ``rob_sync``. The copy changes only together with the
acknowledge, and the TAP loads it only after seeing the acknowledge, so every
Capture-DR shows the status of one ``clk`` edge. A round takes three
``tap_tck`` cycles, and the copy that the rising edge leaving Capture-DR
loads was taken three to six ``tap_tck`` cycles earlier. The handshake starts
again after ``tap_trst_n`` and in Test-Logic-Reset, and drops its first
answer, because that answer can belong to a request that the reset cut short.
That holds while ``clk`` answers within a ``tap_tck`` cycle, so the TAP reads
BIST status only while ``clk`` runs with a period of at most 5 ns, as it does
in func and bist. With a slower ``clk`` a copy that is still being rewritten
after a TAP reset can be loaded. The register
port's access and reply are held under its four-phase handshake, and the TAP's
mask and serial bits are taken only at the synchronized start edge, so no
other crossing mixes words.

``rst_n`` passes the reset synchronizer wrapper ``rob_reset_sync``: a
two-flop ``rob_sync``, one more register, and a bypass that selects the pin
itself in ``test_mode``, so that the tester drives the reset directly. The
bypass is built from instantiated library cells, like the clock gate, so that
synthesis keeps it as one multiplexer and a single net, ``core_rst_n``, leaves
the wrapper. Every ``clk`` flop of the top resets synchronously from it, and
each bank registers it once more before use. ``cfg_rst_n`` passes a wrapper of
its own in ``cfg_clk``. ``tap_trst_n`` clears
every TAP, SIB and test data register flop asynchronously. These flops are off
the scan chains. The ``clk`` flops of ``rob_sync_bus`` (the copy, its
acknowledge and the request synchronizer) have no reset and are on the
chains, and no scan flop has an asynchronous reset. Five TCK cycles
with TMS high also reset the TAP.

The core acts on a BIST start from the TAP only on a rising edge that it sees
after its own reset. The edge detector's previous-value flop resets to 1 and
the synchronizer flops have no reset, so a start bit left at 1 in the TAP
gives no edge after a core reset.

Reset of one domain
-------------------

Each domain can be reset alone. The effect on the other two is as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Own domain
     - Other domains
     - Outside the block
   * - ``rst_n``
     - Every request in flight is abandoned. All slots are free, the token
       FIFOs and the tail table are empty, BIST controllers and the sequencer
       stop, and the registers return to their reset values.
     - The register port front end keeps its state, and an access waits until
       the core reset ends. The TAP keeps its state, and its BIST status
       segments capture zeros from at most six ``tap_tck`` cycles after the
       reset reaches the banks.
     - The tag pipeline and the interconnect's response side must be reset
       with ``rst_n``, because returns and responses of abandoned requests
       cannot be told from new ones (the tag has no generation).
   * - ``cfg_rst_n``
     - The front end goes idle and an access in flight is dropped without
       ``cfg_ack``.
     - The core, its traffic, its registers and the TAP are unaffected.
     - The host must issue the access again.
   * - ``tap_trst_n`` or TMS reset
     - The TAP enters Test-Logic-Reset with IDCODE selected, every SIB closes
       and the sequencer segment's update bits clear.
     - The falling TAP start bit starts nothing. A BIST that is running goes
       on to done. Traffic and the register port are unaffected.
     - None.

The port-level behaviour of each reset, including register accesses that meet
a reset, is given in the Raven-ROB interface, section Resets.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 32 30 26

   * - Mode
     - Clocks
     - Held by case analysis
     - Purpose
   * - func
     - ``clk`` 1.111 ns, ``cfg_clk`` 5.0 ns, ``tap_tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - Mission mode
   * - bist
     - as func
     - ``test_mode`` 0, ``scan_en`` 0, macro inputs from the BIST side
     - Memory test at speed
   * - shift
     - ``clk`` and ``cfg_clk`` 10 ns from the tester, timed together,
       ``tap_tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - Scan load and unload
   * - capture
     - as shift
     - ``test_mode`` 1 (``scan_en`` is left free and timed)
     - Scan capture

Every mode is timed at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, with 5% OCV derates and 30 ps setup and 10 ps hold uncertainty. The
macros have a typical view only. They are derated by 10%, and their figures
are estimates. In shift and capture the crossings are ordinary paths at 10 ns,
hold included. ``scan_en`` is held only in shift, which lets capture time its
net and its port budget.

Ordering protocol
=================

Steering and slot tokens
------------------------

Each bank hands free slots to the top as tokens. A bank offers one token a
cycle, its lowest slot that is neither allocated nor out (offered and not yet
come back as an allocation), while fewer than four are out. An allocation
that arrives in that cycle counts as back. An idle bank therefore keeps four
tokens out, or every free slot if fewer are free. The top keeps a four-entry
token FIFO per bank. After a core reset every slot is free and
the FIFOs are empty.

The request port register (``rob_req_steer``, with a skid, ``req_ready`` from
a flop) holds a request in cycle p. In that cycle steering hashes the line
address to a bank, checks that the bank has a token and is not held for BIST,
and reads the tail table. The hash is the XOR fold of the line address given
in the Raven-ROB interface, section Downstream port. The allocation (slot,
line, ID, write flag and predecessor) is registered to the bank's ports at
p+1, and the tail table is written at the same edge. A request that cannot be
steered stays in the port register. A bank without a token therefore stalls
the request port for every bank behind it.

Tail table
----------

The tail table holds {valid, bank, slot} for each of the 64 IDs. A request
whose ID has a valid tail carries that tail as its predecessor, and the tail
table then names the new slot. Each slot is thus linked to the next slot of
its ID, which may sit in another bank. The link is kept at the successor,
which records its predecessor's bank and slot. No message therefore has to be
written into a bank whose slot may be retiring in that same cycle.

A grant decided in cycle g-1 is registered at g. At that edge the tail of the
granted slot's ID (the offer carries it as ``ret_id``) is cleared if it still
names the granted bank and slot. Two rules close the races around that edge:

* If steering in cycle g-1 writes a tail for the same ID, its write wins over
  the clear.
* A request steered in cycle g-1 whose tail read names the slot being granted
  in that cycle starts as a head (bypass).

Grants and heads
----------------

Every grant of the arbiter is broadcast to all eight banks. A slot allocated
without a predecessor is a head. A slot with a predecessor becomes the head of
its ID when a grant names that predecessor. A bank also compares each
allocation still in its input pipeline against the grants that arrived while
the allocation was in flight, and a grant is never missed for lack of a cycle
of slack.

Same-line hold
--------------

The scoreboard is a CAM of the line address of every allocated slot. An
allocation looks up its line, and if a slot of its bank holds the same line
and is outstanding, the new request waits behind the youngest such slot. The
lookup also sees entries inserted in the cycles before it. A slot is
outstanding from allocation until both its beats, in either order, or its
write completion have returned. Because a line always hashes to one bank, this
keeps at most one request per line outstanding downstream.

The release is a level and it is permanent. A waiting slot's wait bit is
cleared in any cycle in which the slot that it names is not outstanding,
whether or not the waiting slot can issue in that cycle. A lookup that meets
the last return in the same cycle therefore cannot lose its release. Once
cleared, the wait bit stays clear. A later reuse of the named slot by another
request to the same line cannot hold the waiting request again.

Downstream issue
----------------

Each bank issues the oldest of its allocated slots that have not issued and
are not waiting. The request leaves the bank from flops. ``rob_dn_merge``
keeps a two-entry buffer per bank and sends each bank a registered
``dn_ready`` that guarantees room for a transfer in the cycle it is high. The
banks are merged round-robin into the downstream port register and its skid.

Returns
-------

The return port register in ``rob_rtn_dist`` takes a beat at edge r. The bank
is decoded from ``rtn_tag[7:5]`` of that register, and its valid is sent with
the common fields to every bank, buffered but without a further top register.
The bank's input register takes the beat at r+1, the macros are written at
r+2, and the slot's returned flag for that beat is set at r+2 at the latest. A
slot keeps one flag per beat. A return to a slot that is not allocated changes
no slot state and pulses ``rtn_stale`` for one cycle at r+2, which sets the bank's sticky bit in
the STATUS register. Its data write into the free slot's words is harmless.

Retirement and response
-----------------------

A slot may retire when it is the head of its ID and all its beats, or its
write completion, have returned. Each bank offers one such slot at a time from
flops: first the slot that the current grant promotes, and otherwise the oldest
of its ready slots in allocation order. The arbiter grants one bank at a time, and it masks a granted bank for
the two grants after its grant (g+1 and g+2) because that bank's offer is two
cycles old when it reaches the arbiter. After a line grant at g the next grant
to any bank comes at g+2 at the earliest, and after a write completion grant
at g+1. The granted bank never offers the granted slot again.

The granted bank reads the header macro and both data words of the slot and
drives its response registers. The path from grant to response port is five
cycles and the same for every bank.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Place
     - Event
   * - g
     - top
     - Grant {bank, slot} registered and broadcast
   * - g+1
     - every bank
     - Grant registered at the bank input
   * - g+2
     - granted bank
     - Macro read inputs registered (beat 0 and header)
   * - g+3
     - granted bank
     - Macro read edge
   * - g+4
     - granted bank
     - Response registers take the read data directly
   * - g+5
     - top
     - Response port register holds beat 0 (or the write completion)
   * - g+6
     - top
     - Response port register holds beat 1

The slot is freed, and its token offered again, only after its last macro
read. The response path can take a stage for timing only if every bank takes
it. The earliest read edge of a slot comes at least four edges after the last
write of its words (flag at r+2, offer at r+3, grant at r+4, read at r+7). A
retirement read therefore never meets the write of its own slot.

``rob_rsp_merge`` ANDs each bank's bus with that bank's ``rsp_valid``, ORs the
north and south bank of each column, and chains the four column results west
into the port register. The bank's data capture flops load only after a data
read, and a write completion would otherwise carry the previous line's data.
The merge therefore also gates the 256 data bits with ``rsp_write`` low, which
gives a write completion the zero data that the interface requires.

Rates and the same-ID loop
--------------------------

The masks set two rates. One bank retires at most one line every three cycles,
since its next grant comes at g+3 at the earliest. The port carries one line
every two cycles, and that rate comes from the eight banks together. Under the
sustained workload the requests spread over the banks by the hash, so each
bank needs far less than its own limit.

The same-ID bound is a loop from one bank through the top to another bank (or
the same bank). Line A of an ID is granted at g, and its successor B, with
both lines returned and no contention, follows this path.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Place
     - Event
   * - g
     - top
     - Grant of A registered and broadcast
   * - g+1
     - every bank
     - Grant registered at the bank input
   * - g+2
     - bank of B
     - B matches its link, becomes head, is picked, and its offer is
       registered
   * - g+3
     - top
     - Grant of B registered
   * - g+6
     - port
     - Last beat of A
   * - g+8
     - port
     - First beat of B

B's first beat leaves two cycles after A's last beat when A is a read line,
and three cycles after it when A is a write completion, whose one beat leaves
at g+5. Against the limit of five that leaves a margin of at least two cycles.
The grant at g+3 also respects the mask
when B sits in A's bank. The loop takes no added stage all the same, because
each stage in it slows every single-bank stream and every same-ID stream by
one cycle per line (a stream of one ID now retires one line every three
cycles).

Memories and BIST
=================

Macros
------

Each bank has four ``fakeregfile_64x64`` macros (``u_data0`` to ``u_data3``)
and one ``fakeregfile_32x46`` (``u_header``). A beat is stored at word {slot,
beat}, and macro k holds bits 64k+63 to 64k of the 256-bit beat. The header
macro holds one word per slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [5:0]
     - ID
   * - [6]
     - Write flag
   * - [18:7]
     - Source of beat 0
   * - [21:19]
     - Code of beat 0
   * - [33:22]
     - Source of beat 1
   * - [36:34]
     - Code of beat 1
   * - [45:37]
     - Unused (never written)

The ID and write flag are kept in slot flops from allocation. They are written
into the header together with the first returned beat's source and code, in
one masked write, and each later beat writes only its own fields. The header
write port therefore takes at most one write per returned beat, which is at
most one a cycle, and allocation never waits for it. The slot flops also give
the ID for the tail clear.

Macro inputs come from flops through the BIST multiplexer alone, and macro
outputs go straight into flops, because the 218 ps access leaves no room for
logic in that cycle. Each wrapper gates ``rclk`` and ``wclk`` with the
selected read and write enables through ``rob_clock_gate``
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``), and the macros' clock
power follows their accesses. A macro's ``rclk`` therefore pulses only in a
cycle in which its ``ren_in`` is high, and ``wclk`` only with ``wen_in`` high,
except while ``scan_en`` is high. When a read and a write meet on one word at one
edge, the read returns the old contents.

BIST
----

Each bank's ``rob_bist`` runs March C- on its five macros in parallel at the
core clock, with the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0) and down(r0). The four data macros share one address and data
stream, and the 32-word header macro walks its own words in the same elements
and finishes earlier. One run makes exactly 320 reads and 320 writes on each
data macro and 160 of each on the header macro. A read whose inputs load at edge n is taken by the macro
at n+1 and sits in the bank's capture flops from n+2, where the controller
compares it. Any mismatch clears go until the next start. The controller
reports run, go and done as the reference documents *Memory Built in
Self-Test* and *Introduction Of Tessent MemoryBIST* describe for a memory BIST
controller, and it adds a wait bit for the drain below.

The start must not overtake a request. A request that was steered to an
apparently empty bank may still be in the bank's input pipeline, and a BIST
that started then would overwrite the slot's words while the request is live.
The drain rule is therefore as follows.

#. ``rob_bist_seq`` sends a one-cycle start for each bank of the mask.
   Steering holds back requests for that bank from that cycle on.
#. Steering then sends the ``bist_start`` marker through the bank's
   allocation register, in a later cycle and never together with an
   allocation, so the marker travels behind the last request.
#. When the marker reaches the end of the bank's input pipeline, the
   controller sets wait.
#. The bank starts only when the marker has arrived and no slot is allocated
   (tokens held by the top do not count). The earlier requests of the bank
   complete and retire normally meanwhile.
#. The controller clears wait, sets run and go, selects the BIST side of
   every wrapper and runs the March elements.
#. At the end it clears run, sets done and returns the macros to the
   functional side. Steering releases the bank when the bank's wait or run
   has risen after its start and fallen again.

The macro contents after BIST are meaningless, but no slot is allocated at
that point, so no data is lost. A return that reaches the bank during BIST
finds no allocated slot and is dropped as stale. The sequencer starts every
bank of its mask in the same cycle, or, in serial mode, one after another in
ascending order, each after the previous bank's wait or run has risen and
fallen. It is busy until every bank of the mask has finished in this way.

Scan
====

Every flop of the ``clk`` and ``cfg_clk`` domains is on a chain, with
synchronous resets. The TAP, the SIBs and the test data registers stay off the
chains because they set up the test. Each bank has 12 chains ordered by
placement, of at most 350 flops each and balanced within 5%, each ending in a
lockup latch at its ``scan_out`` pin. A bank has about 3,000 flops, about 250
per chain. The top has 12 chains of its own, balanced the same way, with a
lockup latch wherever a chain changes clock domain. Top chain k uses
``scan_in[k]`` and ``scan_out[k]``, and chain k of bank b uses index 12 + 12b
+ k. Clock gates pass the clock while ``scan_en`` is high.

The chains are stitched in layout after the first global placement, and the
RTL ties ``scan_out`` to zero.

Floorplan
=========

Bank
----

The bank is sized from its synthesized area with scan, its macros and the
growth from the scan netlist to the routed bank, for a routed utilization of
54%. The growth is the one measured on the first routed bank, whose 2,649 um2
of scan netlist came to 3,031 um2 of cells and taps after the tree, repair and
hold buffers (14.4%), at 51.8% of a core sized for 20%. The floorplan script
reads the cell and macro areas from the netlist and computes the outline.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um2)
   * - Synthesized cells (3,507 flops)
     - 17,347
     - 2,393.5
   * - Scan flops in place of plain ones (``SDFHx1``, 0.3645 um2)
     - 3,507
     - 254.9 more
   * - Growth to the routed bank, 14.4%
     -
     - 381.3
   * - Four 64x64 macros (8.36 by 28.0 um) and one 32x46 (6.08 by 16.8 um)
     - 5
     - 1,038.5
   * - Routed area
     -
     - 4,068.2
   * - Core area at 54%
     -
     - 7,533.7

The script takes the core at an aspect of 0.91, snaps its height down to a
whole pair of rows (82.62 um) and widens it to whole sites (91.206 um). With
the 0.54 um margin that keeps the rails inside the die, the outline is 92.286
by 83.700 um (7,724 um2, aspect 1.10:1). A growth of 8% to 24% instead of the
measured one would move the routed utilization between 52% and 57%.

All bank pins lie on the south edge. The edge carries 720 signal pins (listed
in section Bank ports), one every 0.13 um, against about 1,900 M5 tracks along
its 92 um. The five macros stand in one row against the north edge, unrotated,
mirrored in pairs (R0 and MY) so that two macros share one pin channel. Their
pins are on M4 and they block M1 to M4 only. The bank's M5 and M6 wiring
passes over them. The row is about 40 um of macros, and its 28 um height
leaves 56 um between the macros and the pin edge for the data path, with the
scoreboard and slot state near the pins. Bank signals use M1 to M6.

Top
---

The top is a 1.6:1 rectangle of about 417 by 261 um with a 6 um ring. Four
banks form the north row (R0) and four the south row (MX), with 12 um channels
between the banks of a row. Every bank's pin edge faces the horizontal spine
through the middle. The floorplan script derives the outline from the bank's
outline (92.286 by 83.700 um), as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Width 417.204 um
     - 6.048 + 4 x 92.286 + 3 x 11.988 + 6.048, the ring and channel rounded
       to the placement grid
   * - Channels 11.970 um
     - each column of banks moved down to the 0.048 um grid on which banks
       are placed, so that no channel exceeds 12 um
   * - Height 260.820 um
     - the width over 1.6, with the core rounded up to pairs of rows inside
       a 6.21 um ring
   * - Die area
     - 108,815 um2
   * - Spine
     - 260.82 - 2 x 6.21 - 2 x 83.70 = 81.00 um
   * - Sensor keep-out
     - 25 by 25 um centered at 40% of the width and half the height, spanning
       x = 154.4 to 179.4 and y = 117.9 to 142.9 um
   * - Lanes beside the keep-out
     - 28.0 um above and below it, inside the spine

The keep-out lies inside the spine, between the two banks of the second
column, and blocks placement and routing on M1 to M7. The top's 11,121 cells
(1,628 um2 at synthesis) take a small part of the spine's 33,800 um2.
The spine is therefore sized by its wiring, and its spare area takes decap
cells. The request and response ports sit at the west end of the spine, and
the downstream and return ports at the east end. The arbiter and the tail
table sit in the middle, where the clock comes down the central channel. The
register port, TAP and scan pins are on the north edge, and their signals
reach the spine through the channels, each of which has about 250 M5 and 187
M7 tracks.

The response merge is laid along the spine. Each column first ORs its north
and south bank, and the column results chain west past the keep-out into the
port register, so no more than two 280-bit buses pass the keep-out. The return
bus runs the other way, with one register stage at the east port and one at
the banks. Together with the allocations, downstream requests, offers, grants
and tokens that cross the same place, about 1,000 signals pass the keep-out.
Its two lanes have about 2,000 tracks on M4 and M6 alone, which are about half
used there before M2 is counted. Top signals use M1 to M7, and M8 and M9 carry
power.

Spare cells
===========

Both levels carry spare cells, so that the next change of the block can be
made in metal alone. They stand in clusters at the nodes of a regular grid,
are placed in layout after the scan stitch, and are not part of the
synthesized netlist.

Cluster
-------

Every cluster holds the same ASAP7 RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 54

   * - Cell
     - Count
     - Inputs
     - Use
   * - ``SDFHx1``
     - 4
     - 4
     - Register, with its scan input
   * - ``ICGx1``
     - 1
     - 3
     - Clock gate for new registers
   * - ``INVx2``
     - 4
     - 1
     - Inversion, and the select of a multiplexer
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - 1
     - Buffering, ``BUFx4`` for a long new wire
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 3
     - 2
     - Gating and decoding
   * - ``AOI22x1``, ``OAI22x1``
     - 2, 2
     - 4
     - Compound gates
   * - ``XOR2x1``
     - 1
     - 2
     - Compare and parity
   * - ``AO22x1``
     - 2
     - 4
     - A 2:1 multiplexer together with an inverter, because the kit has no
       MUX2 cell
   * - ``TIELOx1``
     - 8
     - 0
     - Holds the cluster's 64 inputs low, at most 8 on each

A cluster thus holds four flops, twenty gates and a clock gate, which come to
33 cells and 4.10 um2 with the tie cells.

Reach and grid
--------------

A metal-only change routes new wire from the logic that it changes to a spare
cell and back. The reach is set as the wire that an x1 spare gate drives in
5% of the 1,111 ps cycle at SS. With the platform's wire estimate of 32.3 ohm
and 0.173 fF per um and a drive of about 6.4 kohm (``NAND2x1`` rising at SS),
L um of wire take 1.107 L + 0.0028 L\ :sup:`2` ps, which is 55 ps at
L = 45 um. Every row of a level's spare region must therefore lie within
45 um of a cluster, counted along x and y. The farthest point of a grid cell
lies (px + py) / 2 from its node, so each level keeps (px + py) / 2 at or
below 45 um.

.. list-table::
   :header-rows: 1
   :widths: 8 30 18 13 13 9 9

   * - Level
     - Region
     - Grid
     - Pitch (um)
     - Farthest row site (um)
     - Clusters
     - Cells
   * - bank
     - Logic area from the pin edge to the macros, 91.21 by 54.66 um
     - 2 by 2, centred on the area
     - 45.6 by 27.3
     - 36.5
     - 4
     - 132
   * - top
     - Spine between the bank rows, 405.11 by 81.00 um
     - 10 by 2, centred on the keep-out in x
     - 42.0 by 39.4
     - 40.7
     - 20
     - 660

In the bank, two columns and two rows of clusters cover the logic area (y =
0.54 to 55.20 um). One row of three would reach 42.5 um, and would leave the
rows in the channels between the macros farther still. Those rows lie outside
the region, up to 28 um above it, and beyond the reach of a cluster. A change
there drives its new wire from a ``BUFx4`` of the cluster.

At the top, the spine's rows run from y = 90.99 to 169.83 um, and two rows of
clusters 39.4 um apart leave 19.7 um in y to every spine row. That leaves
2 x 45 - 39.4 = 50.6 um for the pitch in x. The columns are centred on the
keep-out (x = 166.88 um), so that it falls between two of them, which stand
5.5 um clear of its 3 um halo. A pitch of 42 um then puts the end columns
13.8 and 13.3 um inside the ends of the spine, where a pitch of 45 um would
leave the east end 42 um beyond the last column. The register port is placed
at the mouth of the central channel (x = 189 to 218 um). The clusters at x =
187.9 and 229.9 um, y = 150.1 um hold ``u_csr`` within 28 um and 160 of the
177 ``u_cfg_port`` cells within 45 um. The other 17 stand in the channel,
near their pins on the north edge, up to 97 um from a cluster. The response
merge ``u_rsp_merge`` lies along the west half of the spine, within 35 um of
a cluster.

No spare cell stands over a macro or a bank, in a channel between banks, in
the keep-out or its halo, or on any placement blockage, hard or soft. Every
cell sits on a site of a row of its own orientation.

.. figure:: images/rob_top_layout.png
   :width: 100%

   The routed top with its 20 clusters along the spine and the 4 clusters of
   each bank framed (``make pictures``).

Use in a change
---------------

Every input of a spare cell is tied low through a ``TIELOx1`` of its
cluster, and every output is left open. A change cuts an input from its tie
net and connects it to the new logic, and connects the output to its load,
in metal alone.

A spare flop has its ``CLK``, ``D``, ``SE`` and ``SI`` pins tied low, so it is
no sink of any clock tree. A flop that a change uses takes its clock from the
nearest leaf net of its clock's tree and its ``D`` from the change, and it
joins the nearest chain: its ``SE`` goes to the level's ``scan_en`` net, its
``SI`` to the element before it in the chain, and its ``QN`` to the element
after it. Every clocked flop of the clk and cfg_clk domains is on a chain, as
for the function's own flops, so the chain checks and the patterns keep
holding. A spare clock gate takes its ``CLK`` from a leaf net in the same way
and its ``SE`` from ``scan_en``, so that its registers shift.

Unused spare flops do not join the scan chains. An unclocked flop cannot
shift, so a chain through one would stop there. The chain definitions and
patterns are written again after a change that stitches a spare flop in. The
chain lengths of section Scan count no spare flop.

Every spare cell is placed FIXED and marked dont_touch, which keeps it out of
timing repair and sizing and keeps it through every later stage (clock tree,
repair at global route, the ECO and fill) in master, place and connections.
The spare flops have their clock pins tied, so the tree builder does not meet
them.

Spare cells count in utilization. The bank's 16.4 um2 of spare cells add 0.2
points to its routed utilization. The outlines and the die-area goals of
section Floorplan stay, and the synthesized netlists and the cell counts of
section Sizing do not change.

Clocking
========

``clk`` enters at the middle of the north edge with ``rst_n`` and comes down
the central channel (x = 202 to 214 um) into the spine. The top's tree spreads
east and west along the spine to the top's registers and to the clock pin of
each bank. Each bank has its own tree, built at the bank level, and the top's
tree is balanced against the bank's insertion delay from its timing view, so
that registers on both sides of a bank port see the clock near the same mean
arrival. Port registers at each level are kept within 30 ps of their mean
arrival. ``cfg_clk`` and ``tap_tck`` enter on the north edge and reach only
the register port front end and the TAP, which sit in the spine below their
pins.

In shift and capture, ``clk`` and ``cfg_clk`` come from the tester in step and
are timed together, hold included, so the two trees must reach their
registers at about the same time. The ``cfg_clk`` tree serves only the 144
registers of the register port front end and, built alone, reaches them in
about 160 ps at SS, while the core's tree takes about 465 ps to the top's
registers. Every path from the register port into the core would then need
some 300 ps of hold padding at SS and 180 ps at FF. A chain of ``BUFx4``
stages is therefore placed between the ``cfg_clk`` pin and the root of its
tree, grown one stage at a time after the tree is built until the mean
latencies of the two clocks at the top's registers meet at SS. Buffer chains
and trees scale alike between corners, so they also stay within about 15 ps
at FF. In func and bist the crossings are bounded with their latency ignored,
and the register port's budgets count from its own registers' mean arrival,
so the added latency costs them nothing. ``scan_en`` gets its own buffer
tree, which is timed in capture.

Port budgets
============

Top ports
---------

Every port of the top is registered at its edge, and its budget counts from
the mean clock arrival at the port registers. Port drivers are
``BUFx2_ASAP7_75t_R`` with 5 fF loads.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Edge
     - Interface
     - Budget in func and bist
   * - west
     - Request
     - Inputs 500 ps, output ``req_ready`` 610 ps
   * - west
     - Response
     - Outputs 610 ps
   * - east
     - Downstream request
     - Outputs 445 ps, input ``dn_ready`` 555 ps
   * - east
     - Memory return
     - Inputs 555 ps
   * - north
     - Register port
     - 2.0 ns against ``cfg_clk``
   * - north
     - TAP
     - 40% of 20 ns
   * - north
     - Scan, ``test_mode``, ``scan_en``
     - 40% of 10 ns in shift and capture
   * - north
     - ``clk``, ``rst_n``
     - Clock, and an asynchronous reset input

In shift and capture every port is held to 40% of the 10 ns period.

Bank ports
----------

``rob_bank`` has the single parameter ``SLOTS``. All of its ports lie on its
south edge, and each is driven from a flop at one level and taken into a flop
at the other.

.. list-table::
   :header-rows: 1
   :widths: 14 62 8 16

   * - Group
     - Signals
     - Dir
     - Bits
   * - Clock, reset
     - ``clk``, ``rst_n`` (from the top's ``core_rst_n``)
     - in
     - 2
   * - Allocation
     - ``req_valid``, ``req_slot[4:0]``, ``req_line[33:0]``, ``req_id[5:0]``,
       ``req_write``, ``req_pred_valid``, ``req_pred_bank[2:0]``,
       ``req_pred_slot[4:0]``, ``bist_start``
     - in
     - 57
   * - Tokens
     - ``tok_valid``, ``tok_slot[4:0]``
     - out
     - 6
   * - Downstream
     - ``dn_valid``, ``dn_addr[33:0]``, ``dn_slot[4:0]``, ``dn_write``
     - out
     - 41
   * - Downstream
     - ``dn_ready``
     - in
     - 1
   * - Returns
     - ``rtn_valid``, ``rtn_slot[4:0]``, ``rtn_beat``, ``rtn_data[255:0]``,
       ``rtn_source[11:0]``, ``rtn_code[2:0]``, ``rtn_write``
     - in
     - 279
   * - Offer
     - ``ret_valid``, ``ret_slot[4:0]``, ``ret_id[5:0]``, ``ret_write``
     - out
     - 13
   * - Grant
     - ``grant_valid``, ``grant_bank[2:0]``, ``grant_slot[4:0]``,
       ``grant_own``
     - in
     - 10
   * - Response
     - ``rsp_valid``, ``rsp_data[255:0]``, ``rsp_id[5:0]``,
       ``rsp_source[11:0]``, ``rsp_code[2:0]``, ``rsp_write``, ``rsp_last``
     - out
     - 280
   * - Status
     - ``bist_run``, ``bist_go``, ``bist_done``, ``bist_wait``, ``rtn_stale``
     - out
     - 5
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[11:0]``
     - in
     - 14
   * - Test
     - ``scan_out[11:0]``
     - out
     - 12

Each bank port path runs from a register at one level, across the spine, to a
register at the other. Both levels time their own part with the 30 ps setup
uncertainty and the 5% derate, and every budget below is therefore a derated
figure. Of the 1,111 ps cycle, 1,081 ps remain after the uncertainty, and they
are split at the bank pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (ps)
     - Top to bank
     - Bank to top
   * - Cycle less setup uncertainty
     - 1,081
     - 1,081
   * - Top's part (the bank's input or output delay)
     - 620
     - 700
   * - Bank's part, setup included
     - 461
     - 381
   * - Top's estimated need, derated
     - 336
     - 550
   * - Bank's estimated need, derated
     - 105
     - 137

The bank's input delay is 620 ps. On the top side a bank input is driven from
a top register (allocation, grant, ``dn_ready``, return) through up to 400 um
of buffered spine wire and a fan-out to eight banks. That is about 60 ps of
clock to output, 200 ps of wire and 60 ps of fan-out, 320 ps nominal and 336
ps derated. The bank registers each input next to its pin, or in the macro
write input flops, which needs about 100 ps of its 461 ps.

The bank's output delay is 700 ps. Every bank output comes from a flop. On the
top side the response merge takes about 500 ps from the bank pin to the port
register, 525 ps derated plus 25 ps of setup. On the bank side the response
registers sit under the macros, about 70 um from the pins, which needs about
137 ps of its 381 ps. The arbiter, downstream merge and token FIFOs need less
than the response merge on the top side.

Each level may place its port registers up to 30 ps from its own mean, and the
two sides may then differ by up to 60 ps, which the top's margins of 284 ps
and 150 ps absorb. Hold is budgeted at 0 ps minimum input and output delay, so
each level keeps its own hold margin, and the project's flat timing script (``make flat-timing``)
checks the real paths across the hierarchy. In shift and capture every bank
port is held to 40% of 10 ns, as at the top.

Power
=====

Each bank has M1 and M2 rails, M5 and M6 straps, and M5 straps across the
macros' M4 rails, with its supply pins on M6. The top has a full M8 and M9
mesh over the die, joined to the banks' M6 through M7 vias, and its own lower
grid in the spine. Each bank is fed where the top's grid lands on its M6 pins.
Bumps sit every 50 um over the die, VDD and VSS alternating, which puts 18 to
20 VDD bumps on the die depending on where the bump grid falls. Each bump is
modeled as the M9 points under its pad.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Level
     - Layer
     - Width, pitch (um)
     - Purpose
   * - bank
     - M5
     - 0.12, 2.7
     - straps over the rails and across the macros' M4 rails
   * - bank
     - M6
     - 0.288, 5.4
     - straps and the bank's supply pins
   * - top
     - M5, M6
     - 0.12 and 0.288, 10.8
     - spine straps over the rails, sparse because their via stacks block M4
   * - top
     - M7
     - 0.62, 5.4
     - straps that land on the banks' M6 pins, just under the 0.64 um limit, so
       that every bank has a feed column of each rail within 5.4 um
   * - top
     - M8, M9
     - 1.92, 6.4
     - mesh over the die, two or three straps of each net under every bump

Static drop is limited to 3% per rail at 1.25 times the worst of three
workloads: sustained traffic, all eight BIST controllers together, and scan
shift with half the flops toggling. Drops of the two levels add, and the limit
is divided between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Share of the 3%
     - At 1.25 times
     - At the workload's power
   * - Bank
     - 0.5%
     - 0.4%
   * - Top
     - 2.5%
     - 2.0%

A bank's own drop is small because its macros are fed within 30 um. An
estimate scaled from an ASAP7 grid of this kind puts the top at about 1.8 to
1.9% at the workload's power, for about 100 mW over the die, and a bank's own
drop near 0.2%. The sign-off check analyses each level at the workload's own
power and uses the right-hand column, and the project's IR script (``make ir-drop``) applies the
1.25 factor to each of the three workloads.

The sign-off check of the bank is fed at the copy of the bank that lies
farthest from a feed column of the top's M7 straps, because the straps land
on each copy at another offset.

The macros' Liberty charges about 5 mW for a clock edge on both pins every
cycle, far above the stated figures, and the sign-off command can only add
power to a view. The IR script therefore sets each macro to the stated power
(1.8 mW per 64x64 and 1.0 mW per 32x46 macro, 65.6 mW for all 40) in the
sustained workload, spread over the macro's own supply rails. In BIST, March
C- makes one access a cycle in each macro, so it draws half the stated power.
In scan shift, ``scan_en`` opens the wrappers' clock gates, so each macro
draws the stated energy of a cycle at 100 MHz. The standard cells take each
workload's activity: the sustained workload and BIST runs of the testbench,
and in shift every scan flop toggling in half the cycles. Before it reports,
the script must reproduce the sign-off command's drop at the workload's power
within 10% at each level. In the sign-off run, ``[power] macro_mw`` brings each macro
to the stated power, that is the stated figure less the view's own power in
the same workload, never below zero. IR figures rest on these stated powers
and are estimates.

Protocol models
===============

The ordering protocol is model-checked in Murphi before its RTL is written, at
the smallest size at which requests collide. ``make model`` runs both models
outside CI. Each counterexample becomes a testbench run.

Message model
-------------

``model/chain.m`` models the ID chains across banks and the same-line hold as
messages between steering, the tail table, the banks and the arbiter: an
allocation with its predecessor, return beats in either order, a retirement
offer, a broadcast grant and the freeing and reuse of a slot. It runs two banks
of two slots with two IDs and two lines (one in each bank), reads and writes,
and a second run with three lines (two in bank 0) and reads only. A message
that arrives in a state that does not expect it is an error. The model checks
ownership (a slot holds one request at a time), data (each response belongs to
its own request), order (each ID's responses leave in request order) and
freedom from deadlock. It leaves out cycle timing, data values, the macros,
resets, stale returns, BIST and the register port, and it lets any slot that is
not held issue where the bank issues oldest first.

The models pass with the rules of this document (2.6 million states in 75 s,
and 1.6 million in 48 s with three lines). With the release taken as an event,
or as a level that does not clear the wait bit for good, the model finds the
lost release of DR-1 and the two requests that wait on each other after a slot
is reused, within two seconds.

Cycle model
-----------

``model/pipeline.m`` models the pipeline cycle by cycle from steering through
the tail table (with the write-wins rule and the bypass), the token FIFO, the
bank input pipeline with its in-flight grant compare and line lookup, the slot
state with its hold, and back through the retirement offer and the arbiter
with its two-cycle mask and the grant broadcast. Every register of these
stages loads at each step, with only the stalls and bypasses stated in this
document, and the arbiter may grant any unmasked offer. It runs two banks of
two slots with one ID and one line per bank, reads and writes. It checks that
every grant reaches the successor it names, that no slot is granted twice,
that the ID retires in request order, that no request hangs, and that an
isolated same-ID successor is granted three cycles after its predecessor. It
leaves out a second ID (covered by the message model), different lines in one
bank, the data path after the grant (taken as the fixed five cycles),
downstream back-pressure, data values, resets and BIST. Liveness is checked as
stuck states, not under fairness, so an arbiter that starves a bank would not
be found.

The model passes with the rules of this document (794,031 states in 61 s with
two bank registers before the slot state, 549,983 with one). Without the
in-flight grant compare it finds the missed grant of DR-5, with the clear
winning over the write it finds a second head for one ID, and without the mask
it grants a slot twice (DR-6). With the gap bound set to two cycles it fails,
so the three-cycle grant gap is exact.

The counterexamples are listed as directed tests in ``model/README.rst``, and
the testbench runs ``same_line`` and ``same_id`` cover them. The figures above
come from the run recorded in ``runs/models.rst``.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Target
     - Limit
     - Measured by
   * - Setup and hold in every mode, SS for setup, SS and FF for hold
     - no negative slack
     - sign-off timing, both levels
   * - SLVT share of cells
     - at most 35%
     - project script
   * - Hold-buffer area
     - under 10% of cell area
     - project script
   * - Chains per level, length and balance
     - 12, at most 350 flops, within 5%
     - project script
   * - Static IR drop per rail
     - 3% at 1.25 times, split as above
     - sign-off ir and the IR script
   * - Routed bank utilization
     - 54%
     - floorplan check and runs table
   * - Line rate in the sustained workload
     - Raven-ROB interface, section Rates and latencies
     - testbench run workload
   * - Same-ID gap
     - as above
     - testbench run same_id
   * - Synthesized cells
     - at most 1.5 times the locked count (42,000 bank, 32,000 top)
     - sign-off size

The locked limits hold the clocks and modes, the top's port budgets, the
planned cells (twice each level's estimate), the drop limits, the routing
layers and the two testbench goals.
