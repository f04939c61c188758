Hand-off views
==============

``make -f flow/handoff_views.mk handoff-views`` writes the views of both
levels into ``build/handoff/views/`` and reads each one back in the tool that
consumes it. The runs below were made on the layouts that the flow built
while the views were being developed. Both levels were routed again several
times meanwhile, so each run copies the final DEF, netlist and GDS of a level
first and works from the copy, and the readback compares slack only with a
sign-off report of the same DEF and constraints.

Constraints by corner and extraction
------------------------------------

The first views had one SDC per mode, written from a session that read the
slow and the fast corner together, so that each port budget named the
register nearest the mean clock arrival at both corners at once. Sign-off
reads the constraints in one session for each mode and corner, and each
session picks its own reference register (on the bank's final layout,
``u_scoreboard_slot_line__471`` at SS and ``u_scoreboard_slot_line__869`` at
FF, where the shared SDC named ``u_scoreboard_slot_line__793``). The views
now hold one SDC for each mode and corner, each written in a session of that
corner alone.

The first extraction also left out the via resistance that the platform's RC
settings give, which sign-off and the flow both set before they extract. The
extraction now reads those settings first.

On the bank's final layout (DEF of 12:26:54) in func, against its whole
sign-off run of the same layout:

=====================================  ==========  =========  ==========  =========
Views                                  Setup, SS   Hold, SS   Setup, FF   Hold, FF
=====================================  ==========  =========  ==========  =========
One SDC per mode, both corners         98.4 ps     14.0 ps    168.1 ps    13.3 ps
SDC by corner, SPEF without vias       98.5 ps     16.5 ps    \-          \-
SDC by corner, SPEF with vias          97.4 ps     15.1 ps    168.0 ps    13.3 ps
Sign-off                               97.4 ps     15.1 ps    168.0 ps    13.3 ps
=====================================  ==========  =========  ==========  =========

Sign-off reports
----------------

A sign-off report hashes its inputs when the run ends, not when it reads
them. A DEF that the flow writes while sign-off runs therefore passes for the
one that was timed. The top's slack check started at 13:33:54 and exported
the DEF of 13:10:39, while its report carries the hash of the DEF written at
13:38:52. Its figures (setup +137.5 ps, hold +12.7 ps) are those of the
earlier layout, which the views of that layout gave to 0.1 ps, and not those
of the later one (+144.8 ps and +10.2 ps). The readback now also asks that
the DEF be older than the report's run, and it rejects that report::

   report build/h_views/slack_top/report.json started before the layout was written

Two runs of the slack check ended with exit 143 a few minutes after another
sign-off run of the same level had started, and left no report.

Results
-------

The last run took the bank's DEF of 12:26:54 (sha256 ea10822e) and the top's
of 13:38:52 (sha256 08204d20), and compared them with the whole sign-off runs
of the same layouts, which started at 12:54:12 (bank) and 13:42:51 (top). The
views took 4 min 34 s for the bank and 5 min 16 s for the top on three
threads, and the readback of both levels about 6 min. All 44 readbacks
passed::

   PASS rob_bank signoff_slack        worst setup 97.4 ps and hold 13.3 ps from the views, 24 figures within 1.0 ps of sign-off
   PASS rob_top  signoff_slack        worst setup 144.8 ps and hold 10.2 ps from the views, 24 figures within 1.0 ps of sign-off
   44 passed, 0 failed

=======================================  ====================================  ====================================
View                                     Bank                                  Top
=======================================  ====================================  ====================================
LEF, in a probe floorplan                92.286 x 83.700 um, 720 signal pins   417.204 x 260.820 um, 967 signal
                                         on M5, supplies on M6                 pins on M4 and M5, supplies on M9
GDS, in KLayout                          top cell ``rob_bank``, 115 masters    top cell ``rob_top``, 196 masters
                                         of the DEF present, M1 to M6          of the DEF present, M1 to M9
Netlist, linked                          20,814 cells, 5 register files        23,806 cells, 8 banks
SPEF, slow and fast                      every loaded net annotated            every loaded net annotated
                                         (2 drivers without a load)            (35 drivers without a load)
Latest clock to output, SS / TT / FF     230.1 / 153.6 / 111.2 ps              586.7 / 389.3 / 279.4 ps
Earliest clock to output, SS / TT / FF   137.6 / 91.7 / 64.9 ps                154.4 / 109.6 / 84.0 ps
Worst setup, SS                          +97.4 ps                              +144.8 ps
Worst hold, FF                           +13.3 ps                              +10.2 ps
Against sign-off                         24 figures, the largest difference    24 figures, every difference
                                         0.4 ps (hold, shift, FF)              under 0.05 ps
=======================================  ====================================  ====================================

In shift the bank's hold at FF reads 13.7 ps against sign-off's 13.3 ps. Sign-off
reads the clock gate's Liberty without its condition, so that a gate with its
test enable held at 1 still passes the clock, and it times the register
files' write data in shift. With the kit's libraries those pins stay untimed
in shift, and the readback leaves them so.

``make -f flow/handoff_views.mk handoff-views-bad`` fails the abstract
readback on ``tests/cases/handoff_views_bad/rob_bank.lef``, a bank abstract
cut off inside a pin, and the parasitics readback on
``tests/cases/handoff_views_bad/rob_bank_slow.spef``, a SPEF of another
design::

   FAIL rob_bank lef    the router stopped (exit 1); [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error ... at line 49, on token PORT.; ... no macro rob_bank in the abstract
   FAIL rob_bank spef_slow    4 warnings while reading, such as Warning 1650: ... net probe_in not found.; the SPEF is of design rob_probe; 21480 loaded nets without parasitics, such as bist_start

Open
----

- The views are written from the layouts as they stood, and both levels will
  be routed again. ``make handoff-views`` must be run on the final layouts
  once more, after sign-off runs of those layouts.
- The Makefile does not include ``flow/handoff_views.mk`` yet, so the targets
  run as ``make -f flow/handoff_views.mk``, and ``make handoff`` does not
  exist yet.
- The Liberty readback checks pins, arcs and the order of the corners, but
  not that each view carries early delays. A view without them passes.
- The timing views of both levels and the bank's abstract are written by the
  place-and-route tool's binary and carry its name in their first line, so
  they can't be committed under ``views/`` as they are. The top's abstract
  (157 kB) has no such line.
- The top's whole sign-off run of the same layout ended in SIGNOFF FAIL on
  checks that the views do not touch (``electrical`` at ``dn_ready`` and
  ``levels``). Its slack, which the readback compares, passed.
