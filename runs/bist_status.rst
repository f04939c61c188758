BIST status at the TAP
======================

Cause
-----

Each bank changes ``run``, ``go`` and ``done`` at one ``clk`` edge. At the end
of a run whose last March C- read (down(r0), word 0) fails, ``go`` falls in the
same edge in which ``done`` rises and ``run`` falls, because the drain state
applies the last compare and ends the run together. Release 2.0 passed the 24
status bits of the eight banks to ``tap_tck`` through one two-flop
synchronizer each, and the paths into its first stage are bounded to
1,111 ps with clock latency ignored. A ``tap_tck`` edge between the arrivals
of ``done`` and ``go`` could therefore load ``done`` 1 with the old ``go`` 1,
and Capture-DR then shifted out the pass pattern for one TCK cycle for a bank
that had failed. The register port reads BIST_STATUS in ``clk`` and was never
affected. The sign-off crossing check passed, because the configuration
listed the bits as independent synchronizer crossings, which is true bit by
bit.

Fix
---

``rob_sync_bus`` (commits 21a8541 and e52c671) copies all 24 bits in ``clk``
when a request level from ``tap_tck`` arrives through ``rob_sync``, and
returns an acknowledge level through ``rob_sync``. The copy changes only
together with the acknowledge, and the TAP loads it only after seeing the
acknowledge, so Capture-DR always shows the status of one ``clk`` edge. The
handshake starts again after ``tap_trst_n`` and in Test-Logic-Reset and drops
its first answer, which can belong to a request that the reset cut short. The
top's crossing entry now lists the request and acknowledge as synchronizers
and the copy as a qualified crossing, whose structure the crossing check
verifies.

The other crossings that carry several bits were read again. The register
port's access (address, data, write flag) and reply (read data, error) are
held under its four-phase handshake, and the TAP's mask and serial bits are
taken only at the synchronized start edge, more than two ``clk`` cycles after
they changed. Neither can mix words. The bank's own status sequence is
unchanged.

Test
----

A zero-delay simulation resolves every bit at one edge, so the top-level bench
cannot show the fault. ``tests/bist_status_tb.sv`` drives ``rob_tap`` from
eight modelled banks that walk BIST sequences with multi-bit changes, delays
each status bit by its own 0 to 1,000 ps at every change, runs ``tap_tck`` at
20,037 ps so that its edges sweep the ``clk`` cycle, and checks that every
captured bank word is a state that the bank held in the six TCK before the
capture. ``make bist-status`` runs twelve seeds and ``make bist-status-bad``
runs them on the old synchronizer (``tests/cases/bist_status_bit_by_bit``).
The wider sweep below used ``tools/bist_status.sh --seeds "1 ... 100"``, 300
captures (2,400 bank words) a seed.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Seeds failed
     - Incoherent words
   * - release 2.0, one two-flop synchronizer a bit
     - 99 of 100
     - 2 to 15 a failing seed, median 7
   * - ``rob_sync_bus``
     - 0 of 100
     - 0

A line from seed 7 on the old synchronizer::

   bank 3: run/go/done 101 captured at 2116303 ps, but the bank held only
   100 from 1985912 ps, 001 from 2075903 ps in the 120222 ps before

The oldest copy that a capture loaded was 117,753 ps (5.88 TCK) old, which is
why the interface gives three to six TCK and the window is six. With a
window of five TCK the new synchronizer fails every seed. Run ``bist_fault``
of the main bench now also flips one bit on the last March C- read of every
data macro, starts BIST from the TAP and checks that no poll shows ``done``
and ``go`` together; it passes on both synchronizers, as a zero-delay run
must.

Review and the copy monitor
---------------------------

The change was reviewed (doc/design_review.rst, R6-2 to R6-6). Two of the
findings changed the bench. The bench ran the synchronizer without delays
inside it, so it could not see the TAP load a copy while the copy changed. A
monitor (``tests/bist_status_monitor.sv``) now fails a run on any load within
1,111 ps of a change of the copy. A mutant that copies the word at every
``clk`` edge passed seeds 1 to 40 before the monitor and fails every seed
with it (case ``bist_status_copy_every_clk``). The bench also takes the
``clk`` period, and the documents' figures hold only up to 5 ns.

.. list-table:: ``tools/bist_status.sh --seeds "1 ... 100" --clk-ps N``
   :header-rows: 1

   * - ``clk`` period (ps)
     - Seeds failed
     - Shortest time the copy was steady before a load
   * - 1,111
     - 0 of 100
     - 56.8 ns
   * - 5,000
     - 0 of 100
     - 45.1 ns
   * - 7,000
     - 83 of 100 (copy older than six TCK)
     - 40.1 ns
   * - 10,000
     - 100 of 100 (copy older than six TCK)
     - 40.1 ns

Not covered
-----------

No flop goes metastable in the bench, and its ``tap_trst_n`` pulses are
random. A mutant that loads the first answer after a reset passed seeds 1 to
40; the review found the reset at any time sound while ``clk`` runs at speed,
and showed a load during a rewrite after a reset only with ``clk`` at 7 ns or
slower. A mixed word that equals a state the bank held in the last six TCK is
not flagged.
