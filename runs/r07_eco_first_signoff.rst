r07: the first sign-off of the release 1.1 ECO
==============================================

The ECO of release 1.1 (the STATUS clipping flags) ran on release 1.0's final
database, rebuilt bit for bit from the committed tree (its DEF equal to that
of r05), and the whole sign-off of ``signoff/balas_req_eco1.toml`` ran on its
result. The run was stopped after its layout, timing and function checks had
reported, because two checks had failed on causes that needed no more of it.

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 65 of 65549 loaded nets have no or partial parasitics (unrouted or open?):
                 _000563_, _000565_, _005150_, clknet_leaf_0__010143_, clknet_leaf_129_clock_centre7351 and 60 more
    FAIL  frozen       5 of 6 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          7 of 7 items passed

Every one of the 65 nets touched a new instance, and the routing and LVS
checks passed on them, so the wires were there. The database keeps the
brackets of an escaped Verilog name escaped (``u_stream_out.out_data\[1\]$_SDFF_PP0_``),
while the new flops had been created with plain brackets. The DEF then held
two spellings, and the netlist that sign-off builds from it no longer matched
the names in its own parasitics for those instances. The edit stage now gives
every new instance and net the escaped spelling. The fill, which the edit
stage removes and inserts again, is left out of the frozen comparison by the
check itself, so the exception for it matched nothing. It is no longer
listed, and the configuration says why.

Earlier trial runs of the ECO, before this one, set the clock and timing
rules of the edit stage:

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup at SS, flow (ps)
     - cause
     - fix
   * - clip bits taken at the end of S8 into flags on an ungated leaf
     - -60.9
     - the saturation selects arrive about 870 ps after the clock, and the
       ungated leaf is 50 ps earlier than the gated S8 leaves
     - the RTL patch registers the clip bits with the S8 output under its
       clock gate, and the clear carry grows by one register
   * - new flops on the nearest ungated leaf
     - +7.2 (release 1.0: +12.0)
     - the rerouted leaf ``clknet_leaf_128`` came 3.2 ps later and launched
       release 1.0's worst path
     - a leaf qualifies only with 30 ps of setup and 15 ps of hold slack at its
       flops
   * - clip bits on the nearest gated leaf
     - +4.6
     - that leaf was 7 ps earlier than the leaves of ``s8_y``
     - of the nearest qualified leaves below the right gates, the latest one
   * - Vt steps after hold repair
     - hold +6.9 at FF on a new scan link
     - a clip flop stepped to SLVT after its link was repaired
     - the steps come before hold repair, at the hold guard of 15 ps
