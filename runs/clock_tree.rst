Clock tree at full size
=======================

Runs cts_1 to cts_8 build the clock trees of the placed block and take it
through routing, so that each tree is judged on extracted wires. The core
clock has 17,776 registers, four clock gates and 36 SRAM clock pins. The
fabric clock has 100 registers and gets its own tree of about 25 buffers,
whose sinks lie within 0.03 ns of each other in every run.

A timing-driven tree put the SRAM clock pins 0.31 to 0.85 ns ahead of the
registers on placement wires, because it spent skew on the SRAM read paths.
The tree is therefore built balanced, with every SRAM clock pin given a
negative latency (``SRAM_CLOCK_LEAD``) that the builder turns into skew. The
first flow run routed the clock nets on all signal layers, and its insertion
delay grew from 2.88 ns on placement wires to 3.24 ns after extraction, over
the 3.0 ns limit. Routing the clock nets on Metal4 and Metal5 cut it to
2.19 ns. The SRAM clock lead was then trimmed until the SRAMs came out close to 0.25 ns
ahead.

.. table:: clk_core at the slow corner, extracted, flow before 29765fa

   ===============================  =============  =============  =============  =============
   figure                           cts_1          cts_2          cts_3          cts_4
   ===============================  =============  =============  =============  =============
   clock routing layers             Metal2-Metal5  Metal4-Metal5  Metal4-Metal5  Metal4-Metal5
   SRAM lead asked for              0.28 ns        0.28 ns        0.20 ns        0.25 ns
   insertion delay                  3.240 ns       2.192 ns       2.531 ns       2.473 ns
   registers about their mean       -0.144/+0.203  -0.150/+0.159  -0.135/+0.156  -0.134/+0.158
   SRAM clock pins ahead by         0.096-0.363    0.256-0.430    0.135-0.252    0.139-0.321
   all sinks within                 0.566 ns       0.588 ns       0.408 ns       0.479 ns
   hold buffers, share of cells     1.70%          1.10%          1.71%          1.68%
   ===============================  =============  =============  =============  =============

The flow at 29765fa gates the scan outputs, and the same settings then gave
another tree, so the SRAM clock lead was set again. These runs include the hold repair
of the routed ECO stage.

.. table:: clk_core at the slow corner, extracted, scan outputs gated (flow at 29765fa)

   ===============================  =============  =============  =============
   figure                           cts_5          cts_6          cts_7
   ===============================  =============  =============  =============
   SRAM lead asked for              0.25 ns        0.30 ns        0.27 ns
   insertion delay                  2.837 ns       2.817 ns       2.457 ns
   registers about their mean       -0.115/+0.176  -0.077/+0.198  -0.071/+0.142
   SRAM clock pins ahead by         0.064-0.265    0.153-0.398    0.221-0.348
   all sinks within                 0.441 ns       0.596 ns       0.490 ns
   hold buffers, share of cells     1.83%          1.36%          1.51%
   ===============================  =============  =============  =============

In cts_7 the slowest edge on any clock net is 0.322 ns,
and at the fast corner the registers lie -0.043 to +0.142 ns about their mean
with the SRAM pins 0.061 to 0.155 ns ahead. The 3,328 hold buffers take
37,469 um2 of the 2,474,134 um2 of standard cells.

Of the 36 SRAM clock pins of cts_7, 29 came out 0.20 to 0.30 ns ahead and
seven 0.30 to 0.35 ns ahead. The builder misses its own aim by up to 0.09 ns
either way, mostly as a matter of where each macro stands in the tree, and a
small change of the netlist moves every pin, so one lead cannot place them
all. Where a pin comes out late, hold into the macro pays for it: in cts_5 an
SRAM clock 0.16 ns later than its launching register left hold at the slow
corner 0.023 ns short on extracted wires, against the macro's hold time of
0.99 ns.

SRAM clock trim
---------------

Each macro's clock pins hang on a leaf buffer of their own. The tree stage
now trims every such leaf after the tree is built and before timing repair
(``flow/sram_clock_trim.tcl``). It times the tree on placement wires without
derates, tries every size of buffer on every leaf, and keeps for each the size
that brings its pins closest to 0.23 ns ahead. Where a leaf still leads by
more than 0.025 ns too much, a second buffer in series is tried the same way,
and kept only where it comes closer. The aim lies below the middle of the
window because routing added 0.025 ns of lead on average, and between -0.017
and +0.047 ns a pin, to the placement estimate of cts_7. In cts_8, 3 of 28
leaves took a second buffer, and the rest were resized or kept.

A second tree built from corrected pin requests was tried first and dropped:
asking each pin again for what the first tree missed narrowed the spread
only from 0.156 to 0.132 ns, and the builder delayed every register by
0.67 ns to reach the new requests, which left the tree stage with setup
missed by 1.19 ns before repair. A single trimmed run whose second buffers
were kept wherever they were tried left two pins at 0.195 and 0.199 ns, which
is why the second buffer is now weighed against the resize alone.

.. table:: clk_core, extracted routed layout after the hold ECO, before (cts_7) and after the trim (cts_8, flow 9dad3df)

   ===============================  =============  =============  =============  =============
   figure                           cts_7 slow     cts_8 slow     cts_7 fast     cts_8 fast
   ===============================  =============  =============  =============  =============
   SRAM clock pins ahead by         0.221-0.348    0.206-0.288    0.061-0.155    0.072-0.160
   pins outside 0.2 to 0.3 ns       7              0              (not judged)   (not judged)
   insertion delay                  2.457 ns       2.421 ns       1.195 ns       1.193 ns
   registers about their mean       -0.071/+0.142  -0.090/+0.104  -0.043/+0.142  -0.040/+0.140
   all sinks within                 0.490 ns       0.393 ns       0.297 ns       0.300 ns
   slowest clock edge               0.322 ns       0.326 ns       0.243 ns       0.248 ns
   hold buffers, share of cells     1.57%          1.62%          1.57%          1.62%
   ===============================  =============  =============  =============  =============

The window of 0.2 to 0.3 ns was derived at the slow corner, where the macros'
hold times and the skew budget bind, so ``make check-clock`` judges it there
and lists the fast corner's leads only (``CLOCK_CORNER=fast``). The figures
above come from ``make check-clock`` with ``CLOCK_LIST_SRAMS=1`` at each corner.

.. table:: SRAM clock pins that were outside the window in cts_7, lead in ns

   ========================================  ==========  ==========  ==========  ==========
   pin                                       cts_7 slow  cts_8 slow  cts_7 fast  cts_8 fast
   ========================================  ==========  ==========  ==========  ==========
   ``u_tracker.u_state_ram/A_CLK``           0.348       0.206       0.150       0.091
   ``u_lane0.u_accumulator.u_sum_q/A_CLK``   0.342       0.256       0.139       0.108
   ``u_lane0.u_accumulator.u_sum_q/B_CLK``   0.341       0.253       0.139       0.107
   ``u_lane0.u_fft.u_delay256/A_CLK``        0.311       0.254       0.108       0.073
   ``u_readout.u_corr1/A_CLK``               0.310       0.271       0.108       0.091
   ``u_coef.u_ram/A_CLK``                    0.309       0.213       0.146       0.106
   ``u_lane0.u_fft.u_delay256/B_CLK``        0.304       0.282       0.090       0.074
   ========================================  ==========  ==========  ==========  ==========

The trim keeps no margin to speak of at the low end (0.206 ns at the tracker's
macro), because the step between two buffer sizes is about 0.02 to 0.04 ns
and the routed wires move a pin by up to 0.05 ns from the estimate. An ECO
trim on the extracted routed layout would be exact but is not made.

Release 1.1
-----------

On release 1.1's first layout (build r11_4) the tree stage's trim left all
28 SRAM clock leaves within 0.204 to 0.265 ns on estimated wires, but the
routed and extracted layout put 11 of the 36 pins outside the window
(0.176 to 0.324 ns at the slow corner, ``make check-clock``). Routing moved
each lead by -0.04 to +0.08 ns from the estimate, more than the 0.1 ns
window leaves.

The base's ECO stage therefore trims the leads again on the extracted
wires (``flow/sram_clock_retrim.tcl``): each leaf within 0.02 ns of an edge
takes the cell, of the leaf buffers and a delay gate
(``SRAM_CLOCK_RETRIM_CELLS``), that brings it closest to 0.25 ns, and its
nets are routed again with the hold repair. On build r11_5 it tried 16 of
the 28 leaves and left 34 of the 36 pins within 0.201 to 0.289 ns. One
leaf, which the tree builds at level ten under lane 1's FFT delay macro
``u_delay256``, stays at 0.179 ns: its strongest size is already in place,
and a trim can only delay a leaf.

Three ways to move that leaf earlier were tried and dropped, each because
it left more pins outside:

.. table:: Attempts at the late leaf, routed leads of the 36 pins at the slow corner

   ===================================================  ================  ================
   attempt                                              pins outside      leads (ns)
   ===================================================  ================  ================
   ECO trim of sizes and delay gate (kept)              2                 0.179 to 0.289
   tree request of 0.30 ns instead of 0.27, late
   leaves taken out of the tree in the ECO              not counted       0.157 to 0.287
   late leaves moved one level up at the tree stage     at least 2        0.183 to 0.286
   late leaves moved one level up in the ECO            at least 3        0.157 to 0.288
   ===================================================  ================  ================

Release 1.1's first final layout (run record_1_1, with the macros of two
kinds 4.8 um apart) came out worse: 9 of the 36 pins lead by 0.162 to
0.193 ns, under the window, and the others by 0.204 to 0.249 ns. Its tree
differs from r11_5's (insertion 2.100 ns against 2.478 ns). The tree stage's
trim put a series buffer on eight leaves that led by 0.305 to 0.347 ns on
estimated wires, and the smallest series buffer moved six of them 0.11 to
0.12 ns, to 0.184 to 0.196 ns, past the far edge of the 0.1 ns window:

.. code-block:: text

   sram clock trim: sram_clock_trim_342763  sg13g2_buf_1  0.308 -> 0.184 ns  u_lane1.u_accumulator.u_sum_q.u_macro/A_CLK
   sram clock trim: sram_clock_trim_642766  sg13g2_buf_1  0.312 -> 0.192 ns  u_readout.u_corr1.u_macro/A_CLK

The routed trim can only resize a leaf, and for these leaves the smallest
size was already the earliest. One more leaf, under lane 1's FFT delay macro
``u_delay128``, led by 0.193 ns at its strongest size.

Feeders of the SRAM leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree above several SRAM leaves holds buffers that feed SRAM clock pins
and no register: chains of one-input stages that the builder adds to delay
the macros' branch to its requested lead. Lane 1's accumulator and FFT delay
macros, for example, hang from a chain of four such buffers, one of them the
smallest size driving a neighbour and another driving 363 um of wire. Their
size moves the SRAM pins below them and leaves the register mean where it
is, so a leaf that leads by too little can be moved earlier there. The flow
now changes two things:

* The tree stage keeps a second buffer only where the leaf's lead stays at or above
  ``SRAM_CLOCK_TRIM_FLOOR`` (0.25 ns): the window's low edge, the 0.04 ns
  that routing took off such leaves on record_1_1, and 0.01 ns. A leaf that
  still leads by too much is left for the routed trim, which can delay it.
* The routed trim first resizes the feeders of every leaf within 0.02 ns of
  an edge, from the top of each chain down, to the buffer
  (``SRAM_CLOCK_RETRIM_FEEDER_CELLS``) that keeps the least lead under it at
  0.22 ns or more and every lead under it closest to 0.25 ns. The leaf trim
  then delays the leaves that lead by too much. The trim times on the
  extracted wires of the routed layout, and the nets of each resized cell
  are routed again afterwards.

On the layout of the same RTL rebuilt with both (build r11_7: flow at
bed0f7d with a hold margin of 0.07 ns in both ECO stages), the tree stage tried a second buffer on 8 leaves and
kept none, and the routed trim tried 8 feeders, resized 5 of them, and
tried 8 of the 28 leaves again. ``make check-clock``, with the extraction
of that time, then gave:

.. code-block:: text

   PASS clk_core_sram_lead     0.205 to 0.276 ns ahead of the mean at 36 pins, 0 outside 0.2 to 0.3 ns
   PASS clk_core_skew          0.421 ns over 17058 registers and 36 SRAM pins, limit 0.60 ns
   PASS clk_core_registers     mean 1.962 ns, -0.111 to +0.145 ns, 0 beyond 0.15 ns

.. table:: The nine pins under the window on record_1_1, slow corner, lead in ns, extraction before a94ecec

   ==================================================  ===========  ========
   pin                                                 record_1_1   r11_7
   ==================================================  ===========  ========
   ``u_lane0.u_pfb.u_tap3`` A_CLK and B_CLK            0.181        0.271
   ``u_lane1.u_accumulator.u_sum_q`` A_CLK             0.164        0.245
   ``u_lane1.u_accumulator.u_sum_q`` B_CLK             0.162        0.249
   ``u_lane1.u_fft.u_delay128`` A_CLK and B_CLK        0.193        0.254
   ``u_readout.u_corr0`` A_CLK                         0.190        0.207
   ``u_readout.u_corr1`` A_CLK                         0.171        0.250
   ``u_tracker.u_state_ram`` A_CLK                     0.188        0.207
   ==================================================  ===========  ========

Routing the nets of the resized cells again moved a leaf by -0.006 to
+0.001 ns from the trim's figure, except the five leaves under the one
feeder that went down a size (lane 1's filter bank taps and FFT delay
``u_delay64``): their feeder's new wires took 0.025 ns off each.

Via resistance
~~~~~~~~~~~~~~

Every figure above, and the clock figures of the earlier runs, were
extracted with the via resistances of the platform's layer settings for
estimates, which give Via1 to Via4 2 ohm a cut and the top vias 0.4 and
0.22 ohm, a tenth of the technology LEF's. Sign-off and the views extract
with the LEF's. From a94ecec on, the ECO stages, ``make check-clock`` and
the routed checks extract with the LEF's too (``flow/lef_vias.tcl``). With
that extraction the clock tree check gives, at the slow corner:

.. table:: clk_core with the technology LEF's vias, ``make check-clock``

   ==================================  ======================  ======================
   figure                              release 1.1 (3df2ba9)   r11_8 (6751b28)
   ==================================  ======================  ======================
   insertion delay                     2.238 ns                2.251 ns
   all sinks within                    0.437 ns                0.476 ns
   registers about their mean          -0.157/+0.139           -0.138/+0.174
   registers beyond 0.15 ns            2                       48
   SRAM clock pins ahead by            0.181-0.298             0.185-0.303
   SRAM pins outside 0.2 to 0.3 ns     3                       2
   slowest clock edge                  0.411 ns                0.445 ns
   ==================================  ======================  ======================

Build r11_8 is the flow as committed at 6751b28, whose ECO stage trims the
leads on this extraction. Its two pins outside are ``u_readout.u_corr1``
(0.303 ns: the closest of the leaf's cells, a delay gate, takes it only to
0.311 ns on the trim's figure) and ``u_lane1.u_pfb.u_tap2``
A_CLK (0.185 ns: the feeder above lane 1's filter bank went down a size,
and its new wires took 0.036 ns off the trim's 0.221 ns). The 48 late
registers all hang on eight leaves of the lane clock gate's tree
(``u_lane_gate``) in lane 0, about 1.2 mm west of the gate: the edge at the
input of their branch buffer ``clkbuf_6_10__f__001270_`` is the slowest of
the tree (0.445 ns), behind the strongest inverter about 200 um away.

Two ECO changes were tried on r11_8's routed layout and dropped:

* Resizing each register leaf within 0.03 ns of the 0.15 ns limit to the
  size of its kind that brings its registers closest to the mean. On the
  routed layout before the ECO's other changes it took four leaves of the
  lane gate's tree from +0.155 to +0.178 ns to +0.091 to +0.119 ns, but
  four of the leaves in lane 0 went only from +0.190 to +0.214 ns to
  +0.183 to +0.206 ns at twice their size, since their delay comes from the
  branch above them.
* Trimming the SRAM leads a second time after the ECO's routing, feeders
  included, to catch what the reroute moved: the second reroute of the
  feeders' nets took one leaf to 0.065 ns and hold to -0.034 ns in the
  stage's own timing.

Neither is in the flow. Both misses stood in signoff/pending
(``check_clock_sram_lead`` and ``check_clock_registers``) until the mends
of the next section. The SRAM clock lead window
and the register spread are the plan's budgets for hold into the macros
and for skew between registers; sign-off times every path with the actual
clock arrivals, and its clock check (``clocks``) passes. A fix belongs to
the tree stage: a tree built and trimmed against wires with the LEF's vias,
and a lane gate tree whose lane 0 branch is driven less far.

Crossings of the middle macro row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tracing the late registers of r11_8 through its routed tree found the cause
of both misses. The middle row of macros (the FFT delay macros of both
lanes and the tracker's state macro, 552 to 689 um up) runs across the core
in three stretches, 196 to 2,305 um, 2,492 to 3,088 um and 3,275 to
5,384 um. No routing layer up to Metal5 crosses a macro north to south:
Metal4 is the macros' own, Metal5 runs east to west over them and carries
their supply straps. A clock net that joins the two sides must go round the
end of its stretch. The tree builder balances on straight wires, and 17 of
r11_8's clock nets came out more than 1.5 times their pins' half perimeter
plus 150 um, for example:

.. code-block:: text

   net                         loads   pins' half perimeter   routed wire
   clknet_5_3_0__001270_           2   227.9 um                2,240.5 um
   clknet_4_1_0__001270_           3   595.7 um                2,092.7 um
   clknet_2_2_0_clk_core           2   425.4 um                2,332.0 um

The 48 late registers hang below ``clkbuf_5_3_0__001270_``. The builder put
that branch point inside the row, and legalization moved it to the south
side, while its driver and one of its two loads lie north: the path crossed
the row twice, and both nets went round the stretch's end. Six tree cells
of r11_8 turned back across the row in this way.

The tree stage now gives each such cell a twin on its driver's side of the
row, at the same x, which takes the loads on that side
(``flow/clock_row_crossings.tcl``). The twin's path is then shorter than
the one that the builder balanced, and the cell's own loads come earlier
too, since its net no longer crosses the row. The placement estimate leads
wires round the macros, so it sees the crossings: each twin and each split
cell takes the size of its kind, with up to three delay cells before it
where sizes alone leave its loads more than 0.02 ns early, that brings its
loads back to their arrival on the estimate before the split. In build r11_9
(flow at 8df49f5) six cells got a twin, and two of the twelve took a delay
cell.

Two other forms were tried in the same build folder and dropped:

* Moving each such cell to its driver's side instead of splitting it (7
  cells moved, with a second pass for a cell whose move made its load turn
  back): the loads on the driver's side came 0.3 to 0.37 ns early on the
  estimate and the routed registers lay -0.290 to +0.201 ns about their
  mean, 830 of them beyond 0.15 ns.
* Searching up to six levels up the tree for a driver on the loads' side,
  so that a path that crosses the row on one net and back on a lower one
  is mended as well (the 8 registers below ``clkbuf_7_0__f_clk_core`` came
  +0.162 ns late in the first twin build): 20 twins with 24 delay cells,
  and the loads of ten of the 40 trimmed cells came 0.2 to 0.6 ns late on
  the estimate, since delay cells cannot hasten a cell, and the twins hang
  on high nets whose other loads they delay. The search stays at one level
  (``CLOCK_ROW_DEPTH``).

With the twins, two branches of lane 1's south half still lay early on the
extracted wires, at -0.141 and -0.162 ns at their earliest registers. The
base's ECO stage now trims whole register branches after the SRAM leads
(``flow/register_clock_retrim.tcl``): each branch whose registers all lie
to one side of the mean, with one past 0.14 ns, is taken at its highest
tree cell that drives no SRAM clock pin, and that cell takes the size of
its kind that brings the branch furthest inside. In r11_10 (flow at
dac1906) both branches went from ``sg13g2_buf_16`` to ``sg13g2_buf_8``:

.. code-block:: text

   register clock retrim: clkbuf_7_38_0_clk_core  early 289 registers  sg13g2_buf_16  0.141 -> sg13g2_buf_8  0.086 ns from the mean
   register clock retrim: clkbuf_7_46_0_clk_core  early 189 registers  sg13g2_buf_16  0.162 -> sg13g2_buf_8  0.070 ns from the mean

Those registers launch into SRAM inputs, and the ECO's hold repair, which
on r11_9 had found 3 endpoints short and inserted 828 hold buffers, found no
violation on r11_10 and padded 9 narrow endpoints with 5 buffers.

.. table:: clk_core at the slow corner, routed and extracted, ``make check-clock``

   ==================================  =============  =============  =============
   figure                              r11_8          r11_9          r11_10
   ==================================  =============  =============  =============
   flow                                6751b28        8df49f5        dac1906
   insertion delay                     2.251 ns       2.204 ns       2.204 ns
   all sinks within                    0.476 ns       0.423 ns       0.426 ns
   registers about their mean          -0.138/+0.174  -0.163/+0.132  -0.130/+0.133
   registers beyond 0.15 ns            48             2              0
   SRAM clock pins ahead by            0.185-0.303    0.212-0.291    0.208-0.294
   SRAM pins outside 0.2 to 0.3 ns     2              0              0
   slowest clock edge                  0.445 ns       0.312 ns       0.312 ns
   hold cells, share of cell area      1.55%          1.54%          1.29%
   ECO stage slack, setup / hold       +0.535/+0.092  +0.536/+0.090  +0.943/+0.110
   ==================================  =============  =============  =============

The r11_8 column is run record_1_1b's layout, whose setup and hold are
sign-off's; the slacks of r11_9 and r11_10 are the ECO stage's own, at the
slow and fast corners with the flow's margins, and r11_10's have not been
signed off. At the fast corner, r11_9's registers lie -0.116 to +0.134 ns
about their mean.

The recording run ``record_1_1c`` (commit ``6d7c8bc``, a clean clone beside
the lock) rebuilt r11_10's layout and its own clock check gave the same
figures in the base, and in the revision, whose tree is frozen, registers
-0.127 to +0.132 ns and SRAM clock pins 0.210 to 0.294 ns ahead. Sign-off's
clock check (``clocks``) passed in both, with a clock skew of 0.298 ns
against 0.335 ns on record_1_1b, and its timing gave setup +0.545 ns and
hold +0.040 ns (base) and +0.055 ns (revision). The two rows
``check_clock_sram_lead`` and ``check_clock_registers`` have left
signoff/pending.

The ECO stage slacks in the table above were timed without the derates of
the constraints: the register branch trim took them off and did not restore
them, which 864bff5 mended. Sign-off's figures of the same layouts are those
to read.

Tree of the followers' layout
-----------------------------

With the shift-register followers (``runs/area_recovery.rst``, Fifth
attempt) the tree stage's trim missed the 0.2 to 0.3 ns window on other leaves than
before, and routing moved leads by -0.05 to +0.12 ns. Three causes were
found and mended (dacfcfc):

* The register branch trim took an SRAM leaf that the tree stage had made a
  delay cell for no tree cell, so it did not protect the cells above it, and
  resized one: in build r11_23 two leads moved by 0.2 ns after the SRAM
  trim had set them. Delay cells now count as tree cells.
* Leaves that the slowest buffer left too early needed a delay cell, and
  leads short of the window under a feeder already at its largest size
  needed that feeder out. Both trims may use three sizes of delay cell, and
  an SRAM-only feeder is taken out where that helps.
* One pass of trim and reroute missed its own estimate on the rerouted
  wires. The ECO stage now trims, repairs and routes in up to three rounds.

.. table:: clk_core at the slow corner, routed and extracted, ``make check-clock``

   ==================================  =============  =============
   figure                              r11_17         record_1_1d
   ==================================  =============  =============
   flow                                6bb5970        860c3c0
   insertion delay                     2.665 ns       2.665 ns
   all sinks within                    0.485 ns       0.427 ns
   registers about their mean          -0.135/+0.146  -0.134/+0.136
   registers beyond 0.15 ns            0              0
   SRAM clock pins ahead by            0.181-0.339    0.220-0.291
   SRAM pins outside 0.2 to 0.3 ns     8              0
   hold cells, share of cell area      1.74%          1.35%
   ==================================  =============  =============

Sign-off's clock check passed on record_1_1d in both revisions, with a
clock skew of 0.288 ns.
