Cells added after synthesis
===========================

Synthesis gives 137,953 cells and 20 macros. The layout of run cts_8 (flow
9dad3df) holds 161,146 standard cells once the fill is left out. The counts
below come from ``make cell-kinds``, which lists the instances of the
synthesized netlist and of each stage's database (``scripts/cell_list.tcl``)
and sorts every added instance by the name that the adding step gives it and
by the first stage that holds it (``scripts/cell_kinds.py``). Areas are the
cells' LEF outlines.

.. table:: Cells added to the synthesized netlist, routed layout of cts_8

   ==========================================  ==========  ========  ==========
   kind                                        stage       cells     um2
   ==========================================  ==========  ========  ==========
   tie cells (flop resets and SRAM pins)       placement   7,468     54,200
   design repair: port buffers                 placement   142       1,187
   design repair: fanout, slew, capacitance    placement   1,371     11,658
   design repair: fanout, slew, capacitance    global rt.  1,081     7,962
   timing repair: rebuffering                  placement   13,372    97,324
   timing repair: gate remapping               placement   460       4,269
   timing repair: rebuffering                  tree        444       2,952
   scan lockup latches and output gates        placement   18        200
   clock tree                                  tree        3,167     44,665
   SRAM clock trim (second buffers)            tree        3         25
   hold repair                                 placement   29        461
   hold repair                                 tree        1,870     24,723
   hold repair                                 global rt.  1,149     10,286
   hold repair, ECO stage                      ECO         462       3,362
   antenna diodes                              routing     4         21
   ==========================================  ==========  ========  ==========
   added, fill left out                                    31,040    263,295
   ==========================================  ==========  ========  ==========

Repair also removed 7,847 synthesized cells, mostly buffers that synthesis
had put in and that rebuffering replaced, and resized 2,509 others, which
took 5,532 um2 off their area. The swap of all 17,875 flops to scan flops
after the floorplan adds 260,065 um2 without adding a cell. Fill (229,148
cells) is not counted.

The largest share is timing repair at placement, 13,372 rebuffering cells,
which carry the long nets of the readout and of the lane datapaths across a
strip 5.6 mm long. Of the tie cells, 2,579 hold the reset pins of the 17,832
flops without a reset, which every flop of the library has, and repair
already lets each serve up to eight of them. The other 4,862 each hold one
constant SRAM input (the BIST and bit-mask pins), and 27 hold other
constant inputs. Hold buffers (3,510
cells, 38,832 um2, 1.6% of the standard-cell area) mostly guard the SRAM
inputs, whose hold time at the slow corner is close to 1 ns.
