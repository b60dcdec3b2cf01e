r02: clock tree and routing
===========================

The first pass behind placement, on the netlist of the trial run before the
last front-end changes, with ``make final clock-report`` from
``detail_place.odb``. It decided the structure of the clock tree and the
settings of the routing stages that r03 then ran unchanged.

The tree builder's own tree from ``clk`` gave 26 ps of skew and 232 ps of
mean insertion, but not the plan's structure. A hand-built trunk given to the
builder as its list of clock nets left the gated branches unbalanced (208 ps
of skew and slews of 1 ns in a zone), so it was dropped. The tree that stands
has a root buffer at the middle of the strip and a driver at the centre of
each zone. Each zone's tree is built as a clock of its own (14 to 19 ps of
skew), the zones are balanced with delay buffers and then by the size of each
zone driver.

An ICGx1 alone took 184 ps at SS to drive the 25 fF clock pin of an SRAM, so
each SRAM gate drives its pin through a BUFx8. With the SRAM gates tapped
straight off the trunk, the east zone's delay buffers were loaded and that
zone came 80 ps late. One branch buffer per zone now feeds the SRAM gates,
with delay buffers in front of each gate to set how early the SRAMs are clocked.

Balancing on the placement estimates left zone skew of 75 to 130 ps after
routing, because the estimate priced the 127 um trunk to the west wing at
98 ps where extraction gives 30 ps. The stages behind the tree now estimate
wires by the extraction rules, and the tree is balanced on global routes.
Zone skew then fell to 18 to 26 ps.

M6 and M7 allow only the widths of their width table, and a double-width rule
there was drawn at the least width, with 492 um of taper. The trunk's rule is
double width on M4 and M5 and double spacing on M4 to M7, which the plan did
not say. The trunk still routes on M6 and M7.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack, SS (ps)
     - setup TNS, SS (ps)
     - hold worst slack, FF (ps)
   * - after the tree, before repair
     - -53.1
     - -4,761
     - -48.0
   * - after repair
     - +24.7
     - 0
     - +5.8
   * - after global route and repair
     - +10.7
     - 0
     - +8.3
   * - routed, extracted
     - +10.7
     - 0
     - +8.1

Global route ended with no overflow (the first attempts were 1,392 tracks
over, all cleared), and detailed route with no marker. The partial sign-off
run on this layout (placement, grid, macros, routing, electrical, slack and
clocks) passed all seven checks: setup +18.4 ps and hold +16.0 ps at SS,
hold +8.0 ps at FF, clock slew 31.3 ps at TT, and the worst port register
9.7 ps from the mean arrival.

Not run here: the GDS decks, power and IR, and the function and logic
groups.
