Design review
=============

The plan was read for failures in three areas (ordinary operation, limits and
errors, budgets), and later by a second read of the plan against the
requirements. Each row is a case that failed on the plan as it stood, worked
step by step. The plan of record (the specification) carries every fix. The
last column names the bench run (``+test=NAME``), check or flow run that
covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Configuration and other reset flops sit behind clock gates whose
       enables are low during reset, so a 4-cycle reset never loads them. A
       read in the first cycle after reset returns the old value.
     - serious
     - The reset forces open every clock gate that drives reset flops (the
       gate's enable includes the reset term).
     - ``registers`` (reads every register in the first cycle after reset),
       ``reset``; four-state simulation from unknown state
   * - R2
     - A step-size write during a burst is applied at the next burst start
       in S1, but the departing burst's last symbols reach the update
       multiply up to 11 cycles later, and use old or new values depending on
       the gap.
     - serious
     - Every per-burst value is staged at the burst start and switched when
       the burst tag reaches the stage that uses it.
     - ``staging`` (writes in the last slots of a burst, gaps of 0 and 20)
   * - R3
     - A tail gain write just after a round close lands before the round's
       commit, so the hardware gives w + update where stream order gives w.
     - serious
     - Stream order is the rule. A write during a pending commit is held and
       applied just after it.
     - ``tail_write`` (writes in slots 1 to 12 after a close, with and
       without a gap)
   * - R4
     - With two taps per arm, symbol 0 of a burst needs its own subcarrier's
       previous sample from 224 cycles earlier, but the delay line holds the
       previous subcarrier's symbol 31.
     - serious
     - The last ``TAPS_PER_ARM`` - 1 samples of each subcarrier are saved at
       the burst end and restored with the tap load, zero while the tap valid
       bit is clear.
     - ``workload`` and ``tail_converge`` (distinct channels per subcarrier,
       every output compared, symbol 0 included); gate-level runs from random
       and all-ones starts
   * - R5
     - Round sums and tail gains without reset: a stream that starts at
       subcarrier 5 after reset adds three bursts into an old round sum.
     - serious
     - Tail gains reset, and a round-open flag per correlator makes the first
       burst sum a load and a close with no burst a no-op.
     - ``reset`` (reset in mid-round, restart at subcarrier 5); gate-level
       runs from random starts
   * - R6
     - The output flags travel with the symbol without reset and stay unknown
       until the first word leaves.
     - serious
     - The output flags are reset, and ``out_data`` is zero while
       ``out_valid`` is low.
     - every bench run checks ``out_data`` while ``out_valid`` is low;
       four-state simulation of the control outputs after reset
   * - R7
     - A reset in mid-burst with the demultiplexer still streaming: the words
       after ``in_ready`` rises are processed with no tap load, the history
       turns odd and the next burst start raises a false error.
     - serious
     - Words are processed only inside an open burst, and after reset or a
       protocol error they are discarded until the next burst start.
     - ``reset``, ``protocol`` (lost burst start, start off position 0,
       repeated subcarrier, subcarrier change, each followed by clean traffic)
   * - R8
     - With the pair write one cycle after the reads, delay 6 puts
       subcarrier 2's last pair write and subcarrier 3's first read on the
       odd bank in one cycle. Delays of 1 and 2 modulo 4 collide at every
       burst boundary.
     - serious
     - Reads issue in S2 with priority, pairs wait in a write buffer, and the
       bypass reads from it. The bank schedule is proved in
       the history schedule note.
     - the history unit bench (all 63 delays, random gaps, both burst
       orders), assertions in ``history_copy``, ``delays`` (2, 3, 5, 6, 63,
       64)
   * - R9
     - A tap accumulator at 32767 rounds half up to 128, which is -128 as an
       8-bit tap. A gain of 24 + j24 rotated by 45 degrees rounds to 34 and
       wraps to -30.
     - serious
     - Rounded taps saturate to -128..127 and rotated gains to -32..31, in the
       RTL and the model.
     - ``saturation``; the model's own self-check
   * - R10
     - With three taps per arm the six tap words need 8 cycles to load, but
       S1 to S7 was 6.
     - moderate
     - The front end is max(6, 2 x ``TAPS_PER_ARM`` + 2) stages.
     - synthesis at every parameter value tried; bench at the chosen value
   * - R11
     - The error path (squaring, 20-bit subtraction, multiply, quantization)
       in two stages needs about 1.0 to 1.05 ns at the slow corner.
     - serious
     - Three error stages, and an 8-cycle loop, within the 10 allowed.
     - placed timing at the slow corner; ``latency`` (``error_to_tap_cycles``)
   * - R12
     - A 250 ps insertion target fails on a 345 um strip, an ICGx1 meets the
       60 ps clock slew at only about eight clock pins, and a 50 ps SRAM
       offset breaks a 30 ps zone skew target.
     - serious
     - Insertion target 400 ps until the first tree, a buffered subtree under
       every gate, LVT allowed in the tree, and macro clock pins measured
       apart.
     - the clock tree run and the project's clock report (not yet run)
   * - R13
     - The plan charged the early SRAM clock to the read path, which in fact
       gains from it. It costs the S2 address and write-data path.
     - moderate
     - Text corrected.
     - slack on S2 and S3 paths at SS and hold at the SRAM inputs at FF (not
       yet run)
   * - R14
     - The SRAM views charge 1.345 pJ a clock edge, so a macro clocked every
       cycle draws about 2.7 mW before the specified figure is added.
     - moderate
     - Each macro's clock is gated by its access enable. The count stays
       above the specification's.
     - sign-off power and IR runs (not yet run)
   * - R15
     - The chip's M8 and M9 add their own drop above the block's pins.
     - moderate
     - None. The block has one level, and the 2% applies from the M8
       crossings. The integration notes state the feed assumption.
     - sign-off IR run with the stated feed points (not yet run)
   * - R16
     - A workload with configuration packets in band cannot reach one symbol
       per cycle.
     - moderate
     - ``symbols_per_cycle`` is measured over a window that carries symbols
       only, with configuration sent before it.
     - ``workload`` (``FIGURE symbols_per_cycle``)
   * - R17
     - With the polarizations swapped the tail correlation loses its sign.
     - moderate
     - Closed by the change after the freeze: the correlators take
       ``t = W^H e``, the error seen through the main taps, so a swapped
       subcarrier gives ``t = (e_Y, e_X)`` and pushes the gains the same way as
       one at identity.
     - ``tail_converge`` at ``TAPS_PER_ARM`` 1, 2 and 3, with subcarriers 4 to 7
       swapped, residual echo checked from readback
   * - R18
     - A subcarrier whose equalizer settles at another phase (a main tap
       near -1 or j) turns the tail correlation, and the shared gains grow
       instead of shrinking. Tests that start from identity taps pass.
     - serious
     - Closed by the same change. At phases -1, ``j`` and ``-j``, ``t`` is
       ``-e``, ``-j e`` and ``j e``, which undoes the turn.
     - ``tail_converge`` at ``TAPS_PER_ARM`` 1, 2 and 3, with subcarriers at 1,
       -1, ``j`` and ``-j``; the model's control run (R26)
   * - R19
     - A restart during or just after a subcarrier's burst is undone by the
       burst's late write-back, which sets the tap valid bit again.
     - serious
     - A restart marks the sets that hold the subcarrier or await its
       write-back, and their write-back leaves the valid bit clear.
     - ``restart`` (restart during a burst, just after it, and idle)
   * - R20
     - A burst start soon after a protocol error loads into the set that the
       burst before the cut-off one is still adapting, and writes another
       subcarrier's taps over it.
     - serious
     - A burst start is accepted only 32 cycles or more after the last
       accepted burst start.
     - ``protocol`` (a burst start 4 cycles after an early error)
   * - R21
     - Outputs depend on input gaps through the 8-cycle update rule, but a
       model that follows stream order alone cannot give both results.
     - serious
     - The update delay is defined as 8 clock cycles, and the model takes
       every input cycle, idle and configuration slots included.
     - ``gaps`` (three idle cycles after symbol 4, random gaps and packets)
   * - R22
     - A burst cut off after an odd number of symbols leaves half a history
       word, and later bursts would start on an odd position.
     - moderate
     - The unpaired last sample is dropped from the history, and the
       position and fill count stay at the last completed pair.
     - ``protocol`` (cuts after 3 and 5 symbols); the history unit bench
   * - R23
     - Change to the plan: the history write buffer holds one pair, not two.
       A second entry would be needed if a cycle could end with two pairs
       waiting. Worked cases: an exhaustive search of the schedule as stated
       (every delay, start position, burst length, cut-off, gap and delay
       change, 126,427 states) and about 10 million samples of the RTL against
       a reference ring. The search found the specification's first wording
       of the write rule wrong (a pair also waits when the waiting pair takes
       the cycle's write, as at delay 5 followed by delay 2), and a wrong
       reason in this row.
     - moderate
     - No functional fault. The wording of the write rule in the
       specification and this row were corrected. The proof in the history
       schedule note shows that every cycle ends with at most one pair
       waiting.
     - the history unit bench and its ``no_dropped_pair`` and
       ``no_shared_bank`` assertions

The change after the freeze (the tail error through the main taps) was read
against the requirements, the plan and the rows above for failing cases, as
the first review was. Two of its four findings were already handled by rules
added after the first review, and the specification now states that the
margin rests on them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R24
     - With ``TAPS_PER_ARM`` = 3 and the initial spike at index 1, every
       index-0 tap rounds to ``w = 0``, so ``t = 0`` and the gains never move.
       A spike at index 1 with two taps fails alike, and a small index-0 tap
       (``h = 16``, ``w = 1``) rounds ``t`` to 0 for ``e`` of -2 to 1. The
       frozen rule failed there too, since the echo of ``x(n - d)`` then shows
       in ``e(n + 1)``.
     - serious
     - The main tap is index 0 by rule. The specification and the interface
       require the initial taps to carry the main cursor there and state that
       the tail does not adapt otherwise.
     - ``tail_converge`` at ``TAPS_PER_ARM`` 1, 2 and 3 with the spike at
       index 0; the model's unit tests of the tap rounding and ``t``
   * - R25
     - Subcarrier 0's burst start closes the round in cycle ``c``, a protocol
       error follows at ``c + 1``, and a subcarrier 1 burst start at ``c + 2``
       would need the new gains by its S5 at ``c + 7``, but the commit comes
       later.
     - moderate
     - Already handled: a burst start is accepted no sooner than 32 cycles
       after the last accepted one, and the commit comes at most 19 cycles
       after the close.
     - ``tail_write`` (subcarrier 0's burst cut off after one symbol, the next
       start at the earliest accepted slot, tail gain writes 2 to 24 cycles
       after the close, before, at and after the commit)
   * - R26
     - The negative control can't diverge on a balanced mix: under the frozen
       rule the drift follows the sum of ``trace(W_s)``, which is 0 for phases
       1, -1, ``j``, ``-j`` and for swapped subcarriers.
     - moderate
     - The control runs on an unbalanced mix, six subcarriers at -1 and two
       at 1.
     - the model's ``test_tail_control``: the frozen rule takes the residual
       from 20,600 to 27,112 in 16 rounds, the rule with ``t`` converges on the
       same stream
   * - R27
     - Three idle cycles inside a burst change which symbols see an update, so
       ``W``, the outputs and ``t`` differ from a model that follows stream
       order alone.
     - moderate
     - Already handled: the update delay is 8 clock cycles and the model takes
       every input cycle.
     - ``gaps``; ``tail_converge`` with random gaps
   * - R28
     - The last symbol of a burst clips X I. In the gap, STATUS is written
       with bit 1 and then read. The gated S8 output register holds that symbol
       through the gap, so a clip taken from it would set the flag again after
       the clear.
     - serious
     - Only a valid symbol sets a flag: the clip bits are registered with the
       symbol and the flags take them only while it is valid.
     - ``status_flags`` (clipping last symbol, clear in the gap, read returns
       clear), at sizes 1, 2 and 3
   * - R29
     - The flags' fan-in in the patched synthesis runs back through the S8
       rounding and sum to the S7 registers. Copied as a cone, that is
       hundreds of cells among locked cells, loading loop registers.
     - serious
     - The first release 1.1, a functional ECO, took the clip terms from
       release 1.0's own saturation-select nets, found by proof, with a tap
       buffer on each. On the mended release 1.0 that ECO added 137 cells
       against its bound of 118 and left -15.2 ps at SS on the S8 sum (run
       r44), so release 1.1 is now laid out anew from synthesis of the
       patched RTL and copies no cone.
     - release 1.1's equivalence check and setup at SS in its sign-off
       (run r46)
   * - R30
     - At ``TAPS_PER_ARM`` = 3 the front end is 8 stages, so a clear carried a
       fixed number of stages lands ahead of a clipping symbol that preceded
       it, and a read after both returns set. No planned test caught an early
       clear.
     - moderate
     - The clear carry is ``F + 2`` registers, which follows the readback
       path's depth at every size.
     - ``status_flags`` at sizes 1 to 3 (clip, then clear, then read returns
       clear; a read of another register with a flag set; reset in mid-traffic
       with a read in the first ready cycle). A carry one register short or
       long fails it
   * - R31
     - A STATUS write after an idle gap is a bubble at S8, whose stage gates
       open only for valid symbols, so a flop on a gated leaf misses the clear,
       and one on a gate that reset does not force open is never reset.
     - moderate
     - The carry and the flags are written in every cycle, so synthesis
       leaves them on ungated leaves. The clip bits are registered with the S8
       output under its enable, so they share its clock gate.
     - ``status_flags`` (clear in a gap, reset) on the RTL and on release
       1.1's netlist in its sign-off's gate-level runs; the four-state run
   * - R32
     - Release 1.0's final database is filled, so new cells have no free site
       with every old cell locked, and the new flop-to-flop and scan paths
       cross leaves with up to about 30 ps of skew at the fast corner with no
       hold repair planned.
     - moderate
     - The ECO removed fill before placement and inserted it again after,
       and repaired hold with new cells only. Release 1.1 is now laid out
       anew from synthesis, so its flops are placed, stitched and repaired for
       hold with the rest, and fill goes in once.
     - hold at FF in both modes in release 1.1's sign-off (run r46)

Release 2.0, the compact derivative with spare cells, was read against the
requirements, the plan and the rows above for failing cases in the same way.
The specification (Release 2.0: compact derivative) carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R33
     - The spare groups exist from the floorplan on, and the stitch takes every
       scan flop by its place, so a spare flop at x = 40 um joins its band's
       chain. With its clock pin tied it does not shift, and every bit behind
       it reads a fixed value in the scan flush.
     - serious
     - The stitch skips every ``spare_*`` flop. Release 1.0 has no spares, so
       its rebuild stays byte-equal.
     - the scan flush through every chain of the derivative's final netlist,
       whose trace also fails on a spare flop on a chain (run r11: 9,328 scan
       flops, the 64 spares on none, 8 chains of 1,158); the floorplan
       check's item that no spare flop is on a chain; the check in
       ``make signoff`` that every release rebuilds with its final DEF of runs
       r45, r46 and r49, byte for byte
   * - R34
     - A spare flop with its clock pin tied is an unclocked register. Its D, SI
       and SE pins are endpoints without a check, so the CI flow fails on
       unconstrained endpoints, and sign-off times them alike.
     - serious
     - Each spare flop is on ``clk`` from the floorplan, so the clock tree
       hangs it on the nearest ungated leaf as a balanced sink, with D, SI
       and SE tied.
     - the constraint check at the end of the placed flow in CI, which fails
       on any unconstrained endpoint. It failed once in run r11, while the
       spare clock pins were still open, with 48 unclocked register pins. The
       floorplan check requires every spare flop on a clock leaf buffer, the
       clock report counts the spares among the zones' registers, and the
       derivative's sign-off times them with the rest
   * - R35
     - The plan keeps two cycles of the latency limit for timing fixes, but
       the short-tap update delay is part of the function. A ninth loop
       register makes an error reach the taps one symbol later than the
       locked model says, and the first output whose rounded tap differs fails
       the bench.
     - moderate
     - The derivative keeps the loop at 8 stages and closes its timing by
       placement, sizing, Vt and moving logic between the loop's stages.
     - the locked bench, bit-exact against the locked model at sizes 1, 2 and
       3 through the derivative's sign-off configurations, and ``latency``
       (``error_to_tap_cycles`` must be 8)
   * - R36
     - The same power in a die 15% smaller, with M7 pins 8% shorter and fewer
       of them, raises the current at each M8 crossing, and the chip's own drop
       above the crossings adds to the block's.
     - moderate
     - None, as in R15. The block is one level, and the 2% applies from the
       crossings. The integration notes restate the feed points for the new
       width (90 for VDD and 93 for VSS, against 132 and 99) and leave the
       chip's drop to the chip. Release 1.0 measured 0.69% (run r05).
     - the IR check in the sign-off of the derivative, fed at the points
       generated from its own final DEF
   * - R37
     - The plan gave the core and the band on mixed bases. The band was 29 um
       in release 1.0 without keep-outs and 21.5 um in the derivative with
       them, so the loss read 26%, and the die margin was not stated.
     - moderate
     - The die is set at the goal first with release 1.0's margin of 1.08 um,
       and the core is the largest 5:1 core in whole rows whose die fits
       (326.70 x 65.34 um, die 22,198 um2). On one basis, from the DEFs, the
       band under the keep-outs goes from 27.26 to 21.30 um and the
       full-height centre from 141.00 to 112.22 um, 22% and 20% less.
     - the specification's derivation; the sign-off goal on ``die_area_um2``
       (at most 22,325 um2); the floorplan check, which holds the die and core
       to the floorplan's record and the starting utilization to the settings
       within one point

Release 2.1, the burst cut-off flag made as a metal-only ECO with release
2.0's spare cells, was read against the requirements, the plan and the rows
above in the same way. The specification (Release 2.1: burst cut-off flag)
carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R38
     - The plan ORs the flag into read bit 3 but names no STATUS read select,
       and the write decode cannot stand in for one, because ``write`` is low
       for every read packet. After a cut-off, CONTROL would read 0x000B for
       0x0003 and an unlisted address 0x0008 for 0. With the write decode as
       the select, a STATUS read right behind the cutting word returns 0x0001
       for 0x0009.
     - serious
     - The flag is ANDed with the STATUS decode that gates bit 0 into the read
       data. In release 2.0's netlist that decode is the pair of terms beside
       STATUS bit 0 at its read gate, joined by one spare NOR, which a proof
       holds equal to the patched RTL's select.
     - ``cut_off_flag`` (every register and an unlisted address read with bit
       3 set) at every size on the patched RTL and on the ECO netlist (the
       sign-off gate-level runs); the proofs of the patch finder
   * - R39
     - The plan applies the 2.1 patches after release 1.1's. Had release 2.0
       moved logic between loop stages by a patch of its own, the reference
       would lack it, and the equivalence and rtl checks would compare the
       ECO netlist's registers against another split. Release 2.0 has no
       patch of its own, so the case does not arise today.
     - moderate
     - The patches apply to a copy of release 2.0's tree, after every patch
       that it has.
     - the ECO configuration's equiv and rtl checks
   * - R40
     - Joining a chain makes two new QN to SI links. Between flops on
       different leaves they see up to about 30 ps of skew at FF in
       ``shift``. Release 1.1's ECO needed 28 hold buffers for such links of
       20 flops (run r09), and a metal-only fix has only the spare buffers.
     - moderate
     - The chain is cut only at a link between two flops on the spare flop's
       own leaf. If no such link meets hold with spare buffers alone, the
       flop stays off the chains and is listed. In release 2.0's present
       database the flag's flop shares its leaf with two neighbours on chain
       7, so it joins that chain between them (1,160 flops).
     - hold at FF in ``shift`` in the ECO's sign-off; the scan flush; the
       patch finder's report, which lists the links it found
   * - R41
     - The used flop keeps its ``spare_*`` name, since a rename reads as a
       removed and an added cell in the frozen comparison. The floorplan
       check's rules for spares (inputs tied, outputs open, none on a chain)
       then fail, and a chip test built from release 2.0's chain description
       fails on a chain that is one flop longer and inverts once more.
     - moderate
     - The floorplan check takes the used spares, each with its reason, as the
       exception to those rules, and the integration notes give release
       2.1's chain order, length and polarity.
     - the floorplan check on the ECO database, seen to fail with the
       exception removed; the scan flush
   * - R42
     - A closed burst can see a start within 32 cycles of the last accepted
       start only after a cut-off, which has already set bit 3. The planned
       test "start within 32 cycles, bit 0 only" then fails against the model,
       or cannot show that a refused start leaves bit 3 clear.
     - moderate
     - The test clears bit 3 with a write of 0x0008 between the cut-off and
       the refused start, then reads 0x0001.
     - ``cut_off_flag`` at every size

Release 3.0, the 1.1 GHz speed grade of release 2.1's function, was read
against the requirements and the plan in the same way. The specification
(Release 3.0: the 1.1 GHz speed grade) carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R43
     - The stopping rule for RTL fixes was judged at placement, where the
       tree is ideal. Release 1.0's worst path (ring position register into a
       west-wing clock gate enable) launches at 339 ps and captures at 223 ps.
       At 909 ps it has about -84 ps after the tree but about +25 ps at
       placement, so the first list of failing endpoints misses it, and copy
       0's echo path (about -83 ps after the tree, -25 ps placed) falls inside
       the 5% band and is left to sizing and Vt.
     - serious
     - The rule is judged after a trial tree and its repair on propagated
       clocks, with the SLVT share recorded there. Clock gate enable paths are
       fixed in the RTL patch (a ring position register per wing) if they
       fail there.
     - the grade's first run (r18): failing endpoints by unit and slack band
       at placement, after the trial tree and after its repair, with the Vt
       mix at each; the same for the grade's floorplan in run r23. No enable
       path fails after the repair, so no RTL patch was made.
   * - R44
     - "Mend a late launch at the tree" can't serve the gate enable paths. A
       gate's clock leads its zone's register mean by about 80 ps, because it
       sits ahead of its own subtree, and delaying it moves the whole subtree
       about 84 ps behind the zone, a west skew of about 105 ps against 30 ps.
       A 50 ps useful-skew offset on the update multiply's capture registers
       breaks the zone bound the same way.
     - moderate
     - Gate enable paths go to the RTL patch. Each deliberate offset on
       registers is listed with its value, and the clock report measures those
       sinks apart against it. The grade needs neither.
     - the clock report on the grade's routed database (no offsets listed)
   * - R45
     - The period is in three places: the functional SDC (``-period 1000``),
       which the flow's common script set after the settings, the design
       description that sets the bench's and the workload's clock, and the
       settings. With only the settings changed the flow times at 1,000 ps
       and the sdc check fails against 0.909 ns. With a 909 ps SDC and release
       2.1's design description the power check's workload is 10% off the
       SDC's period.
     - moderate
     - The grade has its own functional SDC at 909 ps, named by its settings
       and read by synthesis, every stage and its sign-off mode, and its own
       design descriptions at 0.909 ns for sizes 1 to 3. The shared scripts
       that take the SDC from the settings are held by the byte-equal
       rebuilds.
     - the grade's sdc and power checks; the rebuild check of releases 1.0 to
       2.1
   * - R46
     - With 2 ps to spare, the SRAM lead window is 37 to 63 ps. The tree's
       fixed 50 ps target and 3 ps tolerance routed to 41.2 to 49.6 ps in
       release 1.0 and to 64.3 ps in release 2.0, which is outside it.
     - moderate
     - The tree's SRAM aim and tolerance are the grade's own settings: the
       aim is the SRAM lead less the mean shift that routing was measured to add
       (41.4 ps, from 8.6 ps in run r18), and the tolerance (11.6 ps) keeps
       the tree's stop at 53 ps, since half a delay step left the tap
       store's pin at 37.0 ps after routing (run r21). The clock report
       checks the routed leads with 2 ps to spare. On the sign-off's
       parasitics two pins still led by 36.6 and 34.7 ps (run r45), so the
       clock balance on the routed design now steps each pin outside
       50 +- 9 ps, as in release 5.0.
     - the clock report on the grade's routed database: leads 41.0 to
       55.2 ps (run r46)
   * - R47
     - Release 2.0's grid rule on release 1.0's core (355.48 um, nine columns
       39.5 um apart) with release 1.0's wing fraction of 71% moves the column
       at 257.8 um to the channel at 282.4 um, and a logic site near (250, 72)
       um is about 39 um from both neighbouring groups against the 32 um
       bound.
     - moderate
     - The upper columns are placed from the edges of the logic region that
       the macro row leaves (98.0 and 259.7 um), as in release 2.0, and each
       channel gets a group of its own.
     - the floorplan check's reach test on the grade, in CI and in ``make
       signoff``

Release 4.0, the low-power build of release 2.1's function at 1.0 GHz, was
read against the requirements and the plan in the same way. The specification
(Release 4.0: the low-power build) carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R48
     - A target of 10% of the block's own 41.6 mW ignores that about
       12.6 mW of it is fixed by the workload. Its 320 bursts make 41,280
       history accesses and 2,560 tap store accesses at 2 x 1.345 pJ each
       (11.4 mW over 10,348 cycles), the nine macros leak 1.16 mW, and every
       steady-state read is used. The 4.2 mW cut would then have to come from
       the clock, the registers and the logic alone, 14.4% of their 28.8 mW.
       Skipping the masked reads saves about 0.1 mW and lands on release
       1.0's worst path.
     - serious
     - The target is 10% of the power that can move (clock, registers and
       logic), so ``power_mw`` at most 59.7 mW. Masked-read skipping is not
       a measure.
     - the measurement run with the power by group and unit (run r28), and
       the sign-off's power goal on the build's database
   * - R49
     - The sign-off's workload runs without cell delays and counts no
       glitches, so an operand that does not change already toggles nothing
       there. Holding the echo gain or the rotation operands gains nothing at
       sign-off, while a flow estimate that propagates activity through the
       logic would credit it.
     - moderate
     - Held operands are not a measure. The flow's estimate takes its
       activity from a zero-delay gate-level simulation of the workload on
       the same netlist, and is correlated with the sign-off's figure on
       release 1.0's database first.
     - the correlation run on release 1.0's database (run r27)
   * - R50
     - Sizing recovery after Vt recovery cannot be judged at placement or
       after the trial tree. A resize changes the cell width (BUFx4 0.378 um
       against BUFx2 0.27 um) and a removed buffer changes nets, so either
       needs legalization and routing after detailed routing. The 12 ps guard
       was set on footprint-equal swaps, where flow and sign-off differed by
       4.8 ps (r05) and 4.6 ps (r23).
     - moderate
     - Downsizing and buffer removal run as a stage of their own after the
       post-tree repair and before routing, with their own guards, and are
       judged after routing and at sign-off. Vt recovery stays
       footprint-equal on the routed database.
     - slack and power before and after the sizing stage (run r31), and the
       flow-to-sign-off gap at each sign-off of the build
   * - R51
     - ``make rebuild-check`` held the final DEFs of releases 1.0 to 2.1
       only. Release 3.0's sum was in the records as a prefix, so a shared
       clock tree change for this build could alter release 3.0's DEF and
       still pass.
     - moderate
     - Release 3.0's whole final-DEF sum of run r23 (rebuilt in r25) joined
       the rebuild check before any shared script changed, and the check runs
       once release 3.0 is built.
     - ``make rebuild-check`` in ``make signoff``, which now holds the final
       DEFs of all seven releases to those of runs r45, r46 and r49

Release 5.0, the long-reach derivative with echo delays of 2 to 128 symbols in
sixteen history macros, was read against the requirements and the plan in the
same way. The specification (Release 5.0: the long-reach derivative) carries
the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R52
     - The plan put each echo tap's cone under its copy in a guide, as
       release 3.0 does, and took release 4.0's settings, whose leaf gates
       run with the guides off. Release 1.0's outline with guides and leaf
       gates left the west and east zone skews at 30.1 and 33.3 ps against
       28 ps (run r32). The derivative's guides span about 91 um and its wing
       zones about 182 um, so more guided gates reach past the 20 um leaf
       span. Without guides, copy 0's tap moved about 185 um away from its
       copy (run r18), and release 4.0's worst path would grow by 45 to
       60 um.
     - serious
     - The wings keep release 3.0's tree: echo-tap guides with their gates
       as ICGx3, split by copy and tap, each with a buffered subtree. Leaf
       gates are used outside the guides only, and the zone skew is judged
       after the trial tree.
     - the clock report after the trial tree and on the routed database,
       with 2 ps to spare
   * - R53
     - With 4 um between facing pairs, as every earlier floorplan has, the
       centre is 33.8 um, not 58 um. Even with the pairs abutted, a tap store
       at the west end of the centre leaves 37.0 um of free north edge for
       41 input pins that span 38.4 um at 0.96 um, and on the south edge at
       the same place it overlaps the 46 output pins by about 12 um.
     - moderate
     - The pairs of a copy and the copies of a wing abut on their pinless
       sides, shown legal by the floorplan check. The tap store moves to the
       south edge, west of the output pins, so the north centre holds only
       the input pins, their registers and the write data to the wings.
     - the floorplan check (abutment, pin sides, straps) with its
       self-test, and placed timing of the input registers
   * - R54
     - The full-height centre shrinks from 141 um to about 37 um, and about
       half of ``short_eq``, ``tap_update``, ``rde_error`` and
       ``tail_error`` lands under copies 1 and 2. With zones cut at the
       wings' keep-outs, loop pairs such as ``u_tap_update.tap_i`` into
       ``u_short_eq.s7_product`` cross a zone edge and can see about 38 ps
       of skew, which the clock plan bounds only inside a zone.
     - moderate
     - The registers of the adaptation loop form one zone wherever they are
       placed: the centre zone takes every register of the loop's units and
       the clock gates of most of them, so the zone bound holds for every
       loop pair.
     - the clock report (loop registers by zone: 26.0 ps after the clock
       balance, run r41), and the worst loop paths after the trial tree and
       at sign-off
   * - R55
     - Release 4.0's settings keep the base SRAM aim of 50 ps with 3 ps
       tolerance, which routed to leads as high as 61.7 ps against 63 ps in
       release 4.0. Seventeen macro clock pins make an overrun more likely.
     - moderate
     - The derivative's SRAM lead has its own aim, corrected by the shift
       that routing was measured to add, as release 3.0's (R46). The aim
       alone left two pins at 33.1 and 35.4 ps (run r38), so the clock
       balance on the routed design steps the buffers of each pin outside
       50 +- 9 ps (specification, Release 5.0, Clock balance).
     - the clock report's SRAM leads on the routed database, with 2 ps to
       spare (41.1 to 56.5 ps, run r41)

R56 is a fault of the short equalizer's arithmetic, found in the RTL rather
than in a read of a plan. The specification (Short equalizer) carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R56
     - Both arms that feed an output hold -128 - 128j at one tap index
       (accumulators at -32768 on I and Q), and both samples are
       -512 - 512j (every input component at -128, no echo yet). Each
       product is 0 + j131,072, so the Q sum of that tap index in S7 is
       +2^18, which a 19-bit register wraps to -2^18. The output must clip to
       (0, 511) and comes out (0, -512), in every release.
     - serious
     - The S7 Q sum of each output and tap index is 20 bits. The I sum stays
       19 bits, since it lies within +-261,888. Every other product and sum
       of the RTL, the patches of every release included, was worked at the
       corners of its operands' ranges, and none wraps.
     - ``product_corner`` at sizes 1 and 3 and ``gaps_product_corner`` at
       size 2 (the corner for each output and tap index, each from its own
       reset), bit-exact against the model in every release's tree. On the
       19-bit sum it fails at every size (64, 126 and 186 wrong words at
       sizes 1, 2 and 3)
