r17: one ``make signoff`` of the four releases
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
e783c4c in an empty build folder, with nothing else running beside it, and
took 130.6 minutes (exit status 0). It is the first single run of the current
make rules that signs off all four releases::

    SIGNOFF PASS balas_req: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_compact-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clean checkout, which has no lock beside
it; the release run compares it (run r16). The benches at sizes 1 and 3 of
each release passed (lock, design and bench, 12 of 12 bench items each).

The rebuild check found the final DEFs of releases 1.0 and 1.1 equal to run
r09's and release 2.0's equal to run r14's, byte for byte::

    build/flow/final.def: OK
    build/eco1/flow/final.def: OK
    build/compact/flow/final.def: OK

Release 2.1's final DEF (sha256 883869fd...) and final netlist equal those of
runs r14 and r15, and its GDS equals run r15's record by record once the dates
in the library and structure headers are left out, so the release run r16 was
made on this same database.

Timeline (UTC, run started 02:17): release 1.0 final DEF 02:22, its sign-off
done 02:44; release 1.1's 02:52 and 03:20; release 2.0's 03:28 and 03:48;
release 2.1's ECO database 03:56 (patch finder, edit 8 s, route 8 s, final
14 s, GDS 73 s), its sign-off done 04:17; the project's checks on the ECO
database ended at 04:28.

Project checks, all passed:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
     - 2.0
     - 2.1
   * - clock report
     - all met
     - all met
     - all met
     - all met (SRAM lead 64.3 ps, west skew 28.6 ps at SS)
   * - floorplan check
     - PASS
     - PASS
     - PASS
     - PASS, with the eight used spares and their reasons; its self-test
       found 23 misses without them
   * - random-start reset, eight seeds
     - PASS
     - not in the target; PASS by hand (below)
     - PASS
     - PASS
   * - scan flush, eight chains
     - PASS
     - PASS
     - PASS
     - PASS (1,158 flops a chain, direct)
   * - four-state runs, RTL and netlist
     - PASS
     - PASS
     - PASS
     - PASS
   * - Vt mix and TT leakage
     - PASS; TT leakage 1.2094 mW
     - PASS; TT leakage 1.2095 mW
     - PASS; TT leakage 1.2040 mW
     - equal to release 2.0's, line by line

``make signoff`` runs no random-start reset on release 1.1's RTL. On the same
checkout after the run, ``make reset-random RESET_DESIGN=build/eco1/design.json
RESET_DIR=build/eco1/reset`` passed all eight seeds (7 s).

Release 2.1's sign-off figures equal run r15's and are the rows already in
runs/signoff.csv, which the run wrote again unchanged: setup +6.257 ps at SS,
hold +9.06 ps at FF, 20 nets rerouted, no cell added, removed, moved or
resized, power 62.252 mW, wire 364,835 um. The mutants left only the two
known survivors in each release (28 of 30). The new paths on extracted wires
(``reports/final_new_paths.txt``) equal run r15's::

    cell                   pin      setup SS      hold FF      hold SS
    spare_g07_sdfhx1_0     QN          612.2         52.9        121.8
    spare_g07_nand2x1_0    Y           299.0         86.2        184.1
    spare_g07_nand2x1_1    Y           299.0         52.9        121.8
    spare_g07_aoi21x1_0    Y           299.0         52.9        121.8
    spare_g07_invx2_0      Y           299.0         52.9        121.8
    spare_g07_nor2x1_0     Y           277.0        167.5        338.0
    spare_g07_invx2_1      Y           146.9        118.2        260.6
    spare_g07_aoi21x1_1    Y           146.9         99.7        208.4
