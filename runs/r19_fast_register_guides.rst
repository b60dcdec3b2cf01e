r19: the speed grade, echo-tap guides of registers and their clock gates
=======================================================================

Run r18 left the echo taps of copies 0 and 1 about 185 um east of their
copies. This run gave each tap a placement guide over the band under its own
copy's two banks, holding the tap's registers. Its first try held the
registers alone. Its second (``echo_tap_guides`` as in commit 2ff46d1 but
with only registers and the clock gates whose registers all lie in the tap,
the gates left as ICGx1, and BUFx12f branch and pin buffers on the SRAM
clocks; working tree on top of commit f035ef3) held the gates too. Neither
database was kept; the figures are from the flow's logs and the clock report.

.. list-table::
   :header-rows: 1

   * - stage (run r19)
     - registers only
     - registers and their gates
   * - placed, flow's estimate
     - -64.1 ps, TNS -238 ps
     - -17.2 ps, TNS -35.1 ps
   * - trial tree, before its repair
     - -73.8 ps, 401 failing endpoints
     - -73.6 ps
   * - trial tree, repaired
     - +0.6 ps, 19.5% SLVT
     - -8.8 ps
   * - routed, after Vt recovery (flow)
     - +12.0 ps setup, +10.0 ps hold, 9.3% SLVT
     - +5.2 ps setup
   * - clock report
     - missed: zone skews 81 (west), 36 (centre) and 69 ps (east), SRAM leads down to 34.1 ps; 3,052 hold buffers against r18's 1,990
     - missed: zone skews 78.9, 20.1 and 71.6 ps, SRAM leads 27.7 to 52.8 ps, register mean 319.1 ps

The guides did what they were for at placement, but the clock tree paid for
it. The latest registers of the west and east zones were all tap registers
behind clock gates, for example::

    clockgate$_729/GCLK (ICGx1_ASAP7_75t_R)   8.4 fF   slew 130.2 ps   75.1 ps
    clkbuf_leaf_0__010579_/Y (BUFx4)           4.6 fF   slew  27.5 ps   52.9 ps
    g_echo[3].u_echo_tap.delayed[0][13]/CLK    arrival 367.8 ps (zone mean 320.5 ps)

With the logic between them left free, the guided registers were pulled apart
along the band: 96 of the 1,584 clock gates drove a register more than 20 um
away (none in r18), and an ICGx1 into such a net took 75 ps at the slow
corner. The tree could not balance those branches against the rest of the
zone.

The low SRAM leads were not the buffers' fault. At the tree the SRAM lead fell
below its aim of 41.4 ps on six of nine pins although BUFx12f buffers had
replaced the BUFx8s: the tree adds a delay buffer of about 20 ps whenever a
pin leads by more than the aim and a 3 ps tolerance, so it leaves a pin up to
17 ps under the aim (run r21 takes this up). The grade keeps release 1.0's
BUFx8 buffers.

Next: hold the tap's logic in the guide with its registers, and give the
guided gates a stronger cell (run r20).
