Release 1.1
===========

Release 1.1 was signed off from clean clones beside the specification's
lock, with an empty build folder, eight threads for the flow and the two
revisions side by side with seven cores each
(``make signoff SIGNOFF_JOBS=2 SIGNOFF_THREADS=7 THREADS=8``). Four such
runs were made; the first two found faults that changed the flow, the third
recorded the figures, and the fourth applies the release bars. The flow then
changed once more (SRAM clock trim, and the ECO stages' extraction with the
technology LEF's vias); run ``record_1_1b`` recorded the new layout and run
``release_1_1b`` applied the release bars to it. A third change (twins of
the clock tree cells that turned back across the middle macro row, and the
ECO stage's trim of register branches) mended the own clock check; run
``record_1_1c`` recorded that layout and run ``release_1_1c`` applied the
release bars to it, with the base failing on the area goal. The layout of
the fifth area attempt (``runs/area_recovery.rst``) reached that goal; run
``record_1_1d`` recorded it and run ``release_1_1d`` signed off both
revisions. The own checks then grew (scan shift on each final layout, each
routed netlist proved against the RTL) and the views gained a chain
description; run ``release_1_1e`` applied the release bars at that commit,
``dc17dd3``, which is release 1.1.

.. table:: Whole sign-off runs of release 1.1

   ==============  =======  ===========  ==================================================
   run             commit   flags        outcome
   ==============  =======  ===========  ==================================================
   record_try_1    aa28aa1  --record     stopped: electrical failed on ``scan_in[0]``
   record_try_2    d1cb100  --record     base and revision FAIL on one DRC item
   record_1_1      8b21197  --record     base FAIL (rebuilt) and OPEN (area goal),
                                         revision FAIL (rebuilt) with 30 passed
   release_1_1     3df2ba9  --release    revision PASS; base FAIL on the area goal
   record_1_1b     6751b28  --record     revision PASS with 31 passed; base OPEN
                                         (area goal) with 29 passed
   release_1_1b    b21fb5e  --release    revision PASS; base FAIL on the area goal
   record_1_1c     6d7c8bc  --record     revision PASS with 31 passed; base OPEN
                                         (area goal) with 29 passed; own checks pass
   release_1_1c    57a9845  --release    revision PASS; base FAIL on the area goal;
                                         own checks pass
   record_1_1d     860c3c0  --record     base PASS with 30 passed; revision PASS with
                                         31 passed (run again alone); own checks pass
   release_1_1d    d2009ed  --release    base PASS with 31 passed; revision PASS with
                                         32 passed; own checks pass
   release_1_1e    dc17dd3  --release    base PASS with 31 passed; revision PASS with
                                         32 passed; own checks pass, with the proofs
                                         against the RTL and the scan check on both
                                         final layouts
   ==============  =======  ===========  ==================================================

record_try_1
------------

At ``aa28aa1`` the ECO stage had put a buffer back before the gates of
9 input ports, but not before flops. ``scan_in[0]`` reaches the scan input
of the fabric reset synchronizer's second flop directly, so the electrical
check failed in both revisions::

   FAIL  electrical   18 of 19 items passed, 842 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The run was stopped before DRC and LVS. Its views agreed with the block's
own timing with no allowance for any arc, which removed the allowances of
the first layout (commit ``6270f58``). The stage now buffers a port before
flops too (commit ``8bb165b``).

record_try_2
------------

At ``d1cb100`` every check of the revision passed but one, and the base
failed the same item with its area goal open (5,654 s)::

   FAIL  drc          3 of 4 items passed, 4713 s
           fail rule/NBL.b: 1 of '5.3.NBL.b : Min. nBuLay space or notch (same net) is 1.5 um' at (3783.36, 1211.99) in bandaisan_mtr

The point lies where lane 1's accumulator SRAM abuts the second correction
SRAM in the north row. The same deck on the wells alone also reported NBL.b
and NW.b1 at the mirrored abutment in lane 0. Macros of two kinds now stand
4.8 um apart (commit ``6018543``, ``doc/floorplan.rst``); the wells deck
then reported no item on the new layout. CI passed at this commit in
1,682 s.

record_1_1
----------

At ``8b21197``, in 5,243 s. It wrote ``runs/signoff.csv`` (commit
``3df2ba9``).

.. code-block:: text

   own-checks: failed: clock
   views-check: 47 passed, 1 failed
   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail views/bandaisan_mtr_pins.csv: differs from build/views/base/bandaisan_mtr_pins.csv
   PASS  drc          3 of 3 items passed, 4270 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL bandaisan_mtr (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: frozen, levels, faults, record

   views-check: 47 passed, 1 failed
   FAIL  rebuilt      0 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 1707 s
   SIGNOFF FAIL bandaisan_mtr_xt (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

The macro gap moved the pin placer's choice of offset or layer for 148 of
the 264 pins, each on its planned edge, so the committed pin order no
longer matched the built one, in ``rebuilt`` and in ``views-check``. It was
renewed from this run's layout (commit ``d24cae2``); the pin order is no
input of the flow, so the layout stays the same. The clock own check failed
on the SRAM clock lead in both revisions (9 of 36 pins under 0.2 ns,
``runs/clock_tree.rst``). The goal that stays open::

   fail cell_area_um2: 2.3542e+06 (at most 2.2267e+06) [open: ...]

.. table:: Sign-off figures of release 1.1 (run record_1_1)

   =====================================  ====================  ====================
   figure                                 bandaisan_mtr         bandaisan_mtr_xt
   =====================================  ====================  ====================
   setup slack, ``func``, slow corner     +0.447 ns             +0.447 ns
   hold slack, worst (fast corner)        +0.060 ns, 40 ps      +0.058 ns, 60 ps
   cells added, resized, moved            (base)                329, 55, 0
   placed cells                           153,455               153,784
   cell area                              2,354,222 um2         2,356,653 um2
   utilization                            64.1%                 64.1%
   power, workload run                    133.9 mW              133.9 mW
   static IR drop                         0.04% (0.446 mV)      0.04% (0.446 mV)
   DRC, LVS, antennas, router markers     0, clean, clean, 0    0, clean, clean, 0
   lines and branches covered             99.5%, 98.4%          99.5%, 98.4%
   mutants caught, all and control        26 of 30, 20 of 20    26 of 30, 20 of 20
   =====================================  ====================  ====================

The mutants that survive are 8, 16, 19 and 25 (``tb/README.rst``). The
hold agreement of this run's revision is in ``runs/eco_xt.rst``.

Not covered, as in release 1.0: the kit's extra DRC rules and the density
rules, which the configuration leaves out for a block of this size, the
inside of the SRAM macros, which DRC and LVS take as black boxes, and the
proof of the routed netlist directly against the RTL (``signoff/pending``).

release_1_1
-----------

At ``3df2ba9``, whose code and flow equal ``8b21197``'s, in 4,777 s. The
base's final DEF is byte for byte that of ``record_1_1``, and so are the ECO
stages' reports of both revisions.

.. code-block:: text

   own-checks: failed: clock
   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3997 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 2.3542e+06 (at most 2.2267e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bandaisan_mtr (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 1607 s
   PASS  lvs          14 of 14 items passed, 3895 s
   PASS  drc          3 of 3 items passed, 4068 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

The extended-temperature revision is signed off with the release bars. The
base is not: under ``--release`` its open area goal counts as a failure,
and the clock own check fails in both revisions on the SRAM clock lead, so
``make signoff`` exits with an error. DRC noted that the kit's extra rules
were not run for a release of over 10,000 cells.

record_1_1b
-----------

At ``6751b28``, in 5,816 s, in a clean clone beside the lock with an empty
build folder. The flow differs from ``3df2ba9``'s in the SRAM clock trim of
the tree and ECO stages (``bed0f7d``, ``48e2c36``), in the ECO stages'
extraction with the technology LEF's via resistances (``a94ecec``) and in
the revision's instance count (``6751b28``); the RTL is the same. It wrote
``runs/signoff.csv`` (commit ``3acdd76``).

.. code-block:: text

   own-checks: failed: clock
   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 4464 s
   PASS  drc          3 of 3 items passed, 4628 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 2.3617e+06 (at most 2.2267e+06) [open: ...]
   SIGNOFF OPEN bandaisan_mtr (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

   views-check: 48 passed, 0 failed
   PASS  frozen       8 of 8 items passed, 1406 s
   PASS  lvs          14 of 14 items passed, 4698 s
   PASS  drc          3 of 3 items passed, 4880 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 31 passed; not applicable: levels, faults, record

The clock own check failed in both revisions, now extracting as sign-off
does::

   FAIL clk_core_registers     mean 2.078 ns, -0.138 to +0.174 ns, 48 beyond 0.15 ns
   FAIL clk_core_sram_lead     0.185 to 0.303 ns ahead of the mean at 36 pins, 2 outside 0.2 to 0.3 ns

.. table:: Sign-off figures of release 1.1 (run record_1_1b)

   =====================================  ====================  ====================
   figure                                 bandaisan_mtr         bandaisan_mtr_xt
   =====================================  ====================  ====================
   setup slack, ``func``, slow corner     +0.535 ns             +0.535 ns
   hold slack, worst (fast corner)        +0.092 ns, 40 ps      +0.093 ns, 60 ps
   cells added, resized, moved            (base)                381, 110, 0
   placed cells                           154,250               154,631
   cell area                              2,361,699 um2         2,364,550 um2
   utilization                            64.2%                 64.2%
   power, workload run                    134.0 mW              134.1 mW
   static IR drop                         0.04% (0.467 mV)      0.04% (0.462 mV)
   DRC, LVS, antennas, router markers     0, clean, clean, 0    0, clean, clean, 0
   lines and branches covered             99.5%, 98.4%          99.5%, 98.4%
   mutants caught, all and control        26 of 30, 20 of 20    26 of 30, 20 of 20
   =====================================  ====================  ====================

Against ``record_1_1``, setup rose by 0.088 ns and hold by 0.032 ns (base)
and 0.035 ns (revision), and the cell area by 7,477 um2 (0.3%). The
revision's ECO stage now reads hold within 0.010 ns of sign-off near its
worst end (``runs/eco_xt.rst``).

release_1_1b
------------

At ``b21fb5e``, whose code and flow equal ``6751b28``'s, in 6,671 s, with a
CI run beside it for its first 34 minutes. The final DEFs of both revisions
are byte for byte those of ``record_1_1b``.

.. code-block:: text

   own-checks: failed: clock
   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 5293 s
   PASS  drc          3 of 3 items passed, 5396 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 2.3617e+06 (at most 2.2267e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bandaisan_mtr (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 1645 s
   PASS  lvs          14 of 14 items passed, 5605 s
   PASS  drc          3 of 3 items passed, 5750 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

The extended-temperature revision is signed off with the release bars on
the new layout. The base is not, on its area goal alone, and the clock own
check fails in both revisions on the register spread and the SRAM clock
lead (``runs/clock_tree.rst``), so ``make signoff`` exits with an error.

record_1_1c
-----------

At ``6d7c8bc``, in 5,375 s, in a clean clone beside the lock with an empty
build folder. The flow differs from ``6751b28``'s in the tree stage's twins
at the middle macro row (``8df49f5``), the base ECO stage's trim of
register branches (``dac1906``) and the revision's instance count
(``676b806``); the RTL is the same. It wrote ``runs/signoff.csv`` (commit
``b9f2e70``).

.. code-block:: text

   own-checks: failed: none
   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 3928 s
   PASS  drc          3 of 3 items passed, 4136 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 2.3557e+06 (at most 2.2267e+06) [open: ...]
   SIGNOFF OPEN bandaisan_mtr (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

   views-check: 48 passed, 0 failed
   PASS  frozen       8 of 8 items passed, 1669 s
   PASS  lvs          14 of 14 items passed, 4232 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 31 passed; not applicable: levels, faults, record

The own checks passed in both revisions, the clock check among them::

   PASS clk_core_registers     mean 2.071 ns, -0.130 to +0.133 ns, 0 beyond 0.15 ns
   PASS clk_core_sram_lead     0.208 to 0.294 ns ahead of the mean at 36 pins, 0 outside 0.2 to 0.3 ns

The pending row of the area goal still quoted record_1_1b's figure in this
run; it quotes this run's from ``b9f2e70`` on.

.. table:: Sign-off figures of release 1.1 (run record_1_1c)

   =====================================  ====================  ====================
   figure                                 bandaisan_mtr         bandaisan_mtr_xt
   =====================================  ====================  ====================
   setup slack, ``func``, slow corner     +0.545 ns             +0.545 ns
   hold slack, worst (fast corner)        +0.040 ns, 40 ps      +0.055 ns, 60 ps
   cells added, resized, moved            (base)                601, 118, 6
   placed cells                           153,289               153,890
   cell area                              2,355,683 um2         2,360,291 um2
   utilization                            64.1%                 64.1%
   power, workload run                    133.7 mW              133.8 mW
   static IR drop                         0.04% (0.48 mV)       0.04% (0.481 mV)
   DRC, LVS, antennas, router markers     0, clean, clean, 0    0, clean, clean, 0
   lines and branches covered             99.5%, 98.4%          99.5%, 98.4%
   mutants caught, all and control        26 of 30, 20 of 20    26 of 30, 20 of 20
   =====================================  ====================  ====================

Against ``record_1_1b``, setup rose by 0.010 ns, the cell area fell by
6,016 um2 and the clock skew that sign-off reports by 0.037 ns, and hold
fell from +0.092 to +0.040 ns (base) and from +0.093 to +0.055 ns
(revision): the base's ECO stage found no hold end under its derived margin
and added 5 hold buffers; record_1_1b's layout held 1.55% of hold cells
against 1.29% here (``runs/eco_xt.rst``, Hold margin).

release_1_1c
------------

At ``57a9845``, whose code and flow equal ``6d7c8bc``'s, in 6,681 s, with a
CI run beside it for its first 34 minutes (CI passed in 2,047 s). The final
DEFs of both revisions are byte for byte those of ``record_1_1c``.

.. code-block:: text

   own-checks: failed: none
   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 5013 s
   PASS  drc          3 of 3 items passed, 5200 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 2.3557e+06 (at most 2.2267e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bandaisan_mtr (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

   views-check: 48 passed, 0 failed
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 1600 s
   PASS  lvs          14 of 14 items passed, 5285 s
   PASS  drc          3 of 3 items passed, 5462 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

The extended-temperature revision is signed off with the release bars, and
every own check passes in both revisions. The base is not signed off, on
its area goal alone, so ``make signoff`` exits with an error. As before,
DRC noted that the kit's extra rules were not run for a release of over
10,000 cells, and the kit's density rules, the inside of the SRAM macros
and the direct proof of the routed netlist against the RTL stay unchecked
(``signoff/pending``).


record_1_1d and release_1_1d
----------------------------

Run ``record_1_1d`` (``make signoff SIGNOFF_JOBS=2 SIGNOFF_THREADS=7
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone at ``860c3c0``) built the
layout of the fifth area attempt. The base gave SIGNOFF PASS with 30 checks
passed in 2,281 s. The kernel stopped the revision's sign-off beside it for
want of memory (a process of 16.7 GB, on a machine of 47 GB without swap),
so ``make signoff-xt SIGNOFF_THREADS=8 THREADS=8 SIGNOFF_FLAGS=--record``
ran it again alone on the same build: SIGNOFF PASS with 31 checks passed in
1,734 s. Every own check passed in both.

Run ``release_1_1d`` (``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8
THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone at ``d2009ed``) took
4,265 s:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr: 31 passed; not applicable: frozen, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults
   own-checks: failed: none
   views-check: 48 passed, 0 failed

.. table:: Main figures of release 1.1 (run record_1_1d)

   ===========================  ==============  ==============
   figure                       base            revision
   ===========================  ==============  ==============
   setup slack, slow corner     +0.444 ns       +0.444 ns
   hold slack                   +0.030 ns       +0.026 ns
   routed cell area             2,219,944 um2   2,227,463 um2
   die                          7,596,739 um2   frozen
   hold cells                   1.35%           1.67%
   power, workload run          135.2 mW        135.4 mW
   static IR drop               0.046%          0.046%
   ===========================  ==============  ==============

The final DEFs of both revisions are byte for byte those of
``record_1_1d``. Not run again: release 1.0 under this version of the
sign-off command. The hold agreement on this run's final layouts was measured
after the run (run ``agree_1_1d``): the revision's ECO stage reads up to
0.0545 ns above sign-off near its worst ends, within its 0.06 ns margin
(``runs/eco_xt.rst``).


release_1_1e
------------

Run ``release_1_1e`` (``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8
THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone at ``dc17dd3``) took
4,572 s. Its own checks include, since ``05b054c`` and ``46c744d``, the scan
shift check on each revision's final layout and the proof of each routed
netlist against the RTL:

.. code-block:: text

   18 passed, 0 failed                      (check-scan, base final layout)
   own-checks: failed: none
   views-check: 48 passed, 0 failed
   equiv: PASS, exit 0 after 4 s            (equiv-route)
   equiv: PASS, exit 0 after 235 s          (equiv-route-rtl)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr: 31 passed; not applicable: frozen, levels, faults
   equiv: PASS, exit 0 after 1 s            (xt-equiv)
   equiv: PASS, exit 0 after 65 s           (xt-equiv-rtl)
   18 passed, 0 failed                      (check-scan, revision final layout)
   views-check: 48 passed, 0 failed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

The final DEFs of both revisions are byte for byte those of
``release_1_1d`` and ``record_1_1d``, so the figures of ``record_1_1d``
stand. The views of both revisions now hold ``bandaisan_mtr_scan_chains.csv``.
The surviving mutants (``signoff/pending``) are unchanged.

What release 1.1 changed
------------------------

The earlier release 1.1 layout (commit ``57a9845``, runs ``record_1_1c``
and ``release_1_1c``) signed off the revision but not the base, which missed
the routed cell-area goal by 5.8%. A fifth area attempt
(``runs/area_recovery.rst``, Fifth attempt) reached it:

* Flip-flops that copy another flip-flop of their clock stay plain and
  shift right behind it in their chain (shift-register followers, 6,932 of
  them), which saves the scan multiplexer. The change of the plan's Test
  section was reviewed before it went in (``doc/plan.rst``, section Test,
  and ``doc/design_review.rst``, rows S1 to T3). A follower that misses hold
  behind the tree becomes a scan flop where it stands (326).
* Neighbouring constant SRAM pins of one polarity share a tie cell, the
  chains take the nearest of the next 32 segments, and synthesis builds at
  high effort.
* Every hold repair pads only the ends that miss its margin. The base's ECO
  stage had repaired hold and setup without the timing derates, a fault of
  release 1.1's flow as well, and now keeps them; both ECO stages keep
  0.06 ns, derived from the measured difference to sign-off.
* The clock trims take delay cells for tree cells, walk through clock
  gates, may use delay cells and take out an SRAM-only feeder, and the ECO
  stage trims, repairs and routes in up to three rounds
  (``runs/clock_tree.rst``).
* The ECO stage buffers an output port that a gate drives directly.

The routed cell area is 2,219,944 um2, 10.3% below release 1.0 and
6,724 um2 (0.3%) under the aim of 2,226,668 um2, in an outline of
5506.08 by 1379.70 um derived again at 62% and 4:1 (``doc/floorplan.rst``).
Synthesis with inferred clock gates took 39,389 um2 more off but was not
taken, since the plan puts every clock gate behind the RTL's wrapper.

Release 1.1 also changed, each with its record:

* Area by unit and by what layout adds, as the reason for the changes
  (``runs/area_by_unit.rst``).
* The readout reads a tone every five cycles, on two correction and two
  product multipliers, a divider of eight stages and an output FIFO of 11
  entries, bit-exact, 1,303 cycles a packet. The change was specified and
  reviewed before it was built (``doc/plan.rst``, section Readout, and
  ``doc/design_review.rst``).
* Layout times the test inputs over the shift period
  (``runs/area_recovery.rst``).
* Each derotator multiplier has its own operand registers, the cause of
  release 1.0's worst path (``runs/setup_margin.rst``).
* The reset synchronizers are synthesized as modules of their own, and the
  result FIFO guards its rows past its depth, both for the proofs and the
  crossing check (``runs/area_recovery.rst``, ``tools/synth.tcl``).
* Macros of two kinds stand 4.8 um apart in their group, since abutted they
  broke the kit's well rules.
* The ECO stage buffers every input port again, trims the SRAM clock leads
  on the routed layout, and repairs hold, timing the wires extracted with
  the technology LEF's vias.
* The views hold reset recovery arcs and shift-mode models, and every model
  agrees with the block's own timing within 5 ps or 1%, with no allowance
  (``doc/integration.rst``).
* The revision freezes its supply-only layers, its routed checks read its
  own constraints, the two ECO stages share their corner loading, and its
  hold margin is derived from the measured difference to sign-off
  (``runs/eco_xt.rst``).
* ``scan_in[0]`` has the same budget as every other scan port.
* Since ``05b054c`` the scan shift check runs on each revision's final
  layout, after the tree stage has turned 326 followers into scan flops,
  and the views hold a chain description (``NAME_scan_chains.csv``: every
  chain element in shift order with its cell, kind, clock and inversion).
  On the final layouts of run ``release_1_1d`` it passed 18 of 18 in each
  revision, with 10,225 scan flops, 6,932 plain followers and one lockup
  latch in the 16 chains, the same in both revisions (run ``checks_05b``,
  ``runs/checks_1_1.rst``).
  Run ``release_1_1d`` checked the chains of the placed layout; run
  ``release_1_1e`` checked both final layouts.
* Since ``46c744d`` each revision's routed netlist is proved against the RTL
  itself (``make equiv-route-rtl``, ``make xt-equiv-rtl``), with the
  synthesis stages as the proof's hints, scan held off and the scan outputs
  kept, so that they are also shown low in functional use; the row
  ``equiv_route_rtl`` left ``signoff/pending``. Both final netlists of run
  ``release_1_1d`` were proved equivalent (723 s and 125 s on 6 threads), and
  the same proof with one AND gate made an OR found the difference
  (``make equiv-route-rtl-bad``, 88 s; run ``equiv_rtl_1``,
  ``runs/checks_1_1.rst``). Runs
  ``release_1_1e`` and ci_19 include these proofs.
