Landing checks on the placed bank
=================================

``make check-placed-bank`` reads each mode's SDC on the placed bank and stops
on an unconstrained endpoint, a query of the SDC that matches nothing, a macro
that is loose, off the manufacturing grid, outside the die or overlapping
another, and a supply pin or supply net that is not connected.

Its first run, on the placed bank of commit "Add the layout flow through
detailed placement for both levels", failed in every mode::

   check: 24 unconnected supply pins
   check failed: supply pin scan_lockup_0_end/VDD is unconnected
   check failed: supply pin scan_lockup_0_end/VSS is unconnected
   check failed: supply pin scan_lockup_1_end/VDD is unconnected

The scan stitching hook adds a lockup latch at each chain's end after the power
grid has been built and connected, so the twelve new latches had no supply.
The hook now runs ``global_connect`` after adding them, and the check passes
in all four modes (no unmatched query, no unconstrained endpoint, five macros
fixed and on grid, every supply pin connected, both supply nets in one piece).

The check was not run at the top, whose SDC names the banks' pins through
their timing views.
