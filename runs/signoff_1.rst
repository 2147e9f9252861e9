First whole sign-off run
========================

Run ``signoff_1`` is the first whole run of the sign-off command, on the
routed and filled layout of the RTL at ``8d998e6`` and the flow at
``0f8dab4`` (clock tree ``cts_4``), in both modes at the slow, typical and
fast corners. It took about an hour. Every check passed except ``structure``,
so the verdict was SIGNOFF FAIL.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail constant_output: 4 constant outputs not listed under [[allow]]
         what = "constant_output": res_tdata[2], res_tdata[3], res_tdata[4], res_tdata[5]

The four bits are zero in both beat formats of the design specification
(bits 5:2 of the header and of a ratio beat), so synthesis ties them low.
They were first listed in ``signoff/pending`` and are now allowed with that
reason. A ``structure`` run on the same layout then passed 7 of 7 items.

.. table:: Main figures of ``signoff_1``

   =====================================  ====================
   figure                                 value
   =====================================  ====================
   setup slack, ``func``, slow corner     +0.415 ns
   hold slack, worst over corners         +0.036 ns (fast)
   router violations, DRC markers         0, 0
   LVS, antennas                          clean, clean
   utilization                            64.4%
   placed cells                           160,801
   power, workload run                    133.7 mW
   static IR drop                         0.05%
   lines and branches covered             99.5%, 98.7%
   mutants caught, all and control        26 of 30, 19 of 20
   =====================================  ====================

Not covered by this run: the gated scan outputs and the hold ECO stage, which
came later (``eco.rst``), and the project's own clock check, whose SRAM lead
miss is listed in ``signoff/pending``.

Second whole run
----------------

Run ``signoff_2`` repeats the whole run on the layout with gated scan outputs
and the hold ECO stage (RTL ``8d998e6``, flow ``fa123b5``, clock tree
``cts_7``), with the constant result bits listed in ``signoff/pending``. It
ended SIGNOFF OPEN with ``structure`` as its only open item.

.. table:: ``signoff_1`` against ``signoff_2``

   =====================================  ===========  ===========
   figure                                 signoff_1    signoff_2
   =====================================  ===========  ===========
   setup slack, ``func``, slow corner     +0.415 ns    +0.550 ns
   hold slack, worst over corners         +0.036 ns    +0.062 ns
   placed cells                           160,801      160,925
   power, workload run                    133.7 mW     132.5 mW
   static IR drop                         0.05%        0.04%
   verdict                                FAIL         OPEN
   =====================================  ===========  ===========

The run started at 20:15 with no other layout work running and took 75
minutes. Its clock skew was 0.324 ns (0.399 ns in ``signoff_1``), the clock
slew at the sinks 98 ps, hold at the slow corner +0.217 ns, and the static IR
drop 0.038% with each rail fed over its pin shapes on TopMetal1.

With the four bits allowed, a ``structure`` run on the ``signoff_2`` layout
passes 7 of 7 items. No whole run has been made since.

The routed netlist was also given to the equivalence checker against the
RTL, with scan held off and the scan outputs taken off both sides. It gave no
answer within its 30 minute budget, with 1,473 compare points undecided, so
CI proves only the synthesized netlist against the RTL, and the sign-off run
proves the routed netlist against the synthesized one.
