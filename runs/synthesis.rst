Synthesis at full size
======================

The full RTL is synthesized flat at the slow corner (8.0 ns on ``clk_core``,
with the technology LEF, so no wire-load model) to count cells and to decide
whether ``LANES`` stays at 2. The netlist keeps every register of the text,
in its own polarity, and the four instantiated clock gates. Synthesis
estimates that the clock is met with 0.36 ns to spare. The log lines behind
these figures are kept with the tool files, under logs.

.. table:: Synthesis, RTL at 8d998e6

   =============================  ==================
   figure                         value
   =============================  ==================
   cells in the netlist           137,973
   of which buffers, inverters    5,509 and 13,149
   flip-flops                     17,875
   macros                         20 (2,548,336 um2)
   standard cell area             2,023,077 um2
   cell area with scan flops      2,283,023 um2
   =============================  ==================

The count is 20% above the planned 115,000 and inside the ceiling of 230,000.
The RTL builds two lanes only, and one lane was not synthesized, so ``LANES``
stays at 2. Earlier copies of the RTL gave 138,317 cells (88cbe6f) and
138,697 cells by the synthesis estimate (b58bcd5). The cell area with scan
flops sizes the outline (Floorplan, section Outline), and at 62% it makes the
strip 5.64 mm by 1.41 mm, wider than the 5.08 mm that the south row needs.

The equivalence checker proved this netlist equal to the RTL (exit status 0),
with the 20 macros compared at their pins and the registers matched by
behaviour rather than one to one. The proof ran with its control rule off, as it must with two clocks, so
glitches on clocks and resets were not looked for. The synthesis self-check
reports that 26 of 29 register steps were simulated, not proved, which the
equivalence proof covers.
