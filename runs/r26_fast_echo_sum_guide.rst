r26: the speed grade, a guide for the echo sum
==============================================

Release 3.0's worst setup path at sign-off (+6.8 ps, run r23) runs from copy
0's echo tap to the echo sum, which placement had put east of the centre
(median x = 248 um). This run added to the grade's floorplan (commit
fe52446) a guide for the echo sum's cone (its registers and the 971 cells
that feed only them) in the band, 50 um wide, centred on the core's middle,
between the four taps. The rest was the grade's flow, and the sign-off
command's slack check ran on the result into a folder of its own, under a
configuration copied outside the project.

.. list-table::
   :header-rows: 1

   * - stage
     - grade (run r23)
     - with the echo-sum guide (run r26)
   * - placed, flow's estimate
     - -84.6 ps
     - -92.5 ps
   * - trial tree, before and after its repair
     - -108.2 ps, +11.1 ps
     - -149.4 ps, +2.3 ps
   * - routed, after Vt recovery (flow)
     - +11.4 ps setup, +9.1 ps hold
     - +12.0 ps setup, +10.3 ps hold
   * - sign-off slack check
     - +6.8 ps setup, +8.7 ps hold
     - -5.9 ps setup (9 endpoints, -41.8 ps in all), +9.5 ps hold

::

    setup/func/SS : -0.005947 ns, u_stream_in.stage_ring[1]$_DFFE_PP_/QN to clockgate$_1167/ENA; 9 of 20859 endpoints miss

The echo sum in the middle of the band pushed the loop's logic out, and the
path that design review R43 named, the ring position register into a clock
gate enable, came back as the worst. The guide is not kept; the grade's
floorplan stays that of run r23.
