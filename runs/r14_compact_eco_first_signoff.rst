r14: release 2.1's first metal-only ECO and its sign-off
=========================================================

A development run in the working tree. The build folder started empty, so
release 2.0 was first rebuilt from commit 9ce6157 and signed off, and its
figures equal those of run r12 to the digits recorded (setup +6.257 ps, hold
+9.06 ps, wire length 364,729 um, power 62.2513 mW). Its final DEF is kept as
``runs/r14_compact_final_def.sha256``, because r12's was not. Release 1.0's DEF
matched run r09's.

The ECO then ran on that database from commit c770b98, with the model and test
patches of release 2.1 present in the working tree before they were committed
(c6ef03c). The patch finder took 2.0 minutes, the layout stages 30 s and the
GDS 72 s. ``signoff run signoff/balas_req_compact_eco1.toml`` passed every
check but the record, which had no row for the new configuration yet::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for balas_req_compact-eco1: run once with --record, and commit it
    figures: ... wire_length_um=3.6483e+05 power_mw=62.252 period_ns=1 setup_slack_ns=0.006257 hold_slack_ns=0.00906

The equivalence reference is the fresh synthesis of the patched RTL
(``build/compact_eco1/flow/synth.v``), which the check proved against the ECO
netlist, unlike release 1.1's (run r08).

The patch
---------

The finder found the cut-off term (as its complement), the STATUS write
decode, write data bit 3 and the unit reset as single nets of release 2.0,
each by proof. The STATUS select and read bit 3 exist as no single net. The
select is the NOR of the two decode terms beside STATUS bit 0 at its OA332,
and the flag joins the read path of payload bit 3 at ``_037470_``, at logic
level 4, the first of 32 nets that take it. From the finder's report::

    cut     cut_off (word that cuts off an open burst): _028540_, driver 16.5 um from the group; 1 proved equal
    write   u_config_regs.status_write (STATUS write decode): _043752_, driver 11.0 um from the group; 1 proved equal
    data    word_value[3] (write data bit 3): net6, driver 56.7 um from the group; 4 proved equal
    reset   reg:u_stream_in.centre_rst_n[0] (unit reset of config_regs, active low): net46, driver 15.4 um from the group; 5 proved equal
    Group: spare_g07 (nearest the STATUS register); ranking spare_g07 14.5 um, spare_g06 47.2 um, spare_g09 49.3 um, spare_g05 55.4 um
    Scan: spare_g07_sdfhx1_0 stays off the chains (0 links on leaf clknet_leaf_94_clock_centre6246)
    Proofs of the changed cones against the probe
      STATUS select cutoff_select: equivalent (10/7 gates, proof0012)
      u_config_regs.cut_off_flag$_SDFFE_PP0P_: equivalent (34/40 gates, proof0013)
      u_stream_in.stage_payload[3]$_DFFE_PP_: equivalent (175/210 gates, proof0014)
    Simulation: 9265 registers and 47 outputs over 32 x 8192 vectors

The first search for the nets failed because the probe kept the reset leaf's
net with a keep attribute, which made synthesis build the synchronous resets
as logic and name 1,800 registers differently. The probe now keeps only the
other signals, takes the reset as its leaf register, and the finder stops if
any register fails to pair by name.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (this run's rebuild, equal to r12)
     - release 2.1 (this run)
   * - spares used
     - none
     - group 7: SDFHx1 0 (flag), NAND2x1 0 and 1, AOI21x1 0 and 1, INVx2 0
       and 1, NOR2x1 0
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0 (goals 0)
   * - nets rerouted
     - none
     - 20 (goal at most 24): the 19 whose pins changed and one neighbour,
       ``_019865_``
   * - signal wire length by layer (um)
     - 364,729.2
     - +105.7: M2 +5.6, M3 -9.8, M4 -0.4, M5 +77.2, M6 +33.1, M7 0, M8 and
       M9 untouched
   * - new paths, worst setup at SS
     - none
     - +146.9 ps (read bit 3 into the payload), +299.0 ps into the flag
   * - new paths, worst hold at FF / SS
     - none
     - +52.9 ps / +121.8 ps
   * - worst setup at SS, func and shift
     - +6.3 ps, +6,699 ps
     - the same
   * - worst hold at FF, func and shift
     - +9.1 ps, +9.1 ps
     - the same
   * - static IR drop, VDD and VSS
     - 0.96%, 0.73%
     - 0.96%, 0.73%
   * - power on the workload
     - 62.25 mW
     - 62.25 mW
   * - Vt mix by count, SLVT / LVT / RVT
     - 4.7% / 23.8% / 71.5%
     - equal, line by line
   * - TT leakage
     - 1.2040 mW
     - equal
   * - clock: latest arrival, zone skew, SRAM lead at SS
     - 293.9 ps, 28.6 ps (west), 48.6 to 64.3 ps
     - the same
   * - run time
     - flow 6 min, sign-off 23 min
     - patch 2.0 min, layout 30 s, GDS 72 s, sign-off 23 min

The new paths' figures come from the flow's timing on extracted wires with
``scan_en`` free (``reports/final_new_paths.txt``), so they cover both modes.
The sign-off's worst paths are all outside the change.

.. image:: ../doc/images/eco_closeup_compact.png

The close-up shows group 7 and every net whose pins changed: the used spares
(green), the eight new nets (yellow) and release 2.0's seven functional nets
that the router drew again (magenta). Seven of the new nets stay within 2 um
of the group's centre, and the eighth runs 17 um to the AO32 of payload bit 3.
The old nets are redrawn whole, which is where the wire length moves.

After the commit of the checks (9482865), ``make compact-eco1-checks`` passed
on this database: the floorplan check with its used spares and its self-test
(23 misses without them, naming every used spare), eight random-start resets,
the scan flush of all eight chains, the four-state runs of the RTL and the
netlist, the clock report, and the Vt mix and leakage equal to release 2.0's.
``make compact-eco1-case-faults`` saw the case catch all nine faults. The
release run and the hand-off views were not run here; runs r15 and r16 take
them on the whole build.
