# Raven-ROB

Raven-ROB is the ordering point of one slice of a system-level cache. It
takes one read or write a cycle from the interconnect, sends each request to
the tag pipeline and returns the lines in request order for each ID, while
different IDs pass each other. It carries its own production test
(placement-ordered scan, March C- BIST on its 40 register-file macros and an
IEEE 1149.1 test port). It is built in ASAP7 at 900 MHz as eight copies of
one bank partition (`rob_bank`) under a top (`rob_top`).

![The routed top of release 1.1: eight banks, their register files, the spine, the sensor keep-out and the cells that the ECO added](doc/images/rob_top_eco1_layout.png)

The [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and
[integration guide](doc/integration.rst) are in doc/. Run records are in
[runs/](runs/), with their table in [runs/index.rst](runs/index.rst).

## Release 1.1

Release 1.1 is the signed-off release. It adds performance counters and
register map revision 2 (ID 0x524F_4202) as an all-layer ECO on the routed
top of release 1.0 and keeps its banks. One
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit 096d1b5
rebuilt release 1.0, ran the ECO and gave SIGNOFF PASS at `rob_bank` (29
checks), `rob_top` (31) and the ECO'd top `rob_top_eco1` (31). Only SIGNOFF
PASS is signed off. Every own script passed but the read-back of the release
1.1 views, which passed on the same build with the fixed check of commit
07cff3f.
[runs/releases.rst](runs/releases.rst) gives the history of both releases.

## Targets and results

The figures are release 1.1's from that run (runs/signoff_runs.rst, section
Releases 1.0 and 1.1 in one run), and runs/signoff.csv holds them as the
sign-off record. The run column names the check. Paths through the
register files rest on their typical view, derated by 10%.

| target | specification | release 1.1 | run |
|---|---|---|---|
| setup, SS with OCV, every mode | no negative slack | bank +97.4 ps, top +31.1 ps | sign-off slack |
| hold, SS and FF, every mode | no negative slack | bank +13.3 ps, top +10.6 ps | sign-off slack |
| flat timing, top and eight banks | no negative slack | setup +11.3 ps, hold +13.8 ps | `flat-timing-eco1` |
| SLVT share | at most 35% of cells | 0.60% | `layout-figures-eco1` |
| hold buffers | under 10% of cell area | 3.97% | `layout-figures-eco1` |
| static IR, VDD and VSS | bank 0.4%, top 2.0% | bank 0.23% and 0.24%, top 1.395% and 1.330% | sign-off ir |
| IR estimate at 1.25 times | 3% over both levels | 1.757% | `ir-drop-eco1` |
| chains | 12 a level, at most 350 flops, within 5% | bank 292 to 293 (0.3%), top 231 to 232 (0.4%) | `layout-figures-eco1` |
| shift, BIST, reset check | every chain, done with go high, no unknown output | pass | `scan-shift-eco1`, `bist-netlist-eco1`, `reset-xcheck-eco1` |
| line rate, same-ID gap | at least 95%, at most 5 cycles | 99.5%, 3 cycles | sign-off goals |
| die | at most 7,730 um2 bank, 109,000 um2 top | bank 7,724 um2, top 108,815 um2 | sign-off goals |
| clock pin slew at TT | at most 60 ps | 40.3 ps | sign-off clocks |
| power, sustained workload | no target | 140.57 mW | sign-off power |
| coverage, mutants | 90% of lines and branches, mutant bars 85% and 70% | passed | sign-off coverage, mutants |

## Release 2.0

Release 2.0 is a new base-layer revision built from the RTL. No run of it is
recorded yet. These changes are on main:

- The counters of release 1.1 are in the RTL and testbench (03054b3).
- The release 1.1 ECO machinery is retired (17f6a88 and 5e4a690).
  `eco/`, `rob_top_eco1`, its targets and its CI stage are gone, and
  runs/eco1.rst stays as the record.
- The register port's short-reset hazard (design review R4-9) is fixed in
  the RTL, with the ID at 0x524F_4203 (7a1889a).

Spare cells in both levels and a balanced register-port clock tree for the
scan modes are in progress. These items are open:

- No testbench run shows the R4-9 fix yet.
- The testbench checks CYCLE_COUNT within a window of about 20 to 40 cycles,
  so an error of one cycle would pass, and it cannot see from the ports at
  which edge a register write takes effect. No run holds `req_valid` through
  a core reset (design review R4-8) or writes a count while a reset falls.
- The top's global route of release 1.0, kept by 1.1, ends one track over
  capacity beside the keep-out's south-west corner. The router reports free
  tracks there and detailed routing ends without violations, but it should
  start at no overflow (runs/closure.rst).
- The three surviving top mutants are equivalent only under the assertions
  of `make bench-invariants`, not proved.
- The register files have a typical view only, so power and IR are
  estimates. The drop estimate takes the busiest bank's activity for all
  eight, has no scan-shift run, and leaves out glitches and
  electromigration.

## Build

| command | what it does |
|---|---|
| `make ci` | the landing checks, which CI runs through `.ci/run` |
| `make signoff SIGNOFF_FLAGS=--release` | both levels from a clean checkout to GDS, the sign-off command at each level with the release bars, and every own script |
| `make handoff` | the test hand-off files and the hand-off views with their read-back, in `build/handoff/` |
| `make model` | the protocol models, outside CI |

`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, in a run of its own
because the sign-off command takes it only without `--release`. Build
outputs go to `build/`, which is never committed.

The project needs the sign-off command `signoff` with the open tools that it
runs, the ASAP7 platform, KLayout's Python module for pictures, rumur for the
protocol models, and the team's synthesis, router, simulator and equivalence
checker. [tools/README.rst](tools/README.rst) names the tool and version of
each step.
The figures above are those of commit 096d1b5, which this README names
because a build of main gives release 2.0.
