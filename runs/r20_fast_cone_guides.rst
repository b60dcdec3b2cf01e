r20: the speed grade, stronger gates and guides of whole tap cones
==================================================================

Three floorplans followed from r19, each from the same synthesis as r18 and
with the SRAM aim of 41.4 ps and a 3 ps tolerance (working tree on top of
commit 33b8637; the ``tap_cone`` and gate-swap code is what commit 2ff46d1
keeps, without the split of shared gates):

- guides of each tap's whole cone: its registers, every cell whose loads all
  lie in the tap (its multiplies and sums), and the clock gates whose
  registers all lie in it, with the gates left as ICGx1 (placement only);
- guides of registers and their gates as in r19, the gates ICGx3;
- guides of whole cones with the gates ICGx3.

Each cone holds 3,331 to 3,369 cells, 516 to 521 um2 of cell area in a guide
of 1,239 um2 (42%).

.. list-table::
   :header-rows: 1

   * - stage (run r20)
     - cones, ICGx1
     - registers and gates, ICGx3
     - cones, ICGx3
   * - placed, flow's estimate
     - -75.0 ps, TNS -9,895 ps
     - -104.8 ps, TNS -20,600 ps
     - -84.8 ps
   * - trial tree, before its repair
     - not run
     - -190.8 ps
     - -119.7 ps
   * - trial tree, repaired
     -
     - +3.8 ps
     - +4.5 ps
   * - routed, after Vt recovery (flow)
     -
     - +9.0 ps setup, +10.1 ps hold
     - +12.0 ps setup, +8.4 ps hold
   * - clock report: zone skews west, centre, east
     -
     - 31.1, 26.1, 30.1 ps (missed)
     - 24.3, 17.9, 29.5 ps (east missed by 1.5 ps with the 2 ps spare)
   * - SRAM leads
     -
     - 32.9 to 45.8 ps (missed)
     - 48.8 to 59.3 ps
   * - standard cells, SLVT after recovery
     -
     - 65,426, 9.2%
     - 62,719, 8.5%

Failing endpoints at placement with whole cones, ICGx1 (323, against 476 in
r18 on the same estimate): echo taps 143, gains 26, sums 39, error 18, short
equalizer 69, tail error 12, tail update 1, tap update 15.

The ICGx3 gates brought the guided branches back into their zones. What was
left of the skew in the cone run came from clock gates whose registers lay in
more than one copy: the latest east registers (314.8 to 318.0 ps against a
zone mean of 303.1 ps) were copy 2's even-bank data, behind the one gate that
synthesis gave the even-bank data of all four copies, whose net crossed the
strip. The SRAM leads in the second column are r21's subject.

Next: split each clock gate whose registers span copies or taps into one for
each of them (run r23), and set the SRAM aim's tolerance (run r21).
