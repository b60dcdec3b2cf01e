r44: the short equalizer's Q sum, and every release laid out again
==================================================================

A clipped output of the short equalizer came out with the wrong sign. With
both arms that feed an output at -128 - 128j on one tap index and every
symbol component at -128, each product is 0 + j131,072, and S7 registered
their Q sum, +2^18, in 19 bits, which wrapped it to -2^18. The output that
must clip to (0, 511) came out (0, -512), in every release and at every size.
Commit c3080d7 widens the Q sum to 20 bits. The I sum stays 19 bits, since it
lies within +-261,888. This run records the mend, its test, the range check
of every other sum, and the layouts of all seven releases from the mended
RTL, with the two flow changes that they needed.

Range check of the other sums
-----------------------------

Every product, sum and accumulator of the RTL, release 1.1's, 2.1's and
5.0's patches included, was worked at every corner of its operands' ranges
as the specification gives them (taps and gains any 16-bit value, symbols any
8-bit value, and the stated saturations between stages). None wraps besides
the S7 Q sum.

.. list-table::
   :header-rows: 1

   * - unit
     - value
     - exact range
     - bits
   * - echo gain
     - rotated gain product, I / Q
     - +-8,388,480 / -8,388,352 to 8,388,608
     - 26
   * - echo tap
     - r x, I / Q
     - +-8,160 / -8,128 to 8,192
     - 15
   * - echo sum
     - sum of four echoes, I / Q; 32x - E + 4
     - +-32,640 / -32,512 to 32,768; -36,860 to 36,708
     - 18
   * - short equalizer
     - S7 I sum / Q sum of one tap index
     - +-261,888 / -261,632 to 262,144
     - 19 / 20 (was 19)
   * - short equalizer
     - S8 sum at sizes 1, 2, 3
     - at most 262,176 / 524,320 / 786,464
     - 21
   * - radius-directed error
     - y_I^2 + y_Q^2; 16R - q; y d + 2^13
     - 0 to 524,288; -524,288 to 1,048,560; +-8,379,905
     - 20 / 21 / 25
   * - tail error
     - 2 + sum of w e, I / Q
     - -222 to 258 / -238 to 242
     - 10
   * - correlator
     - burst sum of 32 terms; C conj(phi) + 64
     - -130,560 to 131,072; +-33,488,960
     - 19 / 28
   * - tail update
     - S + B before sat_24; G - step
     - -8,650,752 to 8,650,750; +-98,303
     - 25 / 18
   * - tap update
     - H + step; (sum + 128) >>> 8
     - -40,952 to 40,959; -160 to 160
     - 17 / 10

A port stimulus with every initial tap at -32768, the echo corner (every tail
gain at -32768, r = -32 - 32j) and full-scale adaptation passed against the
model at sizes 1 to 3 on c3080d7, and failed on the old short equalizer with
577 and 641 wrong words at sizes 1 and 2.

The product-corner case
-----------------------

The case (model/gen_product_cases.py, commit 1c8385b) takes each output and
tap index in turn from its own reset, sets both arms at that index to -32768
on I and Q and sends a burst of 0x80808080. It runs on its own at sizes 1 and
3 and after the gaps case at size 2. On the short equalizer before c3080d7 it
fails in the trees of releases 1.0, 1.1, 2.1 (which releases 3.0 and 4.0
share) and 5.0, with 64, 126 and 186 wrong words at sizes 1, 2 and 3, every
one of them 0x20080200 where the model gives 0x1ff80200, and the gaps part
passes. On the mended RTL it passes everywhere. The sign-off command's lock,
design and bench checks passed on all 21 configurations, and coverage and
mutants at size 2 gave the known figures (28 of 30 with 20 of 20 for releases
1.0 to 4.0, 27 of 30 for 5.0, the same survivors).

Layouts
-------

The five flows and the two ECOs ran from c3080d7 in one build folder, four
threads a stage and eight for routing. Flow figures, before and after Vt
recovery:

.. list-table::
   :header-rows: 1

   * - release
     - setup at SS (ps)
     - hold at FF (ps)
     - router
   * - 1.0
     - +13.2, +12.0
     - +7.7, +8.8
     - 0 violations
   * - 1.1, laid out anew
     - +13.3, +12.0
     - +8.4, +10.2
     - 0
   * - 2.0
     - +11.5, +11.5
     - +7.3, +9.5
     - 0
   * - 2.1, metal-only ECO
     - +11.5
     - +9.5
     - 0
   * - 3.0 (909 ps)
     - +15.2, +12.0
     - +6.6, +8.0
     - 0
   * - 4.0
     - +9.1, +10.3
     - +5.8, +8.5
     - 0
   * - 5.0, final form
     - +22.6, +3.0
     - +3.6, +4.9
     - 0

Release 1.0's whole sign-off on this database passed every check but
``record`` (no new row yet, and the wire length 2.0% under the old one):
setup +8.7 ps, hold +8.9 ps at FF, IR drop 0.63%, 61.66 mW.

Release 1.1
-----------

Release 1.1's functional ECO ran unchanged on the mended release 1.0. The
patch finder found 20 flops, 38 copied gates and 42 taps (against 30 and 28
before), so the ECO added 137 cells against its bound of 118 and changed the
pins of 205 nets against a bound of 201 rerouted. Its timing ended at
-15.2 ps at SS, from ``u_short_eq.s7_product_q[0][1][5]`` through the S8 sum
into ``u_short_eq.s8_y[23]``, with the capture clock 43.6 ps ahead of the
launch. Rather than bounds and a timing fix for a new ECO on a database that
is itself new, release 1.1 is laid out anew from synthesis of its patched
tree with release 1.0's stages, settings and floorplan (commit aad40df):
+12.0 ps setup and +10.2 ps hold in the flow. The ECO's make rules are kept
in eco/eco1_stages.mk, outside the build, and run at commit 4cb60fb.

Release 2.1
-----------

The metal-only ECO ran unchanged on the new release 2.0. The patch changed
the pins of 21 nets (8 new, 9 functional, 4 ties), and the sign-off's frozen
check passed with no cell added, removed, moved or resized and 22 nets
rerouted against the bound of 24. Flow timing +11.5 ps setup, +9.5 ps hold
at FF.

Release 5.0
-----------

The derivative's clock report failed: centre zone 39.5 ps after the clock
balance. Two registers of the short equalizer's main-tap carry arrived at
312.3 ps against a zone mean of 288.8 ps. Their leaf gate was a copy made by
the gate split, and the legalizer had put it 39 um west of them, because a
copy of an equivalent gate (same clock, enable and test enable) had taken
the last free site in the full channel between copy 3's macros. The split
now joins a cluster to such a copy within its span while the copy has room
(commit ed29c4a): 11 clusters joined, no copy more than 15.5 um from its
registers, and the centre zone at 37.2 ps before the balance.

The balance then stayed at 37.7 ps. Each step that sped up the late
registers' own buffers was undone, because paths that those registers launch
fell under the 15 ps hold guard at FF. The derivative reads the sign-off's
extraction, and the flow read hold at FF at most 0.11 ps above the sign-off
near the worst endpoint (run r41), so its hold guard is now 3 ps, as its
setup guard is (commit fe2f717). The balance met the plan in one round of 32
steps: zone skews 26.0 / 25.7 / 25.4 ps, and the clock report passed, with
+3.0 ps setup and +4.9 ps hold at FF in the flow.

Results
-------

The seven final DEFs are in runs/r44_final_defs.sha256. Only release 1.0
had a whole sign-off in this run. Run r45 rebuilt all seven byte for byte and
signed them off, and found release 3.0's setup, release 4.0's clock plan and
release 2.1's own checks wanting (run record r45).
