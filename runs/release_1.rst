Release 1.0
===========

Run ``release_1`` is ``make signoff`` in a clean clone of commit
``971b989`` with an empty build folder and the release bars
(``SIGNOFF_FLAGS=--release``), eight threads for the flow, and the two
revisions signed off side by side with seven cores each
(``SIGNOFF_JOBS=2 SIGNOFF_THREADS=7``). Make built the base from the RTL at
``8d998e6`` through the flow, the extended-temperature ECO on its final
layout, and the hand-off views of both, ran every own check of both
revisions, and then the whole sign-off command on each. It took 6,440 s,
and the memory in use reached all 48 GB of the machine, with up to 19 GB more swapped out to disk.

.. code-block:: text

   own-checks: failed: none
   views-check: 28 passed, 0 failed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr: 31 passed; not applicable: frozen, levels, faults

   views-check: 28 passed, 0 failed
   PASS  frozen       6 of 6 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 5578 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

.. table:: Sign-off figures of release 1.0

   =====================================  ====================  ====================
   figure                                 bandaisan_mtr         bandaisan_mtr_xt
   =====================================  ====================  ====================
   verdict, with the release bars         PASS                  PASS
   setup slack, ``func``, slow corner     +0.293 ns             +0.293 ns
   hold slack, worst (fast corner)        +0.069 ns, 40 ps      +0.074 ns, 60 ps
   cells added, resized, moved            (base)                471, 56, 0
   placed cells                           161,146               161,617
   cell area                              2,474,076 um2         2,477,511 um2
   utilization                            64.4%                 64.5%
   power, workload run                    132.5 mW              132.6 mW
   static IR drop                         0.04% (0.461 mV)      0.04% (0.469 mV)
   DRC, LVS, antennas, router markers     0, clean, clean, 0    0, clean, clean, 0
   lines and branches covered             99.5%, 98.7%          99.5%, 98.7%
   mutants caught, all and control        27 of 30, 20 of 20    27 of 30, 20 of 20
   =====================================  ====================  ====================

Every figure equals that of the earlier whole run of the same layout
(``signoff_3`` for the base, ``signoff_xt_1`` for the revision), within the
tolerance of the recorded table, which the release compares. The lock was
compared in this run, because the clone stood beside the specification's
lock.

Two earlier starts of the release failed and changed the Makefile. The
first, at ``9c0e062``, asked for ``--release --record`` together, which the
sign-off command refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the revision's figures were recorded first, in its own whole run
``signoff_xt_1``. The second, at ``264c890``, ran both revisions inside one
parallel make, which passed its job slots to the stock flow and ran its
routing steps out of order (``5_2_route.odb does not exist``) and looked for
the final layouts before they were built. Make now builds both layouts first
and then runs the two revisions in two make calls of their own.

Not covered: the kit's extra DRC rules and the density rules, which the
configuration leaves out for a block of this size, the inside of the five
SRAM macros, which DRC and LVS take as black boxes, and the proof of the
routed netlist directly against the RTL (``signoff/pending``).
