===================
Raven-ROB interface
===================

Raven-ROB sits between the interconnect and the tag pipeline of one cache
slice. On its west edge it takes requests from the interconnect and returns
responses to it. On its east edge it sends requests downstream to the tag
pipeline and takes the returned lines back. The north edge carries the
register port, the TAP, scan and the clocks. This document gives what you see
at those ports and registers. How the design meets it is given in the
Raven-ROB specification.

Every port is registered at its edge. Inputs go into a flop first, and outputs
come from a flop, except ``cfg_ack``, the AND of two ``cfg_clk`` flops (the
acknowledge pulse and the registered ``cfg_req``). All signals are active high unless their name ends in
``_n``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns). Every port below is timed to it
       unless stated otherwise.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asserted low, asynchronous at the pin
   * - ``cfg_clk``
     - in
     - 1
     - Register port clock, 200 MHz (5.0 ns)
   * - ``cfg_rst_n``
     - in
     - 1
     - Register port reset, asserted low, asynchronous at the pin
   * - ``tap_tck``
     - in
     - 1
     - Test clock, 50 MHz (20 ns)
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, asserted low, clears the TAP asynchronously

The three clocks are asynchronous to each other. The behaviour of each reset
is given in section Resets.

Request port
============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - A request is offered
   * - ``req_ready``
     - out
     - 1
     - The block takes the request offered in this cycle
   * - ``req_addr``
     - in
     - 40
     - Byte address. Bits 39 to 6 are the line address, and bits 5 to 0 are
       ignored.
   * - ``req_id``
     - in
     - 6
     - ID. Responses of one ID leave in request order.
   * - ``req_write``
     - in
     - 1
     - 1 for a write, whose data bypasses the block and whose completion is
       ordered, 0 for a read

A request is transferred at a rising edge of ``clk`` at which ``req_valid``
and ``req_ready`` are both high. The block can take one request every cycle.
``req_ready`` comes from a flop, and it falls when the request in the port
register cannot be steered and the skid behind it is full. That happens when
the request's bank has no free slot or is held for BIST, and it stalls every
request behind it, whatever its bank. The block does not require ``req_valid``
to stay high until a transfer. Each request takes one slot of its bank until
its response has left.

Downstream port
===============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``dn_valid``
     - out
     - 1
     - A request is offered to the tag pipeline
   * - ``dn_ready``
     - in
     - 1
     - The tag pipeline takes the request offered in this cycle
   * - ``dn_addr``
     - out
     - 34
     - Line address, ``req_addr[39:6]`` of the request
   * - ``dn_tag``
     - out
     - 8
     - {bank[2:0], slot[4:0]}, to be returned with every beat
   * - ``dn_write``
     - out
     - 1
     - ``req_write`` of the request

A request is transferred at a rising edge of ``clk`` at which ``dn_valid`` and
``dn_ready`` are both high. Once ``dn_valid`` is high, it and the other
``dn_*`` outputs hold until the transfer, except across a core reset.
``dn_ready`` may stay low for any number of cycles.

The bank is the XOR fold of the line address. Bit i of the bank is the XOR of
``req_addr`` bits 6+i, 9+i, 12+i and so on, up to bit 39. The slot lies in 0
to ``SLOTS`` - 1, where ``SLOTS`` is between 24 and 32 (see the Raven-ROB
specification, section Sizing). A tag is never issued again before all returns
of its previous request have been taken.

Each bank issues its oldest request that is not held, and the banks are merged
round-robin. Requests to one line are issued in the order in which they were
accepted, each only after every return of the one before it has been taken, so
at most one request per line is outstanding downstream. The order between
requests to different lines is free.

Return port
===========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``rtn_valid``
     - in
     - 1
     - A beat or a write completion is returned in this cycle
   * - ``rtn_tag``
     - in
     - 8
     - ``dn_tag`` of the request
   * - ``rtn_beat``
     - in
     - 1
     - Beat of the line (0 for a write completion)
   * - ``rtn_data``
     - in
     - 256
     - Beat data (ignored for a write completion)
   * - ``rtn_source``
     - in
     - 12
     - Source of this beat, passed to the response
   * - ``rtn_code``
     - in
     - 3
     - Response code of this beat, passed to the response
   * - ``rtn_write``
     - in
     - 1
     - 1 for a write completion. It must equal ``dn_write`` of the request.

The return port has no ready, because the slot of every return is already
reserved. The block takes a beat at every rising edge of ``clk`` at which
``rtn_valid`` is high, at most one a cycle. A read returns two beats, with
``rtn_beat`` 0 and 1, in either order and possibly interleaved with beats of
other tags. A write returns one completion with ``rtn_write`` high and
``rtn_beat`` 0. The tag pipeline may return a request after any delay. Each
beat carries its own source and code, which appear on the same beat of the
response. A return to a tag whose slot is free is dropped and sets the bank's
bit in STATUS (see section Same slot).

Response port
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsp_valid``
     - out
     - 1
     - A response beat is driven in this cycle
   * - ``rsp_data``
     - out
     - 256
     - Beat data, zero for a write completion
   * - ``rsp_id``
     - out
     - 6
     - ID of the request
   * - ``rsp_source``
     - out
     - 12
     - Source returned with this beat
   * - ``rsp_code``
     - out
     - 3
     - Code returned with this beat
   * - ``rsp_write``
     - out
     - 1
     - 1 for a write completion
   * - ``rsp_last``
     - out
     - 1
     - Last beat of the response

The response carries one 280-bit beat a cycle: 256 data bits, 23 bits of ID,
source, code, write and last, and the valid. It has no ready, because the
interconnect reserved room for every response when it sent the request. The
fields other than ``rsp_valid`` have meaning only while ``rsp_valid`` is high.

* A read leaves as two beats in consecutive cycles, beat 0 first, with
  ``rsp_last`` 0 and then 1 and the same ``rsp_id``.
* A write completion leaves as one beat with ``rsp_write`` 1, ``rsp_last`` 1
  and ``rsp_data`` 0, carrying the source and code of the completion.
* Responses of one ID leave in the order in which their requests were
  accepted, whatever their banks and the order of their returns. Responses of
  different IDs may pass each other. The beats of two responses never
  interleave.

Rates and latencies
-------------------

The port carries at most one line every two cycles, taken from the eight banks
together. The lines of one bank leave at most one every three cycles, and so
do the responses of one ID. Internally a line leaves five cycles after its
grant (see the Raven-ROB specification, section Retirement and response),
which gives the bounds below at the ports.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - By design
   * - Same-ID gap (cycles)
     - at most 5
     - 2 after a read, 3 after a write completion
   * - Line rate in the sustained workload (percent of one line per two
       cycles)
     - at least 95
     -
   * - Last return sampled to first response beat driven, uncontended
       (clk edges)
     -
     - at most 9

The same-ID gap is the cycle of a line's first beat less the cycle of the last
beat of the preceding line of its ID. Back-to-back lines would give 1. It is
measured with both lines returned and no contention. That means every return
of both lines was taken at least eight cycles before the first line's first
beat leaves, and no other line is ready to retire meanwhile. The last row
holds for a line that is the head of its ID in a bank that offers nothing
else, with no other bank competing.

In the sustained workload the interconnect offers a read every cycle, to
random lines over all 64 IDs, and the tag pipeline returns the beats in random
order 20 to 60 cycles after each downstream transfer, at most one beat a
cycle. The line rate counts the read lines delivered in that workload. No
other latency is promised at the ports.

Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_req``
     - in
     - 1
     - An access is requested
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - Byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack``
   * - ``cfg_error``
     - out
     - 1
     - The access was refused, valid with ``cfg_ack``

The register port runs on ``cfg_clk``. To make an access, you raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and hold
them until the single cycle in which ``cfg_ack`` is high. ``cfg_rdata`` and
``cfg_error`` are valid in that cycle. You then drop ``cfg_req`` for at least
one cycle before the next access. The access crosses to ``clk`` through a
four-phase handshake with two synchronizer stages in each direction and takes
a few ``cfg_clk`` cycles. Wait for ``cfg_ack`` rather than count cycles,
because an access waits while the core is in reset.

Register map
============

The registers are 32 bits wide, live in the ``clk`` domain and reset to zero
with ``rst_n``, except ID. This is revision 2 of the register map, first
built by release 1.1 and unchanged in releases 2.0 and 2.1. Revision 1 (release 1.0)
ends at BIST_STATUS, so an access to 0x0014 to 0x0020 ends with ``cfg_error``
there. The low byte of ID tells the releases apart: 0x01 is release 1.0, 0x02
release 1.1, 0x03 release 2.0 and 0x04 release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x524F_4204. The upper three bytes are "ROB" in ASCII, and the low
       byte is the revision.
   * - 0x0004
     - SCRATCH
     - RW
     - 32 bits for software
   * - 0x0008
     - STATUS
     - W1C
     - Stale-return bit of each bank
   * - 0x000C
     - BIST_CTRL
     - mixed
     - BIST mask, mode and start
   * - 0x0010
     - BIST_STATUS
     - RO
     - BIST state of each bank
   * - 0x0014
     - PERF_CTRL
     - mixed
     - Counter enable and clear
   * - 0x0018
     - RESPONSE_COUNT
     - RW
     - Responses that left on the response port
   * - 0x001C
     - STALL_COUNT
     - RW
     - Cycles in which a request was offered and not taken
   * - 0x0020
     - CYCLE_COUNT
     - RW
     - ``clk`` cycles while counting

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 12 16 54

   * - Register
     - Bits
     - Access
     - Field
   * - STATUS
     - [7:0]
     - W1C
     - ``stale_return``, bit b for bank b. Set when a return reaches a free
       slot of bank b, and held until you write 1 to it.
   * - BIST_CTRL
     - [7:0]
     - RW
     - ``mask``, bit b selects bank b. After a start from the TAP it still
       reads the register port's last write.
   * - BIST_CTRL
     - [8]
     - RW
     - ``serial``, 1 to run the banks one after another. After a start from
       the TAP it still reads the register port's last write.
   * - BIST_CTRL
     - [16]
     - WO
     - ``start``, writing 1 starts BIST with the mask and serial bits of the
       same write. Reads 0.
   * - BIST_CTRL
     - [31]
     - RO
     - ``busy``, the sequencer is running
   * - BIST_STATUS
     - [7:0]
     - RO
     - ``run`` of banks 7 to 0
   * - BIST_STATUS
     - [15:8]
     - RO
     - ``go`` of banks 7 to 0
   * - BIST_STATUS
     - [23:16]
     - RO
     - ``done`` of banks 7 to 0
   * - BIST_STATUS
     - [31:24]
     - RO
     - ``wait`` of banks 7 to 0
   * - PERF_CTRL
     - [0]
     - RW
     - ``enable``, 1 to count
   * - PERF_CTRL
     - [1]
     - WO
     - ``clear``, writing 1 sets the three counts to 0. Reads 0.
   * - RESPONSE_COUNT
     - [31:0]
     - RW
     - Count of cycles with ``rsp_valid`` and ``rsp_last`` high
   * - STALL_COUNT
     - [31:0]
     - RW
     - Count of cycles with ``req_valid`` high and ``req_ready`` low
   * - CYCLE_COUNT
     - [31:0]
     - RW
     - Count of ``clk`` cycles

Bits not listed read 0. Writes to read-only bits are ignored without an error.
An access to any other address, or with ``cfg_addr[1:0]`` not zero, ends with
``cfg_error`` 1 and ``cfg_rdata`` 0 and has no effect.

Performance counters
--------------------

The three counters let a system test measure the line rate and the stalls of
the request port on the part. While ``enable`` is 1, each counts its event
once for every ``clk`` cycle in which it happens.

* RESPONSE_COUNT counts the responses that leave on the response port: a read
  line once, at its last beat, and a write completion once. That is a cycle
  with ``rsp_valid`` and ``rsp_last`` high.
* STALL_COUNT counts the cycles in which ``req_valid`` is high and
  ``req_ready`` is low.
* CYCLE_COUNT counts ``clk`` cycles.

RESPONSE_COUNT counts write completions too, so it gives the line rate of a
workload of reads, such as the sustained workload, or of reads and writes
together. In scan use (``test_mode`` 1) the counters are scan flops like every
other register, and their contents afterwards are meaningless.

A count stops at 0xFFFF_FFFF and holds there until a clear, a write of the
count or a core reset. A write of a count register sets the count to the
written value, and counting goes on from there if ``enable`` is 1. A read
returns the count as it stood just before edge E of the access (below),
without that edge's count, and does not disturb counting. So the usual sequence is a write of PERF_CTRL with
``clear`` and ``enable`` both 1, the traffic, a write of PERF_CTRL with
``enable`` 0, and three reads.

Every access is performed, and every write takes effect, at one rising edge
of ``clk``, here called edge E. Take an access that you start with the port idle, that
is, with ``cfg_req`` low for at least four ``cfg_clk`` cycles before it and
with the core out of reset. Call C1 the first rising edge of ``cfg_clk`` at
which ``cfg_req`` is high, and C2 the next one, at which the port raises its
request to the core. E is then the third rising edge of ``clk`` after C2: two
edges pass the request through the synchronizer and the third performs the
access. This holds exactly when no ``clk`` edge falls within a flop's setup
and hold window around C2, as in a simulation whose two clocks never rise
together. Otherwise the synchronizer can take one more ``clk`` cycle, and E
is the third or the fourth edge. Relative to E, the counters behave as
follows.

* Each response and stall is counted one edge after the cycle in which it is
  seen at the ports, that is, an event in the cycle that ends at edge N
  changes the count at edge N+1. It counts if ``enable`` stood at 1 before
  edge N+1. A write that sets ``enable`` at E therefore counts the events of
  the cycle that ends at E and of every later cycle. A write that clears it
  at E counts those of the cycles that end before E.
* CYCLE_COUNT rises at every edge before which ``enable`` stood at 1. With
  ``enable`` set at edge E and cleared at edge D, it rises by D - E.
* A clear sets the three counts to 0 at E, and ``enable`` takes its new value
  at the same edge. With ``clear`` and ``enable`` both 1 the counts start from
  0 and count the events of the cycle that ends at E onwards. An event whose
  count would have changed at E itself, such as a response in the cycle
  before the one that ends at E, is lost.
* A write of a count register likewise wins over a count of that register at
  E.

The counts and ``enable`` reset to 0 with ``rst_n``, so nothing is counted
during a core reset or after it until ``enable`` is written again. Note that
``req_ready`` rises some cycles after the reset ends (see section Resets). If a write
that sets ``enable`` completes in those cycles while ``req_valid`` is high,
they count as stalls, as the definition above says. A reset of
the register port alone (``cfg_rst_n``) or of the TAP leaves the counts and
``enable`` as they are, and counting goes on. A write that is in flight when
``cfg_rst_n`` falls may or may not take effect, as for every register (see
section Register access during a reset).

TAP
===

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``tap_tms``
     - in
     - 1
     - Test mode select, sampled on the rising edge of ``tap_tck``
   * - ``tap_tdi``
     - in
     - 1
     - Test data in, sampled on the rising edge of ``tap_tck``
   * - ``tap_tdo``
     - out
     - 1
     - Test data out, from a flop on the falling edge of ``tap_tck``

The TAP is an IEEE 1149.1 controller with the usual 16 states and a 4-bit
instruction register. Capture-IR loads 0001. ``tap_tdo`` is always driven and
never goes to high impedance. Outside Shift-IR and Shift-DR its value has no
meaning.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32-bit device ID 0x1B0B_C0DF, selected after a TAP reset
   * - MBIST
     - 1000
     - Segment-insertion network
   * - BYPASS
     - 1111
     - One bit, captures 0

Every other code acts as BYPASS.

Segment-insertion network
-------------------------

Under MBIST the data register runs from ``tap_tdi`` to ``tap_tdo`` through
SIB0 and its segment (the sequencer), then SIB1 and its segment (bank 0), and
so on to SIB8 and its segment (bank 7). Each SIB is one shift bit with an
update bit. At Capture-DR the shift bit takes the update bit, and at Update-DR
the update bit takes the shift bit. A SIB whose update bit is 1 is open, and
its segment then lies between it and the next SIB. A segment shifts, captures
and updates only while its SIB is open, as the SIB was at the start of
Shift-DR, so a SIB that you open takes its segment into the register from the
next scan on. With every SIB closed the register is 9 bits long, and with
every SIB open it is 43 bits.

Bit 0 of a segment is the one nearest ``tap_tdo``. The first bit that you
shift in ends nearest ``tap_tdo``, and the last one ends in SIB0.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - Segment
     - Bits
     - Field
     - Behaviour
   * - Sequencer (SIB0)
     - [7:0]
     - ``mask``
     - Update drives the sequencer, and Capture-DR loads the update
       register's value back
   * - Sequencer (SIB0)
     - [8]
     - ``serial``
     - As above
   * - Sequencer (SIB0)
     - [9]
     - ``start``
     - As above. A rising edge starts BIST.
   * - Bank k (SIB k+1)
     - [0]
     - ``done``
     - Captured from a copy of every bank's status taken at one ``clk``
       edge, three to six ``tap_tck`` cycles before the rising edge that
       leaves Capture-DR. Update does nothing.
   * - Bank k (SIB k+1)
     - [1]
     - ``go``
     - As above
   * - Bank k (SIB k+1)
     - [2]
     - ``run``
     - As above

The update bits of the SIBs and segments clear on ``tap_trst_n`` and in
Test-Logic-Reset. As an example, you start banks 0 and 1 together after a TAP
reset as follows.

#. Load MBIST into the instruction register.
#. Shift the 9 bits 0, 0, 0, 0, 0, 0, 0, 0, 1 and update, which opens SIB0.
#. Shift 19 bits and update. The first 8 are zeros for SIB8 to SIB1, then
   the segment bits 0 to 9 with mask 0x03, serial 0 and start 1, and last a
   1 that keeps SIB0 open.

To start again later, shift the same segment with start 0 and then with start
1. Because the status copy is up to six ``tap_tck`` cycles old, a capture
shows the new run only from the eighth rising edge of ``tap_tck`` after the
update that starts it, and an earlier one can still show the previous run.
These figures hold while ``clk`` runs with a period of at most 5 ns, as in
functional and BIST use.

BIST
====

You start BIST from the register port by writing BIST_CTRL with ``start`` 1,
or from the TAP by a rising edge of the sequencer segment's ``start`` bit. The
mask and serial bits come from the same source as the start. A start while
``busy`` is 1, or with a zero mask, starts nothing, and the write still sets
``mask`` and ``serial``. With ``serial`` 0 every bank
of the mask starts in the same cycle. With ``serial`` 1 the banks of the mask
run one after another in ascending order.

From its own start (with ``serial`` 1, once the bank before it has finished),
requests for a bank of the mask are held at the request port (see section
BIST against traffic). Each bank then reports its state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Meaning
   * - ``wait``
     - The start has reached the bank, which is waiting for its last slot to
       be freed
   * - ``run``
     - March C- is running on the bank's five macros
   * - ``go``
     - Set when the run starts, cleared by the first mismatch
   * - ``done``
     - The run has ended. With ``go`` high the bank has passed.

``done`` and ``go`` hold until the bank's next start or a core reset. ``busy``
is 1 from the start until every bank of the mask has raised and dropped
``wait`` or ``run`` after its start. The macro contents after BIST are
meaningless. A run lasts several hundred ``clk`` cycles, and you should wait
for ``done`` rather than count cycles.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 1 in shift and capture, 0 in functional and BIST use
   * - ``scan_en``
     - in
     - 1
     - 1 while shifting
   * - ``scan_in``
     - in
     - 108
     - Chain inputs
   * - ``scan_out``
     - out
     - 108
     - Chain outputs

Top chain k (0 to 11) runs from ``scan_in[k]`` to ``scan_out[k]``, and chain k
of bank b runs from ``scan_in[12 + 12b + k]`` to ``scan_out[12 + 12b + k]``.
The chains are stitched in layout, and in the RTL ``scan_out`` is zero.
``clk`` and ``cfg_clk`` are driven by the tester at 10 ns in shift and
capture. While ``test_mode`` is 1 the core reset bypasses its synchronizer. In
functional use you hold ``test_mode`` and ``scan_en`` at 0.

Resets
======

While a domain is in reset, its ports accept nothing.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Port
     - ``rst_n`` low
     - ``cfg_rst_n`` low
     - TAP reset
   * - ``req_ready``
     - 0
     - unaffected
     - unaffected
   * - ``rsp_valid``
     - 0
     - unaffected
     - unaffected
   * - ``dn_valid``
     - 0
     - unaffected
     - unaffected
   * - Return port
     - ignored
     - unaffected
     - unaffected
   * - ``cfg_ack``
     - 0, the access waits
     - 0 from the first edge that samples the pin low, the access is dropped
     - unaffected
   * - ``tap_tdo``
     - unaffected
     - unaffected
     - 0 while ``tap_trst_n`` is low
   * - BIST status
     - all 0
     - unaffected
     - unaffected
   * - PERF_CTRL and the counts
     - all 0
     - unaffected, counting goes on
     - unaffected, counting goes on

``rst_n`` passes two synchronizer flops and a register at the top and one more
register in each bank, and the ports follow it a few ``clk`` cycles late, on
entry and on exit. ``req_ready`` rises at the fourth rising edge of ``clk``
after ``rst_n`` rises, or at the fifth when that first edge falls within the
synchronizer's setup and hold window. Hold ``rst_n`` low for at least 20 ns (four ``cfg_clk``
cycles) so that a register access in flight settles (see section Register
access during a reset).

``cfg_rst_n`` must be low at one rising edge of ``cfg_clk``, with a flop's
setup and hold time around it, because its synchronizer samples the pin at
rising edges. One ``cfg_clk`` cycle driven from ``cfg_clk`` is therefore the
shortest reset. A pulse that is not timed to ``cfg_clk`` must be longer than
one cycle, or it can fall between two edges and be missed. Hold ``cfg_req``
low while ``cfg_rst_n`` is low, which abandons the access in flight. You can
start the next access in the first cycle after ``cfg_rst_n`` rises.

Call S the first rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is low. The
register port takes no acknowledge from S on, because it acknowledges only
while its registered copy of ``cfg_req`` is high. Its reset acts from the
second edge after S, when the second synchronizer stage has resolved, and
ends three edges after the pin is sampled high again. A request that you
raise as the reset ends therefore reaches the port while it is still in
reset. The port then waits three more cycles before it passes an access to
the core. The core can still acknowledge the access that the reset dropped
until it has seen the request fall, which takes up to four ``clk`` cycles,
and that acknowledge takes up to three ``cfg_clk`` edges to cross back. The
wait lets it arrive and fall, so that it cannot be taken as the acknowledge
of the next access. This holds for any ``clk`` period up to 2.5 ns, and the
core runs at 1.111 ns.

``tap_trst_n`` acts at once. Release it while ``tap_tck`` is low, at
least 5 ns before the next rising edge. Five ``tap_tck`` cycles with
``tap_tms`` high also reset the TAP.

After a core reset every slot is free and every request in flight is lost. The
tag pipeline and the interconnect's response side must be reset with
``rst_n``, because a return of a lost request would be taken as a return of a
new request in the same slot. The first request after the reset is accepted as
soon as ``req_ready`` rises, and it is handled normally. A TAP start bit left
at 1 across a core reset does not start BIST again.

Where requests meet
===================

Same line
---------

Requests to one line go to one bank. The later request waits until every
return of the earlier one has been taken, and only then is issued downstream,
so the tag pipeline sees them one at a time in acceptance order. A lookup that
meets the last return of the earlier request in the same cycle still sees it
released. With the same ID, the responses leave in acceptance order. With
different IDs, the order of the responses is free. Reads and writes to one
line are held alike.

Same ID
-------

Responses of one ID leave in acceptance order, whether the requests sit in one
bank or in several and whatever the order of their returns. This also holds
for a request accepted in the cycle in which the preceding request of its ID
is granted, or in the cycles just before or after it. The order between
different IDs is free, and two banks with lines ready are served round-robin.

Same slot
---------

* A return to a free slot is dropped. It changes no slot and no response, and
  it sets the bank's ``stale_return`` bit in STATUS. This includes returns
  that reach a bank during its BIST.
* A second return of the same beat to a slot that is still allocated is not
  detected. The line still leaves once. Its data, and its source and code,
  each come from one of the two returns, not necessarily the same one. The
  tag pipeline must not do this.
* After its response has left, a slot is freed and can take a new request.
  A return of the old request that arrives after that is taken as the new
  request's return, because the tag has no generation. A request that was
  held behind the old request is never held again behind the new one.

Same bank
---------

Each bank holds ``SLOTS`` requests. When a bank has no free slot, a request
for it waits in the request port and stalls every request behind it until one
of the bank's lines has left. One bank retires at most one line every three
cycles. The downstream port serves the banks round-robin.

Header write port
-----------------

Each returned beat writes the slot's header once, and the return port takes at
most one beat a cycle. The header macro's one write port therefore never has
two writes in a cycle. Allocation does not write the header. A retirement
reads a slot's header at least four cycles after the slot's last write, and
the two never meet on one word.

BIST against traffic
--------------------

* From its own start (with ``serial`` 1, once the bank before it has
  finished), requests for a bank under test wait at the request port and
  stall the port as in section Same bank. Requests already in the bank are
  answered normally.
* The bank starts its run only when no slot of it is allocated, and its
  ``wait`` bit shows the drain. This holds for a request accepted just before
  the start to a bank that looked empty. That request completes before the
  run starts.
* After ``done`` the held requests go ahead. No response is lost, repeated or
  reordered by a BIST run.
* If a CSR start and a TAP start reach the sequencer in the same cycle, one
  of them is taken and the other is ignored as a start while busy. Which one
  is taken is free.

Register access during a reset
------------------------------

* Core reset. An access made while ``rst_n`` is low waits and completes after
  the reset ends, so a write takes effect after the reset and a read returns
  the value after the reset. An access already in flight when ``rst_n`` falls
  ends with one ``cfg_ack``. Its write takes effect either before the reset,
  which then clears it, or after the reset. Which of the two is free, and a
  read returns a value from before or after the reset. A write of BIST_CTRL
  with ``start`` 1 that completes after the reset starts BIST.
* Register port reset. An access in flight is dropped without ``cfg_ack``, and
  its write may or may not have taken effect. You must make it again. An
  access that you start in the first cycle after ``cfg_rst_n`` rises waits
  for the end of the port's reset and the three cycles after it, and then
  completes normally with its own read data, write and ``cfg_error``, for a
  reset of any length. It is performed exactly once.
* TAP reset. Register accesses are unaffected.

Status set and clear
--------------------

When a stale return sets a ``stale_return`` bit in the same cycle as a write
of 1 clears it, the bit ends set and the event is not lost.
