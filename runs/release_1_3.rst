Release 1.3
===========

Release 1.3 mends one RTL fault of release 1.2 in ``measure_ctrl``: a
sample fault that came after a packet's readout had begun, with the readout
held up by ``res_tready``, was followed by a continuous measurement that
neither acquired nor settled.

The fault
---------

When a continuous run began its next measurement, it acquired only for a
changed ``REFSEL``. A fault during the readout was left to the warm-up: the
first warm frame after the fault acquires for the tracker, and a first
frame that is not warm waits for warm-up. When ``res_tready`` held the
readout up long enough for the warm-up to end before the next start, the
first frame of the next measurement was already warm, or was the tracker's
acquire frame itself, and was summed at once; the header had ``ACQUIRED``
0 and no frame settled. The design specification (Measurement sequence)
asks for an acquire and ``SETTLE`` settled frames. A flag now records a
fault from the start of the readout to the start of the next measurement,
that cycle included, and makes that measurement acquire and settle. The
reference model had the same omission and now follows the same rule; the
cases it writes into ``tests/cases`` did not change, since no run has a
fault during a readout.

Layout runs
-----------

The RTL change moves the synthesized netlist, so the layout is a new run of
the flow, as for release 1.2, and the extended-temperature revision is its
ECO as before. Every run below was made with eight threads.

.. table:: Layout runs of release 1.3

   ========  =======  =======  ==================================================
   run       RTL      flow     outcome
   ========  =======  =======  ==================================================
   r13_1     085eb5d  085eb5d  clock check passes, insertion 2.960 ns; routed
                               cells 2,234,711 um2, 8,043 um2 over the goal
   r12_6r    3dfe344  5394a3e  release 1.2 built again for comparison: the same
                               tree (latency 1822.7 to 2186.0 ps)
   r13_1c    085eb5d  scratch  r13_1 with gate copies allowed in the tree
                               builder: the same tree; not taken
   r13_2     085eb5d  scratch  pins fixed at release 1.2's offsets: 2,220,601
                               um2, clock check fails (a branch 0.281 ns late
                               behind a tree net round the middle row); not taken
   r13_3     085eb5d  7d75892  no setup repair of met paths after the global
                               route: 2,225,196 um2, clock check passes
   ========  =======  =======  ==================================================

r13_1 was the first recording run, started in a clean clone at ``085eb5d``
and stopped once the base's own checks had passed and its area was known.
Its clock tree was one level deeper at the lane clock gate than release
1.2's: timed on the placement estimate behind the tree, the gate's clock
pin came at 1.249 ns against 0.727 ns, the tree's latency at 2359 to 2747 ps against
1823 to 2186 ps, and the insertion delay on the routed layout at 2.960 ns
against 2.280 ns. With the longer unshared clock paths, 936 hold ends
missed the margin after the global route (worst -0.257 ns, total -16.0 ns)
against 223 (-0.173 and -2.9 ns). The repair after the global route, with
no setup end failing, then sized all cells together, inserting 1,697
buffers and resizing 2,308 cells for 0.2% more area, where release 1.2's
layout had resized 732 cells and inserted none, and padded the 936 hold
ends with 603 delay cells against 187. Of the 22,843 um2 that r13_1's
routed cells had over release 1.2's, 12,800 um2 came from the buffers of
that step and 5,450 um2 from its hold cells.

Two ideas were tried on scratch copies and not kept. Allowing the tree
builder to copy clock gates (r13_1c) left the tree as it was. Fixing the
pins at release 1.2's offsets (r13_2) gave a tree with the lane clock gate
two levels from the root and 2,220,601 um2 of routed cells, but the tree
builder put branch points into the middle macro row, whose lane 0 stretch
runs 2,108 um without a gap; legalization moved them to its north side, and
the tree nets that reach across the row were routed round it, one of
3,093 um between pins some 300 um apart. The branch behind them came out
0.281 ns late at 789 registers, four SRAM clock pins led by as little as
0.008 ns, and one tree pin saw a transition of 0.562 ns. That layout fails
the clock check, and the flow's crossing repair, which handles a tree cell
moved to the side away from its driver, does not cover it.

r13_3 keeps r13_1's placement and tree and changes only the repair after
the global route, which now takes ``GLOBAL_ROUTE_REPAIR_ARGS`` from the
tool include: with no setup end failing there it changes no cell for setup,
and pads the hold ends as before (604 delay cells). The routed cells came out at 2,225,196 um2, 1,472 um2 under
the goal, and the clock check passed as on r13_1. ``signoff run --only
slack,electrical,placement`` on that build (quick_a) passed with setup
slack +0.379 ns and hold slack +0.022 ns.

.. table:: Base layout before and after

   =====================  ==============  ==============  ==============
   figure                 release 1.2     r13_1           r13_3
   =====================  ==============  ==============  ==============
   routed cell area       2,211,868 um2   2,234,711 um2   2,225,196 um2
   clock insertion        2.280 ns        2.960 ns        2.961 ns
   registers about mean   -0.136/+0.073   -0.125/+0.116   -0.127/+0.111
   SRAM clock pins ahead  0.212-0.289 ns  0.209-0.290 ns  0.224-0.283 ns
   hold cells             1.17%           1.41%           1.40%
   =====================  ==============  ==============  ==============

The pin placer orders the pins within their spans from the placement, so
186 of the 264 signal pins moved along their edges against release 1.2, by
up to 313 um, and 32 of them changed between Metal2 and Metal4; none left
its edge or span. The pin order was written anew from r13_3 before the
recording run (``165cfa4``).

Recording run
-------------

Run ``record_1_3`` (``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone at ``165cfa4``, alone on
the machine, 4,623 s) rebuilt the layout of r13_3 to the cell (routed cells
2,225,196 um2, the same clock check figures) and wrote ``runs/signoff.csv``.
Against release 1.2's figures, the wire length had risen by 2.5%, beyond the
2% that the release bars allow, and the setup slack had fallen by 0.147 ns:

.. code-block:: text

   own-checks: failed: none                 (base)
   views-check: 48 passed, 0 failed
   equiv: PASS, exit 0 after 76 s           (equiv-route-rtl)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bandaisan_mtr: 30 passed; not applicable: frozen, levels, faults, record
   equiv: PASS, exit 0 after 296 s          (xt-equiv-rtl)
   views-check: 48 passed, 0 failed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bandaisan_mtr_xt: 31 passed; not applicable: levels, faults, record

.. table:: Figures of record_1_3 against release 1.2

   ========================  ==============  ==============  ==============  ==============
   figure                    1.2 base        1.3 base        1.2 xt          1.3 xt
   ========================  ==============  ==============  ==============  ==============
   setup slack               +0.526 ns       +0.379 ns       +0.529 ns       +0.379 ns
   hold slack                +0.043 ns       +0.022 ns       +0.042 ns       +0.021 ns
   routed cell area          2,211,868 um2   2,225,196 um2   2,222,301 um2   2,235,519 um2
   wire length               6.756 m         6.925 m         6.763 m         6.931 m
   power, workload run       136.2 mW        137.1 mW        136.5 mW        137.4 mW
   synthesized cells         128,532         128,765         same            same
   timed endpoints           57,129          56,969          same            same
   ========================  ==============  ==============  ==============  ==============

The revision's ECO added 1,386 cells, resized 111 (1.01% of the base's
147,685 instances, at most 3%) and moved 37 (0.025%, at most 1%), and took
hold cells to 1.85% of the cell area (1.62% in release 1.2). The mutants
check drew the same four survivors as in release 1.2, numbered 8, 16, 18
and 25 (26 of 30 and 20 of 20 caught).

``make shift-offset`` on this run's final layouts and wires gave chain 0's
crossing in the shift mode:

.. table:: Chain 0 while shifting (record_1_3)

   ========  ===========  ===========  ===========  ===========
   revision  setup, slow  setup, fast  hold, slow   hold, fast
   ========  ===========  ===========  ===========  ===========
   base      18.176 ns    19.371 ns    20.729 ns    20.012 ns
   xt        18.177 ns    19.371 ns    20.707 ns    19.991 ns
   ========  ===========  ===========  ===========  ===========

Release run
-----------

Run ``release_1_3`` (``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8
THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone at ``c2aa7a6``, with CI
run ci_24 beside it, 5,101 s) rebuilt the same layout, its final DEF the
same file as ``record_1_3``'s, and applied the release bars:

.. code-block:: text

   own-checks: failed: none                 (base)
   views-check: 48 passed, 0 failed
   equiv: PASS, exit 0 after 75 s           (equiv-route-rtl)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr: 31 passed; not applicable: frozen, levels, faults
   equiv: PASS, exit 0 after 246 s          (xt-equiv-rtl)
   views-check: 48 passed, 0 failed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

Run ``ci_24`` (``.ci/run`` in a clean clone at ``d3c5262`` with an empty
home folder, beside the release run) passed in 1,391 s:

.. code-block:: text

   2151 passed, 0 failed                    (unit bench measure_ctrl)
   equiv: PASS, exit 0 after 75 s           (equiv-route-rtl)
   equiv: PASS, exit 0 after 111 s          (xt-equiv-rtl)
   views-check: 48 passed, 0 failed
   views-check-bad: every planted fault was caught
   ci: done

Unit bench
----------

Run ``mc_fault_read`` (simulator, two threads) ran the unit bench of
``measure_ctrl`` at this change on release 1.2's RTL and on the mended RTL.
Its case of a long readout with a fault in it expected, before the change,
that the next measurement sum its first warm frame at once, and now expects
an acquire there; two cases are new: a held-up readout whose next
measurement starts in frame ``f + 2``, so that its first frame is the first
warm frame ``f + 3`` after the realignment (``FRAMES`` 2, ``SETTLE`` 2), and
a fault in the cycle in which the next measurement starts. On release 1.2's
RTL:

.. code-block:: text

   FAIL next measurement acquires: frame 16 acquire 0 accumulate 1 first 1 last 1, expected 1 0 0 0
   FAIL acquired after a fault in readout: header count 1 frames 1 first 16 flags A0 R0 S0 FS0 correct 0 ref 0
   FAIL first warm frame acquires and settles: frame 14 acquire 1 accumulate 1 first 1 last 0, expected 1 0 0 0
   FAIL acquired after a fault in a held-up readout: header count 1 frames 2 first 14 flags A0 R0 S0 FS0 correct 0 ref 0
   2127 passed, 8 failed

On the mended RTL: ``2151 passed, 0 failed``. The case of a fault in the
cycle of the start passes on both: that fault makes the first frame after
the start cold, so it waited for warm-up and acquired before the change too.
