r25: one make signoff of all five releases from a clean checkout
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
fe52446 with an empty build folder, on this machine, in 90.6 minutes, and
exited 0: every step of the target passed.

::

    SIGNOFF PASS balas_req: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_compact-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    build/flow/final.def: OK
    build/eco1/flow/final.def: OK
    build/compact/flow/final.def: OK
    build/compact_eco1/flow/final.def: OK
    figures (balas_req_fast): synth_cells=53012 cell_area_um2=9436.9 wire_length_um=4.0444e+05 power_mw=68.177 period_ns=0.909 setup_slack_ns=0.00676 hold_slack_ns=0.008732

- The rebuild check found the final DEFs of releases 1.0 and 1.1 equal to
  run r09's, release 2.0's to run r14's and release 2.1's to run r17's, byte
  for byte.
- Release 3.0's final DEF equals run r23's (sha256 dbb22f39...), so its
  figures are r23's to every digit.
- ``--record`` wrote every configuration's figures, and runs/signoff.csv in
  the clone was left unchanged, so each release's figures equal its recorded
  row. The lock check is not applicable in a clone with no locked folder
  beside it; the release runs (r06, r10, r13, r16 and r24) compared the lock.
- The benches at sizes 1 and 3 passed for every release; release 3.0's ran 12
  runs at size 2 and 9 each at sizes 1 and 3, bit-exact on the grade's RTL,
  with coverage 100% and 28 of 30 mutants at size 2.
- The project's checks passed on each database: five floorplan checks (and
  the grade's self-test), five random-start resets of 8 seeds (release 1.1's
  included), five scan flushes (the grade's with its 68 spare flops on the
  chains), the four-state runs on RTL and netlist of each, five clock reports
  (all met), the Vt mix and leakage of each, and release 3.0's leakage before
  recovery (1.2851 mW, 1.2248 mW after).
