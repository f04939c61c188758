First synthesis
===============

This record covers the first synthesis of the bank and the top from the
complete RTL, the choice of ``SLOTS``, and the first reading of the constraints
by the sign-off command. Synthesis ran at the slow corner (SS) in the func mode,
with the bank's register files and, at the top, the bank itself as black boxes.
The tools and targets are described in ``tools/README.rst``.

Cell counts
-----------

Counts include the register files (five per bank) and, at the top, the eight
bank instances. Area is the standard-cell area and excludes the register files
(999.7 um2 per bank) and the banks.

=======  ======  =========  ===========  ==========  ==========
Level    Cells   Registers  Area (um2)   SLVT share  Estimate
=======  ======  =========  ===========  ==========  ==========
Bank     17,347  3,507      2,393.5      1.8%        21,000
Top      11,138  2,836      1,629.9      0.4%        16,000
=======  ======  =========  ===========  ==========  ==========

Every register is a ``DFFHQNx1``, ``DFFHQNx2`` or ``DFFHQNx3`` in RVT, so each
can be swapped for ``SDFHx1``. The top also has 108 ``DFFASRHQNx1`` in the test
access port, which are off the chains. Each bank keeps its ten ``ICGx1`` clock
gates of the register file wrappers.

Slots per bank
--------------

The bank was synthesized at every value of ``SLOTS`` from 24 to 32, passed as
a parameter on the command line (``make synth-bank BANK_SLOTS=N``). The timing
column gives the margin of synthesis's own estimate of the layout.

=====  ======  =========  ===========  ==========  ======================
SLOTS  Cells   Registers  Area (um2)   SLVT share  Estimated margin (ps)
=====  ======  =========  ===========  ==========  ======================
24     12,232  2,775      1,748.0      3.6%        26
25     12,660  2,863      1,812.2      0.6%        7
26     13,095  2,952      1,876.5      0.9%        14
27     13,489  3,042      1,942.0      1.4%        13
28     14,254  3,133      2,022.3      1.4%        16
29     14,765  3,225      2,098.8      0.9%        19
30     15,338  3,318      2,171.2      1.1%        13
31     15,876  3,412      2,246.6      1.3%        0
32     17,347  3,507      2,393.5      1.8%        11
=====  ======  =========  ===========  ==========  ======================

Cells grow by about 640 a slot, and no value in the range reaches 21,000.
``SLOTS`` = 32, the RTL's default, comes nearest (17,347, 17% under the
estimate), so it stays. The bank's planned size should be corrected to about
17,500 cells, and the top's to about 11,500. The limits of 42,000 and 32,000
cells hold both with room.

Worst paths
-----------

The netlists were read back in OpenSTA with the SS libraries and the SDC of
each mode, with ideal clocks and no wires. ``check_setup`` was clean in every
mode at both levels. In the bank the only setup misses in func are the BIST
select's fan-out to the register-file pins, which the layout has to buffer:

.. code-block:: text

   Startpoint: u_bist.sel$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_header.u_macro (rising edge-triggered flip-flop clocked by clk)
        9  150.8  150.8 v u_bist.sel$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_R)
      182  200.9  351.8 ^ _17636_/Y (INVx5_ASAP7_75t_SL)
      125  156.4  508.2 v _17637_/Y (INVx4_ASAP7_75t_L)
       15  592.4 1100.6 ^ _17773_/Y (NAND2x1_ASAP7_75t_R)
                  -69.6   slack (VIOLATED)

The select drives about 1,300 mux inputs in the five wrappers from one flop. In
the bist mode it is held at 1, and the path is gone. The deepest logic of the
bank runs from ``u_retire.granted_bank`` and ``u_slot_state.outstanding`` to
the retirement offer (``u_retire.ret_slot``, ``ret_id``), with 11 to 16 ps to
spare by synthesis's estimate.

At the top the worst estimated path runs inside steering, from
``u_req_steer.head_line`` to ``u_req_steer.head_write``, about 5 ps short by
synthesis's estimate. Next come the paths from a bank's ``ret_valid`` (taken at
40% of the period, where the bank's budget puts it) through the retirement
arbiter to the tail table and steering. With the synthesized bank in place and
ideal wires, the same kind of path arrives at 556 ps of 1,081 ps, so the bank
side is far inside its budget.

The downstream ready
--------------------

The first bank build with a 60/40 split on every port missed by 92 ps on
``dn_ready``, which fans out to 64 loads in the oldest-first issue pick before
reaching ``u_dn_queue.dn_slot``. Because the top side of ``dn_ready`` is only a
flop of the downstream merge and its wire, its input delay was lowered to
444 ps (a 40/60 split).

===========================  =====================  =====================
Worst path into the bank     dn_ready at 667 ps     dn_ready at 444 ps
===========================  =====================  =====================
``u_dn_queue.dn_slot[1]``    -92.0 ps               met
Bank worst (no wires)        -92.0 ps (dn_ready)    BIST select fan-out
===========================  =====================  =====================

LVT and SLVT flip-flops (47 in the first build) were then barred, so that all
registers are RVT.

Constraints at the sign-off command
-----------------------------------

The early run (``signoff run --early``) on the synthesis netlists passes
``constrained`` and ``exceptions`` at both levels. Its ``sdc`` check fails
where the locked limits give no budget for a port that the SDC constrains:

.. code-block:: text

   FAIL  sdc          22 of 38 items passed
           fail input_delay/func: bist_start, grant_bank[0], grant_bank[1] and 343 more: no [[timing.port]] gives input_ns
   FAIL  sdc          36 of 40 items passed
           fail input_delay/func: scan_in[100], scan_in[101], scan_in[102] and 93 more: no [[timing.port]] gives input_ns
           tap_trst_n: no [[timing.port]] gives input_ns

The bank's limits have no port entries at all, and the top's have none for
``scan_in``, ``scan_out`` and ``tap_trst_n`` in func and bist. Those ports must
keep their delays, because a scan input without one leaves the first scan flop
of each chain unconstrained once the chains are stitched, and ``tap_trst_n``
needs one to time recovery and removal. With port entries that give the SDC's
own budgets added to a scratch copy of the limits, ``sdc`` passed 38 of 38
items at the bank and 40 of 40 at the top.

The exception bounding clk to tap_tck matches no path yet at the top, because
its paths start inside the banks, which have no Liberty view until they are
placed.

Equivalence
-----------

The equivalence checker proved the bank netlist equal to the RTL at ``SLOTS`` =
32, with ``scan_en`` held at 0 and ``scan_out`` left out, in under ten seconds.
A copy of the netlist with one ``AND2x2`` changed to ``OR2x2`` was found not
equivalent (exit 1), and the target failed.

Not yet checked
---------------

- Hold is not judged here: the top's inputs have ``-min 0`` as the limits
  require, so the layout adds hold buffers on every port register.
- The bank's ``scan_out`` budgets in func and bist (300 ps) and in shift
  (4,500 ps, 470 ps after the lockup latch opens) are unproved until the
  chains are stitched.
- The top's netlist has no equivalence target. It was only read back in OpenSTA.
- The RTL was still changing while these runs were made. The figures above are
  from the sources whose combined hash begins ``c2d67076``.
