Whole sign-off runs
===================

Each run below is a whole ``signoff run`` (every check, every mode and
corner) of one level on the layout that the flow of the named commit builds.
The bank runs first, because the top's ``levels`` check needs the bank's run
to pass on the same GDS and RTL.

Bank: registers with dots and brackets in their names
-----------------------------------------------------

The first whole bank run, on the routed bank of "Take the bank through clock
tree, routing, ECO, GDS and views", passed 23 checks and failed five::

   FAIL  structure    4 of 6 items passed
         fail latch: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0_end, ...
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  parasitics   0 of 3 items passed
         fail SS: 7517 of 21715 loaded nets have no or partial parasitics (unrouted or open?): _00001_, ...
   ERROR power        error run: the parasitics do not fit the layout (net u_slot_state_slot_id\[30\]$_DFFE_PP_ not found)
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for rob_bank

The lockup latches and the unread ``test_mode`` port are intended, and are
now listed with their reasons. The parasitics came from the register names.
Synthesis had joined flattened names with a dot, and the place-and-route
tool's own SPEF round trip then dropped every net on such an instance. With
an underscore in place of the dot, the sign-off command's OpenROAD still
matched no pin of an instance whose name holds brackets (a test on the
routed bank: 7,517 partially annotated drivers with the names as they were,
the same with only the dollar signs replaced, none with the brackets
replaced). The floorplan now gives every instance a plain name before the
scan swap (``flow/scripts/plain_names.tcl``), which renamed 3,507 registers
of the bank.

Bank: plain names
-----------------

On the bank rebuilt with plain names, 26 checks passed and one failed::

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 0.52 % (at most 0.4), 3.64 mV at rebuffer1631 (84.672, 81.27)

The worst cells sat at the east end of the rows beside the header register
file, where the rows stop at the macro's halo. The nearest M5 strap of the
core grid was 3.2 um away, so those cells were fed over thin M1 and M2 rails.
The core grid's M5 straps now come every 2.7 um instead of every 5.4 um.

Bank: final
-----------

With the denser straps, and fed at the 144 points per rail where the top's M7
straps land on the bank's M6 pins (``signoff/rob_bank_power.toml``, written by
``scripts/power_sources.py``), the bank gives SIGNOFF PASS::

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   SIGNOFF PASS rob_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ===============  ===============  =========
Figure                 plain names      final            limit
=====================  ===============  ===============  =========
Setup slack, SS        +98.7 ps         +97.0 ps         0
Hold slack, FF         +12.1 ps         +10.5 ps         0
Power, workload        15.4 mW          15.4 mW
IR drop, VDD           0.52%            0.29%            0.4%
=====================  ===============  ===============  =========

The power includes each register file brought to the stated SRAM power
(``[power] macro_mw``), so power and drop are estimates that rest on the
stated SRAM power. Paths into and out of the register files rest on their
typical view, derated by 10%.
