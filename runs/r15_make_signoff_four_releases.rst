r15: ``make signoff`` of the four releases
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
9482865 in an empty build folder and took 132 minutes, 28 of them beside a CI
run. It rebuilt releases 1.0 and 1.1 with the final DEFs of run r09 and
release 2.0 with that of run r14, byte for byte::

    build/flow/final.def: OK
    build/eco1/flow/final.def: OK
    build/compact/flow/final.def: OK

and gave SIGNOFF PASS for ``balas_req``, ``balas_req-eco1`` and
``balas_req_compact``, with every project check passing on their databases.
Release 2.1's ECO built (patch finder, edit 6 s, route 7 s, final 8 s, GDS
65 s), and its final DEF equals run r14's. Its sign-off failed three checks
that could not run::

    SIGNOFF FAIL balas_req_compact-eco1 (not signed off): 25 passed; failed: gatesim, size, equiv
            error run: files.synth: there is no file build/compact_eco1/flow/synth.v

The configuration's reference is the synthesis of release 2.1's RTL, which no
layout stage reads, and ``make compact-eco1`` did not build it. In run r14
the file stood in the working build folder from an earlier step, so the gap
showed only from a clean checkout. Commit dff0650 makes ``make compact-eco1``
build it. The project's own checks on the ECO database passed in the same
run: the floorplan check with its used spares and its self-test, eight
random-start resets, the scan flush of all eight chains, both four-state runs,
the clock report, and the Vt mix and leakage equal to release 2.0's.

The same checkout was then brought to dff0650, which changes only that make
rule. ``make -n compact-eco1`` would have rebuilt nothing but the reference
synthesis (and the probe, whose make include changed), which was built, and
``signoff run signoff/balas_req_compact_eco1.toml --record`` ran again on the
unchanged database:

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  goals        8 of 8 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS balas_req_compact-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

It took 23 minutes. The figures equal run r14's: setup +6.257 ps, hold +9.06
ps, 20 nets rerouted, no cell added, removed, moved or resized, power 62.252
mW, IR 0.96% on VDD and 0.73% on VSS. The mutants this time left only the two
known survivors (28 of 30, 20 of 20 in control logic), since ``pair_end`` was
proved equivalent.

The benches of release 2.1 at sizes 1 and 3 had passed in the ``make signoff``
run. A whole ``make signoff`` of dff0650 giving all four verdicts in one run
was not run in this session.

The new paths on extracted wires (``reports/final_new_paths.txt``), with
``scan_en`` free so that both modes are covered::

    cell                   pin      setup SS      hold FF      hold SS
    spare_g07_sdfhx1_0     QN          612.2         52.9        121.8
    spare_g07_nand2x1_0    Y           299.0         86.2        184.1
    spare_g07_aoi21x1_0    Y           299.0         52.9        121.8
    spare_g07_nor2x1_0     Y           277.0        167.5        338.0
    spare_g07_invx2_1      Y           146.9        118.2        260.6
    spare_g07_aoi21x1_1    Y           146.9         99.7        208.4
