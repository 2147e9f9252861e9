Release 1.2
===========

Release 1.2 mends two RTL faults and one constraint of release 1.1, and lays
the block out again from its RTL. The RTL changes (the slave's
``x_down_seen`` and the core's arming behind it, and ``STEP`` from strobes
qualified with valid) move the synthesized netlist, so the layout is a new
run of the flow rather than an ECO of release 1.1's routed database, and the
extended-temperature revision is its ECO as before, with the same frozen
items and allowances. Every run below was made with eight threads.

Layout runs
-----------

.. table:: Layout runs of release 1.2

   ======  =======  =======  ====================================================
   run     RTL      flow     outcome
   ======  =======  =======  ====================================================
   r12_1   5a89ef2  5a89ef2  outline derived again, 5503.20 x 1375.92 um
   r12_2   82fb8a0  1cf613a  clock check fails: 123 registers at up to +0.193 ns,
                             4 SRAM clock pins 0.315 to 0.334 ns ahead
   r12_3   82fb8a0  9956fb2  own checks pass; views stop on the shift-mode model
   r12_4   f12817e  f12817e  clock insertion 3.236 ns, area 65 um2 over the aim
   r12_5   3dfe344  f12817e  clock check fails: 5 registers at +0.160 ns
   r12_6   3dfe344  c68c484  own checks, slack, electrical and views pass
   ======  =======  =======  ====================================================

The flow derived the outline from the synthesized area at every run, so the
new RTL shrank the die (r12_1) and would have moved every pin. The floorplan
now keeps release 1.1's outline, 5506.08 by 1379.70 um (``FLOORPLAN_DIE``),
and stops if the cells no longer fit at the derived utilization. The pin
placer still orders the pins within their spans: against release 1.1, 134 of
the 264 signal pins moved along their edge, by up to 313 um, and none left
its edge, layer or span. The first complete recording run failed sign-off's
``rebuilt`` check on the committed pin order for that reason, and the
committed file was then written anew from its layout.

In r12_2 the ECO stage's clock trims left two misses. A branch of 123 FFT
registers behind the lane clock gate was 0.193 ns late, and its slow stage
was a one-x balancing buffer two levels above the cell that the trim tried;
the trim now goes up to three cells (``REGISTER_CLOCK_RETRIM_LEVELS``). Four
accumulator SRAM clock pins led by too much after an SRAM-only feeder was
taken out while every lead under it was already inside the window; such a
feeder now stays unless every lead stays inside.

r12_3 passed the own checks, but the first recording run (record_try_1_2)
stopped in ``make views``. Its core synchronizer of ``x_down_seen`` was
cleared by the core reset, and in the shift mode test mode passes
``rst_core_n`` straight to the core, so the pin reached a recovery check of
``clk_core`` beside the setup checks of the synchronous resets. The writer of
the timing models merges the two into one arc, which the views refuse::

   views: rst_core_n reaches both setup and recovery checks of clk_core, which the writer merges into one arc

A synchronizer without reset, read only from the third cycle after the
reset (r12_4), came out with a clock tree of 12 levels and 3.236 ns of
insertion. The release keeps the reset clear and holds it off in test mode
(``rst_n | test_mode``, r12_5 and r12_6). In r12_5 a branch of 58 filter
registers was 0.160 ns late below a chain of buffers that also clocks an
SRAM, where the trim up the tree had stopped. The trim may now size such a
cell while every SRAM lead stays inside the window, or before the last round
passes its high edge by no more than the next round's leaf trim takes back.

.. table:: Base layout before and after

   =====================  ==============  ==============
   figure                 release 1.1     r12_6
   =====================  ==============  ==============
   setup slack            +0.444 ns       +0.526 ns
   hold slack             +0.030 ns       +0.043 ns
   routed cell area       2,219,944 um2   2,211,900 um2
   registers about mean   -0.134/+0.136   -0.136/+0.073
   SRAM clock pins ahead  0.220-0.291 ns  0.212-0.289 ns
   =====================  ==============  ==============

The slacks and the area of r12_6 come from ``signoff run --only
slack,electrical,placement`` on that build (quick_h), and the clock figures
from ``make own-checks``.

Recording run
-------------

Run ``record_1_2`` (``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone at ``c68c484``, about
5,460 s, with a CI run beside it) rebuilt the layout of r12_6 to the cell and
wrote ``runs/signoff.csv``. Both revisions failed one check, the committed
pin order, which still held release 1.1's offsets::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail views/bandaisan_mtr_pins.csv: differs from build/views/base/bandaisan_mtr_pins.csv
   SIGNOFF FAIL bandaisan_mtr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL bandaisan_mtr_xt (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record

Every other check passed, the revision's ``frozen`` among them, and so did
every own check but ``views-check`` on the same file (47 of 48 in each
revision). The proofs of the routed netlists against the RTL took 77 s and
733 s. The pin order was then written anew from this run's views
(``f258f05``).

``make shift-offset`` on this run's final layouts and wires gave chain 0's
crossing in the shift mode:

.. table:: Chain 0 while shifting (record_1_2)

   ========  ===========  ===========  ===========  ===========
   revision  setup, slow  setup, fast  hold, slow   hold, fast
   ========  ===========  ===========  ===========  ===========
   base      18.133 ns    19.289 ns    20.812 ns    20.117 ns
   xt        18.133 ns    19.289 ns    20.791 ns    20.097 ns
   ========  ===========  ===========  ===========  ===========

Release run
-----------

Run ``release_1_2`` (``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8
THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone at ``5394a3e``, alone
on the machine, 5,195 s) rebuilt the same layout and applied the release
bars:

.. code-block:: text

   own-checks: failed: none                 (base)
   views-check: 48 passed, 0 failed
   equiv: PASS, exit 0 after 80 s           (equiv-route-rtl)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr: 31 passed; not applicable: frozen, levels, faults
   equiv: PASS, exit 0 after 698 s          (xt-equiv-rtl)
   views-check: 48 passed, 0 failed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bandaisan_mtr_xt: 32 passed; not applicable: levels, faults

The mutants check drew the same four survivors as in release 1.1, now
numbered 8, 16, 18 and 25 (``signoff/pending``).

Unit benches on release 1.1's RTL
---------------------------------

The committed unit benches, run on release 1.1's RTL (a worktree at
``dc17dd3`` with this release's bench files, and ``+define+RELEASE_1_1``
added to its copy of ``tests/unit/ahb_slave/files.f`` to leave out the new
ports), fail as they must, while both pass on the current RTL:

.. code-block:: text

   ahb_slave: window 0x2000, 64 core resets: 48 old, 0 new, 16 half written
   ahb_slave: window 0x3000, 64 core resets: 45 old, 0 new, 19 half written
   ahb_slave: window 0x1000, 64 core resets: 45 old, 0 new, 19 half written
   ahb_slave: FRAMES, 64 core resets: 32 reset value, 32 new value
   5639 passed, 136 failed                   (ahb_slave)
   177732 passed, 4 failed                   (frame_sync)

After the release
-----------------

Run ``wait_reset`` (simulator, at ``38316bc``) decided the total in the
interface specification's paragraph on wait states (AHB-Lite slave). It was
a scratch copy of the slave's unit bench, not kept, whose test sequence
pulled the fabric reset and then read ID or a correction word with its
address phase sampled at the 5th to 8th rising edge of ``clk_fabric`` after
the rise, over 128 samples of core-clock phase and reset timing, against the
same read with no reset before it. The memory model answered after 0 to 5
core cycles; 4 is the correction port's acknowledge with the readout holding
the macro for two cycles, and the line labelled 6 is the read of ID. The
simulator ran with two threads:

.. code-block:: text

   delay 2: normal 6..7, after fabric reset 6..10
   delay 4: normal 7..8, after fabric reset 7..11
   delay 6: normal 5..5, after fabric reset 5..8

The register read took 8, 7, 6 and 5 wait states at edges 5 to 8 (read from
the successive versions of the scratch bench, one printing each read). A memory
word waiting for its macro reached 11 at edge 5 in 4 of the 128 samples,
which the paragraph now states as the one case above 10. No test was added
for it, and the run cannot be rebuilt from committed files.

Run ``ci_23`` (``.ci/run`` in a clean clone at ``a4af653`` with an empty
home folder, alone on the machine) passed in 2,332 s, the first CI run with
the proofs' budget of 7,200 s (``e07fbbe``):

.. code-block:: text

   equiv: PASS, exit 0 after 772 s          (equiv-route-rtl)
   equiv: PASS, exit 0 after 346 s          (xt-equiv-rtl)
   views-check: 48 passed, 0 failed
   views-check-bad: every planted fault was caught
   ci: done
