# Raven-ROB

Raven-ROB is the ordering point of one slice of a system-level cache. It takes
one read or write a cycle from the interconnect, sends each request to the tag
pipeline, collects the returned lines in any order and hands them back in
request order for each ID, while different IDs pass each other. It carries its
own production test: placement-ordered scan, March C- memory BIST on its 40
register-file macros, and an IEEE 1149.1 test port. It is built in ASAP7 at
900 MHz as eight copies of one bank partition (`rob_bank`) under a top
(`rob_top`).

![The routed top: eight banks, their register files, the spine and the sensor keep-out](doc/images/rob_top_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The bank partition is signed off: its whole sign-off run gives SIGNOFF PASS.
The top is **not signed off**: its last whole run failed the crossing list, which was completed after that run started, and DRC on M7 power straps wider than the deck allows; on the final grid (0.62 um M7 straps) DRC, IR, power and slack pass when run alone, and a whole run on that grid is still to be made. Each open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

**RTL freeze** is declared at commit e94e09a ("Add the top-level RTL and list
the bank as a hardened macro"), the last commit that changed `rtl/`. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## Targets and results

Figures come from the layouts that the flow builds from commit 739ea25,
and from the runs named in the last column (records in [runs/](runs/), table
in [runs/index.rst](runs/index.rst)). Power and IR figures are estimates that
rest on the stated SRAM power, and paths through the register files rest on
their typical view.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained workload | at least 95% of one line per two cycles | 99.5% | testbench `workload`, sign-off bench |
| same-ID gap | at most 5 cycles | 3 cycles (2 after a line, 3 after a write completion) | testbench `same_id` |
| setup at SS with OCV, every mode | no negative slack | bank +97.0 ps; top +99.4 ps | whole sign-off runs; the top's final grid by `--only slack`, runs/signoff_runs.rst |
| hold at SS and FF, every mode | no negative slack | bank +10.5 ps; top +12.4 ps | whole sign-off runs; the top's final grid by `--only slack` |
| flat timing, top and eight banks | no negative slack | setup +96.6 ps, hold +10.5 ps | `make flat-timing`, runs/own_checks.rst |
| SLVT share | at most 35% of cells | 0.52% over the block | `make layout-figures` |
| hold buffers | under 10% of cell area | 4.0% over the block (bank 3.9%, top 7.5%) | `make layout-figures` |
| static IR, sign-off, at the workload's power | bank 0.4%, top 2.0% per rail | bank 0.29%; top 1.96% (final grid, `--only ir`) | whole sign-off runs |
| static IR at 1.25 times, three workloads | 3% per rail over both levels | 6.98% by the own estimate (open, see below) | `make ir-drop` |
| chains | 12 a level, at most 350 flops, within 5% | bank 292 to 293 (0.3%), top 223 to 224 (0.4%) | `make layout-figures`, `make scan-shift` |
| shift through every chain, final netlists | every chain passes | 12 bank chains and all 108 top chains | `make scan-shift` |
| eight BIST controllers on the final netlists | done with go high | all eight, together and one after another, from the registers and the TAP | `make bist-netlist` |
| no unknown control output after each reset | none | none | `make reset-xcheck` |
| bank outline | at most 2:1, 54% routed utilization | 93.74 x 85.86 um, 51.8% routed | runs/placement.rst, `make layout-figures` |
| top outline | about 1.6:1 | 423.04 x 264.60 um (1.599:1), 0.1119 mm2 | runs/placement.rst |
| cells | 21,000 a bank and 16,000 at the top planned | 17,347 a bank and 11,138 at the top at the first synthesis (`SLOTS` = 32); the planned size is corrected in the specification | runs/synthesis.rst |
| coverage and mutants | 90% of lines and branches; the mutant bars | top 100% of lines and branches; mutants bank 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | runs/mutants.rst |

## Closed and open

Closed: the specification, interface and review table; both protocol models
(`make model`); the RTL of every unit; the self-checking testbench with its
reference model; constraints by mode; synthesis with `SLOTS` = 32; both
levels placed, routed and streamed to GDS on the designed floorplan with
scan stitched by placement; the bank's whole sign-off (SIGNOFF PASS); the
project's own checks of flat timing, chain shift, BIST on the final
netlists, the four-state reset, and the layout figures.

Open:

- A whole sign-off run of the top on its final grid (M7 power straps 0.62 um wide). The last whole run passed 27 checks and failed `crossings` (completed since, `--only crossings` passes 17 of 17) and `drc` (77 markers of the M7 width limit on the 0.8 um straps of that run; `--only drc` passes on the final grid).
- The project's own IR estimate at 1.25 times each workload reads 6.98% over
  both levels against 3%, where the sign-off command reads the bank at 0.29%
  at the workload's power. The estimate injects each register file's current
  at one node and uses one toggle rate for every net, so its figure is not yet
  trusted either way.
- The top's global route ends with a few tracks of overflow beside the
  keep-out, which the detailed router clears with no violation.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (CI runs it through `.ci/run`) |
| `make synth-bank`, `make synth-top` | synthesis of each level |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement of each level |
| `make gds` | clock trees, routing, ECO and GDS of both levels, and the bank's views |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make own-checks` | layout figures, flat timing and the IR estimate |
| `make reset-xcheck`, `make scan-shift`, `make bist-netlist` | the project's own simulations |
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
