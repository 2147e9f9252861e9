Extended-temperature ECO
========================

The extended-temperature revision ``bandaisan_mtr_xt`` is an ECO of the
base's final routed layout. Its constraints
(``constraints/bandaisan_mtr_xt.sdc``) add 60 ps of hold uncertainty on both
clocks, where the base has 40 ps, and lower the transition limit to 0.7 ns
on data nets and 0.5 ns on clock nets. Release 1.1 runs the same stage
(``flow/eco_xt.tcl``) on its own base: in run ``record_1_1c`` (commit
``6d7c8bc``, a clean clone) it repaired that run's base layout, the layout
of release 1.1, in run ``record_1_1b`` (``6751b28``) the layout before the
clock row twins, and in run ``record_1_1`` (``8b21197``) the one before
that. Earlier tries repaired build ``r11_4`` (``xt_2``, flow at
f5375b6) and the layouts of runs ``record_try_1`` and ``record_try_2``
(runs/runs.csv); the last added 657 cells and resized 75. The record of
release 1.0's run ``xt_1`` follows.

Release 1.1
-----------

Run ``record_1_1d`` (commit ``860c3c0``) repaired the layout of the fifth
area attempt (``runs/area_recovery.rst``), which is release 1.1's. The stage
now pads only the hold ends that miss its margin (``-hold_missed_only``),
with the margin of 0.06 ns that the base's ECO stage uses, and its
transition repair aims 20% under the limits.

.. table:: Base and revision of release 1.1, as the stage times them (run record_1_1d)

   ====================================  ========  =================  =================
   figure                                corner    before             after
   ====================================  ========  =================  =================
   nets over the transition limit        slow      1 (0.702 ns)       0
   nets over the transition limit        fast      0                  0
   hold ends failing                     slow      0                  0
   hold ends failing                     fast      0                  0
   worst hold slack                      slow      +0.007 ns          +0.092 ns
   worst hold slack                      fast      +0.019 ns          +0.060 ns
   worst setup slack                     slow      +0.481 ns          +0.488 ns
   hold cells, share of cell area                  1.35% (base)       1.67%
   ====================================  ========  =================  =================

.. table:: Change against the base of release 1.1 (run record_1_1d)

   ===================================  ================================  =========
   figure                               record_1_1d                       allowed
   ===================================  ================================  =========
   base instances, fill and macros out  148,200
   added                                1,019
   resized                              40
   added or resized                     0.715%                            3%
   moved                                9 (0.006%)                        1%
   nets routed again                    2,115, none a clock net
   router violations                    0                                 0
   ===================================  ================================  =========

The margin comes from ``make hold-agreement`` and ``make
hold-agreement-base`` on build r11_25, the same base, against sign-off's
timing of that build:

.. code-block:: text

   revision (margin 0.05 ns):
   hold agreement at fast: 21543 ends in both, round reads +0.0030 ns above sign-off at the median, +0.0674 at most, -0.0223 at least
   hold agreement at fast: worst end +0.0501 ns in the round, +0.0110 ns at sign-off
   hold agreement at fast: 5080 ends within 0.03 ns of the round's worst, the round reads up to +0.0479 ns above sign-off (u_lane0.u_pfb.u_tap3.u_macro/A_DIN[21])
   base:
   hold agreement at fast: 20630 ends in both, round reads +0.0028 ns above sign-off at the median, +0.0667 at most, -0.0223 at least
   hold agreement at fast: worst end +0.0601 ns in the round, +0.0303 ns at sign-off
   hold agreement at fast: 4392 ends within 0.03 ns of the round's worst, the round reads up to +0.0426 ns above sign-off (u_lane0.u_pfb.u_tap3.u_macro/A_DIN[13])

Near their worst ends the stages read up to 0.048 ns (revision) and
0.043 ns (base) above sign-off. With only the missed ends padded, thousands
of ends sit near the margin, so the difference is larger than the 0.010 and
0.031 ns measured on the earlier layout, where the stage also padded the
ends near its margin. A margin of 0.06 ns covers it with at least 0.012 ns to
spare. With 0.05 ns in the revision, sign-off read +0.011 ns; with 0.06 ns
it reads +0.026 ns, and hold cells take 1.67% of the cell area.

Measured again afterwards on the final layouts of run ``release_1_1d``
against that run's sign-off timing (run ``agree_1_1d``, at commit
``96d4d5a``), the base gives the same lines as r11_25's base, whose layout it
is, and the revision, padded at 0.06 ns, gives:

.. code-block:: text

   hold agreement at fast: 21544 ends in both, round reads +0.0030 ns above sign-off at the median, +0.0676 at most, -0.0223 at least
   hold agreement at fast: worst end +0.0601 ns in the round, +0.0262 ns at sign-off
   hold agreement at fast: 5504 ends within 0.03 ns of the round's worst, the round reads up to +0.0545 ns above sign-off (u_lane0.u_pfb.u_tap3.u_macro/A_DIN[15])

So near its worst ends the revision's stage reads up to 0.0545 ns above
sign-off on the layout that was signed off: the 0.06 ns margin covers it,
with 0.0055 ns to spare rather than the 0.012 ns of build r11_25. Sign-off gives the revision +0.444 ns of setup and +0.026 ns of
hold slack, 0.046% of IR drop, no antenna violation, no DRC marker and a
clean LVS.

Earlier layout of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record below is that of run ``record_1_1c`` (commit ``6d7c8bc``), which
repaired that run's base layout, the layout of release 1.1 with the clock
tree's twins at the middle macro row and the branch trim of the base's ECO
stage (``runs/clock_tree.rst``). Run ``record_1_1b`` (``6751b28``) had
repaired the layout before them with 381 added and 110 resized cells, and
run ``record_1_1`` (``8b21197``) the one before that with 329 and 55.
Measured by the stage on the new base, with both corners in one session, no
net was over 0.7 ns, and 2 hold ends failed at the slow corner (worst
-0.085 ns) and 1 at the fast corner (-0.006 ns): the base's own hold repair
found no end under its margin of 0.05 ns with 40 ps, and this revision
asks for 60 ps.

.. table:: Base and revision of release 1.1, as the stage times them (run record_1_1c)

   ====================================  ========  =================  =================
   figure                                corner    before             after
   ====================================  ========  =================  =================
   nets over the transition limit        slow      0                  0
   nets over the transition limit        fast      0                  0
   hold ends failing                     slow      2                  0
   hold ends failing                     fast      1                  0
   worst hold slack                      slow      -0.085 ns          +0.211 ns
   worst hold slack                      fast      -0.006 ns          +0.051 ns
   worst setup slack                     slow      +0.543 ns          +0.552 ns
   hold cells, share of cell area                  1.29% (base)       1.48%
   ====================================  ========  =================  =================

.. table:: Change against the base of release 1.1

   ===================================  ================================  =========
   figure                               record_1_1c                       allowed
   ===================================  ================================  =========
   base instances, fill and macros out  153,309
   added                                601
   resized                              118
   added or resized                     0.469%                            3%
   moved                                6 (0.004%)                        1%
   nets routed again                    1,262, none a clock net
   router violations                    0                                 0
   ===================================  ================================  =========

Repair of the slow nets resized 1 cell and added 6 buffers. Hold repair
found 25 ends under the margin of 0.05 ns in its own timing and padded them
and the ends near them with 595 buffers and 168 resizes, some of which
later repairs undid, and the legalizer moved 6 cells beside them. The
base's 1.29% of hold cells come from the hold repair at the tree and in its
own ECO stage, which on this layout added 5 buffers.

On run ``record_1_1b``'s base, which held 1.55% of hold cells against
1.29% here, the stage had found 2 ends under the margin and added 377
buffers and 127 resizes.

Hold margin
~~~~~~~~~~~

The stage repairs hold with a margin (``ECO_HOLD_MARGIN``), because it times
the layout with its own extraction and sign-off times it with another.
``make hold-agreement`` measures the difference end by end: it times the
revision's final layout as a round of the stage does and compares every hold
end under 0.3 ns at the fast corner with the revision's last sign-off run.
On release 1.0's revision (``xt_1`` against ``signoff_xt_1``) it gave:

.. code-block:: text

   hold agreement at fast: 29240 ends in both, round reads +0.0030 ns above sign-off at the median, +0.1061 at most, -0.0741 at least
   hold agreement at fast: worst end +0.1080 ns in the round, +0.0744 ns at sign-off
   hold agreement at fast: 228 ends within 0.03 ns of the round's worst, the round reads up to +0.0461 ns above sign-off

A margin only acts on the ends that the stage times near its worst, and
there the stage read up to 0.046 ns more than sign-off. The margin is
therefore 0.05 ns, the figure the stage already had, now derived. Two other
margins were tried on release 1.0's base to bound the choice. With 0 ns the
stage added 11 cells, for the slow nets alone, and left the worst end at
+0.073 ns, which sign-off may read as low as +0.027 ns. With 0.09 ns, the
largest difference among ends under 0.2 ns, it added 1,637 cells and took
hold cells to 2.11%, over the 2% cap. Most cells that a margin of 0.05 ns
adds are the router's own padding of ends that meet it narrowly
(``RSZ-9495`` in the stage log), and they keep 0.5 points of the 2% cap
free.

On release 1.1's revision (the ECO stage of run ``record_1_1`` against that
run's sign-off of the revision) the same measurement gives:

.. code-block:: text

   hold agreement at fast: 28041 ends in both, round reads +0.0031 ns above sign-off at the median, +0.0898 at most, -0.0633 at least
   hold agreement at fast: worst end +0.1019 ns in the round, +0.0577 ns at sign-off
   hold agreement at fast: 128 ends within 0.03 ns of the round's worst, the round reads up to +0.0677 ns above sign-off (u_lane1.u_pfb.tap_word[2][19]$_DFF_P_/D)

Here the stage read up to 0.068 ns more than sign-off near its worst, more
than the margin of 0.05 ns that it ran with. The cause was the extraction:
the ECO stages took each via's resistance from the platform's layer
settings for estimates, a tenth of the technology LEF's that sign-off
uses, so clock and data paths with many vias came out faster in the stage
than at sign-off. From a94ecec on the stages extract with the LEF's vias
(``flow/lef_vias.tcl``). On the layout that follows (build r11_8, flow at
6751b28, which the later runs of release 1.1 rebuild) the same measurement
against run quick_11, and its twin for the base (``make
hold-agreement-base``), give:

.. code-block:: text

   revision:
   hold agreement at fast: 28259 ends in both, round reads +0.0027 ns above sign-off at the median, +0.0713 at most, -0.0567 at least
   hold agreement at fast: worst end +0.0878 ns in the round, +0.0928 ns at sign-off
   hold agreement at fast: 62 ends within 0.03 ns of the round's worst, the round reads up to +0.0098 ns above sign-off (u_lane0.u_pfb.u_tap3.u_macro/A_MEN)
   base:
   hold agreement at fast: 27283 ends in both, round reads +0.0026 ns above sign-off at the median, +0.0655 at most, -0.0568 at least
   hold agreement at fast: worst end +0.1014 ns in the round, +0.0916 ns at sign-off
   hold agreement at fast: 44 ends within 0.03 ns of the round's worst, the round reads up to +0.0288 ns above sign-off (u_coef.u_ram.u_macro/A_DIN[16])

The same two targets against the sign-off timing of the release run
``release_1_1b``, on the same layout, give these lines again to the last
digit. Near their worst ends the stages now read at most 0.010 ns
(revision) and 0.029 ns (base) above sign-off, so the margin of 0.05 ns covers the
difference with 0.02 ns to spare and stays, derived from these figures
(``flow/config.mk``). A margin of 0.07 ns was run once with the old
extraction (build r11_7) and added 731 cells and resized 103 in the
revision, against 381 and 110 with 0.05 ns on r11_8. Sign-off's hold slack
on r11_8 is +0.092 ns in the base (40 ps) and +0.093 ns in the revision
(60 ps), against +0.060 and +0.058 ns on release 1.1's first layout.

On the layout of run ``record_1_1c`` (build r11_10) the same measurement
against run quick_12 gives:

.. code-block:: text

   revision:
   hold agreement at fast: 28131 ends in both, round reads +0.0027 ns above sign-off at the median, +0.0689 at most, -0.0562 at least
   hold agreement at fast: worst end +0.0509 ns in the round, +0.0547 ns at sign-off
   hold agreement at fast: 75 ends within 0.03 ns of the round's worst, the round reads up to +0.0091 ns above sign-off (u_lane1.u_pfb.tap_word[2][11]$_DFF_P_/D)
   base:
   hold agreement at fast: 27203 ends in both, round reads +0.0027 ns above sign-off at the median, +0.0687 at most, -0.0562 at least
   hold agreement at fast: worst end +0.0598 ns in the round, +0.0403 ns at sign-off
   hold agreement at fast: 73 ends within 0.03 ns of the round's worst, the round reads up to +0.0314 ns above sign-off (u_coef.u_ram.u_macro/A_DIN[8])

Near the worst ends the stages read at most 0.009 ns (revision) and
0.031 ns (base) above sign-off, inside the margin of 0.05 ns. Sign-off's
hold slack on this layout is +0.040 ns in the base (40 ps) and +0.055 ns in
the revision (60 ps), above zero by what the margin leaves over the
difference. It is lower than on r11_8, whose base held 1.55% of hold cells
against 1.29% here, and lower than release 1.0's +0.069 and +0.074 ns: the uncertainties of 40 and 60 ps are the targets' hold
margins, and the stage pads no further than its derived margin.

Release 1.0
-----------

Run ``xt_1`` repaired the base of run ``cts_8`` (flow at 9dad3df) with
``flow/eco_xt.tcl`` at 6651c7d.

Cause
~~~~~

Measured on the base with the revision's constraints, one corner and one
mode a session (``make xt-measure``), two nets at the slow corner were over
0.7 ns, the worst at 0.848 ns. One is a read data bit of lane 0's
accumulator macro (``u_sum_i``), driven by the macro itself, and the other is
driven by a delay cell of the base's hold repair. Every hold end still met
hold in both modes, the worst at +0.073 ns at the fast corner, so the
20 ps of added uncertainty ate into the hold margin (0.05 ns) and left no
end failing.

Size, estimated on the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above were measured on the base before its sign-off run, to size
the ECO against its allowances. Strictly, the revision needs only the two
slow nets mended, which takes one or two added or resized cells (under 0.01%
of the 3% allowance), no hold cell and no moved cell. Hold cells then stay at
the base's 1.62% of cell area, and the headroom under the 2% cap stays
0.38 points. The stage as built also pads every hold end to the base's margin
of 0.05 ns, which adds 471 cells and resizes 56 (0.33% of the base) and adds
0.14 points of hold-cell area: 11% of the
cell allowance, none of the move allowance and 37% of the hold-cell headroom.
No allowance is used beyond two thirds, so the base flow was given no extra
margin for the ECO.

Fix
~~~

The ECO stage removes the fill, keeps every clock net and its drivers
untouched, and repairs transitions and then hold at both corners with the
base's hold margin of 0.05 ns, with a setup repair that may only size cells.
The base's unchanged cells are locked while the new and resized cells are
legalized. Only nets whose pins changed or moved lose their wires before the
incremental global route and detailed route, and the layout is then extracted
and measured again. Up to three such rounds are made. A later round repairs
only what the last one left, but hold always follows a transition repair.

In the first round the repair timed the new wires by estimate, and one net
that a hold cell drove was extracted at 0.721 ns. The repair therefore aims
10% under the transition limits, and the second round resized that driver
and padded the hold ends again. A try that left hold out of the second round
kept that resize, which sped up a hold cell and took fast-corner hold from
+0.108 ns to +0.025 ns, under the margin.

.. table:: Base (before) and revision (after), extracted, one corner a session

   ====================================  ========  =================  =================
   figure                                corner    before             after
   ====================================  ========  =================  =================
   nets over the transition limit        slow      2 (0.848 ns)       0
   nets over the transition limit        fast      0                  0
   hold ends failing, func and shift     both      0                  0
   worst hold slack, func and shift      slow      +0.176 ns          +0.192 ns
   worst hold slack, func and shift      fast      +0.073 ns          +0.108 ns
   worst setup slack, func               slow      +0.425 ns          +0.425 ns
   worst setup slack, func               fast      +2.954 ns          +2.955 ns
   worst setup slack, shift              slow      +18.800 ns         +18.800 ns
   hold cells, share of cell area                  1.62% (cts_8)      1.76%
   ====================================  ========  =================  =================

.. table:: Change against the base

   ===================================  ================================  =========
   figure                               xt_1                              allowed
   ===================================  ================================  =========
   base instances, fill and macros out  161,146
   added                                471 (412 in the first round)
   resized                              56
   added or resized                     0.327%                            3%
   moved                                0                                 1%
   nets routed again                    1,050, none a clock net
   router violations                    0                                 0
   ===================================  ================================  =========

The stage prints these lines (``build/xt/eco.log``)::

   eco: 161166 instances in the base, 471 added, 56 resized, 0 moved, 0 removed, 1050 nets routed again (0 clock nets)
   after: corner slow: 0 nets over their transition limit, 0 hold ends failing, setup +0.376 ns, hold +0.192 ns
   after: corner fast: 0 nets over their transition limit, 0 hold ends failing, setup +2.255 ns, hold +0.108 ns
   eco: hold cells 43551 um2, 1.76% of 2477511 um2 of standard cells (allowed under 2%)

The instance count includes the 20 macros. The fast-corner setup slack reads
+2.255 ns in the stage, where both corners share one session, and +2.954 ns
with the fast corner alone.

Checks and proofs
~~~~~~~~~~~~~~~~~

.. table:: Checks on run xt_1

   =========================  ==========================================================  ========
   target                     result                                                      time
   =========================  ==========================================================  ========
   ``xt``                     every allowance met, final views and merged GDS written     117 s
   ``xt-route-checks``        11 of 11 in each of func and shift                          111 s
   ``xt-frozen-check``        20 macros in place, VDD and VSS wiring equal (3 passed)     9 s
   ``xt-frozen-check-bad``    the macro moved 10 um east is caught (``FAIL macros``)      18 s
   ``equiv-route``            base routed netlist equal to the synthesized one            7 s
   ``xt-equiv``               revision's routed netlist equal to the base's               8 s
   =========================  ==========================================================  ========

Both proofs hold ``scan_en`` and ``test_mode`` at 0 and take ``scan_out`` off
both netlists. Together with the proof of the synthesized netlist against the
RTL (``make equiv``), they cover the base's final netlist and the revision's.
A copy of the revision's netlist with one NAND gate made a NOR was found
different, and registers paired by name were refused for the scan lockup
latch that only the routed netlist has.

Whole sign-off run
------------------

Run ``signoff_xt_1`` is the first whole run of the sign-off command on the
revision (``make signoff-xt`` with ``--record`` at ``e2c502e``, on the layout
of ``xt_1``). Every check passed but ``rebuilt``, because the committed pin
order named the base revision in its first line while the one built from the
revision named the revision. The pins themselves were equal, and the first
line now names no revision.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1445 s
   PASS  slack        39 of 39 items passed, 916 s
   PASS  drc          3 of 3 items passed, 4445 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail views/bandaisan_mtr_pins.csv: differs from build/views/xt/bandaisan_mtr_pins.csv
   SIGNOFF FAIL bandaisan_mtr_xt (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

.. table:: Sign-off figures of the revision against the base

   =====================================  ====================  ====================
   figure                                 signoff_3 (base)      signoff_xt_1
   =====================================  ====================  ====================
   setup slack, ``func``, slow corner     +0.293 ns             +0.293 ns
   hold slack, worst (fast corner)        +0.069 ns, 40 ps      +0.074 ns, 60 ps
   cells added, resized, moved            (base)                471, 56, 0
   nets routed again                      (base)                1,106
   placed cells                           161,146               161,617
   cell area                              2,474,076 um2         2,477,511 um2
   power, workload run                    132.5 mW              132.6 mW
   static IR drop                         0.04% (0.461 mV)      0.04% (0.469 mV)
   DRC, LVS, antennas, router markers     0, clean, clean, 0    0, clean, clean, 0
   =====================================  ====================  ====================

Open in release 1.0
-------------------

- The xt-route-checks read the revision's constraints through a file of the
  base's name in its own folder, because the routed checks read the base's
  constraint file by name. Release 1.1 reads the revision's own file.
- The fill is placed again, so 1,440 of the base's fill cells are gone and
  1,239 new ones carry other names. The sign-off ``frozen`` check does not
  count fill.
- The kit's extra DRC rules and the density rules were left out, as for the
  base.
