Congestion beside the drift macro
=================================

With the RTL at b58bcd5 the strip is 5.64 mm wide, 0.57 mm more than the
south row needs. The macro script kept the row groups one 40 um gap apart
round the centre and gave the spare width to the ends of each row. A global
route over the placed design (flow at 624f7c3) then overflowed by 4,587
tracks in all, 2,159 on Metal2 and 2,391 on Metal4, with the tightest gcell
at (2709.0, 604.8) um filled to twice what detailed routing can take and
0.5% of the die above capacity. The router's report lines are kept with the
tool files, under logs.

Almost all of it was vertical, on Metal2 and Metal4, between x = 2.4 mm and
3.2 mm across the middle row. The congested edges carried mostly the
tracker's and the readout's nets (``u_tracker.rate_next``,
``u_tracker.u_state_ram.rd_data``, ``u_readout.u_correct``), which crossed
between the channels through the two 40 um gaps beside DRIFT.

The fix shares each row's spare width equally between all its gaps, the
ends included, so the gaps beside DRIFT grew to about 200 um and the row
stays symmetric about the centre line.

.. table:: Before and after, RTL at b58bcd5

   ==============================  ===========  ===========
   figure                          place_3      place_4
   ==============================  ===========  ===========
   global route overflow           4587         1
   clk_core slack before repair    -0.462 ns    +0.175 ns
   clk_core slack after placement  +0.498 ns    +0.391 ns
   standard cell area              2,390,958    2,385,522
   utilization                     63.1%        63.1%
   ==============================  ===========  ===========

Slacks are setup at the slow corner in the functional mode, with scan flops,
clock gates, 5% derates and 0.24 ns of uncertainty, from wires estimated on
the placement with ideal clocks. The floorplan check passed 14 of 14 items on
place_4, and the early sign-off run on its DEF ended SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passing. Hold, detailed routing and DRC
were not run, because the clock tree is not built yet.
