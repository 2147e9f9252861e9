Global route overflow beside the drift macro
=============================================

The first global route behind the clock tree (run grt_1, layer adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above) overflowed by 282 tracks, 191 on
Metal2 and 91 on Metal4. The congested gcells sat at the corners of the macros
that border the two gaps beside DRIFT in the middle row, where the traffic
between the channels turns round the macros (``u_lane0.u_derotator``,
``u_lane0.u_bin_delay``, the accumulator stages of lane 1 and clock nets).
Lower adjustments alone brought the overflow to zero only at 0.1, and the
router still rated the tightest area at 113% of what detailed routing can
fill.

The fix caps the cell density at 40% in both gaps, from 40 um below to 40 um
above the middle row (``flow/gap_density.tcl``), and routes with adjustments
of 0.3 on Metal2 and Metal3 and 0.1 on Metal4 and Metal5.

.. table:: Global route, RTL at 8d998e6

   ================================  ==========  ============  ============
   figure                            grt_1       grt_2         grt_3
   ================================  ==========  ============  ============
   gap density cap                   none        40%           40%
   adjustment Metal2/Metal3/above    0.65/0.5/   0.4/0.3/0.15  0.3/0.3/0.1
                                     0.15
   overflow, first route             282         2             0
   overflow after repairs            282         2             0
   tightest area against detailed    103%        107%          108%
   routing
   setup WNS after repair, slow      +0.623 ns   not recorded  +0.531 ns
   ================================  ==========  ============  ============

Over the placement alone the cap took the overflow from 10 to 0 at 0.4, 0.3
and 0.15. With grt_3 the detailed router left 1,301 markers after its first
pass and none after its eighth, in 18 s on 8 threads, and repair found no
antenna violation that its diodes did not cure. The slowest setup end after
the repair at global route is an SRAM read capture in lane 0's filter bank.
