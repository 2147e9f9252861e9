Setup margin of the derotator
=============================

In every routed build of release 1.0 the worst setup path at the slow corner
lay in lane 0's derotator multiplier, and its slack moved with the clock
tree: +0.293 ns in the sign-off run signoff_3, +0.023 ns in a first build
with the trimmed tree, and +0.550 ns from another operand in signoff_2.

.. code-block:: text

   0.2931 u_lane0.u_derotator.sin_op[8]$_DFF_P_ -> u_lane0.u_derotator.re_sin[30]$_DFF_P_

Cause
-----

The multiplier's logic is no deeper than that of the other 16 x 16
multipliers of the block. Synthesis builds all of them small, to just meet
8 ns, and in its own timing the derotator's path (35 cells) sits among the
FFT twiddle and filter bank paths. What sets it apart is wire. Each operand
register (``bin_re``, ``bin_im``, ``cos_op``, ``sin_op``) fed two
multipliers, and placement put it beside its source instead: ``sin_op`` at
x = 2,645 um beside the tracker's last transport stage (2,699 um), while
lane 0's ``re_sin`` product lay at 2,148 um, and ``bin_re`` at 2,095 um
against ``re_cos`` at 2,517 um. On the routed path of release 1.0 the first
three cells after ``sin_op[8]`` are wire repair:

.. code-block:: text

   rebuffer25381   0.40 ns
   inv_2           0.29 ns
   rebuffer36685   0.53 ns

About 1 ns of the 6.88 ns path is the way from the shared register to the
farther multiplier, and the capture clock came 0.27 ns earlier than the
launch clock in that build.

Fix
---

Each of the four products now has its own pair of operand registers
(``bin_operand[0..3]`` and ``phasor_operand[0..3]``), which placement keeps
beside its multiplier, so the long wire lies on the register-to-register
hop from the source, which has a whole cycle and no logic. The derotator's
latency stays 3 and every result is bit-exact. The lane unit bench (6,867
checks) and the workload run pass. It adds 64 flops a lane, about 9,000 um2
with the scan swap, against the 10% area aim of release 1.1.

Splitting each product into registered halves, as the readout's correction
multiplier does, was tried first: synthesis rebuilt the 16 x 8 halves small
again and the lane paths moved by less than the spread between builds
(+0.385 and +0.459 ns at placement, +11,403 um2).

.. table:: Derotator setup slack at the slow corner, routed, extracted by the router

   ======================  =================  ==================  ======================
   build                   lane 0             lane 1              worst of the block
   ======================  =================  ==================  ======================
   release 1.0 (cts_8)     +0.293 (sign-off)  not the worst       +0.293, derotator
   readout folded          +0.641             +0.649              +0.55, filter bank
   operands per product    +0.872             +0.734              +0.65, accumulator read
   ======================  =================  ==================  ======================

With its own operand registers each multiplier has 0.1 to 0.4 ns more than
the block's worst path, which now runs from an SRAM's read data or through
a filter bank or FFT twiddle product. The figures of the last two rows come
from the router's extraction of the final layout in builds r11_1 and r11_3;
the sign-off figures of release 1.1 are in runs/release_1_1.rst.
