# Raven-ROB

Raven-ROB is the ordering point of one slice of a system-level cache. It takes
one read or write a cycle from the interconnect, sends each request to the tag
pipeline, collects the returned lines in any order and hands them back in
request order for each ID, while different IDs pass each other. It carries its
own production test: placement-ordered scan, March C- memory BIST on its 40
register-file macros, and an IEEE 1149.1 test port. It is built in ASAP7 at
900 MHz as eight copies of one bank partition (`rob_bank`) under a top
(`rob_top`).

![Placed top](doc/images/rob_top_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from commit FIGURES_COMMIT and the runs named in the last column
(records in [runs/](runs/)). The design is **not signed off**: routing, the
whole sign-off run and several own checks are still open (see below).

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained workload | at least 95% of one line per two cycles | 99.4% | testbench `workload` (RTL) |
| same-ID gap | at most 5 cycles | 3 cycles | testbench `same_id` (RTL) |
| bank cells (`SLOTS` = 32) | about 21,000 planned | 17,347 | first synthesis, runs/synthesis.rst |
| top cells | about 16,000 planned | 11,138 | first synthesis, runs/synthesis.rst |
| placed setup slack, SS, every mode | within about 5% of the period (-55 ps) | bank +61 ps, top -35 ps | runs/placement.rst |
| bank outline | at most 2:1, 54% routed utilization | 93.74 x 85.86 um, 49.7% placed | runs/placement.rst |
| top outline | about 1.6:1 | 423.04 x 264.60 um (1.599:1) | runs/placement.rst |
| chains | 12 a level, at most 350 flops, within 5% | bank 292 to 293 (0.3%), top 223 (0%) | runs/placement.rst |
| setup and hold at SS and FF, every mode, routed | no negative slack | not yet routed | |
| SLVT share | at most 35% | bank 1.8%, top 0.4% (synthesis) | runs/synthesis.rst |
| hold buffers | under 10% of cell area | not yet measured | |
| static IR drop | 3% per rail at 1.25 times | not yet measured | |

## Closed and open

Closed: the specification, interface and review table; both protocol models
(`make model`); the RTL of every unit; the self-checking testbench, which
passes `signoff run --only lock,design,bench` at both levels; constraints by
mode, which pass `signoff run --early` at both levels; synthesis of both
levels with `SLOTS` = 32; both levels placed on the designed floorplan with
scan stitched by placement; the four-state reset check.

Open: clock trees, routing, GDS and the whole sign-off run of both levels; the
project's own flat-timing, chain-shift, BIST-on-netlist and IR scripts;
coverage. Each open sign-off item stands in [signoff/pending](signoff/pending)
with its figure and cause.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (CI runs it through `.ci/run`) |
| `make synth-bank`, `make synth-top` | synthesis of each level |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement of each level |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make reset-xcheck` | four-state reset check of the control outputs |
| `make model` | the protocol models (outside CI) |
| `make signoff-bank`, `make signoff-top` | the whole sign-off run of each level (outside CI) |

Build outputs go to `build/`, which is never committed.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, Verilator, KLayout, Debian's rumur for the protocol
models, and the team's synthesis, place-and-route, simulation and equivalence
tools. Which tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst).
