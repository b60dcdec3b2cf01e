r49: releases 2.0 and 2.1 on the sign-off's parasitics, with the clock balance
==============================================================================

Until this run release 2.1's clock report read the ECO database's own
extraction, while release 2.0's read OpenROAD's extraction of the routed DEF,
which gives the sign-off's parasitics (run r46). The first step of this run
gave release 2.1's report that extraction too, on run r46's database of
release 2.1:

.. list-table::
   :header-rows: 1

   * - clock report at SS (run r46's databases)
     - zone skews west / centre / east (ps)
     - latest register in the east (ps)
   * - release 2.0, sign-off's parasitics
     - 24.9 / 19.6 / 29.9
     - 296.0
   * - release 2.1, the ECO's own extraction
     - 21.9 / 18.7 / 25.8
     - 290.0
   * - release 2.1, sign-off's parasitics
     - 24.9 / 19.6 / 30.1
     - 296.2

Release 2.1 missed the plan's 30 ps in the east zone by 0.1 ps. Its tree and
cells are release 2.0's, which the ECO may not change, and the extraction of
release 2.0's final DEF read 29.9 ps as its routed DEF does, so the 0.2 ps
come from the ECO's 22 rerouted nets. The zone can only be mended in release
2.0. Commit c781f14 therefore gives release 2.0 what releases 1.1, 3.0 and
4.0 got in run r46: Vt recovery and the final stage read OpenROAD's
extraction of the routed DEF (``FLOW_EXTRACTION`` open), and release 5.0's
clock balance runs at the start of Vt recovery with release 5.0's aims (26 ps
a zone, SRAM lead 50 +- 9 ps). Release 2.1's ECO writes its routed DEF,
OpenROAD extracts it, and the ECO's final stage and clock report read that
extraction instead of the layout tool's own.

Release 2.0's stages up to detailed routing are unchanged. The balance kept
one swap, a clock cell towards SLVT, which took the zones from 24.9 / 19.6 /
29.9 ps to 20.7 / 19.6 / 23.9 ps. Wires and places are run r46's: the NETS
section of the final DEF is equal, and the COMPONENTS section differs only in
threshold flavours. With the stage's own extraction release 2.0's Vt recovery
had started from +11.5 ps of setup at SS; on the sign-off's parasitics it
started from +19.9 ps and ended at +12.0 ps.

Release 2.1's spare-cell patch is the same, it changes the pins of the same
21 nets, and 22 nets are rerouted, one neighbour (``_035225_``) in place of
run r46's (``_000469_``). With the ECO's final stage still on the layout
tool's own extraction it read -7.4 ps of setup at SS on a path of release
2.0's (``u_tap_update.s13_set`` to ``tap_q[7][3]``), where release 2.0's
final stage reads no path under +12.0 ps on the sign-off's parasitics, so the
ECO moved to that extraction before its sign-off. It then reads +6.4 ps, on the
path from ``scan_en`` to a clock gate's test enable, whose port budget counts
from the registers' mean clock arrival on the stage's placement estimates
(306.1 ps); on the extracted wires the mean is 299.2 ps and the path has
+13.3 ps, in release 2.0 as in release 2.1. The sign-off times that path in
``shift``.

Steps and results:

::

    build (restarted from run r46's routed database of release 2.0):
      vt_recovery, final, the ECO of release 2.1           final DEFs aa8d9667... and 355e8c2a...
    clean checkout of c781f14, empty build folder,
      make compact-eco1 (synthesis to the ECO's GDS)        the same two DEFs byte for byte
    signoff run signoff/balas_req_compact.toml --record     SIGNOFF PASS balas_req_compact: 28 passed
    signoff run signoff/balas_req_compact_eco1.toml --record
                                                            SIGNOFF PASS balas_req_compact-eco1: 29 passed
    make compact-checks        floorplan check PASS, RESET RANDOM PASS (8 seeds), SCAN PASS,
                               XPROP PASS (RTL and netlist), VT MIX PASS, clock report All met
    make compact-eco1-checks   floorplan check and self-test PASS, RESET RANDOM PASS, SCAN PASS
                               (chain 7: 1,160 flops), XPROP PASS, clock report All met
    make compact-eco1-same-cells   Vt mix and leakage of release 2.1 equal release 2.0's
    make compact-views, make compact-eco1-views   VIEWS PASS (104 ports, 3 models each)
    make compact-eco1-doc-picture  doc/images/eco_closeup_compact.png

The sign-offs ran on the restarted build; the clean build gave the same final
DEFs, which runs/r49_final_defs.sha256 records with the five others of runs
r45 and r46. A whole ``make signoff`` was not run after c781f14.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run r45
     - release 2.0, run r49
     - release 2.1, run r49
   * - setup worst slack at SS (sign-off)
     - +9.2 ps
     - +12.3 ps
     - +12.3 ps
   * - hold worst slack at FF, at SS (sign-off)
     - +9.2 ps, +24.1 ps
     - +9.5 ps, +29.7 ps
     - +9.5 ps, +29.7 ps
   * - power on the workload (sign-off)
     - 62.02 mW
     - 61.99 mW
     - 61.99 mW
   * - static IR drop, VDD / VSS (sign-off)
     - 0.94% / 0.69%
     - 0.94% / 0.69%
     - 0.94% / 0.69%
   * - Vt mix by count, SLVT / LVT / RVT
     - 5.9% / 24.1% / 70.0%
     - 5.5% / 23.7% / 70.8%
     - 5.5% / 23.7% / 70.8%
   * - TT leakage (standard cells)
     - 1.2107 mW (0.0505 mW)
     - 1.2073 mW (0.0471 mW)
     - 1.2073 mW (0.0471 mW)
   * - clock at SS on the sign-off's parasitics: latest register, zone skews, SRAM lead
     - 296.0 ps; 24.9 / 19.6 / 29.9 ps; 44.5 to 59.0 ps
     - 291.0 ps; 20.7 / 19.5 / 23.9 ps; 44.5 to 59.0 ps
     - 291.0 ps; 20.7 / 19.5 / 24.1 ps; 44.5 to 59.0 ps
   * - new paths of the ECO, setup at SS, hold at FF (flow, sign-off's parasitics)
     - none
     - none
     - +100.6 ps, +43.3 ps
   * - ECO goals: cells added, removed, moved, resized; nets rerouted
     - none
     - none
     - 0, 0, 0, 0; 22 (bound 24)

The sign-off's worst setup path of release 2.0 now runs from
``u_tap_update.tap_i[0][1]`` to ``u_short_eq.s7_product_i[0][0][18]``, and
its worst hold at FF from ``g_echo[2].u_history_copy.even_data[27]`` to the
scan input of ``u_stream_in.east_rst_n[0]``. The flow's final stage read
+12.0 ps of setup and +9.5 ps of hold, the sign-off +12.3 and +9.5 ps.
