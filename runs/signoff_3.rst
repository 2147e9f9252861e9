Third whole sign-off run
========================

Run ``signoff_3`` is ``make signoff`` in a clean clone of commit ``29e0dcf``
with an empty build folder, eight threads and ``--record``. Make built every
stage from the RTL at ``8d998e6`` (clock tree ``cts_8``, with the SRAM clock
trim), wrote the hand-off views, ran the own checks and then the whole
sign-off command on the final layout, in 4,910 s in all. The routed database
came out byte for byte the same as the one built in the working tree, at
every stage from the clock tree to the fill.

.. code-block:: text

   own-checks: failed: none
   views-check: 28 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed
   PASS  slack        39 of 39 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 1931 s
   PASS  drc          3 of 3 items passed, 4373 s
   SIGNOFF PASS bandaisan_mtr: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check had nothing to compare in that clone, because the lock file
of the specification lies outside the repository and was not beside the
clone. The limits file of the repository is the one that the lock holds, and
``make ci`` passes it through the same check in every clean clone.

.. table:: ``signoff_2`` against ``signoff_3``

   =====================================  ====================  ====================
   figure                                 signoff_2 (cts_7)     signoff_3 (cts_8)
   =====================================  ====================  ====================
   verdict                                OPEN                  PASS
   setup slack, ``func``, slow corner     +0.550 ns             +0.293 ns
   hold slack, worst (fast corner)        +0.062 ns             +0.069 ns
   clock latency, ``clk_core``, slow      2.512 ns              2.514 ns
   clock skew (sign-off figure)           0.324 ns              0.303 ns
   placed cells                           160,925               161,146
   cell area                              2,474,150 um2         2,474,076 um2
   utilization                            64.4%                 64.4%
   wire length                            7.04 m                7.03 m
   power, workload run                    132.5 mW              132.5 mW
   static IR drop                         0.04%                 0.04% (0.461 mV)
   DRC, LVS, antennas, router markers     0, clean, clean, 0    0, clean, clean, 0
   lines and branches covered             99.5%, 98.7%          99.5%, 98.7%
   mutants caught, all and control        26 of 30, 19 of 20    27 of 30, 20 of 20
   =====================================  ====================  ====================

The setup slack fell by 0.26 ns. The worst path at the slow corner is a
multiplier of lane 0's derotator, a path between two registers that the trim
does not touch::

   0.2931 u_lane0.u_derotator.sin_op[8]$_DFF_P_ -> u_lane0.u_derotator.re_sin[30]$_DFF_P_
   0.4701 u_readout.u_corr0.u_macro -> u_readout.u_corr0.rd_data[17]$_DFF_P_

The first SRAM read path follows at +0.470 ns. The trim changed the tree and
so the timing repair after it, and the slack of such a path moves by a few
tenths of a nanosecond from one build to the next, as the ECO stage's own
figures of cts_7 (+0.557 ns), a first trimmed build (+0.023 ns) and cts_8
(+0.376 ns) show. Hold and every other figure are unchanged within their
noise. The figures of ``runs/signoff.csv`` were written by this run.

Not covered: the kit's extra DRC rules and the density rules, which the
configuration leaves out for a block of this size (``decks.extra_rules``),
the inside of the five SRAM macros, which DRC and LVS take as black boxes,
and the comparison with the lock, as said above.
