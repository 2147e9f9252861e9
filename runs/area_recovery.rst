Area recovery, release 1.1
==========================

Release 1.1 aims at a routed standard-cell area (sign-off's
``cell_area_um2``, fill left out, scan flops in) of at most 2,226,668 um2,
10% below release 1.0's 2,474,076 um2, without cutting any function, with
both lanes and the same macros. runs/area_by_unit.rst gives the area by unit
and by what layout adds, which is where each attempt below started.

Attempts
--------

Each attempt went at a different cause that the report showed, and each was
judged on a full layout with the router's own area count, which equals
sign-off's ``cell_area_um2`` on release 1.0's layout.

1. **Readout folded to five cycles a tone** (RTL, commits f5aa3dd and
   846556b). The readout was a quarter of the synthesized area for a unit
   that used 1,051 of the 1,600 cycles it may take. Two correction
   multipliers instead of three, two product multipliers instead of four,
   a divider of eight stages instead of twelve and an output FIFO of 11
   entries instead of 16 took the readout from 512,892 to 419,501 um2 in
   the unit count. The packet takes 1,303 cycles. The change was specified
   and reviewed before it was built (doc/design_review.rst).
2. **Tie cells shared** (layout, commits 371fcb5, 4b3c62f and 09cd882, taken
   out again by f5375b6). The count of 7,468 tie cells looked like one for
   each flop without a reset. It is not: repair already lets 2,579 tie
   cells serve the 17,832 flop resets, 2,081 of them at the Liberty fanout
   limit of eight (the least possible is 2,229), and the other 4,862 each
   hold one constant SRAM pin. Sharing after global placement left about
   3,000 tie cells on the flops, more than repair leaves. Sharing the SRAM
   pins' tie cells as well (eight pins within 40 um) stopped detailed
   routing near 100 violations, with nets of eight SRAM pins that it could
   not join, since each pin is reached only from outside the macro's edge.
   Nothing was gained, and the step is not in the flow.
3. **Scan enable timed over the shift period in layout** (constraints,
   commit 371fcb5). ``scan_en`` carried 3,117 of the 13,651 rebuffering
   cells at placement, because layout timed it to one core period. Its
   17,875 loads need at least 2,550 buffers at the fanout limit. Timed over
   the 40 ns shift period, it carried 2,799 (18,677 um2 against 23,834).

A synthesis that infers clock gates from the registers' enables, with the
library's scan clock gate, was measured on the RTL of release 1.1 after its
release: it put 602 gates before 2,928 register bits, most of the other
registers having no enable, and its own area estimate came out
37,240 um2 below that of the flow's synthesis, before the clock tree that the
gates deepen. That is under a third of the gap, so it was not taken into
layout.

A synthesis that may join equal and constant registers was also measured.
It gives 634 fewer flops and 88,721 um2 less, but most of the joined flops
are lane 0's, merged into their equals in lane 1, 2.8 mm away, and the
derotator's per-product operand registers go with them, so it was not
tried in layout.

Result
------

.. table:: Routed standard-cell area, router's count of the final layout

   ==========================  ==========  ==========  =========  ===========
   build                       cells       um2         vs 1.0     die um2
   ==========================  ==========  ==========  =========  ===========
   release 1.0 (signoff_3)     161,146     2,474,076               7,950,031
   r11_1: attempts 1 to 3      154,421     2,385,243   -3.6%      7,817,615
   r11_3: derotator operands   153,550     2,384,521   -3.6%      7,848,167
   r11_4: divider, FIFO 11     154,156     2,361,055   -4.6%      7,811,573
   r11_5: first 1.1 layout     153,759     2,359,382   -4.6%      7,804,859
   record_1_1 (sign-off)       153,455     2,354,222   -4.8%      7,804,859
   record_1_1b (sign-off)      154,250     2,361,699   -4.5%      7,804,859
   record_1_1c (sign-off)      153,289     2,355,683   -4.8%      7,804,859
   r11_25: fifth attempt       148,200     2,219,944   -10.3%     7,596,739
   record_1_1d (sign-off)      148,180     2,219,944   -10.3%     7,596,739
   ==========================  ==========  ==========  =========  ===========

Run record_1_1b signed off the layout of the flow with the SRAM clock trim
of bed0f7d and the ECO stages' extraction with the technology LEF's vias
(a94ecec). It came out 7,477 um2 above record_1_1's layout; 1,553 um2 of
that are hold cells (36,500 against 34,947 um2 by ``make check-clock``),
and the rest was not broken down by kind.

Run record_1_1c signed off the layout with the clock tree's twins at the
middle macro row and the ECO stage's branch trim (``runs/clock_tree.rst``).
It came out 6,016 um2 below record_1_1b's; its hold cells take 30,308 um2
against 36,500 um2 (``make check-clock``), since the base's ECO stage found
no hold end under its margin.

Sign-off's own count of r11_4 (``--only slack,electrical,placement``, run
quick_4) is 2,361,100 um2 (``cell_area_um2``), with setup +0.513 ns and
hold +0.069 ns. The build r11_2 (SRAM tie pins shared) was stopped in
detailed routing and has no figure.

Fourth attempt: shift-register followers
----------------------------------------

After release 1.1, a fourth attempt went at the largest single addition of
the layout, the scan swap (14.5 um2 on each of 17,157 flops). A flop whose
data pin takes another flop's Q unchanged copies that flop in every shift
cycle, since ``scan_en`` opens every clock gate, so it can shift behind that
flop as a plain flop with no scan multiplexer. The flow of commits fa3ff3f,
010ffbe, d77998a, d55b24b and 6bb5970 did this and three smaller things:

* ``flow/scan_followers.tcl`` paired each flop with at most one follower of
  its clock domain (synchronizer stages left out, rings opened); 7,265 flops
  of the netlist were followers, mostly the FFT's and bin delay's register
  lines and the divider's and filter bank's pipeline copies. The scan swap
  left them plain, the floorplan counted them plain (die 5506.08 x
  1379.70 um, 7.597 mm2), and the stitching chained each scan flop with the
  followers behind it. The scan shift check passed through all 16 chains.
* Pairs of constant SRAM pins of one polarity within 6 um along a macro edge
  shared a tie cell, which took 2,248 tie cells (16,317 um2) out. The
  earlier sharing of attempt 2 had binned macro pins by the macro's origin,
  which joined pins far apart along the edge.
* The hold margin ahead of routing went from 0.1 to 0.05 ns, and synthesis
  ran at high effort (20,933 um2 less by its own estimate, proved equivalent
  to the RTL).

The builds ran at eight threads from the same RTL (ea88a5f). The ECO
stage's figures are its own, before its reroute. Every layout was measured
by the router's count, which equals sign-off's ``cell_area_um2``.

.. table:: Builds of the fourth attempt

   =======  ========================================  ===========  ========  ========  ============================
   build    flow                                      um2          setup     hold      own clock check
   =======  ========================================  ===========  ========  ========  ============================
   r11_11   followers, hold margin 0.1 ns             2,298,155    not kept  not kept  not run
   r11_12   and hold margin 0.05 ns                   2,259,336    +0.910    +0.076    not run
   r11_13   and high-effort synthesis (six threads)   2,247,392    +0.874    +0.070    not run
   r11_14   and tie pairs, order by nearest of 32     2,219,463    +0.665    +0.067    fails (56 regs, 2 SRAM)
   r11_15   order by nearest in the whole domain      2,231,131    +0.843    +0.072    fails (4 SRAM)
   r11_16   plain serpentine order                    2,226,692    +0.849    +0.071    fails (8 regs, 1 SRAM)
   r11_17   as r11_14, commit 6bb5970                 2,224,571    +0.897    +0.067    fails (8 SRAM)
   =======  ========================================  ===========  ========  ========  ============================

In r11_11 the tree stage's hold repair inserted 7,005 buffers, 5,478 of
them before followers' data pins, which take their driver's Q with no scan
multiplexer between and meet hold by less than 0.1 ns. At 0.05 ns that fell
to about 1,700, and the area to 2,259,336 um2. Build r11_14 differs from
r11_17 only by a resizing for area before the tree stage's repair, which
found no slack and was taken back, yet left the layout 5,108 um2 smaller.
The chain order and such steps change the placement that the tree is built
on, and with it the tree stage's repairs by some 10,000 um2 either way.

Build r11_17 is 2,097 um2 under the aim, but it fails two other targets:

.. code-block:: text

   FAIL clk_core_sram_lead     0.181 to 0.339 ns ahead of the mean at 36 pins, 8 outside 0.2 to 0.3 ns
   PASS hold_buffers           3359 named as hold repair names them and 60 other delay cells, 38649 um2, 1.74% of 2224571 um2, limit 2%
   eco: hold cells 48940 um2, 2.19% of 2234853 um2 of standard cells (allowed under 2%)
   eco: FAIL hold_cells

The first two lines are ``make check-clock`` on the base, the others the
revision's ECO stage with its hold margin lowered from 0.05 to 0.03 ns (2.71%
at 0.05 ns). The base's hold cells take 1.74% of the cell area, against
1.29% in release 1.1, which leaves the revision too little of the 2%. The
tree stage's trim left lane 0's ``u_sum_q`` leading by 0.35 ns, routing
moved the leads by -0.04 to +0.08 ns as before, and the ECO stage's trim,
which gave ``sg13g2_dlygate4sd1_1``, its slowest cell, to ``u_sum_q``,
missed its own estimate by up to 0.05 ns on the rerouted wires of the
leaves it upsized. A build of r11_17
with up to three rounds of trim and reroute in the ECO stage brought all but
the two pins of lane 0's ``u_sum_q`` into the window, but its hold repair
in the second round added 1,243 buffers, and the base came to
2,234,156 um2 with 2.17% in hold cells.

The changes were taken out of the flow again (86a7bfd and 082e65b), so the
flow is release 1.1's. A change of the Test section of the plan was written
and checked against the requirements with ten concrete cases (delay line in
shift and capture, two candidates, a ring, a follower behind another clock
gate, a cut inside a segment, a synchronizer pair, fault coverage, hold,
the meaning of full scan, resets). It found no fault of the design, two
gaps (the capture cycle of a follower behind a closed clock gate, and a
test pattern tool's need to know the followers as chain cells) and three
points that existing checks cover. The change is not in the plan, since the
design does not use it. What the attempt leaves for a next one: followers
need hold slack without hold cells (a follower that needs padding could
stay a scan flop, at 14.5 um2 against 7 to 16 um2 for its pad, but outside
the hold budget), and the ECO stage needs a trim of the SRAM clock leaves
that holds on the rerouted wires. With the area of r11_17 only 0.09% under
the aim, both would have to come with further area.

Fifth attempt: followers with their hold and clock causes mended
----------------------------------------------------------------

The fifth attempt took the fourth attempt's flow back (a3f58cf) and went at
the two causes that had kept it out of the release. Every build ran at eight
threads from the RTL of ea88a5f, and every layout was measured by the
router's count, which equals sign-off's ``cell_area_um2``.

* Follower hold. Behind the tree, a follower with less than 0.05 ns of hold
  slack becomes a scan flop where it stands, with its scan input on its data
  net (4be0639): the chains keep their order, and the multiplexer gives the
  path delay outside the hold cell allowance. Every hold repair now pads only
  the ends that miss its margin (``-hold_missed_only``, 864bff5). In
  r11_20 the revision's ECO stage had added 1,268 cells to pad ends that met
  its margin of 0.03 ns narrowly; with the option it added 40.
* A fault of the flow. The register branch trim of the base's ECO stage took
  the timing derates off and never restored them, so the stage's hold and
  setup repair ran without the 5% early and late derates. In r11_23 the
  stage reported a worst hold slack of +0.058 ns where a new session on its
  layout read -0.104 ns and sign-off -0.093 ns (an SRAM address pin at the
  slow corner). Release 1.1's flow has the same fault; its layouts held hold
  because the repairs ahead of routing kept 0.1 ns. The trim now reads the
  constraints again (864bff5).
* SRAM clock leads. The register branch trim took an SRAM clock leaf that is
  a delay cell for no tree cell, so it never marked the cells above such a
  leaf as driving SRAM pins, and resized them: in r11_23 this moved two
  leads by 0.2 ns after the SRAM trim had set them. The trims now count
  delay cells as tree cells and walk through clock gates, the SRAM trims may
  use three sizes of delay cell, an SRAM-only feeder that leaves a lead short
  of the window at its largest size is taken out, and the ECO stage trims,
  repairs and routes in up to three rounds, each on the wires that the last
  one routed (dacfcfc).
* Margins. The ECO margin of both stages is 0.06 ns, from the measured
  agreement with sign-off of r11_25 (0.043 ns base, 0.048 ns revision), and
  the revision's transition repair aims 20% under the limit, since sign-off
  read 0.716 ns on a net that the stage read at 0.626 ns.

Synthesis with inferred clock gates was tried as well (r11_19 to r11_24). It
took 39,389 um2 more off (r11_24 against r11_25), but the gates are not behind the RTL's
``clock_gate`` wrapper, where the plan's clocking puts every clock gate, and
the tree builder balanced the registers behind them about one gate delay
late. It was taken out again (44db5c7, 00a31d8), and r11_25, the flow
without it, reaches the aim with every own check passing.

.. table:: Builds of the fifth attempt

   =======  ===============================================  ===========  ==============================  ============
   build    flow                                             um2          own clock check                 hold cells
   =======  ===============================================  ===========  ==============================  ============
   r11_18   r11_17 and followers turned back behind the tree 2,227,452    fails (3 SRAM pins)             1.66%
   r11_19   and clock gating of every enable (602 gates)     2,205,879    fails (insertion 3.27 ns, 733   1.87%
                                                                          registers, 8 SRAM pins)
   r11_20   gating of enables of 8 bits or more (382 gates)  2,193,303    fails (98 registers, 4 SRAM)     1.91%
   r11_21   gating of enables of 16 bits or more             2,185,347    fails (skew 0.756 ns, 519       1.67%
                                                                          registers, 11 SRAM pins)
   r11_22   r11_20, repairs pad missed ends only,            2,184,189    fails (6 registers)             1.40%
            feeder removal, ECO in rounds
   r11_23   and earlier clocks behind inferred gates,        2,180,555    passes                          1.44%
            derates restored, output port buffers
   r11_24   r11_23 rebuilt from commit dacfcfc               2,180,555    passes                          1.44%
   r11_25   dacfcfc without clock gating (00a31d8)           2,219,944    passes                          1.35%
   =======  ===============================================  ===========  ==============================  ============

Builds r11_18 to r11_22 ran with the derate fault above, so their ECO
figures are not given. Sign-off's slack and electrical checks on r11_25 gave
setup +0.444 ns and hold +0.030 ns in the base, and with the revision's ECO
at 0.06 ns hold +0.026 ns and hold cells of 1.67% in the revision. The change
of the plan's Test section that the followers need was reviewed before it
went into the plan (``doc/design_review.rst``, rows S1, S2 and T1 to T3).

What limits it
--------------

The fifth attempt reaches the aim: r11_25, the layout of the release flow,
has 2,219,944 um2, 6,724 um2 (0.3%) under 2,226,668 um2, and the area goal is
no longer in signoff/pending. The margin is thin, and a change of the flow
that moves placement can move the tree stage's repairs by some 10,000 um2
either way, as the fourth attempt showed. What the block holds, from
runs/cells_added.rst's count of r11_4 and the unit count of its RTL:

* Flip-flops. 17,157 flops are about 43% of the synthesized cell area, and the
  scan swap adds 249,170 um2 (10.6% of the routed area) to them. Of these,
  3,968 are the FFT's register delay lines and 1,440 the bin delays that
  hold each lane's bins for the 20 cycles of the tracker. Both are set by
  the architecture, and the SRAMs that could hold them are fixed. Since the
  fifth attempt 6,932 followers skip the swap (r11_25).
* Constant SRAM pins. 4,862 tie cells (35,298 um2) each held one SRAM input
  that the design leaves constant. Pairs within 6 um along a macro edge now
  share one (2,248 fewer), and groups of eight within 40 um did not route.
* Placement repair. 11,834 rebuffering cells (84,901 um2) replace 6,558
  synthesized cells, carried by the datapath logic of all units in about
  the proportion of their size and by ``scan_en``.
* Clock tree and hold. 3,008 clock buffers (39,396 um2) and 2,756 hold
  cells (30,883 um2), set by the Liberty fanout limit of eight and by the
  SRAM inputs' hold times.

Cutting further would take the register delays out of the FFT or the bin
delay, which needs other memories, or fewer pipeline registers in units
that already run close to the 8 ns period.

Proofs after the fold
---------------------

With the FIFO at 13 and then 11 entries, ``make equiv`` (the synthesized
netlist against the RTL) ended without an answer after 10 minutes, where it
had taken 45 seconds at 16 entries:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

A 4-bit pointer can hold values past the last row, which reset never
reaches, but a proof that starts from any state must. The RTL then stores
nothing for such a pointer while the netlist stores into some row, so no
relation between the two stores exists. Naming the reset in the proof did
not help. The FIFO now writes and reads a row only for a pointer inside its
depth (commit ea88a5f), and the proof is found again in under two minutes.
