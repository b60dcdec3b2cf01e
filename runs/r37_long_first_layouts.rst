r37: release 5.0, the first layouts and the clock tree
======================================================

Release 5.0's RTL (``eco/long/``) went through release 1.0's stages with the
derivative's settings and floorplan (``flow/long/``) into ``build/long``. A
whole flow took 2 to 5 minutes here, so each idea ran to the routed database
and was judged there by the flow's timing, the project's clock report and,
for the kept form, the sign-off (run r38). Synthesis gave 52,149 cells and
the floorplan a starting utilization of 53.5% (53.8% with the spares).

The floorplan was the plan's first sketch throughout: sixteen history macros
in abutted facing pairs along the north edge, the tap store on the south edge
west of the output pins, the echo-tap guides under their copies, and
release 3.0's spare grid. Global routing had no overflow in any run. The
kept form uses 15.1% of the tracks, 27.2% in the channels, 6.6% in the band,
31.7% in the centre and 13.9% over the macros, with its worst gcell at 76.5%
(189.5, 28.8 um), beside the tap store.

.. list-table::
   :header-rows: 1

   * - form
     - setup, hold in the flow (ps)
     - zone skews west / centre / east (ps)
     - SRAM leads (ps)
     - kept
   * - leaf gates outside the guides, the flow's own extraction, 16 ps
       guard
     - +16.0, +9.3
     - 25.6 / 37.0 / 67.3
     - 39.5 to 59.7
     - no: one late gate with its own tree
   * - gates split by register cluster, own extraction
     - Vt recovery stopped
     - not reached
     - not reached
     - no: one miss of 0.5 ps that no swap explained
   * - split gates, OpenROAD's extraction, 3 ps guard
     - +3.0, +7.9
     - 41.7 / 32.3 / 25.2
     - 37.1 to 61.9
     - yes, as the base
   * - early leaves delayed, against the latest register
     - +3.0, +3.0
     - 30.4 / 53.6 / 52.4
     - not read
     - no: 1,091 leaves delayed
   * - early leaves delayed, against the 99th percentile, 26 ps
     - +3.0, +5.0
     - 34.0 / 31.9 / 24.8
     - in the plan
     - no: the same rule delayed 386 leaves on the next floorplan
   * - leaf gates in the centre only
     - +3.0, +5.1
     - 32.6 / 36.6 / 80.7
     - 39.1 to 60.2
     - no
   * - tap store half a track lower
     - -73.1, -15.6
     - 76.4 / 83.7 / 48.0
     - -46.3 to 48.6
     - no: its pins left the tracks
   * - the base with the tap store back on its track
     - +3.0, +8.3
     - 37.3 / 30.3 / 30.1
     - 34.2 to 58.7
     - no: a logic site 34.6 um from the nearest spare group
   * - one SRAM branch per copy
     - +3.0, +2.9
     - 39.8 / 30.5 / 32.1
     - 23.2 to 52.8
     - no
   * - no leaf gates (release 3.0's tree)
     - +3.0, -0.9
     - 36.4 / 61.0 / 28.1, insertion 408.8
     - -19.7 to 50.2
     - no
   * - the base, spare groups beside the tap store and two in the centre
     - +3.0, +8.2
     - 44.1 / 37.2 / 38.0
     - 33.1 to 59.3
     - yes, the release

The first run used release 4.0's settings with the guides on and leaf gates
kept out of them. A gate of copy 2's waiting pair had one register 41 um from
its seven others, so it kept a buffered tree and its registers arrived at
328 ps against 295 ps for the leaf gates around them. Such gates are now
copied once for each cluster of registers within the 20 um leaf span (105 to
118 copies), so every gate outside the guides is a leaf.

With the split gates, Vt recovery on the flow's own extraction ended with one
setup endpoint 0.5 ps under its 16 ps guard that no swap on its path
explained, and stopped. The derivative then took the extraction of run r36:
OpenROAD extracts the routed DEF with the platform's via values, which gives
the sign-off's parasitics, and Vt recovery and the final timing read that
file. The setup guard fell to 3 ps, and the sign-off then read the worst
setup within 0.1 ps of the flow (+3.0 against +3.0 ps, run r38).

The zone skews stayed over the plan's 28 ps. In each zone the earliest
registers sit behind leaf gates (for example copy 0's ``even_data`` at
257.5 ps) and the latest behind buffered subtrees: the guides' ICGx3 gates,
the echo taps' ungated leaves and the spare flops (up to 335 ps). The tree
builder balances a leaf gate at its clock pin, so its registers arrive
without the subtree's levels. Delaying the early leaves with a small buffer
at the tree stage worked only as far as the tree's own estimates follow the
extraction, which they did not: against the latest register it delayed 1,091
of 1,798 leaves, and against the 99th percentile it delayed 16 leaves on one
floorplan and 386 on the next. Keeping the leaf gates in the centre only, or
dropping them (release 3.0's tree everywhere), made the centre worse (36.6
and 61.0 ps) and took the insertion over 400 ps. None of these is kept, and
the clock plan stays open (specification, Release 5.0).

Moving the tap store half a track lower, onto the core's edge, put its pins
off the M4 tracks. Its clock pin then led by -46 ps after routing, and setup
fell to -73 ps, so the store stays one track up and the floorplan check
allows the half track that place_macro adds (0.072 um above the edge).

The SRAM leads of the base moved by -4.5 to +13.3 ps in routing, +5.8 ps on
average, from the tree's 33.2 to 51.6 ps to 33.1 to 59.3 ps. The pins that
lead too little are late already at the tree, which only adds delay to early
pins, so a larger aim does not mend them. One branch buffer for each copy's
four macros left them later still.

Not run: a tree that balances leaf gates by their registers' arrival, and
moving the loop's registers into one guide under the centre.
