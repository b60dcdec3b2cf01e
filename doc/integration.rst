Integration notes
=================

Balas-REQ is delivered as one ASAP7 hard macro with its GDS, LEF abstract,
Liberty views, netlist, parasitics and constraints. These notes list what the
chip must provide and what it can rely on. The ports, registers and packet
formats are in the interface specification.

Placement and pins
------------------

The macro is a 5:1 strip meant to sit between the subcarrier demultiplexer on
its north side and carrier recovery on its south side. All symbol inputs,
``clk`` and ``rst_n`` are on the north edge, with the data pins gathered at its
centre. All outputs are at the centre of the south edge. ``scan_en`` and
``scan_in`` are on the west edge and ``scan_out`` on the east edge. The pins are
on the metal layers that the LEF gives, all at M7 or below.

Clock and reset
---------------

``clk`` is a single 1.0 GHz clock with no generated clocks inside the block.
The port budgets (inputs 400 ps, outputs 450 ps in ``func``; scan ports
3.0 ns in ``shift``) count from the mean clock arrival at the block's
registers, which the Liberty view carries. The chip's clock tree must balance
``clk`` at the pin against the neighbours with that latency in mind.

``rst_n`` is synchronous and must be low for at least 4 cycles. It is
registered at its pin, so the chip only has to meet the ordinary input budget
on it. ``in_ready`` goes high three cycles after ``rst_n`` rises.

Power
-----

The block's supply pins are upright M7 straps, 0.544 um wide, each net on a
10.8 um pitch. The chip must run horizontal M8 straps of each net across them
at a pitch of at most 21.6 um, with the VSS straps half a pitch from the VDD
ones, and via every crossing. The block's IR analysis feeds each rail at those
crossings with the first VDD strap 5.4 um above the block's lower edge (the
generated point list in the sign-off configuration), and the specification's
static IR limit of 2% per rail is measured from them. That run gave 0.72%
(run r03). An estimate with the same solver, moving the M8 straps through a
whole pitch, gave at worst 1.02%, so the alignment is free. The drop on the chip's own M8 and M9 grid above the crossings is
the chip's budget and comes on top of the block's. The IR analysis counts
2.5 mW for each history macro and 1.0 mW for the tap store, added to the
macros' own Liberty power, so the block's figure is higher than the
specification's estimate.

Test
----

Every flop is on one of 8 scan chains, from ``scan_in[i]`` on the west edge
to ``scan_out[i]`` on the east edge. ``scan_en`` is also the test enable of
every clock gate, and it holds the SRAM enables low, so the memories keep
their contents during shift. ``scan_en`` must be low in functional operation.
Each chain has 1,113 or 1,114 flops. The ASAP7 scan flop has only an
inverted output, so a chain inverts at every flop, and whether a pattern
arrives straight or inverted follows from the chain's length and the
buffers and inverters between its flops. The stitch report of the flow gives
each chain's order.

Views
-----

The views are written from the routed layout by ``make views`` into
``build/views/``, and ``scripts/check_views.py`` holds them to the netlist's
ports before the target ends.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``balas_req.gds``
     - the layout. The SRAM macros (``fakeram_256x64`` and ``fakeram7_128x64``)
       are empty cells, because the kit has no layout for them.
   * - ``balas_req.lef``
     - the abstract: a block of 357.642 x 73.44 um with 104 signal pins on M4
       and M5 and the VDD and VSS straps on M7. M1 to M7 and the threshold
       implants are obstructed over the whole die, so the chip crosses the
       block on M8 and M9 only.
   * - ``balas_req_SS.lib``, ``balas_req_TT.lib``, ``balas_req_FF.lib``
     - timing models at the kit's slow, typical and fast corners
   * - ``balas_req.v``
     - the routed netlist
   * - ``balas_req.spef``
     - parasitics extracted from the routed layout
   * - ``balas_req_func.sdc``, ``balas_req_shift.sdc``
     - the block's constraints in the functional and scan shift modes. They
       source the sign-off command's SDC procedures, which place the port budgets at the
       mean clock arrival.

Each model is written in a session with only its own corner loaded, because
with several corners loaded the fast model took the slow corner's minimum
period. Every corner is timed on the one extraction in ``balas_req.spef``.
The SRAMs have a typical view only, which serves at every corner with the
wider derate of the constraints.

The models come from the functional constraints with ``scan_en`` left free,
so one model holds the functional paths, the shift paths and ``scan_en`` as
the clock gates' test enable. The constraints' outside driver is left out, so
the chip counts its own driver once. The models carry the block's clock
insertion, and their arcs are measured from the ``clk`` pin, which makes the
hold figures at the inputs large. The setup and hold arcs include the block's
5% on-chip variation derate, so the chip should not derate them again. The
figures below are at 20 ps edges and a 10 fF load, for the stream ports.

.. list-table::
   :header-rows: 1

   * - corner
     - clock insertion (ps)
     - input setup, worst (ps)
     - input hold, worst (ps)
     - clock to output (ps)
     - minimum period (ps)
   * - SS (0.63 V, 100 C)
     - 195 to 288
     - -70
     - 182
     - 403 to 475
     - 995
   * - TT (0.70 V, 25 C)
     - 145 to 215
     - -65
     - 139
     - 288 to 332
     - 714
   * - FF (0.77 V, 0 C)
     - 116 to 179
     - -61
     - 116
     - 223 to 252
     - 560

``scan_en`` needs the most of any input, 205 ps of setup and 183 ps of hold at
SS, because it reaches the clock gates.
