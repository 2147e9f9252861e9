Placement at full size
======================

Run place_5 takes the RTL at 8d998e6 through synthesis, the floorplan, scan
insertion and placement, with setup repair after detailed placement. The
outline is set by utilization: 5638.56 um by 1409.94 um, 62.0% at the
floorplan and 63.3% after placement.

.. table:: Setup slack of ``clk_core``, slow corner, functional mode

   ===============================================  ==========  =========
   point                                            WNS         TNS
   ===============================================  ==========  =========
   after timing-driven placement and design repair  +0.326 ns   0.00 ns
   after setup repair and legalization              +0.503 ns   0.00 ns
   ===============================================  ==========  =========

The slacks include the scan flops, the clock gates, 5% derates early and late,
and 0.24 ns of setup uncertainty, with wires estimated on the placement and
ideal clocks. The worst paths before repair lie in these RTL statements:

.. table:: Longest paths before setup repair

   =====================================================================  ========
   RTL (file, registers)                                                  slack
   =====================================================================  ========
   ``complex_multiply.sv``, ``upper`` from ``wide`` (readout correction)  +0.33 ns
   ``derotator.sv``, ``re_sin`` and ``re_cos`` products                   +0.34 ns
   ``lsq_sincos.sv``, ``power3_3`` and ``power4_3`` from the cube and     +0.38 ns
   fourth power
   SRAM wrappers, ``rd_data`` of the 512-word macros                      +0.40 ns
   ``cordic_vector.sv``, ``stage_q``                                      +0.46 ns
   ``fft_twiddle_multiply.sv``, ``product_bd``                            +0.48 ns
   =====================================================================  ========

The capture of SRAM read data is fixed by the macros' read time and needs no
change. After repair the worst endpoints are ``cross_product.sv``
(``re_re``), ``derotator.sv`` (``im_cos``) and the SRAM captures, all at
+0.50 ns. With an earlier RTL (b58bcd5) the twiddle multiplier's saturation
flag (``fft_twiddle_multiply.sv``, ``out_sat`` from ``product_bd``) missed by
0.46 ns before repair, and in this run it has 0.93 ns.

.. code-block:: text

   PASS scan_chains            16 chains, 0 scan flops outside them, 0 on two
   PASS scan_balance           1117 to 1118 flops, 0.1% apart
   PASS scan_order             21.0 um between neighbours on average, 375 mm in all
   14 passed, 0 failed

A global route over the placement reports a congestion total of 10 and no
area above 100%. The early sign-off run on the placed DEF ends SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passing, and the crossing
check on the same DEF passes 11 of 11 items.

Not run or failing: the clock tree, hold, detailed routing and DRC are not
run at this stage. The structure check fails on four constant outputs
(``res_tdata[5:2]``), which the RTL drives as constants, and on no other
item.
