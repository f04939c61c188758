The register port's short resets
================================

Release 1.1's testbench found that a ``cfg_rst_n`` of two or three
``cfg_clk`` cycles early in an access could hand the next access the dropped
access's acknowledge (design review R4-9), and release 1.1 required four
cycles. Release 2.0 is to take any reset that the synchronizer sees.

First fix: a drain state
------------------------

Commit 7a1889a made the port wait three cycles after its reset before it
raises a request, so that an acknowledge of the dropped access still
crossing back would come and go first. A review then drove the port and its
synchronizer alone in the simulator, with a one-cycle reset at each of nine
edges of a read, six ``clk`` phases and start gaps of 0 to 2 cycles, and a
write raised as the pin rose. It failed as before, in the same cases as the
port of release 1.1::

   C20  cfg_ack=1 rdata=10000001   (the dropped read's data, taken by the new write)
   C22  state=DRAIN                (the port's reset arrives)
   RESULT len=1 phase=300 rst_at=3 gap=0 got_ack=1 writes_reg2=0

The port's reset came three edges after the pin was sampled low (two
synchronizer stages and the held stage), and in those edges the port still
acknowledged the dropped access, or took the new request and then made its
write again after the drain (R5-1, R5-2). The testbench's new sweep in run
reset_cfg (48 resets of one to four cycles after each edge of a read and of
a write) failed on the same port for resets of one to three cycles: after a
one-cycle reset falling after edge 2, the new read of SCRATCH was
acknowledged at its own edge 3 with the ID's value.

Fix
---

Commit 3e59d53 asserts the port's reset from the synchronizer's second,
resolved stage, two edges after the pin is sampled low, which is before a
request raised as the pin rises can reach the state machine, and releases it
from the last stage as before. The port acknowledges only while its
registered copy of ``cfg_req`` is high, and the host holds ``cfg_req`` low
while ``cfg_rst_n`` is low, so an acknowledge taken at the edge that samples
the pin, or at the next, never reaches the pin.

=====================================  ==================  ==================
Run                                    RTL of 7a1889a      RTL of 3e59d53
=====================================  ==================  ==================
run reset_cfg, 48 short resets         fails (1 to 3       passes
                                       cycles)
sign-off bench                         11 of 12 runs pass  17 of 17 items pass
``make cfg-reset-widths``, 600 cases   not written then    600 pass
=====================================  ==================  ==================

``make cfg-reset-widths-bad`` runs the sweep on the RTL of 3e59d53 with the
port's reset taken from the synchronizer's last stage, and 30 of the 600
cases fail. That variant keeps the acknowledge masking and only moves the reset back to
the last stage, so its failures are duplicated writes
after resets that fall while the port is idle. Not checked: a reset that is
not timed to ``cfg_clk``, whose first sample can be metastable. The
interface asks for such a pulse to be longer than one cycle, and the
synchronizer's second stage resolves it.
