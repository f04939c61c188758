Runs
====

One row for each run that decided something, newest last. Times are ps at
the slow corner (SS, 0.63 V, 100 C) in the func mode unless a mode is named;
"hold" is the worst hold slack at the fast corner; overflow is the global
route's overflow in tracks when detailed routing starts, which must be zero;
DRC counts router violations. A dash marks a figure that the stage does not
give.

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
   * - first routed bank, before plain names
     - bank
     - GDS, sign-off
     - +95.0
     - 0
     - +7.5
     - 0
     - 0
     - 52.2%, 21,449 cells
     - bank_route.rst
   * - whole bank sign-off, names with dots and brackets
     - bank
     - sign-off
     - +95.2
     - 0
     - +6.1
     - 0
     - 0
     - parasitics, power, IR fail on 7,517 nets without wires
     - signoff_runs.rst
   * - plain instance names
     - bank
     - sign-off
     - +98.7
     - 0
     - +12.1
     - 0
     - 0
     - 26 checks pass, IR 0.52% (limit 0.4%)
     - signoff_runs.rst
   * - M5 straps every 2.7 um
     - bank
     - sign-off
     - +97.0
     - 0
     - +10.5
     - 0
     - 0
     - SIGNOFF PASS, IR 0.21% (0.29% fed where the top lands)
     - signoff_runs.rst
   * - first routed top
     - top
     - GDS, sign-off timing
     - +102.2
     - 0
     - +15.1
     - 1
     - 0
     - 23,552 cells, 65.1%
     - top_route.rst
   * - 54% outline, first route
     - bank
     - GDS
     - +67.0
     - 0
     - +14.2
     - 10
     - 0
     - 92.29 x 83.70 um, 20,829 cells
     - closure.rst
   * - 54% outline, first route
     - top
     - GDS
     - +110.4
     - 0
     - +15.1
     - 4
     - 0
     - 417.20 x 260.82 um, 23,569 cells
     - closure.rst
   * - 15% of M3 to M6 kept
     - bank
     - GDS
     - +66.8
     - 0
     - +13.8
     - 0
     - 0
     - 53.8%, 20,814 cells
     - closure.rst
   * - whole bank sign-off, wrapper missing from the bench files
     - bank
     - sign-off
     - +97.4
     - 0
     - +13.3
     - 0
     - 0
     - bench, coverage, mutants, gatesim, power, ir fail to build the bench
     - closure.rst
   * - whole bank sign-off
     - bank
     - sign-off
     - +97.4
     - 0
     - +13.3
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, IR 0.28%, 15.3 mW
     - signoff_runs.rst
   * - 15% of M3 to M7 kept, older bank views
     - top
     - GDS
     - +128.6 (ECO)
     - 0
     - +14.6 (ECO)
     - 5
     - 0
     - stopped for new bank views
     - closure.rst
   * - spine straps every 10.8 um
     - top
     - GDS
     - +109.1
     - 0
     - +12.3
     - 8
     - 0
     - 23,414 cells
     - closure.rst
   * - 10% of M3 to M7, a fifth of M2 kept
     - top
     - detailed route
     - \-
     - \-
     - \-
     - 1
     - 0
     - stopped at the ECO
     - closure.rst
   * - 10% of M3 to M7, 15% of M2 kept
     - top
     - GDS, sign-off in part
     - +137.5
     - 0
     - +12.7
     - 0
     - 0
     - IR 1.73%, 140.2 mW; M7 inside the keep-out, channels 12.02 um
     - closure.rst
   * - whole top sign-off, port buffer removed by repair
     - top
     - sign-off
     - +137.5
     - 0
     - +12.7
     - 0
     - 0
     - electrical (dn_ready unbuffered) and levels (bank GDS streamed again) fail, 27 pass
     - closure.rst
   * - M7 straps every 5.4 um
     - top
     - GDS
     - \-
     - \-
     - \-
     - 2
     - 0
     - keep-out's north-east corner
     - closure.rst
   * - keep-out obstruction out to whole gcells
     - top
     - global route
     - \-
     - \-
     - \-
     - 78
     - \-
     - global route failed, taken back
     - closure.rst
   * - make signoff from a clean checkout, bank
     - bank
     - sign-off
     - +97.4
     - 0
     - +13.3
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, IR 0.24%, 7,724 um2
     - signoff_runs.rst
   * - make signoff from a clean checkout, top
     - top
     - sign-off
     - +136.6
     - 0
     - +14.2
     - 2
     - 0
     - SIGNOFF PASS, 29 checks, IR 1.38%, 108,815 um2
     - signoff_runs.rst
   * - rows cut 1 um clear of the keep-out, trial
     - top
     - detailed route
     - +77.1 (before the ECO)
     - 0
     - +0.3 (before the ECO)
     - 1
     - 0
     - keep-out's south-west corner, through-wires only
     - closure.rst
   * - release 1.0, bank, --release
     - bank
     - sign-off
     - +97.4
     - 0
     - +13.3
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, IR 0.24%, 7,724 um2
     - signoff_runs.rst
   * - release 1.0, top, --release
     - top
     - sign-off
     - +104.5
     - 0
     - +8.9
     - 1
     - 0
     - SIGNOFF PASS, 31 checks with 9 faults, IR 1.39%, 108,815 um2
     - signoff_runs.rst
   * - rows cut 1 um clear and obstruction out to whole gcells, trial
     - top
     - detailed route
     - +82.5 (global route)
     - 0
     - +11.0 (global route)
     - 1
     - 0
     - keep-out's north-west corner, taken back
     - closure.rst
   * - release 1.0 in one make signoff, bank
     - bank
     - sign-off
     - +97.4
     - 0
     - +13.3
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, IR 0.24%, 7,724 um2
     - signoff_runs.rst
   * - release 1.0 in one make signoff, top
     - top
     - sign-off
     - +104.5
     - 0
     - +8.9
     - 1
     - 0
     - SIGNOFF PASS, 31 checks with 9 faults, IR 1.39%, 108,815 um2
     - signoff_runs.rst
   * - release 1.1 ECO, patch at the mean of its neighbours
     - top
     - detailed route, stopped
     - \-
     - \-
     - \-
     - 91
     - 4,247
     - 885 patch cells and 810 hold buffers beside the keep-out, 28 start cells moved by repair
     - eco1.rst
   * - release 1.1 ECO, two empty sites around each new cell
     - top
     - detailed route
     - -204.9
     - -4,998.8
     - -3.4
     - 81 (patch)
     - 0
     - hold buffers on the register port's read paths, 28 start cells moved
     - eco1.rst
   * - release 1.1 ECO, repair in rounds with start cells held
     - top
     - detailed route, stopped
     - -52.6 (round 1)
     - \-
     - +14.7
     - 217
     - \-
     - second round's global route crowded, stopped
     - eco1.rst
   * - release 1.1 ECO, patch spread by incremental placement, setup margin 0
     - top
     - detailed route
     - +1.3 (flow)
     - 0
     - +15.6 (flow)
     - 1 (patch), 15 (repair)
     - 0
     - 2,026 cells added, 344 removed, none moved; scan output through a shared inverter
     - eco1.rst
   * - release 1.1 ECO, first sign-off
     - top
     - sign-off, --only
     - \-
     - \-
     - \-
     - \-
     - \-
     - equiv failed on ``u_bank*/rtn_data[194]`` and the workload on the final netlist
     - eco1.rst
   * - release 1.1 ECO, final scripts, setup margin 10
     - top
     - sign-off, --record
     - +31.1
     - 0
     - +10.6
     - 1 (patch), 14 (repair)
     - 0
     - 2,104 cells added, 344 removed, none resized or moved, 3,405 nets routed again; 140.57 mW
     - eco1.rst
   * - releases 1.0 and 1.1 in one make signoff, ECO'd top
     - top
     - sign-off
     - +31.1
     - 0
     - +10.6
     - 1 (patch), 14 (repair)
     - 0
     - SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 8 of 8, IR 1.395%, 108,815 um2
     - signoff_runs.rst, eco1.rst
   * - spare clusters, 2 x 2 grid
     - bank
     - detailed route and ECO
     - +74.5
     - 0
     - +14.1
     - 0
     - 0
     - 132 spare cells, 16.4 um2; 53.86% (53.78% in the same build without spares)
     - spare_cells.rst
   * - spare clusters, 10 x 2 grid centred on the keep-out
     - top
     - detailed route and ECO
     - +21.5
     - 0
     - +15.8
     - 0
     - 0
     - 660 spare cells, 81.9 um2; +59.5 ps setup in the same build without spares
     - spare_cells.rst
   * - release 2.0 RTL, release clock scripts
     - top
     - detailed route and ECO
     - +82.8
     - 0
     - +15.7
     - \-
     - 0
     - 3,767 hold buffers, 10.4% of the top's cell area
     - clock_balance.rst
   * - cfg_clk delayed to the core's tree at CTS
     - top
     - detailed route and ECO
     - +86.1
     - 0
     - +15.5
     - \-
     - 0
     - 2,183 hold buffers, 6.0%; 1,119 added at global route
     - clock_balance.rst
   * - and hold padded at global route only beyond 30 ps
     - top
     - detailed route and ECO
     - +95.4
     - 0
     - +12.7
     - \-
     - 0
     - 1,248 hold buffers, 3.5%
     - clock_balance.rst
   * - register port drain state, one-cycle resets swept
     - top (port)
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - stale acknowledge and doubled write after 1 to 3 cycle resets; run reset_cfg fails
     - register_port_reset.rst
   * - port reset from the second synchronizer stage, acknowledge masked
     - top (port)
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - 600 of 600 sweep cases and run reset_cfg pass
     - register_port_reset.rst
   * - release 2.0 before the release run, whole sign-off on the working build
     - both
     - sign-off
     - +146.7 (top), +101.9 (bank)
     - 0
     - +13.2 (top), +14.3 (bank)
     - 1
     - 0
     - bank SIGNOFF PASS; top 29 passed, faults (keep-out fault's copy lacked the bank's placed DEF) and record (release 1.0's figures) failed
     - signoff_runs.rst
   * - release 2.0, make signoff --release in a clean checkout of 4224fb0
     - both
     - sign-off
     - +146.0 (top), +101.9 (bank)
     - 0
     - +7.9 (top), +14.3 (bank)
     - 1
     - 0
     - SIGNOFF PASS at both levels, every own script passed; 108,815 and 7,724 um2; 140.02 mW
     - signoff_runs.rst
   * - TAP status, one synchronizer a bit against the word synchronizer
     - top (TAP)
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - status bench: 99 of 100 seeds capture mixed words on the old synchronizer, 0 of 100 on the new
     - bist_status.rst
   * - release 2.1 top, record run on the working build of d9b0e80
     - top
     - sign-off (12 checks)
     - +143.8
     - 0
     - +14.0
     - 1
     - 0
     - 11,935 synthesized cells, 3,023.7 um2 of cells, 140.16 mW; figures recorded
     - signoff_runs.rst
   * - release 2.1, make signoff --release in a clean checkout of b0fc836
     - both
     - sign-off
     - +143.8 (top), +101.9 (bank)
     - 0
     - +14.0 (top), +14.3 (bank)
     - 1
     - 0
     - SIGNOFF PASS at both levels, every own script passed; faults 10 of 10; 140.2 mW
     - signoff_runs.rst
