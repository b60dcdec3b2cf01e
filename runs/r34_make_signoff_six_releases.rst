r34: one make signoff of all six releases from a clean checkout
===============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
88001b6 with an empty build folder, on this machine, in 122.2 minutes, and
exited 0: every step of the target passed.

::

    SIGNOFF PASS balas_req: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_compact-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    build/flow/final.def: OK
    build/eco1/flow/final.def: OK
    build/compact/flow/final.def: OK
    build/compact_eco1/flow/final.def: OK
    build/fast/flow/final.def: OK
    figures (balas_req_lp): synth_cells=50848 cell_area_um2=8810.6 wire_length_um=3.7916e+05 power_mw=59.517 period_ns=1 setup_slack_ns=0.010568 hold_slack_ns=0.00908

- The rebuild check found the final DEFs of releases 1.0 and 1.1 equal to
  run r09's, release 2.0's to run r14's, release 2.1's to run r17's and
  release 3.0's to run r23's, byte for byte, after the shared scripts took the
  low-power build's options (R51).
- Release 4.0's final DEF equals that of run r33 (sha256 9d7a1207...), so its
  figures are r33's to every digit.
- ``--record`` wrote every configuration's figures. In the clone
  runs/signoff.csv changed only by release 4.0's new row, which was then
  committed (c65d327), so the older releases' figures equal their recorded
  rows. The lock check is not applicable in a clone with no locked folder
  beside it; the release runs (r06, r10, r13, r16, r24 and r35) compared the
  lock.
- The benches at sizes 1 and 3 passed for every release; release 4.0's ran
  12 runs at size 2 and 9 each at sizes 1 and 3, bit-exact on its RTL, with
  coverage 100% and 28 of 30 mutants (20 of 20 in control logic) at size 2.
- The project's checks passed on each database: six floorplan checks (and the
  self-tests of releases 3.0 and 4.0), six random-start resets of 8 seeds,
  six scan flushes (those of releases 3.0 and 4.0 with their 68 spare flops
  on the chains), the four-state runs on RTL and netlist of each, six clock
  reports (all met), the Vt mix and leakage of each, and the leakage before
  recovery of releases 3.0 and 4.0 (1.2451 mW for 4.0, 1.2024 mW after).
