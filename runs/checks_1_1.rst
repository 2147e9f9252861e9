Checks run on release 1.1's layouts after its first release run
===============================================================

These runs judge the final layouts of release 1.1 (the same in runs
``release_1_1d`` and ``release_1_1e``, byte for byte) with checks that the
release run of ``d2009ed`` did not make. Each has its row in
``runs/runs.csv``. The layout picture is unchanged (``runs/floorplan.png``).

checks_05b: scan shift on the final layouts
-------------------------------------------

At ``05b054c``, ``make check-scan`` and ``make check-scan-bad`` on the final
layout of each revision of ``release_1_1d``:

.. code-block:: text

   PASS layout_order: 16 chains traced from scan_in to scan_out, 0 differ from the report
     shift PASS chain_0: 1073 flops, 1089 bits compared, 0 differ
     shift PASS chain_15: 1072 flops, 1090 bits compared, 0 differ
   18 passed, 0 failed                                  (base, and the same in the revision)
   check-scan-bad: the flop with its scan enable cut was caught

The chain descriptions of both revisions are the same: 10,225 scan flops,
6,932 plain followers and one lockup latch, every element on ``clk_core`` or
``clk_fabric`` rising, none inverted.

agree_1_1d: hold agreement
--------------------------

``make hold-agreement`` and ``make hold-agreement-base`` on the final layouts
of ``release_1_1d`` against that run's sign-off timing; the lines are in
``runs/eco_xt.rst``. The revision's ECO stage reads up to 0.0545 ns above
sign-off near its worst ends, inside its 0.06 ns margin.

equiv_rtl_1: routed netlists against the RTL
--------------------------------------------

``make equiv-route-rtl``, ``make xt-equiv-rtl`` and ``make
equiv-route-rtl-bad`` on 6 threads, on the final netlists of ``release_1_1d``
as CI rebuilt them (run ci_17, the same files byte for byte), while other
runs shared the machine:

.. code-block:: text

   equiv: PASS, exit 0 after 723 s                      (base)
   equiv: PASS, exit 0 after 125 s                      (revision)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the golden powers up in
   whatever state serves; control_rule: off (glitches on clocks and resets are not looked for); boxes, compared
   at their pins alone: 20
   equiv: planted fault: _114019_ made sg13g2_or2_1 from sg13g2_and2_1
   equiv: FAIL, exit 1 after 88 s
   equiv-route-rtl-bad: the planted fault was found

The same proofs took 235 s and 65 s in run ``release_1_1e`` and 85 s and
77 s in CI run ci_19; the time varies widely with the load. What the proof
leaves out is in its verdict: the registers are not paired, scan is held
off, and clock glitches are not looked for.

drc_extra_1: the kit's extra DRC rules
--------------------------------------

``signoff run --only drc`` on the final layouts of ``release_1_1e`` with a
copy of each revision's configuration in which ``extra_rules`` is true, the
edit that ``make drc-extra`` and ``make drc-extra-xt`` make (the copies were
written by hand; the targets were tried with ``make -n`` only):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7072 s      (base)
   PASS  drc          3 of 3 items passed, 7153 s      (revision)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ...
           note: density was not checked

The longest deck runs on one core for close to two hours. A first base run
was killed by the kernel for want of memory beside the revision's run and a
whole sign-off run, and was started again alone beside the revision's.

rerun_1_0: release 1.0 under sign-off 1.6d (failed to run)
----------------------------------------------------------

``make signoff SIGNOFF_JOBS=1 SIGNOFF_THREADS=8 THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone at ``971b989`` built both
revisions and their views (views-check 28 of 28), and its checks passed as
far as they went (base: lock, design, bench, coverage, placement, structure,
antenna, crossings, equiv and grid), but the kernel killed both sign-off runs
for want of memory after 1,043 s, because the two DRC runs above shared the
machine. It gave no verdict, and release 1.0 has still not been run under
this version of the sign-off command.
