Area by unit, release 1.0
=========================

Release 1.0 routes 2,474,076 um2 of standard cells (``cell_area_um2`` of
run signoff_3, fill left out, scan flops in). This record splits that area
by unit and by what layout adds, and is the reason for each RTL and flow
change of release 1.1.

Synthesis by unit
-----------------

``make area-units`` synthesizes the RTL of release 1.0 (8d998e6) at the slow
corner with every unit below kept as a module of its own, built where it
stands, and counts cells, flops and area by unit
(``scripts/area_by_unit.py``). Kept borders cost a little: the run gives
138,802 cells and 2,058,115 um2 against the flat netlist's 137,973 and
2,023,077 um2, so the figures are good to about 2%. Areas are before the
scan swap. The last column is each unit's share of the routed area.

.. table:: Standard cells by unit, RTL of release 1.0 (both lanes together)

   ==========================================  ========  ======  ==========  =======  ========
   unit                                        cells     flops   um2         share    routed
   ==========================================  ========  ======  ==========  =======  ========
   lane: polyphase filter bank                 21,032    2,064   285,269     13.9%    11.5%
   lane: FFT                                   49,934    7,618   774,591     37.6%    31.3%
   lane: bin delay                             1,672     1,440   72,603      3.5%     2.9%
   lane: derotator                             9,830     542     115,448     5.6%     4.7%
   lane: accumulator                           1,594     600     40,003      1.9%     1.6%
   lane inputs and lane glue                   86        68      3,465       0.2%     0.1%
   drift tracker                               13,837    1,514   194,367     9.4%     7.9%
   readout: correction multiplier              15,522    773     179,027     8.7%     7.2%
   readout: normalization                      967       126     14,058      0.7%     0.6%
   readout: cross product                      5,836     242     65,099      3.2%     2.6%
   readout: divider                            8,363     1,228   126,993     6.2%     5.1%
   readout: output FIFO                        4,614     1,051   82,778      4.0%     3.3%
   readout: control, operands, ports           2,295     624     44,937      2.2%     1.8%
   measurement control                         832       164     14,102      0.7%     0.6%
   register bank                               1,442     258     23,119      1.1%     0.9%
   AHB slave                                   327       97      6,843       0.3%     0.3%
   filter coefficients                         396       209     11,804      0.6%     0.5%
   frame sync, resets, clock gates             223       40      3,609       0.2%     0.1%
   total                                       138,802   18,658  2,058,115   100%     83.2%
   ==========================================  ========  ======  ==========  =======  ========

The readout takes 512,892 um2, a quarter of the synthesized area, for a
unit that works at four cycles a tone where the specification allows 1,600
cycles a packet. The FFT is larger, but 3,968 of its flops are the register
delay lines of steps 3 to 7 (32, 16, 8, 4 and 2 words of 32 bits in each
lane) that the streaming architecture needs, and its SRAMs already hold the
longer delays. Flops are 44% of the synthesized area.

What layout adds
----------------

The rows come from runs/cells_added.rst (``make cell-kinds`` on the routed
layout of cts_8, which signoff_3 signed off), with each row's share of the
routed area.

.. table:: Area that layout adds, release 1.0

   ==========================================  ========  ==========  =======
   kind                                        cells     um2         routed
   ==========================================  ========  ==========  =======
   scan swap of 17,875 flops                   0         260,065     10.5%
   timing repair: rebuffering                  13,816    100,276     4.1%
   tie cells                                   7,468     54,200      2.2%
   clock tree and SRAM clock trim              3,170     44,690      1.8%
   hold repair                                 3,510     38,832      1.6%
   design repair                               2,594     20,807      0.8%
   other (remapping, scan latches, diodes)     482       4,490       0.2%
   ==========================================  ========  ==========  =======

Repair also removed 7,847 synthesized cells, mostly buffers that
rebuffering replaced, so rebuffering costs less than its gross figure.

Nets that carry the rebuffering
-------------------------------

``make repair-buffers`` follows every ``rebuffer*`` cell of the placed
layout back through repair buffers to the port or cell that drives its net
(``scripts/repair_buffers.tcl``), and counts it by that source
(``scripts/repair_buffer_sources.py``). Where logic drives the net, the cell
counts to the unit of the nearest register. The placed layout of release
1.0, rebuilt from its flow, holds 13,651 such cells and 99,632 um2.

.. table:: Rebuffering at placement by the net that carries it, release 1.0

   ==========================================  ======  ======
   net                                         cells   um2
   ==========================================  ======  ======
   port ``scan_en``                            3,117   23,834
   registers and logic of the two FFTs         2,735   18,580
   readout (FIFO, correction, cross product)   2,762   18,368
   registers and logic of the filter banks     1,506   10,565
   derotators                                  640     4,238
   accumulators (SRAM read data)               455     3,846
   drift tracker                               657     4,431
   behind another repair cell                  285     2,747
   other ports, bin delay, coefficients, rest  1,494   12,979
   ==========================================  ======  ======

The largest single carrier is ``scan_en``. Its 17,875 loads need at least
2,550 buffers at the Liberty fanout limit of 8, and layout timed it to one
core period (8 ns) with 2.0 ns taken at the port, because the layout mode of
the constraints leaves the test inputs free. The sign-off modes hold it
constant, and it changes only between shift sequences at 40 ns. The other
carriers are the datapath's own logic, spread over the units in proportion
to their size, with the readout's operand buses and FIFO the largest.
