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

The block's supply pins are M7 straps. The chip's M8 straps must cross them,
and the block's static IR limit of 2% per rail is measured from those
crossings. The drop on the chip's own M8 and M9 grid above the crossings is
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
The chains invert (the ASAP7 scan flop has only an inverted output), and the
chain order is given in the hand-off's scan definition.
