First synthesis at full size
============================

The full RTL was synthesized flat at the slow corner (8.0 ns on ``clk_core``,
with the technology LEF, so no wire-load model) as soon as it landed, to count
cells and to decide whether ``LANES`` stays at 2. The netlist keeps every
register of the text, in its own polarity, and the four instantiated clock
gates.

.. code-block:: text

   Note: [FLOW-040] 138697 cells, 17875 of them registers, area 4578634.1;
   the clock of 8.00 ns is met with 0.34 ns to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_readout.u_normalize.out_tag[1]
   to u_readout.u_cross.im_im[34]

.. table:: Synthesis, RTL at b58bcd5

   =============================  ==================
   figure                         value
   =============================  ==================
   cells in the netlist           137,973
   of which buffers, inverters    5,509 and 13,149
   flip-flops                     17,875
   macros                         20 (2,548,336 um2)
   standard cell area             2,023,077 um2
   cell area with scan flops      2,290,241 um2
   =============================  ==================

The count is 20% above the planned 115,000 and inside the ceiling of 230,000.
The RTL builds two lanes only, and one lane was not synthesized, so ``LANES``
stays at 2. An earlier synthesis of the RTL at 88cbe6f gave 138,317 cells and
17,896 flip-flops. The cell area with scan flops sizes the outline (Floorplan,
section Outline), and at 62% it makes the strip 5.64 mm by 1.41 mm, wider
than the 5.08 mm that the south row needs.

Not checked here: the equivalence of this netlist with the RTL was not run in
this record. The synthesis self-check reports that 26 of 29 register steps
were simulated, not proved.
