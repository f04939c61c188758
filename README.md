# Raven-ROB

Raven-ROB is the ordering point of one slice of a system-level cache. It takes
one read or write a cycle from the interconnect, sends each request to the tag
pipeline, collects the returned lines in any order and hands them back in
request order for each ID, while different IDs pass each other. It carries its
own production test: placement-ordered scan, March C- memory BIST on its 40
register-file macros, and an IEEE 1149.1 test port. It is built in ASAP7 at
900 MHz as eight copies of one bank partition (`rob_bank`) under a top
(`rob_top`).

![The routed top of release 1.1: eight banks, their register files, the spine, the sensor keep-out and the cells that the ECO added](doc/images/rob_top_eco1_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the review
table is [doc/design_review.rst](doc/design_review.rst), and the guide for
chip integration is [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.1** adds performance counters (PERF_CTRL, RESPONSE_COUNT,
STALL_COUNT and CYCLE_COUNT) and register map revision 2 (ID 0x524F_4202),
so that a system test can measure the line rate and the request port's stalls
on the part. It is an ECO on the routed database of release 1.0: the RTL and
testbench changes are patches in `eco/`, the layout ECO is
`flow/scripts/top_eco1.tcl` and `top_eco1_repair.tcl`, and its sign-off
configuration is `signoff/rob_top_eco1.toml`, with the top's locked limits, a
frozen-layout table and its own goals. The banks and the release 1.0
databases stay as they were, and the same `make signoff` builds both
releases. One `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit 096d1b5 rebuilt release 1.0 and the ECO and gave **SIGNOFF PASS at
`rob_bank` (29 checks), `rob_top` (31 checks) and `rob_top_eco1` (31
checks)**, and every own script of both releases passed in the same run but
the read-back of the release 1.1 views, whose check did not yet accept a
report that lists two layouts; with that fixed (commit 07cff3f) it passed on
the same build (runs/signoff_runs.rst, section Releases 1.0 and 1.1 in one
run). The commits after 096d1b5 change that check, documents, and the ECO
scripts in form only: rebuilt with them, the ECO'd DEF is equal byte for
byte.

**Release 1.0.** One `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit 84b1e96 built both levels from the RTL to GDS and gave
**SIGNOFF PASS at both levels**: `rob_bank` (29 checks) and `rob_top` (31
checks, nine planted faults of the own checks among them), on the outline
goals that joined the limits at RTL freeze. Every own script passed in the
same run on the same layouts: layout figures, flat timing, the four-state
reset check, chain shift, BIST and TAP replays on the final netlists, the
hand-off files and views with their read-back, the invariant assertions and
the drop estimate, which reproduces the sign-off command's own drop within
10% at both levels. The run of both releases from commit 096d1b5 signed
release 1.0 off again with the same figures. signoff/pending is empty. Power and IR figures are
estimates that rest on the stated register-file power.

**RTL freeze** is declared at commit e94e09a ("Add the top-level RTL and list
the bank as a hardened macro"). One RTL change has been made since, with its
reason in its commit message: the test-mode reset bypass moved into the reset
synchronizer wrapper `rob_reset_sync` (commit 6c34fe8), so that synthesis can
no longer merge it into the reset gates.

## Targets and results

Figures come from that run (runs/signoff_runs.rst, section Release 1.0 in
one run; 1 hour 40 minutes), in a clean checkout of commit 84b1e96; the
commits after it change records and documents only. They equal those of the
earlier split release run of commit 456f19c, built from the same inputs,
and runs/signoff.csv holds them as the sign-off record (written in a run of
its own, since the sign-off command takes `--release` and `--record` only
apart). Records are in [runs/](runs/), with the table in
[runs/index.rst](runs/index.rst). Paths through the register files rest on
their typical view, derated by 10%.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS with OCV, every mode | no negative slack | bank +97.4 ps, top +104.5 ps | sign-off slack |
| hold at SS and FF, every mode | no negative slack | bank +13.3 ps, top +8.9 ps | sign-off slack |
| flat timing, top and eight banks | no negative slack | setup +96.8 ps, hold +13.8 ps | `make flat-timing` |
| SLVT share | at most 35% of cells | 0.57% over the block | `make layout-figures` |
| hold buffers | under 10% of cell area | 3.67% over the block | `make layout-figures` |
| static IR at the workload's power, sign-off | bank 0.4%, top 2.0% per rail | bank 0.23% VDD and 0.24% VSS, top 1.39% VDD and 1.33% VSS | sign-off ir |
| static IR at 1.25 times the worst of three workloads, estimate | 3% per rail over both levels | 1.755% over both levels (bank 0.31%, top 1.76%), sustained workload, VDD; calibration against sign-off +6.9% (top VDD), +2.0% (top VSS), +0.6% and +0.2% (bank) | `make ir-drop`, runs/ir_drop.rst |
| chains | 12 a level, at most 350 flops, within 5% | bank 292 to 293 (0.3%), top 223 to 224 (0.4%) | `make layout-figures`, `make handoff-test` |
| shift through every chain, final netlists | every chain | 12 bank chains and 108 top chains, every scan flop checked each cycle | `make scan-shift` |
| eight BIST controllers on the final netlists | done with go high | all eight together, one after another and each alone, from the register port and the TAP | `make bist-netlist`, `make handoff-test` |
| no unknown control output after each reset | none | none | `make reset-xcheck` |
| line rate, sustained workload | at least 95% of one line per two cycles | 99.5% | sign-off goals |
| same-ID gap | at most 5 cycles | 3 cycles | sign-off goals |
| bank outline | at most 2:1, 54% routed, die at most 7,730 um2 | 92.286 x 83.700 um (1.10:1), 53.8% routed, 7,724 um2 | sign-off goals, `make layout-figures` |
| top outline | about 1.6:1, die at most 109,000 um2, channels at most 12 um | 417.204 x 260.820 um (1.60:1), 108,815 um2, channels 11.97 um | sign-off goals, `make layout-figures` |
| cells | 21,000 a bank and 16,000 at the top planned | 17,342 a bank and 11,113 at the top at synthesis (`SLOTS` = 32), 149,723 over all levels after layout | runs/synthesis.rst, sign-off size |
| coverage and mutants | 90% of lines and branches; the mutant bars | 100% of lines and branches at both levels (bank 412 and 149, top 877 and 389); mutants bank 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | sign-off coverage and mutants, runs/mutants.rst |

### Release 1.1

The ECO'd top against the same targets, from that run. The banks are
those of release 1.0, so their rows above stand.

| target | specification | measured on release 1.1 | run |
|---|---|---|---|
| setup at SS with OCV, every mode | no negative slack | top +31.1 ps (func and bist; +104.5 ps in release 1.0) | sign-off slack |
| hold at SS and FF, every mode | no negative slack | top +10.6 ps | sign-off slack |
| flat timing, top and eight banks | no negative slack | setup +11.3 ps, hold +13.8 ps | `make flat-timing-eco1` |
| SLVT share | at most 35% of cells | 0.60% over the block | `make layout-figures-eco1` |
| hold buffers | under 10% of cell area | 3.97% over the block (8.8% of the top's own cell area) | `make layout-figures-eco1` |
| chains | 12 a level, at most 350 flops, within 5% | top 231 to 232 (0.4%), bank unchanged | `make layout-figures-eco1`, `make handoff-test-eco1` |
| shift, BIST, reset check | every chain; done with go high; no unknown control output | pass | `make handoff-test-eco1`, `make reset-xcheck-eco1` |
| line rate and same-ID gap | at least 95%, at most 5 cycles | 99.5%, 3 cycles | sign-off goals |
| frozen layout | pins, pin order, outline, placement and clock tree of release 1.0 | kept; 344 cells removed and 99 clock sinks added, as listed | sign-off frozen |
| ECO goals | no cell moved or resized; about 2,100 cells and 3,400 nets planned | 0 moved, 0 resized, 2,104 added, 344 removed, 3,405 nets routed again | sign-off goals |
| the top's abstract | equal to release 1.0 | equal apart from order and number format | `make handoff-lef-eco1` |
| static IR at the workload's power, sign-off | top 2.0% per rail | top 1.395% VDD and 1.330% VSS | sign-off ir |
| static IR at 1.25 times the worst of three workloads, estimate | 3% per rail over both levels | 1.757% over both levels (sustained workload, VDD), calibration +6.9% and +2.0% (top), +0.6% and +0.2% (bank) | `make ir-drop-eco1` |
| clocks | a built tree, pin slew at TT at most 60 ps | skew 33.7 ps (27.8 ps in release 1.0), pin slew 40.3 ps (26.9 ps) | sign-off clocks |
| power, sustained workload | estimate | 140.57 mW (140.35 mW in release 1.0) | sign-off power |

## Closed and open

Closed: the specification, interface, review table and integration guide;
both protocol models; the RTL and its self-checking testbench; constraints by
mode; both levels from synthesis to GDS on the 54% outline, with scan stitched
by placement and the ECO as a scripted stage; the sign-off of both levels
with `--release`; every own script, each also shown failing on its bad input
(nine of them as sign-off faults of the top); the test hand-off files and the
hand-off views with their read-back (`make handoff`).

Release 1.1 closed: the counters and revision 2 as RTL and testbench patches,
the review of the registers and the ECO plan (design review rows R4-1 to R4-9),
the layout ECO as a scripted stage on the released database, its sign-off
configuration, the own checks and the hand-off of the ECO'd top.

Open:

- In release 1.1 the ECO's repair rounds start detailed routing with the
  global route 14 tracks over its adjusted capacity on 13 gcell edges around
  the register port, where the router reports free tracks, and the detailed
  router ends without violations; the patch itself routes at 1 track over, as
  release 1.0.
- A register-port reset (`cfg_rst_n`) of two or three `cfg_clk` cycles that
  falls early in an access can make the next access return the dropped
  access's data or lose its write, in both releases (design review R4-9). The
  interface now requires four cycles, which the testbench found safe; it is
  not proved.
- The testbench checks CYCLE_COUNT within a window of about 20 to 40 cycles,
  so an error of one cycle in it would pass, and it cannot see from the ports
  which edge a register write takes effect at. No run holds `req_valid`
  through a core reset (design review R4-8) or writes a count while a reset
  falls.

- The top's global route ends one track over its adjusted capacity, on the
  horizontal gcell edge at (153.90, 117.42 um) beside the keep-out's
  south-west corner, where 26 repair-buffer and merge nets pass under the
  keep-out without a pin; the router reports free tracks there, and the
  detailed router finishes without violations. Detailed routing should start
  at no overflow. Four attempts are recorded in runs/closure.rst (thinner
  spine straps, the obstruction widened to whole gcells, rows cut 1 um clear
  of the keep-out, which took it from two tracks to one, and the last two
  together, which moved the track to the north-west corner).
- The three top mutants that survive are equivalent under assertions that
  only the project's own bench runs (`make bench-invariants`), because the
  sign-off bench may not reach inside the design. They are not proved.
- The register files have a typical view only, derated by 10%, and power and
  IR rest on their stated power: these figures are estimates.
- The drop estimate uses the activity of the busiest bank for all eight, has
  no run of scan shift (its logic is propagated from the flops), and leaves
  out glitches and electromigration.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (CI runs it through `.ci/run`) |
| `make synth-bank`, `make synth-top` | synthesis of each level |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement of each level |
| `make gds` | clock trees, routing, ECO and GDS of both levels, and the bank's views |
| `make signoff` | everything from a clean checkout: both levels to GDS, the sign-off command at each level and every own script |
| `make signoff-bank`, `make signoff-top` | the whole sign-off run of one level; `SIGNOFF_FLAGS=--release` adds the release bars, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv after a change that moves the figures (the two do not go together) |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make layout-figures`, `make flat-timing`, `make ir-drop` | the own layout checks: SLVT, hold buffers, chains, utilization and floorplan; flat timing over both levels; the drop estimate at 1.25 times each workload |
| `make reset-xcheck`, `make scan-shift`, `make bist-netlist`, `make tap-netlist`, `make bench-invariants` | the project's own simulations |
| `make handoff` | the hand-off: chain definitions, BIST and TAP pattern sets and chain balance (`handoff-test`), and GDS, LEF, Liberty, netlist, SPEF and SDC of both levels with their read-back (`handoff-views`), in `build/handoff/` |
| `make pictures` | the layout pictures of both levels |
| `make power-sources` | the feed points of the sign-off IR check, from the final layouts |
| `make model` | the protocol models (outside CI) |
| `make eco1-sources`, `make synth-eco1` | the patched copy of the RTL and testbench in `build/rob_top_eco1/src/`, and its synthesis |
| `make eco1-layout`, `make gds-eco1` | the layout ECO of release 1.1 on the released top (flow variant `eco1`) and its GDS |
| `make signoff-eco1`, `make function-eco1` | the whole sign-off run of the ECO'd top, and its function checks in CI |
| `make eco1-frozen`, `make eco1-frozen-check` | write the frozen-layout table of the ECO's sign-off from the layout, and hold the committed one to it |
| `make pictures-eco1` | the picture of the ECO'd top with the added cells marked |
| `make own-checks-eco1` | the own checks and the hand-off of release 1.1 on the ECO'd top, in the order of `make signoff`: `layout-figures-eco1`, `flat-timing-eco1`, `reset-xcheck-eco1`, `scan-shift-eco1`, `bist-netlist-eco1`, `handoff-test-eco1` (in `build/handoff/eco1/`), `ir-drop-eco1` and `handoff-views-eco1` (in `build/handoff/views_eco1/`, with the top's abstract held to the release's by `handoff-lef-eco1`) |

Each own check has a target that shows it failing on its bad input from
`tests/cases/` (`own-checks-cases`, `scan-shift-bad`, `bist-netlist-bad`,
`tap-netlist-bad`, `handoff-test-bad`, `handoff-views-bad`,
`bench-invariants-bad`, `pictures-bad`, `handoff-lef-eco1-bad`, and
`RESET_XCHECK_PATCH` for the reset check). Nine of these bad inputs are also
planted as `[[fault]]` entries of the top's sign-off configuration, so that its
whole run shows each check failing. Build outputs go to `build/`, which is
never committed.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, Verilator, KLayout and its Python module, Debian's rumur
for the protocol models, and the team's synthesis, place-and-route,
simulation and equivalence tools. Which tool runs each step, and their
versions, are in [tools/README.rst](tools/README.rst).
