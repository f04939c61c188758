# Raven-ROB

Raven-ROB is the ordering point of one slice of a system-level cache. It
takes one read or write a cycle from the interconnect, sends each request to
the tag pipeline and returns the lines in request order for each ID, while
different IDs pass each other. It carries its own production test
(placement-ordered scan, March C- BIST on its 40 register-file macros and an
IEEE 1149.1 test port), performance counters, and spare cells for
metal-only changes. It is built in ASAP7 at 900 MHz as eight copies of one
bank partition (`rob_bank`) under a top (`rob_top`).

![The routed top of release 2.1: eight banks with their register files, the spine with the top's logic, the sensor keep-out and the spare-cell clusters](doc/images/rob_top_layout.png)

The [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and
[integration guide](doc/integration.rst) are in doc/, run records in
[runs/](runs/) ([index](runs/index.rst), [releases](runs/releases.rst)).

## Release 2.1

Release 2.1 is a new revision of the top, built from the RTL, with the banks
of release 2.0 built again from the same sources. Its TAP captures each
bank's BIST status from a copy of all eight banks' status taken at one `clk`
edge, so a capture never mixes the states before and after an edge. Release
2.0 could show a bank whose last March C- read failed with `done` and `go`
both 1 for one TCK cycle (runs/bist_status.rst). ID reads 0x524F_4204, and
both abstracts still equal release 1.1's. Releases 1.0 to 2.0 are described
in runs/releases.rst.

Release 2.1 is signed off. One `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout of commit b0fc836 built both levels from the RTL to GDS and
gave **SIGNOFF PASS at `rob_bank` (29 checks) and `rob_top` (31 checks, ten
planted faults of the own checks among them)**, and every own script passed
in the same run. Only SIGNOFF PASS is signed off, and signoff/pending is
empty.

## Targets and results

Figures come from that run (runs/signoff_runs.rst, section Release 2.1).
Register-file paths rest on a typical view derated by 10%, and power and IR
on the stated register-file power, so they are estimates.

| target | specification | release 2.1 | run |
|---|---|---|---|
| setup, SS with OCV, every mode | no negative slack | bank +101.9 ps, top +143.8 ps | sign-off slack |
| hold, SS and FF, every mode | no negative slack | bank +14.3 ps, top +14.0 ps | sign-off slack |
| flat timing, top and eight banks | no negative slack | setup +113.0 ps, hold +14.1 ps | `flat-timing` |
| SLVT share | at most 35% of cells | 0.65% | `layout-figures` |
| hold buffers | under 10% of cell area | 3.00% over the block, 4.06% at the top | `layout-figures` |
| static IR, VDD and VSS | bank 0.4%, top 2.0% | bank 0.19% and 0.24%, top 1.51% and 1.32% | sign-off ir |
| IR estimate at 1.25 times | 3% over both levels | 1.914% over both levels (sustained workload, VDD), calibration within 7.8% | `ir-drop` |
| chains | 12 a level, at most 350 flops, within 5% | bank 292 to 293 (0.3%), top 234 (0.0%) | `layout-figures` |
| shift, BIST, reset check | every chain, done with go high, no unknown output | pass | `scan-shift`, `bist-netlist`, `reset-xcheck` |
| TAP status captures | a state that each bank had | 12 of 12 seeds, no mixed word | `bist-status` |
| resets of 1 to 4 `cfg_clk` cycles | next access correct | 600 of 600 cases | `cfg-reset-widths`, bench |
| line rate, same-ID gap | at least 95%, at most 5 cycles | 99.5%, 3 cycles (2 after a read, 3 after a write completion) | sign-off goals |
| die | at most 7,730 um2 bank, 109,000 um2 top | 7,724 um2, 108,815 um2 | sign-off goals |
| spare cells, utilization with (without) | on the plan's grid | bank 132 in 4 clusters, 53.86% (53.64%); top 660 in 20, 64.61% (64.53%) | `layout-figures` |
| abstracts | equal to release 1.1 | equal apart from order and number format | `handoff-views` |
| power, sustained workload | no target | 140.2 mW | sign-off power |
| coverage, mutants | 90% of lines and branches, mutant bars | bank lines 412 of 412, branches 149 of 149, mutants 30 of 30 and 20 of 20; top lines 947 of 947, branches 428 of 429, mutants 30 of 30 and 18 of 20 | sign-off coverage, mutants |

## Open

- The top's global route still ends one track over the adjusted capacity
  in one gcell, where the router reports free tracks, and detailed routing
  ends without violations (runs/closure.rst).
- Rows in the macro channels and the top's central channel lie up to 63
  and 125 um from a spare cluster, beyond the plan's 45 um reach.
- The TAP's status copy is three to six TCK old. After a start a capture
  shows the new run only from the eighth TCK, with `serial` 1 a later bank
  shows the previous run until its own start, and the figures hold only
  while `clk` runs at 5 ns or faster (doc/design_review.rst, R6-2 to R6-4).
  A mutant that loads the copy's first answer after a TAP reset passes the
  status bench, and no run makes a flop metastable.
- A `cfg_rst_n` pulse that is not timed to `cfg_clk` is not simulated; the
  interface asks for such a pulse to be longer than one cycle.
- The two top mutant survivors are equivalent only under the assertions of
  `make bench-invariants`, not proved, and the drain state's wait for a late
  acknowledge is never reached (runs/mutants.rst).
- The drop estimate takes the busiest bank's activity for all eight, has no
  scan-shift run, and leaves out glitches and electromigration.

## Build

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make signoff SIGNOFF_FLAGS=--release` | both levels from a clean checkout to GDS, the sign-off command at each level with the release bars, and every own script |
| `make handoff` | the hand-off files and views, read back, in `build/handoff/` |
| `make model` | the protocol models, outside CI |

`SIGNOFF_FLAGS=--record` renews runs/signoff.csv (not with `--release`).
Build outputs go to `build/`, which is never committed.

The project needs the sign-off command `signoff` with the open tools that it
runs, the ASAP7 platform, KLayout's Python module for pictures, rumur for the
protocol models, and the team's synthesis, router, simulator and equivalence
checker. [tools/README.rst](tools/README.rst) names the tool and version of
each step. The figures above are those of commit b0fc836; the commits after it
change records and documents only.
