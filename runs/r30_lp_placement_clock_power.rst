r30: release 4.0, registers drawn together by clock power in placement
======================================================================

The placer can price the registers' clock pins by their clocks
(``set_opt_config -area_per_power``, ``place_area_per_power`` 1 in the
settings), which should draw each gate's registers together and shorten the
gated nets. This run placed r28's netlist that way, with release 1.0's tree
behind it, and was judged at placement and after the trial tree.

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - clock power priced
   * - gates with their registers within 10 um, 20 um
     - 1,414, 1,509
     - 1,416, 1,516
   * - setup at placement (flow)
     - +10.9 ps
     - +9.2 ps
   * - zone tree buffers, wire
     - 2,843, 19,124 um
     - 3,185, 17,821 um
   * - estimate at placement, after the tree (mW)
     - 54.769, 62.743
     - 54.751, 62.710

The gated nets did not get shorter, since the gates' registers already lay
within 10 um of each other in nine cases out of ten. The tree builder spent
342 more buffers on shorter wires, and the estimate moved by 0.03 mW, inside
what the clock gates as leaves (run r29) take off anyway. Not kept, not
routed, and the setting stays at 0.
