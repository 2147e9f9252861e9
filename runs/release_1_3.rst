Release 1.3
===========

Release 1.3 mends one RTL fault of release 1.2 in ``measure_ctrl``: a
sample fault that came after a packet's readout had begun, with the readout
held up by ``res_tready``, was followed by a continuous measurement that
neither acquired nor settled.

The fault
---------

When a continuous run began its next measurement, it acquired only for a
changed ``REFSEL``. A fault during the readout was left to the warm-up: the
first warm frame after the fault acquires for the tracker, and a first
frame that is not warm waits for warm-up. When ``res_tready`` held the
readout up long enough for the warm-up to end before the next start, the
first frame of the next measurement was already warm, or was the tracker's
acquire frame itself, and was summed at once; the header had ``ACQUIRED``
0 and no frame settled. The design specification (Measurement sequence)
asks for an acquire and ``SETTLE`` settled frames. A flag now records a
fault from the start of the readout to the start of the next measurement,
that cycle included, and makes that measurement acquire and settle. The
reference model had the same omission and now follows the same rule; the
cases it writes into ``tests/cases`` did not change, since no run has a
fault during a readout.

Unit bench
----------

Run ``mc_fault_read`` (simulator, two threads) ran the unit bench of
``measure_ctrl`` at this change on release 1.2's RTL and on the mended RTL.
Its case of a long readout with a fault in it expected, before the change,
that the next measurement sum its first warm frame at once, and now expects
an acquire there; two cases are new: a held-up readout whose next
measurement starts in frame ``f + 2``, so that its first frame is the first
warm frame ``f + 3`` after the realignment (``FRAMES`` 2, ``SETTLE`` 2), and
a fault in the cycle in which the next measurement starts. On release 1.2's
RTL:

.. code-block:: text

   FAIL next measurement acquires: frame 16 acquire 0 accumulate 1 first 1 last 1, expected 1 0 0 0
   FAIL acquired after a fault in readout: header count 1 frames 1 first 16 flags A0 R0 S0 FS0 correct 0 ref 0
   FAIL first warm frame acquires and settles: frame 14 acquire 1 accumulate 1 first 1 last 0, expected 1 0 0 0
   FAIL acquired after a fault in a held-up readout: header count 1 frames 2 first 14 flags A0 R0 S0 FS0 correct 0 ref 0
   2127 passed, 8 failed

On the mended RTL: ``2151 passed, 0 failed``. The case of a fault in the
cycle of the start passes on both: that fault makes the first frame after
the start cold, so it waited for warm-up and acquired before the change too.
