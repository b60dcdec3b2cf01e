r31: release 4.0, sizing recovery before routing
================================================

Sizing recovery runs as a stage of its own between the post-tree repair and
global routing (``flow/size_recovery.tcl``, selected by ``route_from_stage``
in the settings), with a setup guard of 15 ps and a hold guard of 5 ps (R50).
It steps each logic cell off the clock network down one size at a time while
the setup slack through it stays over the guard, removes each repair buffer
whose driver keeps the guard and whose removal leaves the design's hold slack
over its guard (each removal a trial that is taken back if not), and then
repairs slew, setup and hold to the tree's margins. It ran on run r29's kept
tree, and the design was routed and signed off for power, slack and clocks.

The repair command's own power recovery was tried first, with the same
guards. On r28's tree it resized 2,023 cells, 988 up and 1,035 down, and left
the area as it was. On r29's tree it changed nothing. It is not used.

::

    Cells that may step down: 3100
    Steps down: 4160, repair buffers removed: 376
    Cell area: 8879.8 -> 8822.1 um2
    setup worst slack at SS (ps): 9.6 before, -2.6 after the steps, 14.1 after the repair
    hold worst slack at FF (ps): 5.2 before, 4.5 after the steps, 5.8 after the repair

.. list-table::
   :header-rows: 1

   * - figure
     - r29, kept
     - with sizing recovery
   * - estimate after the tree's repair, after recovery (mW)
     - 60.228
     - 60.058 (clock 7.306, registers 8.494, logic 10.467)
   * - estimate, routed (mW)
     - 59.777
     - 59.767
   * - sign-off: clock, registers, logic (mW)
     - 7.229, 8.125, 10.336
     - 7.229, 8.211, 10.242
   * - sign-off ``power_mw``
     - 59.495
     - 59.484
   * - setup in the flow, at sign-off (ps)
     - +10.0, +3.2
     - +9.0, +8.5
   * - stage time
     - none
     - 10 minutes (8 of them in the removal trials)

Most cells that synthesis used are already the smallest allowed, since every
size below x1 is kept out for pin access, so only 3,100 cells could step
down, most of them repair buffers and inverters. The logic lost 0.094 mW, but
the registers gained 0.086 mW: their data pins now see the slower edges of the
smaller drivers, and a register's internal power rises with its input slew.
The gain after routing is 0.011 mW, inside the difference between two
routings. Not kept: the build routes from ``cts_repair``. The better sign-off
setup comes from a different route of the same worst path, not from the
stage, and run r32 gets it by the Vt recovery guard instead.
