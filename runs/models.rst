Protocol models
===============

``make model`` was run on the models of commit "Add the Murphi models of the
ID chains and the bank pipeline", one run after another on one thread each,
with a limit of 300 s a run. It took 9 min 53 s in all, about 20 s of which
went to building each verifier. No run with the design's rules found a
counterexample, and every run with a faulty rule stopped on the check that it
is meant to fail.

Design rules
------------

=============== ==================================================== ========= ======
Run             Size                                                 States    Time
=============== ==================================================== ========= ======
chain           2 banks x 2 slots, 2 IDs, 2 lines, reads and writes  2,632,290 75 s
chain-lines     3 lines (two in bank 0), reads only                  1,632,280 48 s
pipeline        2 banks x 2 slots, 1 ID, 2 bank registers            794,031   61 s
pipeline-short  the same with 1 bank register                        549,983   41 s
=============== ==================================================== ========= ======

Faulty rules
------------

=================== ========================================== =========================================== =======
Run                 Rule changed                               Check that fails                            Finding
=================== ========================================== =========================================== =======
chain-event         release as an event                        held request waits on an older request      DR-1
chain-rearm         level release that never clears            the same                                    slot reuse
pipeline-no-compare no in-flight grant compare                 no missed grant                             DR-5 B
pipeline-no-bypass  no bypass, no compare, 1 bank register     no missed grant                             DR-5 B
pipeline-clear-wins tail clear wins over the tail write        only the oldest request of an ID is head    DR-5 A
pipeline-no-mask    no two-cycle mask                          slot granted twice                          DR-6
pipeline-event      release as an event                        same-line release lost                      DR-1
pipeline-rearm      level release that never clears            no circular same-line hold                  slot reuse
pipeline-gap        gap bound set to 2                         same-ID successor granted too late          exact bound
=================== ========================================== =========================================== =======

What the runs settle
--------------------

With two bank registers before the slot state, the in-flight grant compare is
needed; with one it is not, but with no cycle to spare. While the compare
covers the bank input register, the model passes without the tail-table
bypass, so the bypass is kept as margin. A hold can be written at the same
edge at which its slot stops being outstanding, and the level release clears
it one edge later. An isolated same-ID successor is granted exactly three
cycles after its predecessor, which gives a gap of two cycles at the port
against the limit of five.

The cycle model ran with one ID only: two IDs without writes had reached 2.9
million states after 300 s without finishing, so the second ID is covered by
the message model alone.
