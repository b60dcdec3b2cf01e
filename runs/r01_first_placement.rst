r01: first placement at full size
=================================

The whole RTL was synthesized at every value of ``TAPS_PER_ARM`` and taken
through the floorplan, the grid, scan swap, global placement, stitching and
repair with detailed placement at 2 taps per arm, at commit 1392282 with
``make place FLOW_DIR=build/rec`` and ``make synth-counts`` (4 threads).

.. list-table::
   :header-rows: 1

   * - ``TAPS_PER_ARM``
     - cells
     - registers
     - area with macros (um2)
   * - 1
     - 39,152
     - 7,387
     - 11,766.5
   * - 2
     - 49,746
     - 8,905
     - 13,297.9
   * - 3
     - 60,728
     - 10,539
     - 14,847.8

Two taps per arm is nearest the planned 50,000 cells, so the design keeps 2.
The standard cells take 7,450.2 um2 against the plan's estimate of 6,500,
mostly because every register is kept for equivalence and scan and because
the two tap sets and the correlators hold more flops than the estimate
allowed for. At 53% the outline is a core of 355.48 x 71.28 um and a die of
357.64 x 73.44 um.

After repair and detailed placement, setup at SS meets with 2.1 ps to spare
and no negative slack. The worst paths are the S10 to S11 error multiply in
``rde_error`` and the tap register into the S7 multiply in ``short_eq``.
Placed utilization is 57%. A trial global route on an earlier netlist of the
same RTL had no overflow.

::

    setup worst slack at SS (ps): 2.1
    hold worst slack at FF (ps): -5.9
    hold TNS at FF (ps): -276.5
    Design area 14424 um^2 57% utilization.

Hold at FF misses by up to 5.9 ps, all of it from the history address
registers into the SRAM address pins, whose view asks for 50 ps of hold.
Placement does not repair hold. The plan covers it by clocking the SRAMs
about 50 ps early in the clock tree, and that run is next.

Not run here: the clock tree, routing, and every sign-off check but the
function group and the early run.
