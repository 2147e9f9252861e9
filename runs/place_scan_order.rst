Scan chains stitched in bands
=============================

The first placement at full size (RTL at 88cbe6f, flow at 83820ed) passed
every floorplan check of the time, but its utilization after placement was
68.9% against 61.8% at the floorplan, and setup repair after placement
removed 35,723 buffers and inserted 52,555, far more than its slack called
for (the log lines are kept with the tool files, under logs).

The first flop of chain 0 after its lockup latch lay at the east end of the
strip, 2.9 mm from the latch. The stitch script sorted the flops with the
height as the outer key, so every chain ran the full width of the strip once
for every row of cells. A trial placement of the same flow on an earlier copy
of the RTL measured 1,888 um between chain neighbours on average, 33.8 m of
scan wire in all, and repair buffered those wires.

The fix sorts by column first and by height within the column. The floorplan
check now also fails when the mean distance between chain neighbours exceeds
the 40 um column width, and it failed on that trial placement:

.. code-block:: text

   FAIL scan_order             1888.4 um between neighbours on average, 33766 mm in all

.. table:: Before and after

   ===========================  ===========  ===========
   figure                       place_1      place_2
   ===========================  ===========  ===========
   RTL                          88cbe6f      7c7831e
   utilization after placement  68.9%        63.3%
   mean chain neighbour         (not run)    21.2 um
   scan wire                    (not run)    378 mm
   clk_core setup slack         +0.434 ns    +0.098 ns
   ===========================  ===========  ===========

The RTL changed between the two runs, so the slacks do not compare. The
neighbour distance of place_1 itself was not measured, because the check
gained that item after the run.
