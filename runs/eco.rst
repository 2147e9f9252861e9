Hold repair on the routed layout
================================

The flow repairs hold with a margin of 0.1 ns on placement and global-route
wires. With the scan outputs gated (flow at 29765fa, run cts_5) the routed layout missed hold
at the slow corner by 0.023 ns on extracted wires, at ``A_DIN[9]`` of lane 0's
first tap macro, whose clock came 0.16 ns after that of the launching register
and which asks 0.99 ns of hold there.

The ECO stage (``flow/eco.tcl``) takes the routed and filled database, extracts
it, removes the fill, repairs hold with a margin of 0.05 ns and then setup,
legalizes, takes the wires off every net of a new, resized or moved cell,
routes these nets again and fills the rows. It writes its own database, which
the GDS stage reads.

.. table:: Worst slack over both corners, functional mode, the flow's extraction

   ==============================  ==========  ===========  ==========  ===========
   run                             cts_5                    cts_7
   ------------------------------  -----------------------  -----------------------
   figure                          before      after        before      after
   ==============================  ==========  ===========  ==========  ===========
   setup                           +0.208 ns   +0.183 ns    +0.557 ns   +0.557 ns
   hold                            -0.023 ns   +0.117 ns    +0.012 ns   +0.096 ns
   cells new or changed                        1,142                    402
   nets routed again                           1,970                    750
   router markers left                         0                        0
   ==============================  ==========  ===========  ==========  ===========

In cts_7 the repair found two ends under the margin and inserted 374 hold
buffers, most of them to keep ends that met near the margin. The router took
one pass from 180 markers to none on cts_5, and cured six antenna violations
with jumpers. On the cts_7 layout the sign-off timing checks passed with
+0.550 ns of setup and +0.062 ns of hold slack.
