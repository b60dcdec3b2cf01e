r08: the ECO's sign-off, and its equivalence reference
======================================================

With the names of r07 mended, the whole sign-off of ``signoff/balas_req_eco1.toml``
ran on the ECO database (commit 3f5a057 with the edit stage of that commit). Every
layout, timing, function and frozen check passed, with release 1.0's worst slacks
unchanged, and two checks failed:

::

    PASS  frozen       6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1013 of 28522 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 472 of 9273 registers' next states are undecided:
                  g_echo[0].u_echo_tap.sum[10], g_echo[0].u_echo_tap.sum[11], ... and 467 more
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for balas_req-eco1
    figures: setup_slack_ns=0.007161 hold_slack_ns=0.007724 power_mw=62.64 synth_cells=50604

The undecided registers are the echo tap sums (232), the tap update steps
(120), the S7 products (108) and the echo gain results (12), none of which the
change touches. The reference was a fresh synthesis of the patched RTL, which
builds these multipliers and sums in another form than release 1.0's cells,
and the check's SAT limits do not bridge the two. The ECO keeps release 1.0's
cells, so the reference that matches it is release 1.0's synthesized netlist
with the same change. The patch finder now writes that netlist too (a synthesis
view: release 1.0's ``synth.v`` as the old netlist, the new flops with their
synthesized masters), and its own check finds it equal to the fresh synthesis
in every register, output and macro input over 32 x 8192 random vectors. With it
as ``files.synth``, the equivalence check proves all 9,273 registers in 54 s. The
check against the patched RTL itself is unchanged and passed in both runs. The
record row comes from the next whole run, which records.

The ECO's figures against release 1.0 (run r05):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r05)
     - ECO (r08)
   * - setup worst slack at SS
     - +7.2 ps
     - +7.2 ps
   * - hold worst slack at FF
     - +7.7 ps
     - +7.7 ps
   * - power on the workload
     - 62.6 mW
     - 62.6 mW
   * - cells added, removed, moved
     - none
     - 106, 2, 0 (bounds 118, 2, 0)
   * - nets rerouted
     - none
     - 174 (bound 201), of them 161 with changed pins
   * - IR drop, DRC
     - 0.69%, 0
     - 0.69%, 0
   * - clock skew, slew at TT
     - 35.8 ps, 30.8 ps
     - 35.7 ps, 30.8 ps
