Floorplan
=========

The block is a 4:1 strip between the digitizer on the south edge and the
measurement processor on the north edge, with the AHB-Lite bus and the test
pins on the west edge. The 20 SRAM macros stand in three rows, and every pin
edge faces a logic channel. The layout scripts find each macro by its RTL
instance path and place it from the sizes derived here, so you change the
plan by changing the settings of ``flow/config.mk``, not coordinates.

Rows
----

.. table:: Macro rows, west to east

   ======  =====================================================  ======================  ===========
   row     macros                                                 pins face               height (um)
   ======  =====================================================  ======================  ===========
   north   ACC0I ACC0Q CORR0, gap, CORR1 ACC1Q ACC1I              south                   219.77
   middle  FFT0a FFT0b FFT0c, gap, DRIFT, gap, FFT1c FFT1b FFT1a  FFT south, DRIFT north  136.97
   south   TAP0a TAP0b TAP0c, gap, COEF, gap, TAP1c TAP1b TAP1a   north                   219.77
   ======  =====================================================  ======================  ===========

.. table:: Macro instances

   ==========  ======================================  ====================================
   name        instance path                           macro
   ==========  ======================================  ====================================
   TAPLa       ``u_laneL/u_pfb/u_tap1``                RM_IHPSG13_2P_512x32_c2_bm_bist
   TAPLb       ``u_laneL/u_pfb/u_tap2``                RM_IHPSG13_2P_512x32_c2_bm_bist
   TAPLc       ``u_laneL/u_pfb/u_tap3``                RM_IHPSG13_2P_512x32_c2_bm_bist
   COEF        ``u_coef/u_ram``                        RM_IHPSG13_1P_256x64_c2_bm_bist
   FFTLa       ``u_laneL/u_fft/u_delay64``             RM_IHPSG13_2P_256x32_c2_bm_bist
   FFTLb       ``u_laneL/u_fft/u_delay128``            RM_IHPSG13_2P_256x32_c2_bm_bist
   FFTLc       ``u_laneL/u_fft/u_delay256``            RM_IHPSG13_2P_256x32_c2_bm_bist
   DRIFT       ``u_tracker/u_state_ram``               RM_IHPSG13_1P_256x48_c2_bm_bist
   ACCLI       ``u_laneL/u_accumulator/u_sum_i``       RM_IHPSG13_2P_512x32_c2_bm_bist
   ACCLQ       ``u_laneL/u_accumulator/u_sum_q``       RM_IHPSG13_2P_512x32_c2_bm_bist
   CORRL       ``u_readout/u_corrL``                   RM_IHPSG13_1P_512x64_c2_bm_bist
   ==========  ======================================  ====================================

L is the lane, 0 or 1. Lane 0 fills the west half and lane 1 mirrors it about
the centre line, so every macro is turned R0, MX, MY or R180. The signal pins
of every macro lie on the bottom edge of its LEF view, so a macro whose pins
face north is turned MX in the west half and R180 in the east half, and a
macro whose pins face south stays R0 in the west half and is turned MY in the
east half.

Each lane's filter bank runs from the outer end of the south row towards the
centre, with tap 1 outermost, each tap's multiplier beside its macro and the
partial sum passed inwards. COEF sits at the centre of the row, where both
lanes reach it. The FFT runs back out under its delays, with the first
stage's delay (FFTLc) nearest the centre, and crosses into the upper channel
at the outer gap. The sums run inwards again towards the tracker and the
readout at the centre of the upper channel. The south and north rows are
flush with the core edges. In the middle row the FFT delays line up their
bottom edges and DRIFT lines up its top edge, so that the pin edges of the
row face their channels.

Only Metal5 crosses a macro, so vertical paths between the channels use the
gaps between the groups of a row and at its ends. The width that a row leaves
in the core is shared equally between its gaps, which keeps the row
symmetric about the centre line and must leave each gap at least 40 um wide.
Where the strip is wider than the south row needs, the middle row's gaps
beside DRIFT therefore grow too, and these carry most of the traffic between
the tracker and readout above and the filter banks and coefficient store
below. Each macro has a placement keep-out of 10 um on every side.

Macros of one kind abut within a group. Where two kinds meet (ACCLQ beside
CORRL in the north row), they stand 4.8 um apart (``MACRO_MIXED_GAP``):
abutted, the wells along the two masters' edges break the kit's nBuLay and
NWell spacing rules (NBL.b, 1.5 um, which sign-off's DRC reported in run
record_try_2 at commit d1cb100; NBL.c needs 3.2 um between nBuLay regions of
two nets). The keep-outs cover the strip, so no cell stands in it.

Outline
-------

The outline is the larger of two strips, each 4:1 in its die:

* the strip at 62% utilization, where utilization counts standard cells and
  macros over the core, with every flip-flop counted as its scan twin but for
  the shift-register followers, which stay plain
* the smallest strip that holds the south row with its four gaps

The south row is the widest:

.. math::

   W_{south} = 6 \times 685.49 + 784.48 + 4 \times 40 = 5057.42\ \mathrm{um}

against 4973.46 um for the middle row and 4440.52 um for the north row
(4430.92 um of macros and gaps and the two strips of 4.8 um). The
core lies 9.6 um inside the die at the sides and 11.34 um at the top and
bottom, which keeps the rows on the grid of the tracks (0.48 um sites and
3.78 um rows). So the row-limited strip has a core of 5057.76 um by 1247.40 um
and a die of 5076.96 um by 1270.08 um. That core holds cells and macros of at
most 0.62 x 6.31 mm2 = 3.91 mm2, which is 1.36 mm2 of cells beside the
2.548 mm2 of macros. With more cell area than that, the 62% strip is the
larger, and its core height H follows from

.. math::

   (4 H_{die} - 2 \times 9.6)(H_{die} - 2 \times 11.34) = \frac{A_{cells} + A_{macros}}{0.62}

with the core then rounded up to whole sites and rows. The synthesis of
release 1.1 gives 2.057 mm2 of cells with scan flops and 7,265 plain
followers, so the 62% strip is the larger: a die of 5506.08 um by 1379.70 um
with a core of 5486.88 um by 1357.02 um, at 61.9% once rounded to whole rows
(build r11_25). The rows then leave 780.51 um of core height, of which
channel 1 takes 313.74 um and channel 2 the rest. Release 1.0 had 2.283 mm2
of cells and a die of 5638.56 um by 1409.94 um.
``flow/floorplan.tcl`` computes both strips from the synthesized netlist at
every run and prints them. Since release 1.2 it keeps the outline of release
1.1 (``FLOORPLAN_DIE`` in ``flow/config.mk``), so that the block still fits
the chip's floorplan as handed off, and stops if the derived strip is
larger. The pin placer still orders the pins within their planned spans, so
their offsets follow the layout (``views/bandaisan_mtr_pins.csv``). The
synthesis of release 1.3 gives 2.049 mm2 of cells with 7,315 plain
followers, a derived strip of 1375.4 um, and 61.7% in the kept outline (run
record_1_3); release 1.2's gave 2.049 mm2 with 7,299 (build r12_6).

The requirements plan about 5.7 mm2 for the outline, from about 115,000
placed cells and 2.07 mm2 of estimated macros. At 62% that leaves room for
about 1.46 mm2 of cells. The block comes out at 7.60 mm2, and the table
splits the difference by cause. Each share is the extra area divided by the
62% utilization.

.. table:: Planned and measured outline

   ==================================  ===========  ===========  ==========  ===========  ===========
   item                                planned      release 1.1  share       release 1.0  run (1.1)
   ==================================  ===========  ===========  ==========  ===========  ===========
   macros, by their LEF views          2.07 mm2     2.548 mm2    +0.77 mm2   2.548 mm2    r11_25
   cells at sizing, scan flops         1.46 mm2     2.057 mm2    +0.96 mm2   2.283 mm2    r11_25
   core                                5.7 mm2      7.446 mm2    +1.75 mm2   7.796 mm2    r11_25
   margin between core and die         (none)       0.151 mm2    +0.15 mm2   0.154 mm2    r11_25
   die                                 about 5.7    7.597 mm2    +1.90 mm2   7.950 mm2    r11_25
   ==================================  ===========  ===========  ==========  ===========  ===========

The cells are the larger share: synthesis gives 129,404 cells against the
115,000 planned, and the swap to scan flops adds 0.14 mm2 of the 2.057 mm2.
The cells that placement, the clock tree, repair and the ECO add later
(0.16 mm2 in build r11_25) do not enlarge the outline, which is fixed at the
floorplan. They raise the utilization from 61.9% to 64.0% instead. The
outline goal of the limits (at most 7,960,000 um2) holds this die with 4.6%
to spare, and the project's own goal holds it at its new figure.

Channels
--------

The height that the three rows leave (the core height less 576.51 um) is
split 40% below the middle row and 60% above it, rounded to whole rows.
Channel 1 (below) holds the lane input, the filter bank, FFT stages 1 to 3
and the coefficient distribution. Channel 2 (above) holds FFT stages 4 to 8,
the bin delay, the derotator, the accumulate pipeline, the tracker and the
readout, and so gets the larger share of the cells.

Pins
----

.. table:: Pin placement

   ==========================================================  =======  =========================================
   pins                                                        edge     span
   ==========================================================  =======  =========================================
   ``smp0_*``                                                  south    west end gap, beside TAP0a
   ``smp1_*``                                                  south    east end gap, beside TAP1a
   ``clk_core``, ``rst_core_n``                                south    gap between TAP0c and COEF
   ``res_*``                                                   north    centre gap, between CORR0 and CORR1
   ``ahb_*``, ``irq``, ``clk_fabric``, ``rst_fabric_n``        west     beside channel 2
   ``scan_*``, ``test_mode``                                   west     beside channel 1
   ==========================================================  =======  =========================================

COEF and the outer taps are flush with the south edge, so the sample buses and
the core clock enter through the gaps. Pins on the north and south edges use
Metal2 and Metal4, and those on the west edge use Metal3. Signals stay on
Metal1 to Metal5.

Power grid
----------

Standard cells take their supply from Metal1 rails. TopMetal1 straps, 2.2 um
wide at a pitch of 30.24 um, cross the rails and carry the block's supply
pins. The pitch is set so that every 40 um gap holds at least one strap,
because the rails in a gap are cut off from the rest by the macros beside
it. Each macro is crossed by Metal5 straps, 2.2 um wide at a pitch of
18.9 um, which connect down to its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and up to the TopMetal1 straps. TopMetal2 is left
free for the chip.

Scan
----

Right after the floorplan every flip-flop becomes a scan flip-flop with its
test enable on ``scan_en``, but for the shift-register followers of the
plan's Test section, which stay plain (7,265 in build r11_25). After the
first global placement the flops are stitched into 16 chains by location. A
segment is a scan flop with the followers behind it. The segments are sorted
into 40 um columns, up one column and down the next, each next segment being
the one nearest the end of the last among the next 32 in that order, and cut
into chains whose lengths differ by at most one flop. Where a cut falls
inside a segment, its first follower in the next chain becomes a scan flop (7
in build r11_25). Chain 0 starts with every fabric-domain flop and passes to
core-domain flops through a lockup latch (``sg13g2_dllrq_1``), which is open
while ``clk_fabric`` is low. The other 15 chains lie in the core domain. No
chain, and no fabric part of chain 0, ends on a synchronizer's first stage.
Behind the clock tree, a follower with less than 0.05 ns of hold slack
becomes a scan flop with its scan input on its data net (326 in build
r11_25), and keeps its place in its chain.

Checks
------

``make congestion`` runs a global route over the placed design and reports
the overflow, which is how you judge a change of the rows before the clock
tree. ``make check`` holds the placed design to this plan: outline and
utilization, macro count, orientations, pin edges, mirroring and gaps, the
macro keep-outs, the pin edges and spans of the table above, the routing and
supply layers, and the chains (each traced from its scan input to its scan
output, with its clock domains, lockup latches, last flop and balance). ``make
check-bad`` runs the same check on a copy that ``tests/cases/bad_floorplan.tcl``
breaks on purpose, and passes only if every planted fault is reported.
