Clock tree at full size
=======================

Runs cts_1 to cts_7 build the clock trees of the placed block and take it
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

cts_7 is the layout of record. Its slowest edge on any clock net is 0.322 ns,
and at the fast corner the registers lie -0.043 to +0.142 ns about their mean
with the SRAM pins 0.061 to 0.155 ns ahead. The 3,328 hold buffers take
37,469 um2 of the 2,474,134 um2 of standard cells.

Of the 36 SRAM clock pins of cts_7, 29 come out 0.20 to 0.30 ns ahead and
seven 0.30 to 0.35 ns ahead. The builder misses its own aim by up to 0.1 ns
either way, and a small change of the netlist moves every pin, so one lead
cannot place them all and no pin was trimmed by hand. Where a pin comes out
late, hold into the macro pays for it: in cts_5 an SRAM clock 0.16 ns later
than its launching register left hold at the slow corner 0.023 ns short on
extracted wires, against the macro's hold time of 0.99 ns. The ECO stage
mends such ends. An attempt to even out the routed tree by the router's own
step was undone by the router, because it counts the clock gates, which the
tree reaches 2 ns before the registers, as skew.
