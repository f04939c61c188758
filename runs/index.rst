Runs
====

One row for each run that decided something, newest last. Times are ps at
the slow corner (SS, 0.63 V, 100 C) in the func mode unless a mode is named;
"hold" is the worst hold slack at the fast corner; overflow is global-route
overflow in tracks; DRC counts router violations. A dash marks a figure that
the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - bank
     - synthesis
     - +11 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 17,347 cells, 2,394 um2
     - synthesis.rst
   * - first synthesis
     - top
     - synthesis
     - -5 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 11,138 cells, 1,630 um2
     - synthesis.rst
   * - scan ports placed freely
     - top
     - detailed placement
     - -86.5
     - -166.2
     - \-
     - \-
     - \-
     - 423.04 x 264.60 um
     - placement.rst
   * - first placement
     - bank
     - detailed placement
     - +61.0
     - 0
     - \-
     - 1
     - \-
     - 93.74 x 85.86 um, 49.7%
     - placement.rst
   * - scan ports in slots by chain
     - top
     - detailed placement
     - -34.9
     - -278.8
     - \-
     - 19
     - \-
     - 423.04 x 264.60 um, 65.0%
     - placement.rst
   * - landing checks on the placed bank
     - bank
     - detailed placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24 lockup-latch supply pins unconnected, then 0
     - landing_checks.rst
