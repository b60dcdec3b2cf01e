Balas-REQ specification
=======================

Balas-REQ is the reflection equalizer of the digital-subcarrier DSP. It takes
one dual-polarization 16-QAM symbol per cycle at 1.0 GHz, removes four
configurable echoes with a tail whose gains are shared by all subcarriers and
rotated per subcarrier, equalizes the result with a 2x2 complex short
equalizer, and adapts both from a radius-directed error. Eight subcarriers
arrive round-robin in bursts of 32 symbols. The block is one ASAP7 hard macro,
a 5:1 strip between the subcarrier demultiplexer on the north side and carrier
recovery on the south side. The DSP carries 16 instances.

This page is the plan of record. The ports, packet formats and registers are in
the interface specification (doc/interface.rst), and the faults found in the
plan and how each is covered are in the design review (doc/design_review.rst).
Where this page and the reference model disagree, this page is right and the
model is a bug.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level (one, implemented flat)
     - ``balas_req``
   * - clock
     - ``clk``
   * - reset
     - ``rst_n``, synchronous, active low
   * - modes
     - ``func`` (1.000 ns) and ``shift`` (10.000 ns, ``scan_en`` = 1)
   * - sizing parameter
     - ``TAPS_PER_ARM``, 1 to 3
   * - history macro
     - ``fakeram_256x64`` (16.72 x 42.00 um), eight instances
   * - tap store macro
     - ``fakeram7_128x64`` (16.72 x 21.60 um), one instance

We keep one level. At about 50,000 cells the block fits one flat run, and a
partition boundary would cut the adaptation loop.

Data flow
---------

A symbol word carries XI, XQ, YI and YQ, 8 bits each, two's complement. Each
word is registered at the north pins (S0) and decoded in S1, where the burst
framing rules below decide whether it is accepted. An accepted symbol is
written into the four history copies and, in the same slot, looks up the
sample that each echo tap needs. The four echoes are multiplied by their
rotated gains and subtracted from the delayed input symbol, which gives the
cancelled sample ``u`` (10 bits per component). The short equalizer filters
``u`` with the current subcarrier's taps and gives the output ``y`` (10 bits
per component), which leaves through the south output registers. The output
also feeds the radius-directed error, which updates the short taps every
symbol and, through the tail correlators, the shared echo gains once per round
of eight bursts.

Configuration packets come in band on the same stream. A packet travels the
pipeline as a bubble, so a readback word leaves in exactly the slot that its
read packet took, and symbols keep their cycle spacing.

Pipeline
--------

A word moves one stage per cycle with its valid bit, its burst tag and its tap
set bit. The front end from S1 to S7 is ``F = max(6, 2 x TAPS_PER_ARM + 2)``
stages, because the tap load needs that many cycles. Extra stages go between S1
and S2.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - input registers at the north pins
   * - S1
     - packet decode, burst framing, ring position, register access, tap store
       load request
   * - S2
     - history reads issued, write data carried to the wings
   * - S3
     - history read data registered in the macros
   * - S4
     - pair select, bypass, masking, sample registered for the echo multiply
   * - S5
     - echo multiply
   * - S6
     - echo sum and subtraction, ``u`` carried to the centre
   * - S7
     - short equalizer multiply
   * - S8
     - sum, rounding, saturation
   * - S9
     - output registers at the south pins, squared radius
   * - S10
     - radius select and subtraction
   * - S11
     - error multiply and 4-bit quantization
   * - S12
     - error register, fanned out to the tap update
   * - S13
     - update multiply, tail error ``t`` registered and fanned out along the
       strip to the correlators
   * - S14
     - tap accumulate, rounded 8-bit taps ready for S7

A word offered in cycle ``c`` appears at the outputs in cycle ``c + L`` with
``L = F + 4``. That is 10 cycles for ``TAPS_PER_ARM`` of 1 or 2 and 12 cycles
for 3.

The adaptation loop closes in 8 cycles. A symbol multiplied in S7 in cycle
``t`` gives an error whose update is in the taps that S7 uses in cycle
``t + 8``. Since every word has a fixed latency, the rule reads the same at the
input: the symbol offered in cycle ``c`` is filtered with every update of its
own tap set that came from symbols offered in cycles up to ``c - 8``, and none
later. Idle cycles and configuration packets count, so the result depends on
the gaps in the stream, and the reference model takes every input cycle. The
requirement allows 10 cycles, and the two spare cycles are held for timing
fixes. The error takes three stages because a squaring, a 20-bit subtraction
and a multiply do not fit two cycles at the slow corner.

Every value that changes per burst (the tap set, the step sizes, the radii,
the delays, the rotated gains, the phasors used by the correlators, the round
that a burst belongs to) is staged at the burst's start and switched when the
burst tag reaches the stage that uses it. So a burst's last symbols and its
late errors use their own burst's values, whatever the gap before the next
burst.

Burst framing
-------------

Words are processed only inside an open burst. A symbol word that is offered
while ``in_ready`` is high is judged in S1 as follows.

* With a burst open at position 1 to 31, a symbol with ``in_burst_start`` low
  and the burst's subcarrier is accepted at the next position. The 32nd symbol
  closes the burst.
* With a burst open, a symbol with ``in_burst_start`` high, or with another
  subcarrier, is a protocol error. The word is discarded and the open burst is
  cut off at the symbols that it already has.
* With no burst open, a symbol with ``in_burst_start`` low is discarded. This
  is not an error, so the words that follow a reset in mid-burst are dropped
  quietly until the next burst start.
* With no burst open, a symbol with ``in_burst_start`` high opens a burst at
  position 0, unless its subcarrier equals that of the last accepted burst, or
  fewer than 32 cycles have passed since the last accepted burst start. Either
  case is a protocol error and the word is discarded. After reset there is no
  last burst, so the first burst start is accepted.

A protocol error sets the sticky bit in STATUS. A reset clears that bit and is
not itself an error. The 32-cycle rule means that a tap set is never reloaded
while an earlier burst still uses it. A burst that was cut off shortly after
its start would otherwise let the next burst load into the set that the burst
before it is still adapting and writing back.

Discarded words make no history write, no tap update and no output.

Arithmetic
----------

All values are two's complement unless a register is marked unsigned. ``>>>``
is an arithmetic shift right (rounding towards minus infinity), ``sat_n``
clips to the range of an ``n``-bit signed number, and a complex product
``(a + jb)(c + jd)`` is ``(ac - bd) + j(ad + bc)``, computed exactly. Every
sum is exact until the stated rounding. "Round half up" of ``v / 2^k`` is
``(v + 2^(k-1)) >>> k``.

Echo cancellation
~~~~~~~~~~~~~~~~~

Each subcarrier ``s`` numbers its stored symbols ``n = 0, 1, 2, ...`` from
reset. Symbol ``n`` of a burst of delay ``d_k`` uses ``x_s[n - d_k]`` as its
echo sample for tap ``k``, which is zero when ``n - d_k < 0``. The delays are
those staged for the burst and lie between 2 and 64.

The rotated gain of tap ``k`` for a burst of subcarrier ``s`` is

``P = G_k x phi(s, k)`` (16-bit gain, 8-bit phasor, complex),
``r_k = sat_6((P + 2^16) >>> 17)``,

computed once at the burst's start. A gain of 32768 and a phasor of 128 would
give ``r = 32``, which stands for 1.0, so ``r`` runs from -1.0 to +0.97. The
gains ``G_k`` used are those in force at the burst's start, as defined under
tail adaptation below.

For each polarization ``p`` and component, with ``x`` the current symbol:

``E_p = sum over k of r_k x x_p[n - d_k]`` (complex, exact),
``u_p = sat_10((32 x_p - E_p + 4) >>> 3)``.

So ``u`` carries two more fractional bits than the input.

Short equalizer
~~~~~~~~~~~~~~~

Each subcarrier has ``4 x TAPS_PER_ARM`` complex taps ``H``, 16-bit
accumulators, in four arms: ``xx`` (X output from X input), ``xy``, ``yx`` and
``yy``. The filter uses each tap rounded to 8 bits,

``h = sat_8((H + 128) >>> 8)``,

so ``H = 16384`` gives ``h = 64``, which stands for 1.0. The saturation keeps a
tap at 32767 from rounding to -128. For tap index ``i`` from 0 to
``TAPS_PER_ARM - 1``:

``a_X = sum over i of (h_xx[i] x u_X[n - i] + h_xy[i] x u_Y[n - i])``,
``a_Y = sum over i of (h_yx[i] x u_X[n - i] + h_yy[i] x u_Y[n - i])``,
``y_p = sat_10((a_p + 32) >>> 6)`` per component.

``u[n - i]`` is the cancelled sample of the subcarrier's ``i``-th previous
accepted symbol, counted across its bursts and including the unpaired last
symbol of a cut-off burst, which the history drops. The last
``TAPS_PER_ARM - 1`` of these are saved at each burst's end, and they are zero
while the subcarrier's tap valid bit is clear. For example, with
``TAPS_PER_ARM`` of 3 and a burst cut off after one symbol, the next burst's
first symbol takes that symbol's sample as ``u[n - 1]`` and the last sample of
the burst before it as ``u[n - 2]``.

S7 registers, for each output and tap index, the sum of the two products
that feed it (one from each input polarization), and S8 adds these over the
tap indices with the rounding bias, then rounds and saturates. The I sum of
one tap index lies within +-261,888 and takes 19 bits. The Q sum takes 20
bits, because it reaches +2^18: with both arms' taps at -128 - 128j and both
samples at -512 - 512j, each product is 0 + j131,072. S8's sum takes 21 bits
at every size (at most 786,464 in magnitude at ``TAPS_PER_ARM`` of 3).

The testbench's product-corner case drives that corner. For each output and
each tap index in turn, from its own reset and with adaptation off, it sets
both arms' accumulators at that index to -32768 on I and Q (above index 0
the output's identity tap is cleared as well) and sends a burst whose symbol
components are all -128, so every output from that tap index on must clip to
(0, 511). A 19-bit Q sum gives (0, -512). The case is a run of its own
(``product_corner``) at sizes 1 and 3. At size 2 it follows the gaps case in
one vector file (``gaps_product_corner``), because the sign-off's bench takes
at most twelve runs, size 2 already has twelve, and release 1.0's testbench
plays one case per run. Every release's tree writes these vectors from its
own model or checks them against it.

Radius-directed error
~~~~~~~~~~~~~~~~~~~~~

Per polarization, with ``y`` the output:

``q = y_I^2 + y_Q^2`` (unsigned, at most 2^19),
``R = RADIUS1`` if ``q < 16 x THRESHOLD1``, else ``RADIUS2`` if
``q < 16 x THRESHOLD2``, else ``RADIUS3``,
``d = 16 x R - q`` (21 bits signed), ``d_s = d >>> 6`` (15 bits signed),
``e = sat_4((y x d_s + 2^13) >>> 14)`` per component, so each component of
``e`` lies in -8 to 7.

The radii and thresholds are unsigned registers in units of 16 of ``q``.

Short tap update
~~~~~~~~~~~~~~~~

For each accepted symbol, each tap is updated from the error of its output
polarization and the conjugate of the sample that it multiplied:

``v = e_o x conj(u_in[n - i])``, that is
``v_I = e_I u_I + e_Q u_Q`` and ``v_Q = e_Q u_I - e_I u_Q``,
``step(v, m) = v`` for ``m = 0``, else ``(v + 2^(m-1)) >>> m``,
``H = sat_16(H + step(v, mu_s))`` per component,

with ``o`` and ``in`` the arm's output and input polarizations and ``mu_s``
the short step of the burst. The update is zero when the burst's short
adaptation enable is clear. Updates of one tap set apply in the order of their
symbols, with the 8-cycle timing given above.

Tail correlation and tail gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The echo is removed ahead of the short equalizer, so the gradient of the
output error with respect to a tail gain passes through the equalizer. The
correlators therefore take the error seen through the main taps,
``t = W^H e``, where ``W`` is the 2x2 matrix of the main taps that filtered the
same symbol in S7. The main tap of an arm is its index 0, the tap on the
current sample, because each error is paired with the echo sample of its own
symbol. Each main tap is rounded from its 8-bit value ``h`` (1.0 is 64) to
4 bits, so 1.0 is 4:

``w = sat_4((h + 8) >>> 4)`` per component,
``t_X = conj(w_xx) e_X + conj(w_yx) e_Y``,
``t_Y = conj(w_xy) e_X + conj(w_yy) e_Y``,
``t = sat_4((t + 2) >>> 2)`` per component.

With ``w = 4`` on the diagonal and 0 elsewhere, ``t = e`` exactly. A
subcarrier whose equalizer has settled at phase -1, ``j`` or ``-j`` gives
``t = -e``, ``-j e`` or ``j e``, and one with the polarizations swapped gives
``t = (e_Y, e_X)``, so each pushes the shared gains the same way as a
subcarrier at identity.

The initial taps must carry the main cursor at index 0 of each arm. With the
cursor elsewhere (for example a spike at index 1), the index-0 taps round to
``w = 0``, ``t`` is 0 and the tail gains do not adapt. A small main tap does
the same for small errors: at ``h = 16`` (``w = 1``), ``t`` rounds to 0 for
``e`` from -2 to 1.

For each echo tap ``k`` and each accepted symbol, the correlator adds

``t_X x conj(x_X[n - d_k]) + t_Y x conj(x_Y[n - d_k])``

into the burst sum ``C_k``, using the echo sample that the symbol's own echo
used (zero where it was masked). At the burst's end (its 32nd symbol, or the
protocol error that cut it off) the burst sum is rotated back by the burst's
phasor and rounded:

``Q = C_k x conj(phi(s, k))``, ``B_k = (Q + 64) >>> 7``.

``B_k`` is added into the round sum ``S_k``, which saturates at 24 bits
signed. A correlator whose round-open flag is clear (after reset, or after a
round close) loads ``B_k`` instead of adding it, and sets the flag.

A round closes at every accepted burst start of subcarrier 0, and every close
clears the round-open flag. If the flag was set and the closing burst's tail
adaptation enable is set, the gains take the update

``G_k = sat_16(G_k - step(S_k, mu_t))`` per component,

with ``mu_t`` the tail step staged for the closing burst. A close with no
burst in the round, or with tail adaptation off, makes no update, and the
round's sum is dropped. The correlators accumulate whether or not tail
adaptation is on. The subtraction follows from the gradient of the radius
error: the correlation of ``W^H e`` with the echo sample is opposite in sign
to the remaining echo.

In stream order the update happens at the closing burst start, but after that
burst has taken its own rotated gains, so the new gains apply from the second
burst of the next round. A write to a tail gain register is applied at its
place in the stream. A write that follows a round close therefore overwrites
the updated value, and the next round's update adds to the written value.

The hardware commits a round once the last error of the round's last burst
has been added, 17 cycles after that burst's end reached S1 and 2 cycles
more to form the steps and commit. In a stream without gaps between bursts
the end and the close fall in the same cycle, so the commit comes 19 cycles
after the close, and never later. A tail gain
write that arrives in that window is held and applied just after the commit,
which gives the stream order result. The commit comes before the next burst
start only because a burst start is accepted no sooner than 32 cycles after
the last accepted one. That rule also covers a round whose first burst is cut
off after one symbol and followed by a burst start at the earliest accepted
slot.

Memories
--------

History
~~~~~~~

Each of the four copies holds 8 subcarriers x 128 symbols of 32 bits, two
symbols in each 64-bit word, so 512 words in two ``fakeram_256x64`` banks.
Subcarrier ``s`` stores position ``n`` in word ``64 s + (n mod 128) / 2``,
the even position in bits 63:32. The bank is bit 0 of the word address, and
bits 8:1 address the bank. A copy makes one write (a completed pair) and one
read (two symbols) for every two symbols, plus one extra read at each burst
start when the echo delay is odd: 33 accesses in 32 slots.

Reads are issued in S2 and have priority. A copy makes at most one write a
cycle, never on the bank that the cycle reads, and a waiting pair goes first.
A completed pair waits in a one-pair write buffer when its bank is read or
when the waiting pair takes the cycle's write. The plan had two entries. The
bank schedule proof shows that a cycle never ends with two pairs waiting, so
the second entry could never be used. A sample whose pair is still in the buffer is taken from the buffer
(the bypass). The bank schedule proof (doc/history_schedule.rst) shows that
the schedule never drops a pair and never puts two accesses on a bank in one
cycle, for every delay from 2 to 64, every gap pattern and both burst orders.

Each subcarrier keeps the count of positions stored since reset, and a read of
a position never written gives zero, so outputs never depend on the SRAM's
power-up contents. Positions are stored in pairs. When a protocol error cuts a
burst off after an odd number of symbols, its unpaired last sample is dropped
from the history, and the position and count stay at the last completed pair.
The dropped symbol still gives its output.

Tap store
~~~~~~~~~

Subcarrier ``s`` keeps its ``4 x TAPS_PER_ARM`` complex taps in words ``8s`` to
``8s + 2 x TAPS_PER_ARM - 1`` of the ``fakeram7_128x64``, two taps a word,
with tap ``j = TAPS_PER_ARM x arm + i`` in word ``j / 2`` (I in the upper 16
bits of its half, the even tap in bits 63:32). There are two tap sets in flops.
At a burst start the next subcarrier is loaded from S1 into the idle set,
which is complete before the burst's first symbol reaches S7. The departing set
keeps taking the late errors of its burst, which carry their set bit, and is
written back once they have drained. Loads have priority on the port.

One valid bit per subcarrier says whether the store holds its taps. A
subcarrier whose bit is clear (after reset, or after a restart) loads the
initial taps from the registers instead, and zeros for its saved samples, so
no clearing pass is needed and input is accepted in the first cycle after
reset. The write-back sets the bit, except for a set whose burst started
before a restart of that subcarrier. Such a set is marked by the restart and
its write-back leaves the bit clear, so a restart is never undone by late
updates of the burst that was running when it came.

Saved equalizer samples
~~~~~~~~~~~~~~~~~~~~~~~

At a burst's first symbols, the second and third taps of each arm need the
subcarrier's own samples of ``u`` from its earlier bursts. The last
``TAPS_PER_ARM - 1`` samples of each subcarrier (40 bits each) are saved in
flops at every burst's end, cut-off bursts included, and restored with the
tap load. They follow the definition of ``u[n - i]`` (Short equalizer), so
they can reach back past a short burst and include a symbol that the history
drops.

Configuration staging
---------------------

Register writes and reads are executed in S1 in stream order. A write applies
to the bursts that start after it in the stream. At every accepted burst start
S1 takes a snapshot of CONTROL, STEP, the delays, the radii and thresholds,
the burst subcarrier's four phasors and the initial taps, and the snapshot
travels with the burst. Only the tail gains and RESTART act outside a burst,
as described above.

Reset
-----

``rst_n`` passes through three registers: one at its pin and two levels of a
registered tree. Logic is in reset in every cycle in which its leaf register
holds 0. ``in_ready`` is itself a leaf register, so ``in_ready`` in cycle ``c``
equals ``rst_n`` in cycle ``c - 3``. The minimum reset length is 4 cycles of
``rst_n`` low, which clears every pipeline stage, sequencer and handshake in
the block.

Only control state takes the reset: valid bits, burst framing state, counters,
sequencers, configuration registers, fill counts, tap valid bits, round-open
flags, tail gains and the output flags. A word offered in cycle ``c`` reaches
the outputs in cycle ``c + L`` only if no leaf register was low in cycles
``c + 1`` to ``c + L - 1``. The reset forces open every clock gate that drives
reset flops, since those flops would otherwise see no edge during reset. After
reset no control output (``in_ready``, ``out_valid``, ``out_config``,
``out_burst_start``, ``out_subcarrier``) is unknown, and ``out_data`` is zero
while ``out_valid`` is low.

Clock and test
--------------

``clk`` enters at the centre of the north edge. A trunk runs east and west
along the middle of the strip, and each zone gets its own leaf tree. Every
clock gate drives its own buffered subtree, because an ICGx1 meets the 60 ps
clock-pin slew at only about eight flop clock pins. The SRAM clock pins are fed
about 50 ps earlier than the register leaves at the slow corner, which gives
the macros' 50 ps input hold without delay chains. The cost falls on the S2
address and write-data path, which has the slack, and the read path gains the
same amount. The first targets for the clock tree are an insertion delay of at
most 400 ps and a skew of at most 30 ps among registers of one zone at the slow
corner, with the macro clock pins measured apart against their offset. The
project's clock report measures them on the routed database with the
sign-off's parasitics (OpenROAD's extraction of the routed DEF), because the
flow's own extraction read release 1.1's zones about 6 ps narrower than the
sign-off's wires do (run r45). Every release's report does so, release 2.1's
on the extraction of the metal-only ECO's routed DEF (run r49).

Every flop is a scan flop in one of 8 chains. Chains run west to east, one per
horizontal band of the strip, from ``scan_in`` to ``scan_out``. The clock gates
(ICGx1, test enable on ``scan_en``) gate the pipeline stages by their valid
bits, the tap sets, the correlators, the configuration registers and each
macro. Each macro's clock goes through its own gate, enabled only in cycles
with an access, and its enables are held low while ``scan_en`` is high.

Sizes and floorplan
-------------------

**Front end.** The tap load reads ``2 x TAPS_PER_ARM`` words from S1, one a
cycle, and the last word is registered one cycle after its read, so the set
is complete ``2 x TAPS_PER_ARM + 2`` cycles after S1. The first symbol must
not reach S7 before that, which gives ``F = max(6, 2 x TAPS_PER_ARM + 2)``.
The history needs S2 to S4 and the echo path S5 and S6, so six stages is the
least with any parameter.

**Loop.** S7 to S14 is eight registers, so an error reaches the taps 8 cycles
after its symbol's multiply. The requirement allows 10, and the two cycles
left are kept for timing fixes.

**Size.** ``TAPS_PER_ARM`` sets the size. Synthesis of the whole RTL gave
the cell counts in run r01 (runs/), and 2 taps per arm (49,746 cells) is
nearest the planned 50,000.

**Outline.** Synthesis at 2 taps per arm gave 7,450.2 um2 of standard
cells (run r01), and the nine macros take 5,979.1 um2 (eight banks of
16.72 x 42.00 um and the tap store of 16.72 x 21.60 um). At the starting
utilization of 53% the core needs 25,345 um2. At 5:1 in whole rows of
0.27 um and sites of 0.054 um this is a core of 355.48 x 71.28 um, and with a
margin of 1.08 um on each side a die of 357.64 x 73.44 um, or 26,265 um2.
The RTL is frozen (see RTL freeze below), and the floorplan keeps this
outline from now on: 264 rows of 6,583 sites. The die area is 26,265 um2.
The history banks are 42 um tall, so they fill one row of macros along the
north edge and leave a band of about 29 um of logic under them.

.. list-table::
   :header-rows: 1

   * - zone
     - x from the west edge
     - contents
   * - west wing
     - 0 to about 100 um
     - history copies 0 and 1, their ``echo_tap`` logic under them
   * - centre
     - about 100 to 255 um
     - input registers and configuration (north), tap store, ``echo_gain``,
       ``echo_sum``, ``short_eq``, ``rde_error``, ``tap_update``, output
       registers (south)
   * - east wing
     - about 255 um to the east edge
     - history copies 2 and 3, their ``echo_tap`` logic under them

Each copy is a facing pair along the north edge: bank A mirrored (MY, pins on
its east edge), a logic channel of 12 um, and bank B unmirrored (R0, pins on
its west edge). No macro is turned by 90 degrees, because their pins are on
M4. Every macro has a keep-out of 2 um. Two pairs with their keep-outs end at
99.96 um. The plan's west wing ends at 29% of the core (103.8 um), which would
leave a strip of rows only 3.8 um wide beside copy 1, too narrow for tap
cells, so the tap store sits against copy 1's keep-out instead, mirrored with
its pins facing east, at the west end of the centre. The input pins take the centre of the north
edge and the output pins the centre of the south edge, so the symbol path runs
straight down the middle. The error is registered at the centre and fanned out
to the wings for the correlators, which are not in the 8-cycle loop.

**Power grid.** The grid uses the M1 and M2 rails, M5 straps over logic and
over the macros (whose supplies are on M4), M6 straps, and M7 straps that are
the block's supply pins. Signals route on M1 to M7, and M8 and M9 are left to
the chip. The block draws about 62 mW on the workload (run r45), or 88 mA at
0.7 V, more than half of it in the SRAMs with the specification's added
figures. The
M7 pins (0.544 um, 10.8 um a net) are fed only where the chip's M8 straps
cross them, every 21.6 um, so each feed point carries well under 1 mA. Most
of the drop lies on the M1 and M2 rails between two M5 via stacks, at busy
flops and clock gates, so the M5 straps (0.12 um) stand 3.6 um apart, and the
M6 straps (0.288 um) 5.4 um. The static drop is then 0.63% (4.4 mV, run
r45), well
inside the 2% limit, which leaves room for the chip's own share above the
crossings.

**Clock tree.** The tree has a root buffer at the middle of the strip and a
driver at the centre of each zone, balanced by delay buffers and the size of
each driver. Each clock gate drives its own buffered subtree. Each SRAM's gate
drives its clock pin through a BUFx8, fed from a branch buffer per zone so
that the SRAM pins lead the register mean by about 50 ps at SS. M6 and M7 allow
only the widths of their width table, so the trunk's rule doubles the width
on M4 and M5 and the spacing on M4 to M7, where the plan asked for double
width on M6 and M7. The trunk itself routes on M6 and M7.

RTL freeze
----------

The RTL was frozen once the first full pass (synthesis to a routed GDS) had
run on it with no change called for, and with every bench run passing,
coverage at 100% of lines and branches and 27 of 30 mutants caught (run
r03). The outline above is fixed with it. After the freeze an RTL change needs a reason
from a report, a review or a failing test, and its run record says which.

Two changes have been made since. The design review's rows R17 and R18 showed
that the tail adapted the wrong way for a subcarrier whose equalizer settles at
another phase or with the polarizations swapped, so the correlators now take
the error through the main taps (Tail correlation and tail gains). The change
added the ``tail_error`` unit, the main taps' carry from S7 to S12 and one
alignment cycle in the correlators, 1,104 cells in all, inside the frozen
outline (run r04). The second widened the short equalizer's S7 Q sum from 19
to 20 bits, because it wrapped at a corner of the taps and samples and turned
a clipped output's sign (Short equalizer, and the design review's row R56).
Every release's database is built again from the mended RTL (run r44).

Vt recovery
-----------

Synthesis maps with RVT first and allows LVT and SLVT for timing, flops
included, so the routed design carries faster cells than its slack needs. A
stage on the routed database moves cells towards RVT, one threshold step at a
time (SLVT to LVT, LVT to RVT), as far as the slack allows and not only to the
bounds (SLVT at most 35% and RVT at least 35% of cells). The final stage reads
its result. The kit's three flavours of a cell have the same size, pins and
obstructions and differ only in their implant layers, so a swap leaves every
wire in place. The stage compares the LEF footprints and never swaps a cell
whose flavours differ. The clock tree as built, the SRAM macros, latches and
the physical-only cells keep their masters.

The stage times the design on extracted wires at SS and FF, with the
functional constraints, 5% OCV and the clock uncertainties. In each pass,
every candidate whose worst slack exceeds the setup guard by a multiple of its
expected delay increase takes one step, and the multiple falls from 16 to 1
over the passes. After each pass the swaps behind a setup or hold miss, or
behind a new slew, capacitance or fanout violation, are undone. An endpoint
that was already under a guard before recovery may lose at most 0.1 ps,
because swapped flops load their clock leaves differently and move clock
arrivals by hundredths of a ps. The result is checked once more on a fresh
extraction.

The guards are needed because the flow judges the swaps on its own
extraction, while sign-off extracts afresh. The two slacks were compared per
endpoint on run r03, where both timed the same routed database, over the
20,079 endpoints of the functional mode.

.. list-table::
   :header-rows: 1

   * - comparison (run r03)
     - setup at SS
     - hold at FF
   * - worst slack, flow
     - +6.2 ps
     - +6.4 ps
   * - worst slack, sign-off
     - +13.4 ps
     - +6.4 ps
   * - flow minus sign-off, endpoints under 100 ps (setup) or 50 ps (hold)
     - -23.6 to -4.6 ps
     - -8.4 to +6.0 ps
   * - flow minus sign-off, largest over all endpoints
     - +7.5 ps
     - +13.9 ps

On the paths that limit the clock, through the update multiply of the
adaptation loop, the flow is 5 to 24 ps pessimistic. We can't rely on that
after recovery, because recovery makes other paths critical. On paths with
long wires and few cells the flow is optimistic by up to 7.5 ps, for example
from the history copies to the echo taps in the west wing, which start with
several hundred ps of slack that recovery spends. On a recovered copy of the
r03 database the largest setup optimism grew to 9.5 ps, because weaker RVT
drivers weigh the difference in wire load more, and with a trial setup guard
of 10 ps sign-off's worst setup slack fell to +6.8 ps at an echo product
register where the flow gave +10.4 ps. We therefore keep a setup guard of
12 ps, the largest optimism seen (9.5 ps) and 2.5 ps for a layout other than
the one measured. The hold guard is 15 ps, just above the largest hold
optimism of 13.9 ps, which the recovered copy repeats. A swap only slows
cells, so hold moves only where a swapped cell with a smaller input
capacitance speeds up its driver, or a swapped flop changes the load of its
clock leaf.

Releases 1.1, 2.0, 3.0, 4.0 and 5.0 time their routed designs for Vt recovery
and the final stage on OpenROAD's extraction of the routed DEF, which gives
the sign-off's parasitics (Release 5.0, Extraction and Vt recovery), and start
Vt recovery with release 5.0's clock balance (Release 5.0, Clock balance).
Release 2.1 keeps release 2.0's cells and tree, and its ECO times on the same
extraction of its own routed DEF. Release 1.0 keeps the flow's own extraction
and the guards above, since it meets the clock plan on the sign-off's
parasitics as it is (zone skews at most 25.9 ps, run r46). Release 2.0 did
too, at 29.9 ps in the east zone, but release 2.1's ECO, which reroutes 22
nets around that tree, read 30.1 ps there (run r49), so release 2.0 takes the
balance, whose one swap of a clock cell towards SLVT brings its zones to 20.7,
19.6 and 23.9 ps with the same wires and places.

Release 1.1: clipping flags
---------------------------

The 10-bit outputs saturate silently when the initial taps, the tail gains or
the input level are set too high, and software could see that only by scanning
the output words. Release 1.1 adds two sticky flags to STATUS. Bit 1 is set
when S8's round and saturate clips the I or Q output of polarization X of a
valid symbol, that is when ``(a_p + 32) >>> 6`` lies outside -512 to 511, and
bit 2 likewise for Y. A value that rounds to exactly 511 or -512 is not
clipped. Only a valid symbol counts, because the S8 output register is gated
and holds its last symbol through gaps and configuration words. Writing 1 to a
bit clears it, each bit on its own. Reset clears both, and neither RESTART nor
a protocol error touches them. Bit 0 keeps its meaning and timing.

The flags follow stream order. A STATUS read returns bits 1 and 2 for every
symbol ahead of it in the input stream since the last clear ahead of it, and
nothing of a symbol behind it. Reads and writes execute in S1, but a symbol
ahead of a read reaches S8 only later, so the flags sit beside the output
merge in ``stream_out``. Each symbol's two clip bits are registered with its
output at the end of S8, under the same clock gate, because the saturation
selects come at the end of the S8 sum and leave no time for more logic in that
cycle. The flags take them in S9 when the symbol is valid there. A STATUS write
sends its two clear bits from S1 through a carry of ``F + 2`` registers, so
that they reach the flags in the same cycle position that their word held in
the input stream (``F - 6`` extra front-end stages, S2 to S8, and the output
register). A readback word of STATUS takes the flags in S9 as well, before
anything behind it can change them. One word passes each stage per cycle, so
a clip, a clear and a read never meet in one cycle. The carry and the flags
capture in every cycle, since a clear or a reset can come in a gap, so they
hang on an ungated clock leaf. The clip bits capture only with a valid symbol
and share the gate of the S8 output register.

**Layout.** Release 1.1 is laid out anew from synthesis of its patched tree
with release 1.0's stages, settings and floorplan, apart from the two changes
below, so it keeps release 1.0's outline, pins, pin order, macro places and
power grid, while its cells, clock tree and scan chains are its own. The RTL, model and test changes are patches
in ``eco/``, which the build applies to a copy of the tree, so release 1.0's
RTL and flow stay as they are and ``make`` still builds release 1.0. Release
1.1's sign-off configuration includes release 1.0's locked limits.

Two things differ from release 1.0's flow (``eco/eco1.mk`` and
``flow/eco1/settings.tcl``). Vt recovery and the final stage time the routed design on the sign-off's
parasitics, and the clock balance of release 5.0 runs at the start of Vt
recovery with release 5.0's aims. In run r45 the tree that release 1.0's
stages built for release 1.1 spread to 31.1 ps in the centre zone and 34.6 ps
in the east on the sign-off's parasitics, over the plan's 30 ps, where the
flow's own extraction read 24.7 and 28.3 ps. In run r46 the balance took the
zones from 21.4, 31.1 and 34.6 ps to 21.4, 25.2 and 19.4 ps in three steps,
and two more brought copy 3's SRAM pins from leads of 40.1 and 38.1 ps to 46.5
and 44.6 ps. The routed database then meets the clock plan on the sign-off's
parasitics, with SRAM leads of 42.1 to 49.2 ps and the latest register at
302.6 ps. Its sign-off passed with +12.1 ps of setup at SS and +10.2 ps of
hold at FF, where the flow read +12.0 and +10.2 ps, and recovery left 5.3% of
the cells at SLVT and 71.1% at RVT.

The flags were first made as a functional ECO on release 1.0's routed
database. The rules of that ECO are kept in ``eco/eco1_stages.mk`` outside
the build, and they run as they stand at commit 4cb60fb.

Release 2.0: compact derivative
-------------------------------

The DSP carries 16 instances of the block, so every square micron of the strip
counts 16 times. Release 1.0 was sized at the starting utilization of 53%. Its
routed layout leaves the south-west and south-east corners without logic, and
its global route uses 15.7% of the tracks (run r05). Release 2.0 is the same
function in a smaller strip, with a die of at most 22,325 um2, 85% of release
1.0's 26,265 um2. It is laid out anew from synthesis, and it is the first base
with spare cells, so that later fixes can be made in metal only.

**Function.** The RTL is release 1.1's, that is the frozen RTL with the
patches in ``eco/``, and the testbench, the model and the vectors are release
1.1's as they stand. The derivative is bit-exact against the patched model at
every ``TAPS_PER_ARM``, and it has no RTL patch of its own. The clipping flags
are synthesized like the rest of the logic. The adaptation loop stays at 8
stages. The short-tap update delay is part of the function that the model
fixes, so a ninth loop register would change the outputs even though the
latency limit of 10 cycles allows it (design review, R35). Loop timing is
closed by placement, sizing, Vt and moving logic between the loop's stages.

**Outline.** We set the die first, at the goal with release 1.0's margin of
1.08 um on each side. A 5:1 core inside a die of exactly 22,325 um2 would be
327.6 x 65.5 um. In whole rows of 0.27 um that is 242 rows (65.34 um), and at
5:1 each row has 6,050 sites of 0.054 um (326.70 um). The core is then
21,346.6 um2 and the die 328.86 x 67.50 um, or 22,198 um2. One row more would
give a core of 328.05 x 65.61 um and a die of 330.21 x 67.77 um (22,378 um2),
over the goal. The settings derive these rows and sites from the goal, so the
outline is not typed in.

Synthesis of release 1.1's RTL at 2 taps per arm gives 50,613 cells and
7,469 um2 of standard cells (run r11), and with the macros' 5,979.1 um2 the
starting utilization is 63.0%. The floorplan measures the cells by their LEF
outlines, which come to 7,600 um2 for the same netlist, and adds the 528 spare
cells (65 um2), so it records 63.9%. The settings give 64%, and the floorplan
check holds the record to that within one point.

The history banks are 42 um tall, and their tops lie a fraction of an M4
track under the core's north edge (0.036 um here, 0.024 um in release 1.0),
because their pins are put on tracks. The band of logic under their 2 um
keep-outs is therefore 65.34 - 42.00 - 0.036 - 2.00 = 21.30 um, against
27.26 um in release 1.0. Both wings keep their width, so the whole loss in
width falls on the centre. Between the wings' keep-outs it is 132.94 um wide,
and east of the tap store's keep-out it is free over the whole height for
112.22 um, against 141.00 um. The band and the full-height centre are thus 22%
and 20% smaller. The sizes in the table are taken from the final DEFs of runs
r05 and r11.

.. list-table::
   :header-rows: 1

   * - outline
     - release 1.0
     - release 2.0
   * - die (um)
     - 357.64 x 73.44 (26,265 um2)
     - 328.86 x 67.50 (22,198 um2)
   * - core (um)
     - 355.48 x 71.28 (25,339 um2)
     - 326.70 x 65.34 (21,347 um2)
   * - rows x sites
     - 264 x 6,583
     - 242 x 6,050
   * - starting utilization, from synthesis
     - 53.0% (7,450 um2 of cells, run r01)
     - 63.0% (7,469 um2 of cells, run r11)
   * - rows outside the keep-outs (um2)
     - 17,669
     - 13,677
   * - band under the history banks' keep-outs (um)
     - 27.26
     - 21.30
   * - centre between the wings' keep-outs (um)
     - 161.72
     - 132.94
   * - full-height centre east of the tap store (um)
     - 141.00
     - 112.22
   * - wings end at (share of the core's width)
     - 29% and 71%
     - 29.7% and 70.3%
   * - placement target density
     - 0.62
     - 0.70
   * - spare cells
     - none
     - 528 in 16 groups

**Floorplan.** The derivative runs release 1.0's floorplan script on the new
core, and its own script adds only the spare groups. Every place is found by
query from the outline, so nothing is scaled from release 1.0. The four history
copies are facing pairs on the north edge, bank A mirrored and bank B
unmirrored with a 12 um channel, copies 0 and 1 from the core's west edge and
copies 2 and 3 back to its east edge. Bank A of copies 0 to 3 lies at
x = 1.08, 50.52, 232.90 and 282.34 um, and each bank B 28.72 um east of its
bank A. The tap store takes the same place as in release 1.0, against copy 1's
keep-out at x = 99.96 um, mirrored with its pins facing east. The clock zones
follow the pairs. Each wing ends at the keep-out of its two pairs, 96.88 um from the
core's edge, which is 29.7% and 70.3% of the core's width. The settings compute
these shares from the bank size, the channel and the keep-out instead of
keeping release 1.0's 29% and 71%.

The pins keep their rules and sides. The inputs take the centre of the north
edge with ``clk`` in the middle of them, the outputs the centre of the south
edge, and the scan pins the middle of each of the eight bands on the west and
east edges. The integration notes (Release 2.0) give the places.

The power grid keeps release 1.0's widths and pitches: M5 straps every 3.6 um,
M6 straps every 5.4 um and M7 pins every 10.8 um a net, now 30 for VDD and 31
for VSS. The chip's M8 straps are taken at the same pitch as before, 21.6 um a
net with VDD at 5.4 um from the die's lower edge and VSS half a pitch above.
The die is 5.94 um shorter, so the VDD strap at 70.2 um lies above it, and IR is
fed at 90 crossings for VDD and 93 for VSS, against 132 and 99 in release 1.0
(design review, R36). The sign-off IR analysis of the derivative uses these
points.

**Spare cells.** The floorplan places 16 groups by query on a grid. The core
is cut into eight columns of 40.84 um, the nearest to a pitch of 40 um, and
each column has one group at mid-height of the band (y = 11.73 um) and one at
mid-height of the upper part (y = 44.40 um). In a wing the upper part is
macro but for the channels, so the upper group moves to the middle of the
nearest channel. The cells of a group fill free sites outward from its point,
6 um of each row. One point falls inside the tap store's keep-out, and its
group lands just east of it.

.. list-table::
   :header-rows: 1

   * - each group
     - cells (all RVT)
   * - scan flops
     - 4 SDFHx1
   * - gates
     - 3 NAND2x1, 3 NOR2x1, 3 AOI21x1, 3 OAI21x1, 2 AOI22x1, 2 OAI22x1
   * - inverters and buffers
     - 3 INVx2, 3 BUFx4
   * - ties
     - 7 TIELOx1, each on at most ten inputs of its own group

Every input of a spare is tied low, the flops' D, SI and SE included, and every
output is left open. The 528 spare cells (64 of them flops) are about 1% of the
cells, and they count in the utilization. Every spare cell is named
``spare_*``.

Each spare flop has its clock pin on ``clk`` from the floorplan on, so the
clock tree takes it as an ordinary sink and hangs it on the nearest leaf,
balanced with the others. No clock gate lies above those leaves (all 64 flops
in run r45). A flop with an open or tied clock would be an unclocked register,
whose D, SI and SE pins are endpoints without a check, and the placed flow
fails on them (design review, R34). Clocked this way, every pin of a spare
flop is timed, and a fix that uses it does not touch the tree. The scan stitch
skips every ``spare_*`` flop, so no spare is on a chain (design review, R33).
Release 1.0 has no spares, so the stitch leaves it as it was, and
``make signoff`` holds every release's final DEF to its recorded one (runs
r45, r46 and r49) byte for byte.

The spare gates and ties are marked dont-touch, so that repair and Vt recovery
neither remove nor change them. The flops are not, because the clock tree must
connect their clock pins to its leaves. They start at RVT, and recovery only
steps cells towards RVT.

The floorplan check counts the groups and their cells, requires every spare at
RVT, every input on a spare tie, every output open, every spare
flop on a clock leaf buffer and none on a chain, and bounds the spread. Every
logic site must lie within 32 um of a group's centre, and the farthest lies
29.8 um away (run r45). Its self-test moves the first group onto the second
and unties one input, and the check must fail on both copies.

**Placement.** At the start of global placement the cells take 61.1% of the
free area outside the keep-outs, and 63.4% after the placer's own timing
repair (run r11), so release 1.0's target density of 0.62 can't be met. The
derivative places at a target density of 0.70. Global routing then uses 18.1%
of the tracks with no congested gcell, against 15.7% in release 1.0 (run r05).
Measured by region on both global routes, the band carries the rise, from
12.2% to 22.9%, while the channels (14.1% to 15.5%) and the centre (21.7% to
22.6%) change little.

Release 2.1: burst cut-off flag
-------------------------------

STATUS bit 0 is set by every protocol error, so software can't tell a burst
that was cut off, which lost symbols and shortened its tap write-back, from a
burst start that was only refused. Release 2.1 adds STATUS bit 3 for the
first kind. It is set by a word that cuts off an open burst, that is a burst
start or a symbol of another subcarrier while a burst is open (the first
protocol error of the interface). A refused burst start sets bit 0 only. Bit 3
is sticky, reset clears it, and a write of 1 to it clears it. RESTART and
writes of 1 to bits 0 to 2 leave it, and a write of 1 to bit 3 leaves bits 0
to 2. Bits 0 to 2 keep their meaning and timing.

**Function.** The cut-off, STATUS writes and STATUS reads are all decided in
S1, one word per cycle, so the flag is one register beside ``status`` in
``config_regs``. It is set from the cut-off term of ``stream_in`` and read in
S1 like bit 0, through the STATUS address decode that gates bit 0 into the
read data (design review, R38), so every other register reads as before. A
read right behind the cutting word returns bit 3 set, a read right behind a
clear returns it clear, and a cutting word right behind a clear sets it again.
A cut-off comes with a symbol and a clear with a configuration packet, so the
two never meet in one cycle. The RTL, model and test changes are patches in
``eco/compact_eco1/``, applied to a copy of release 2.0's tree, which is
release 1.1's patched tree since release 2.0 has none of its own (R39). In
that RTL the flag joins bit 3 behind the read tree, which is how the ECO
builds it.

**The ECO.** Release 2.1 is a metal-only change of release 2.0's final
database. No cell is added, removed, moved, resized or changed in threshold,
fill stays, and M8 and M9 are untouched, so only the metal masks change. The
flag and its logic are built from spare cells, and the nets they connect to
are release 2.0's own, found by proof against the patched RTL.

A probe synthesis of the patched RTL keeps as nets, by a keep attribute on a
copy of the sources, the cut-off term, the STATUS write decode and read
select, the write data and the read data, and also the read data ahead of the
flag, for which release 2.0 turned out to hold no net. The unit reset of
``config_regs`` is its reset leaf register. The patch finder simulates release
2.0's final netlist and the probe with the same random values on their
registers, which pair by name, and on their ports and macro outputs. A net of
release 2.0 whose values equal a probe signal's, or their complement, is a
candidate, and a combinational equivalence proof of the two cones must confirm
it. Release 2.0 holds single nets for the cut-off term (as its complement),
the write decode, write data bit 3 and the unit reset. It has none for the
STATUS select or read bit 3, because synthesis merged both into the read tree.
STATUS bit 0 enters an OA332 as ``(!status | d1 | d2)``, so the select is
``NOR(d1, d2)``, the very decode terms that gate bit 0, and one spare NOR
builds it. Read bit 3 is a product-of-sums tree that one AO32 merges with the
symbol data in front of payload bit 3. The finder tries each net of that
register's read path with the flag term joined, as ``net | flag & select``
where the net carries the bit and as ``net & !(flag & select)`` where it
carries its complement, and keeps the nets after which the register loads what
the probe's register loads. Of the 32 such nets it takes the one with the
fewest gates and the lowest logic level, whose data arrive earliest.

The flop holds the flag's complement, so that its QN gives the flag itself:
``D = !(reset_n & (cut | flag & !(write & data)))``. With the cut-off term
found as its complement, that takes two NAND2, an AOI21 and an inverter. The
select takes a NOR2, and the join into the read path an inverter and an AOI21.
The patch is applied to a copy of the netlist, which must equal the probe in
every register, output and macro input over 32 x 8,192 random vectors, and
proofs hold the flag's next state, the select and the payload register's
next state equal to the probe's.

All eight cells come from group 7, the group nearest the STATUS register
(13.8 um). Its flop ``spare_g07_sdfhx1_2`` hangs on the clock leaf of the input
registers ``u_stream_in.word_data[30]`` and ``word_data[29]``, which are
neighbours on chain 7, so the flag joins the chain between them (R40). The
link is cut, the flag's SI takes the output of ``word_data[30]``, its QN drives
the SI of ``word_data[29]``, and its SE comes from ``scan_en``. Both new links
lie on one leaf and see no skew, and the flag is scanned like every other
register.

The layout stages open release 2.0's final database and its extracted
parasitics, move the spare pins from their ties to the found nets, check that
every cell keeps its master, place and orientation, and remove the wires of
each net whose pins changed. Global routing runs incrementally, and the
detailed router draws those nets again on M1 to M7. OpenROAD extracts the
routed DEF, which gives the sign-off's parasitics, and the final stage times
on that extraction and writes the database, DEF, netlist, SPEF and GDS. No
buffer was needed. The farthest driver of a found net (write data bit 3) lies
34.6 um from the group, and the new paths keep +100.6 ps of setup at SS and
+43.3 ps of hold at FF on the sign-off's parasitics (run r49).

**Bounds.** The expected size was 1 flop, about 7 gates, up to 4 buffers and
about 20 nets. The patch has 1 flop, 7 gates and no buffer. Its sign-off
goals allow no cell added, removed, moved or resized. The first patch, which
left the flag off the chains, changed the pins of 19 nets: the 8 new nets, 7
functional nets that gain or lose a pin (the cut-off term, the write decode,
write data bit 3, the unit reset, the two select terms and the read-path net),
and 4 tie nets that lose pins. With a quarter more for neighbours that the
router moves, at most 24 nets may be rerouted. The patch on release 2.0's
present database also joins the flag to chain 7, which adds the chain link
that it cuts and the scan enable net, so it changes the pins of 21 nets (8
new, 9 functional and 4 ties), and 22 nets are rerouted (run r49). The Vt mix
and the TT leakage must equal release 2.0's, since the cells are the same,
and ``make compact-eco1-same-cells`` compares both reports line by line (equal
in run r49).

The floorplan check takes the used spares, each with its reason, as the
exception to its rules that spare inputs are tied, outputs open and no spare
is on a chain (R41), and it must fail on every used spare without that
exception. Chain 7 takes the flag and holds 1,160 flops, arriving direct,
where release 2.0's holds 1,159 and arrives inverted, and the other seven
chains keep release 2.0's order, length and polarity. The project's checks on
the chains take the joined flop. The floorplan check counts the spare flops
apart from the others and lets a used spare that joined a chain make that
chain one flop longer. The scan trace reads the joined flops from the ECO's
report, requires each on a chain and expects that chain one flop longer than
release 2.0's stitch report, so the scan flush shifts 1,160 bits through
chain 7. Both checks passed on release 2.1's database in run r49, the scan
flush of all eight chains included.

Release 3.0: the 1.1 GHz speed grade
------------------------------------

The DSP's next product runs each instance at 1.1 GSym/s. Release 3.0 is
release 2.1's function closed at 1.1 GHz (909 ps), laid out anew from
synthesis in release 1.0's outline with release 1.0's pins, so that it takes
release 1.0's place in the strip. Releases 1.0 to 2.1 stay as they are.

**Function.** The RTL is release 2.1's patched tree (the frozen RTL with the
patches of release 1.1 and then those of release 2.1), and the testbench, the
model and the vectors are release 2.1's. The output latency (F + 4) and the
8-cycle loop are part of the function. A change for speed would be a patch of
the grade's own in ``eco/fast/``, applied after release 2.1's, each hunk with
its reason from a timing report of the grade. It may move logic between
registers without changing a cycle count, duplicate a loaded register, recode
an adder, a comparator or a multiplier, or split a clock gate's enable, and it
adds no stage to the loop or the output path. The cut-off flag is ordinary
synthesized logic here, so its flop is on a chain.

**Clock and constraints.** The period is set in three places, and the grade
has its own copy of each (design review, R45): the functional constraints
``constraints/func_fast.sdc`` (``-period 909``, otherwise release 1.0's), the
design descriptions at 0.909 ns for sizes 1 to 3, which give the bench and the
power check's workload their clock, and the flow settings
``flow/fast/settings.tcl``, which name that SDC. The shift mode keeps its 10 ns
constraints. The port budgets stay at 400 ps for inputs and 450 ps for
outputs, counted from the mean clock arrival at the registers, so neither
neighbour's interface path gets faster.

**Closing at 909 ps.** The need for RTL changes is judged after a trial
clock tree and its repair on propagated clocks, not at placement, because the
placement stage times with an ideal tree (R43). The first run of release
2.1's RTL through the grade's flow (run r18) placed with 493 failing
endpoints, down to -109.4 ps, when timed on the extraction rules. Before its
repair the trial tree left 717 failing endpoints, down to -159 ps in the
short equalizer's filter multiply, with the clock gate enables of the history
copies among them at up to -18.4 ps. The repair behind the tree closed every
one of them (+4.8 ps at SS on estimated wires) with 19.4% of the cells in
SLVT, so the stopping rule (within 5% of the period, SLVT under 35%) held on
the first try and the grade needs no RTL patch: ``eco/fast/`` holds none.
The floorplan that the grade keeps starts closer: in run r46 its trial tree
misses by 99.0 ps before the repair and has +8.4 ps after it. No path into
a clock gate enable fails after the repair, and no deliberate clock offset is
used (R44).

**Clock plan.** The clock figures are release 1.0's, each met with at least
2 ps to spare at SS on the routed database, since none of them scales with
the period. The SRAM clock pins lead the register mean by 50 +- 15 ps, which
covers the macros' 50 ps input hold without delay chains. The SRAM lead costs the
paths into the SRAMs 50 ps: the write and chip enables of the history banks
are among the grade's tightest paths (+12.6 and +13.5 ps in the flow's timing
of run r22), while the tap store's address and write data keep +184 and
+485 ps and the read paths gain as much. A larger lead would push those
enables over, and a smaller one would take hold buffers at every macro input.
The skew among the registers of one zone stays at most 30 ps, since a wider
skew comes straight off the worst register pairs, which have +12.0 ps at
sign-off (run r46). The
insertion delay stays at most 400 ps. It does not reach the port budgets,
which count from the mean arrival, and it bounds the part of the clock paths
that the 5% OCV derates. With 2 ps to spare the SRAM lead must lie between 37
and 63 ps, the skew under 28 ps and the insertion under 398 ps.

The tree's SRAM aim and tolerance are the grade's own settings (R46). Run r18
built the tree to release 1.0's 50 ps lead within 3 ps where it could, and
routing then moved each lead by 1.7 to 13.9 ps, 8.6 ps on average, so the
grade's tree aims at 41.4 ps. The tree reaches the aim with delay buffers of
17.6 to 25 ps in front of each pin's clock gate, adding one while the pin
leads by more than the aim and the tolerance, so a pin ends up to one step
under that bound. A tolerance of half a step (10 ps) put the tap store's pin
at 37.0 ps after routing, short of the window with its spare (run r21), so
the tolerance is 11.6 ps and the bound stays at release 1.0's 53 ps. Sizing
the buffer at each pin as a finer step moved the pins by only 1 to 4 ps,
since the gate ahead of it slows with a larger load (run r21), and is not
used.

On the sign-off's parasitics two of copy 3's SRAM pins led by only 36.6 and
34.7 ps in run r45, under the window, where the flow's own extraction read no
lead under 38.6 ps. The grade therefore runs release 5.0's clock balance at
the start of Vt recovery, with release 5.0's aims (Release 5.0, Clock
balance). In run r46 it stepped the buffers of those two pins and of the tap
store's pin, from 36.7, 34.7 and 38.7 ps to 43.1, 41.3 and 45.2 ps, and
narrowed the centre zone from 27.0 to 25.6 ps in one more step. On the routed
database the leads then lie between 41.0 and 55.2 ps, the zone skews are 21.3,
25.5 and 23.2 ps and the latest register arrives at 308.1 ps, so the plan is
met with its 2 ps to spare (run r46).

**Spare cells.** The groups follow release 2.0's rules: 4 scan flops, 16
gates, 3 inverters and 3 buffers each with 6 tie cells, 32 cells in all (one
tie fewer than release 2.0's groups, whose flops have their scan inputs and
enables tied too), RVT, inputs
tied, on a grid of about 40 um, with every logic site within 32 um of a
group's centre. The band under the macro row gets nine columns over the whole
core. In the upper half the columns are placed from the edges of the logic
region that the macro row leaves, between the wings' keep-outs at 98.0 and
259.7 um, which gives four columns 40.4 um apart, and each channel between
facing banks gets a group of its own. Release 1.0's zone fractions would have
moved the column at 257.8 um into the channel at 282.4 um and left a site near
(250, 72) um 39 um from any group (R47). The 17 groups hold 544 cells, 0.9%
of the placed cells, and the farthest logic site lies 29.7 um from a group
(run r46).
Each spare flop is stitched into the chain of its band like any other flop,
with D tied and SE from ``scan_en``, and hangs on an ungated leaf as a
balanced sink, so the scan flush covers it and a later metal-only fix that
uses it changes only its D and Q nets. The floorplan check holds every spare
flop of the grade on a chain, and its self-test sees it fail on a spare flop
taken off its chain and on a group moved out of reach.

**Floorplan.** The outline, pins, macros and taps are release 1.0's. The
history copies sit in the wings over the band, copies 0 and 1 in the west and
2 and 3 in the east, and the tap store at the west end of the centre over the
loop units. Timing-driven placement alone (run r18) put all four echo taps in
the east half: the taps of copies 0 and 1 sat about 185 um east of their
copies, so each of their samples crossed most of the strip. Each echo tap
therefore goes into a placement guide over the band under its own copy's two
banks, and the guide holds the tap's whole cone: its registers, every cell
whose loads all lie in the tap (its multiplies and sums), and the clock gates
whose registers all lie in it. The other ideas were judged at placement and
after the trial tree:

.. list-table::
   :header-rows: 1

   * - guides (run)
     - placed (flow)
     - trial tree, before and after repair
     - clock report on the routed design
     - cells, SLVT after recovery
   * - none (r18, r22)
     - -95.0 ps
     - -159.0 ps, +4.8 ps
     - met, lead 39.7 to 57.6 ps
     - 62,200, 7.4%
   * - registers and their gates (r19)
     - -17.2 ps
     - -73.6 ps, -8.8 ps
     - zone skews 79 and 72 ps
     - not kept
   * - registers, gates ICGx3 (r20)
     - -104.8 ps
     - -190.8 ps, +3.8 ps
     - zone skews 31 and 30 ps
     - 65,426, 9.2%
   * - whole cone, gates ICGx3 (r20)
     - -84.8 ps
     - -119.7 ps, +4.5 ps
     - east skew 29.5 ps
     - 62,719, 8.5%
   * - whole cone, gates ICGx3 and split (r23)
     - -84.6 ps
     - -108.2 ps, +11.1 ps
     - met, skew at most 22.9 ps
     - 61,808, 8.2%

Guides that held only a tap's registers left the logic between them free,
which pulled the registers apart along the band: 96 clock gates drove nets
with a register over 20 um away, and an ICGx1 took 75 ps into such a net at
the slow corner. The gates in a guide are therefore ICGx3. The last skews came
from 13 clock gates whose registers lay in more than one copy or tap, such as
the one of every copy's even-bank data. The floorplan script gives each such
gate a copy for each copy or tap, on the same clock, enable and test enable,
so that no gated net spans the wings. The four echoes then run from the
band under each copy to the echo sum, which placement keeps just east of the
centre (a guide that pulled it to the middle missed by 5.9 ps at sign-off on
the ring position register into a clock gate enable, run r26), and the loop
around the
short equalizer, the error and the tap update stays in the centre under the
clock pin, where placement keeps it. The run records give the failing
endpoints by unit at placement and after the trial tree, and the congestion
by region.

**Vt recovery.** The guards stay at 12 ps for setup and 15 ps for hold. They
were set to cover the difference between the flow's own extraction and
sign-off's, which lies in the wires and the cell models and does not scale
with the period. At 909 ps run r18 gave +10.9 ps of setup and +8.1 ps of hold
after recovery in the flow and +12.1 ps and +7.9 ps at sign-off, and run r23
+11.4 ps and +9.1 ps in the flow and +6.8 ps and +8.7 ps at sign-off. In run
r45 the flow read one path 12.0 ps above the sign-off, the whole setup guard,
and that endpoint missed by 0.03 ps at sign-off. Recovery and the final stage
therefore time the grade on the sign-off's parasitics, as release 5.0 does. In
run r46 the flow reads +12.0 ps of setup and +6.0 ps of hold at FF, and the
sign-off +12.0 ps and +6.5 ps. Recovery left SLVT at 7.6% and RVT at 67.1% of
the cells (19.6% and 47.1% before), and the standard cells' TT leakage at
0.0592 mW (0.1418 mW before).

**Results.** Run r46 signed the grade off: setup +12.0 ps at SS, hold
+6.5 ps at FF in both modes, IR drop 1.39% on VDD and 1.51% on VSS, 68.4 mW
on the workload, 61,207 standard cells placed from 51,988 at synthesis. The
grade's own checks passed on the same database. The comparison with release
1.0 at 1.0 GHz is in the record of run r23.

Release 4.0: the low-power build
--------------------------------

The DSP carries 16 instances at 1.0 GSym/s, so every milliwatt of the block
counts 16 times in the chip's budget. Release 4.0 is release 2.1's function at
1.0 GHz, laid out anew from synthesis in release 1.0's outline with release
1.0's pins, so that it drops into release 1.0's place, with the power that the
design can move cut by a tenth. Releases 1.0 to 3.0 stay as they are.

**Function.** The RTL is release 2.1's patched tree, and the testbench, the
model and the vectors are release 2.1's. A change for power would be a patch
of the build's own in ``eco/lp/``, applied after release 2.1's, that narrows,
splits or merges a clock gate's enable without changing a cycle count, the
output latency (F + 4) or the 8-cycle loop. The build needs none, so
``eco/lp/`` holds no patch. Held operands and skipped masked reads are not
measures (R48, R49). The cut-off flag is ordinary synthesized logic, and its
flop is on a chain.

**Where the power goes.** Release 1.0 drew 62.6 mW on the workload (run
r05). The sign-off adds 21.0 mW of fixed estimates for the macros (2.5 mW
per history macro and 1.0 mW for the tap store) to the macros' own power,
and the workload fixes the macros' accesses (11.6 mW) and leakage (1.2 mW),
since every steady-state read is used. What can move is the clock network
(9.8 mW), the registers (8.2 mW) and the logic (10.8 mW), 28.8 mW in all. The
target takes 10% of that off: clock, registers and logic at most 25.9 mW, so a
workload power (``power_mw``) of at most 59.7 mW. The flow's estimate of each
stage runs the workload on that stage's own netlist without cell delays, as
the sign-off does, and prices it at TT. On release 1.0's database it read
62.90 mW against the sign-off's 62.60 mW, 1.1% high on clock, registers and
logic, all of it from the flow's extraction (run r27).

Release 2.1's RTL through release 1.0's stages in release 1.0's outline, with
the spare grid of release 3.0, drew 62.21 mW (run r28):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock buffers
     - 2,877
     - 8.211
   * - clock gates
     - 1,584
     - 1.564
   * - registers (spare flops included)
     - 9,333
     - 8.169
   * - repair buffers
     - 2,961
     - 2.576
   * - hold buffers
     - 1,825
     - 0.244
   * - port buffers
     - 103
     - 0.079
   * - other logic
     - 39,570
     - 7.560
   * - macro accesses, leakage and estimates
     - 9
     - 33.803

The clock, register and logic power was 28.40 mW, so the build had to save
2.5 mW (8.8%). The sign-off's table holds whole instances, so it cannot part
a register's clock-pin power from its data power. The flow's estimate can,
and about half of the registers' power goes with the clock edges alone
(run r27). By unit, the echo taps (7.88 mW with their clocks), the short
equalizer (5.55 mW) and the tap update (4.79 mW) lead.

**Measures and their expected saving.** Each gate of the RTL drives at most
eight registers (1,584 gates for 9,265 registers), and the tree builder
buffered every gated net again: 2,515 buffers sat directly behind a gate and
drew 4.24 mW, 3.09 mW of it their own internal power. A gate that drives its
few registers itself saves most of that internal power, less what the gates
and registers lose to slower edges, so about 2.5 to 3 mW was expected.
Sizing recovery could at most take a part of the repair buffers' 2.58 mW and
of the logic that synthesis sized for speed, since every cell below the x1
sizes is barred for pin access. We expected a few tenths of a milliwatt.
Hold buffers drew only 0.24 mW. The echo-tap guides of release 3.0 cut its
tree from 2,876 to 2,258 buffers, but with the gates as leaves only the
upper tree is left to shorten. Each measure was judged by the flow's
estimate at placement, after the trial tree and after routing, and at
sign-off, and kept only where it gained on its own:

.. list-table::
   :header-rows: 1

   * - measure (run)
     - estimate after the tree, final
     - sign-off power, setup
     - kept
   * - none (r28)
     - 62.74, 62.49 mW
     - 62.21 mW, +10.9 ps
     - the measurement
   * - gates as leaves, sized after the tree (r29)
     - 59.47, 59.06 mW
     - 58.77 mW, +3.1 ps
     - no: zone skews 35.5 and 38.9 ps
   * - gates as leaves, tree built again (r29)
     - 60.23, 59.78 mW
     - 59.50 mW, +3.2 ps
     - yes
   * - registers drawn together by clock power in placement (r30)
     - 62.71 mW
     - not routed
     - no: 342 more clock buffers
   * - sizing recovery before routing (r31)
     - 59.77 mW at final
     - 59.48 mW, +8.5 ps
     - no: 0.01 mW
   * - echo-tap guides (r32)
     - 59.92, 59.62 mW
     - 59.34 mW, +7.3 ps
     - no: zone skew 33.3 ps
   * - Vt recovery guard of 16 ps (r32)
     - 59.78 mW at final
     - 59.52 mW, +10.6 ps
     - yes, until run r46

**Clock tree.** The tree has a trunk, a tree for each zone and the SRAM
branches of release 1.0. A clock gate whose registers lie within 20 um
(half-perimeter) is a leaf of its zone's tree and drives them itself
(``clock_leaf_gate_fanout`` 8 and ``clock_leaf_gate_span`` 20 in the
settings). Before the tree is built, each such gate moves to the middle of
its registers. Once built, each takes the smallest size from ICGx1 to ICGx5
whose edge at its registers is at most 60 ps at SS, which keeps the
sign-off's 60 ps limit at TT with room, since SS edges are about 1.3 times
TT's. The tree is then built again around the sized gates, so that it
balances their delays. Sizing them without building again left zone skews of
35.5 and 38.9 ps (run r29). Of the 1,576 gates of registers, 1,509 are leaves
(1,221 ICGx1 and 288 ICGx2, run r46), and the other 67 keep a tree behind
them, because their registers spread further. The nine SRAM gates keep their
own branch. The tree of run r29 had 449 buffers against 2,843, and the
registers' clock edges are at most 39.6 ps at TT at sign-off (run r46).

**Clock plan.** The figures are release 1.0's, each re-derived for this
tree and met with at least 2 ps to spare at SS on the routed database. The
insertion delay stays under 400 ps. The gates now drive their registers
without a buffer behind them (30 to 45 ps at SS), the zone trees above them
have 4 to 5 levels against 5 to 6, and the latest register arrives at
319.8 ps (run r46). The skew among the registers of one zone stays under
30 ps. It is now set by the gates' sizes and loads rather than by leaf
clusters, and it comes straight off the worst register pairs, which have
+2.9 ps of setup and +8.9 ps of hold at sign-off (run r46). The SRAM clock
pins lead the register mean by 50 +- 15 ps, as in release 1.0, since the SRAM
gates stay off the register tree.

On the sign-off's parasitics the routed tree spread to 35.0 ps in the west
zone and 33.7 ps in the centre in run r45 (31.8 and 31.1 ps on the flow's own
extraction), over the plan's 28 ps with its spare. The build therefore runs
release 5.0's clock balance at the start of Vt recovery, with release 5.0's
aims (Release 5.0, Clock balance). In run r46 it took the zones from 34.8,
33.7 and 25.1 ps to 24.1, 24.7 and 23.3 ps in six steps and brought one of
copy 2's SRAM pins from a lead of 59.9 ps to 49.2 ps in a seventh. The routed
skews are then 24.1, 24.6 and 23.9 ps and the leads 43.2 to 58.3 ps, so the
plan is met with its 2 ps to spare (run r46).

**Sizing recovery.** A stage after the post-tree repair and before routing
(``flow/size_recovery.tcl``, ``route_from_stage`` in the settings) steps each
logic cell down one size at a time while the setup slack through it stays
over a guard of 15 ps, removes repair buffers where the slack at their
driver and the design's hold slack stay over the guards, and repairs what
fell under the tree's margins. The guard covers the flow-to-sign-off gap
(up to 9.0 ps on this build) and the wires that the smaller cells move, with
room (R50). On the tree of the build it stepped 4,160 cells down, removed 376
of about 1,150 repair buffers and took 57.7 um2 off, but the sign-off's
power moved by only 0.011 mW: the logic lost 0.094 mW and the registers,
whose data pins now see slower edges, gained 0.086 mW (run r31). The stage
took 10 minutes, so the build leaves it out. The repair command's own power
recovery, tried first, resized 2,023 cells up and down alike and saved no
area.

**Vt recovery.** Recovery stays footprint-equal on the routed database. On
the flow's own extraction, sign-off read 9.0 ps less than the flow on the long
wires from history copy 0 in the west wing to its echo tap in the centre,
against 4.8 ps in release 1.0 (run r29), so the build first kept a setup guard
of 16 ps (+10.6 ps at sign-off for 0.022 mW, run r32). Since run r46 recovery
and the final stage time the design on the sign-off's parasitics, as release
5.0 does, and take release 5.0's guards of 3 ps for setup and hold (Release
5.0, Extraction and Vt recovery). With guards of 16 and 15 ps on those
parasitics, 18 endpoints ended under them. In run r46 the flow reads +3.0 ps
of setup and +8.9 ps of hold at FF after recovery, and the sign-off +2.9 ps
and +8.9 ps.

**Spare cells.** The groups, grid and chains are release 3.0's: 17 groups of
32 cells (4 scan flops, 16 gates, 3 inverters, 3 buffers and 6 ties), RVT,
inputs tied, with every logic site within 32 um of a group's centre. Each
spare flop is on its band's chain with D tied, on an ungated leaf.

**Results.** In run r46 the routed build draws 58.68 mW on the workload,
1.02 mW under the target: clock 6.48 mW, registers 8.07 mW and logic
10.33 mW, 24.9 mW together against the 28.8 mW of release 1.0 on which the
target was set (run r05). Its sign-off passed, with +2.9 ps of setup at SS
and +8.9 ps of hold at FF in both modes, and the clock report and the build's
own checks passed on the same database. The Vt mix after recovery is 5.0%
SLVT and 75.0% RVT (13.1% and 56.5% before). The run records give the figures
by group and unit against release 1.0.

Release 5.0: the long-reach derivative
--------------------------------------

The DSP's metro product sees reflections from connectors and patch cords up
to 128 symbols back, twice release 1.0's reach. Release 5.0 is release 2.1's
function with echo delays of 2 to 128 symbols and a 256-symbol history ring
per subcarrier, laid out anew from synthesis at 1.0 GHz in its own 5:1
outline on release 4.0's flow. It is the first derivative with other
memories: sixteen history macros instead of eight. Releases 1.0 to 4.0 stay
as they are.

**Function.** Only the delay range and the ring change. DELAY0 to DELAY3
take bits 7:0 of a write, unsigned, clip them to 2 to 128 and read back the
clipped value, with reset values 8, 16, 24 and 32. Each history copy keeps the
last 256 symbols of every subcarrier, and a sample reads zero while its
subcarrier has stored fewer positions than its delay, so at a delay of 128 the
first 128 positions of a subcarrier see no echo. The fill count saturates at
255, and a cut-off burst still gives back its unpaired symbol across the
ring's wrap. The tail's rotation and round update, the alignment of each
error to the sample that its echo used, the output latency (F + 4), the
8-cycle loop, the rest of the register map, readback and STATUS bits 0 to 3
are release 2.1's. The RTL, model and test changes are patches of the
derivative's own in ``eco/long/``, applied after release 2.1's. The model
takes the ring depth and the delay bound as parameters (128 and 64 for
release 2.1, 256 and 128 here) and regenerates release 2.1's vectors byte
for byte with release 2.1's. Release 2.1's cases that write no delay over 64
run unchanged on the derivative's RTL. The registers case writes 65, 100,
127, 0x0081 and all-ones and alternating patterns to the delays, which now
mean other delays, so its outputs come from the derivative's model. The
bench's own record of the registers follows the new clipping rule, which is
the one change to the derivative's copy of the testbench.

Five cases are new at every size: ``long_delays`` (delays across 2 to 128,
65, 127 and 128 among them, all four taps at 128, delays changed between and
inside bursts), ``long_fill`` (positions 0 to 127 reading zero at a delay of
128, and cut-offs before the 128th position), ``long_wrap`` (every ring
wrapping over three times, cut-offs across the wrap, subcarriers 3 and 4 in
turn), ``long_reset`` (resets in mid-burst with full rings and long delays)
and ``long_registers`` (writes of 0, 1, 64, 65, 128, 129 and 255 read back).
The generator runs each case through nine faulty versions of the model and
stops if a case misses a fault that it is meant to catch (tests/cases in the
patched tree lists them).

**Memories.** A copy holds 8 x 256 symbols, two to a 64-bit word, so 1,024
words in four ``fakeram_256x64`` macros. Release 1.0's even and odd banks stay
the logical banks, picked by word address bit 0, and each becomes two macros
picked by the word address's top bit, which is subcarrier bit 2. The schedule
keeps its rule: one read and one completed pair per two symbols, reads first,
the waiting pair and its bypass. Each macro has its own select, write and
address registers and its own clock gate, enabled only by an access to that
macro, and a bank's read data is selected between its two macros by the top
bit registered with the read (``s3_half``). The history schedule document
proves the schedule again for the ring of 256 and delays of 2 to 128, and the
history unit bench of the patched tree checks all 127 delays with every gap
pattern and both burst orders, the handover between subcarriers 3 and 4 back
to back in both directions, and every macro's clock edges against the
accesses that the schedule gives it. The tap store stays one
``fakeram7_128x64``, so the block has 17 macros. Synthesis gives 51,345
cells with 9,379 registers (run r45), about as many cells as release 2.1's
51,370 but 110 more registers, 92 of them in the four history copies.

**Outline.** The settings derive the rows and sites from the die goal of
37,300 um2 with release 1.0's margin of 1.08 um, as release 2.0's do: 315
rows of 0.27 um and 7,875 sites of 0.054 um give a core of 425.25 x 85.05 um
and a die of 427.41 x 87.21 um (37,274 um2). One row more would give a die of
37,392 um2. Synthesis gave 7,764 um2 of standard cells by their LEF
outlines, and with the macros' 11,597 um2 the starting utilization was 53.5%
(run r38). In run r45 the synthesized cells and the 704 spare cells take
7,786 um2, and the floorplan records 53.6%. The floorplan check holds the
record to the settings' 54% within one point.

**Floorplan.** Each copy is two facing pairs along the north edge, the low
macros of its even and odd banks and then the high ones, each pair with its
12 um channel. The even macro is mirrored, so that the pins of both face the
channel, and the pairs of a copy and the copies of a wing abut on their
pinless sides with no gap: a copy is 90.88 um wide and a wing 181.76 um.
Copies 0 and 1 fill the west wing from the core's edge and 2 and 3 the east
wing up to the other edge. The macros keep their 2 um keep-outs, which
overlap across an abutment and block no row there. The grid's M6 straps run
across every abutted edge and its M5 straps over every macro's M4 supply
pins, so the macros of a wing share one grid. The floorplan check shows the
abutment legal: no two macros overlap, neighbours touch exactly, each pin
edge faces its pair's channel, and VDD and VSS M6 straps cross each of the
six abutments (eight of each) and M5 straps reach every macro's pins (four of
each). Its self-test fails on a macro moved 0.1 um into its neighbour, on a
pair partner turned so that its pins face the neighbour, on the M6 straps
taken off an abutment and on the tap store moved to the north edge.

The tap store sits on the south edge, 4 um west of the westmost output pin,
its pins facing east. The north centre between the wings' keep-outs is 57.7 um
wide and holds the 41 input pins (38.4 um at 0.96 um), their registers and the
write data to the wings. The band under the macros is 41.0 um high. Each echo
tap's cone sits under its own copy in a guide (3,187 to 3,209 cells in run
r45), as in
release 3.0, with the gates whose registers span copies or taps split first.
The rest of the centre's logic spreads along the band. Most of the tap
sequencer's saved samples and part of the short equalizer land under copies 2
and 3, and the adaptation loop's registers span 20 to 406 um.

**Clock tree.** The wings keep release 3.0's tree: the guides' gates are
ICGx3, each with a buffered subtree. Outside the guides a gate of at most
eight registers within 20 um drives them itself, as in release 4.0, and a
gate whose registers lie further apart is first copied once for each cluster
of them within 20 um, on the same clock, enable and test enable, so that no
gate outside the guides keeps a tree of its own. A cluster joins a copy of an
equivalent gate within its span while that copy has room, in place of a copy
of its own, because two copies that competed for the last free site in a full
channel once left one 39 um from its registers (run r44). Run r45 made 118
copies and joined 11 clusters. Of its 1,302 leaf gates, 960 are ICGx1 and 342
ICGx2. The configuration registers' gates open
only on a write, so each of them stays ICGx1: release 4.0's ICGx2 leaves
there drew 0.20 mW more on every clock edge. The registers of the adaptation
loop (``u_short_eq``, ``u_rde_error``, ``u_tail_error``, ``u_tap_update``,
``u_tap_sequencer``, ``u_tail_update`` and ``u_echo_gain``) form the centre
zone wherever they are placed, and their gates go with them, so the zone
bound holds for every loop pair (R54).

**Clock plan.** The figures are release 1.0's, derived again for 17 macro
clock pins and a loop zone that spans the strip, each to be met with at least
2 ps to spare at SS on the routed database. The insertion delay stays under
400 ps, since it does not reach the port budgets and bounds the part of the
clock paths that the 5% OCV derates. The skew among the registers of one zone
stays at most 30 ps, because a wider skew comes straight off the worst
register pairs, which have +3.1 ps at sign-off (run r45). The SRAM clock
pins lead the register mean by 50 +- 15 ps, which covers the macros' 50 ps
input hold. With 2 ps to spare each SRAM pin's offset must lie between 37
and 63 ps, the skew under 28 ps and the insertion under 398 ps. The tree aims the SRAM pins
at release 3.0's 41.4 ps with 11.6 ps of tolerance. In run r45 routing moved
the derivative's leads by +3.8 to +15.9 ps, +8.0 ps on average, from the
tree's 33.2 to 52.7 ps to 37.9 to 64.0 ps as the clock balance reads them
before its steps (R55).

The tree builder balances each zone on its own estimates, to 18 to 29 ps by
its own account, and on the extracted wires of the routed design the same
trees spread to 44.1, 37.2 and 38.0 ps, with two of copy 1's SRAM pins
leading by 33.1 and 35.4 ps (run r38). In each zone the latest registers sat
behind buffered subtrees (the guides' gates, the ungated leaves of the echo
taps and spare flops) and the earliest behind leaf gates. None of the tree
forms tried at the tree stage mended this (run r37).

**Clock balance.** The tree is therefore evened out on the routed design, at
the start of Vt recovery and on the same extraction, before Vt recovery takes
its floors (``flow/clock_balance.tcl``, named by ``clock_balance_skew`` in the
derivative's settings). The balance swaps clock cells to another threshold
flavour of the same footprint, so that no wire moves and one extraction serves
it. In each zone it takes the 26 ps window that holds most registers (or,
where no step is left, the window at either end), and votes for the cells
above the registers outside it: a cell above late registers steps towards
SLVT, one above early registers towards RVT. Each step is tried on the timer
and kept only where none of its registers moves further out of its zone's
window and its tail comes in; a step that takes a setup or hold endpoint under
Vt recovery's guards, or further under them than it was, is undone and not
tried again, and the constraints are read again after each round, since the
port budgets count from the register nearest the mean clock arrival. The
hand-made cells of the trunk, the zone drivers and the SRAM branches stay.
Once no zone step is left, each SRAM pin whose lead lies more than 9 ps from
50 ps steps the buffers that clock that pin alone. The clock gates other than
ICGx1 RVT are kept out of synthesis and repair; the balance lets a gate take
its own size in another flavour, as the tree stage sizes gates against that
list. The 26 ps window keeps 2 ps below the plan's 28 ps for the flops that
Vt recovery swaps afterwards, and the 9 ps band keeps 4 ps inside the plan's
37 to 63 ps.

In run r45 the balance took the zone skews from 37.5, 37.2 and 32.3 ps to
26.0, 25.7 and 25.4 ps with 32 steps in four rounds (18 towards SLVT, 14
towards RVT, four of them on SRAM pins' own buffers) and undid none. The
routed database meets the plan: zone skews 26.0, 25.7 and 25.2 ps, SRAM leads
44.1 to 58.7 ps, insertion 313.3 ps, register mean 298.1 ps, and 24.4 ps
among the loop's 3,648 registers (runs r45 and r46). The plan's targets are at SS. At
FF the east zone spreads to 27.5 ps, which the hold check at FF covers.

**Extraction and Vt recovery.** Sign-off read release 4.0's worst path
across the strip 7.4 ps lower than the flow did. The whole gap is extraction:
the flow's extractor gives short M2 and M3 nets 10 to 39% more capacitance and
long M6 nets less coupling than the sign-off, and OpenROAD's extraction of
the routed DEF with the platform's via and wire values writes the sign-off's
parasitics exactly (run r36). The derivative's Vt recovery and final timing
therefore read that extraction (``FLOW_EXTRACTION`` open), and the flow then
read release 4.0's worst path 0.1 ps above the sign-off. The setup guard is
that 0.1 ps and release 1.0's 2.5 ps for a layout other than the one
measured, so 3 ps. The hold guard is 3 ps by the same reasoning, since the
flow reads hold at FF at most 0.11 ps above the sign-off within 20 ps of the
worst endpoint (run r41). With release 1.0's 15 ps the clock balance undid
every step that sped up the centre zone's late registers, because paths that
they launch fell under 15 ps of hold at FF, and the zone stayed at 37.7 ps
(run r44).

**Spare cells.** Release 3.0's groups and rules: 22 groups of 32 cells on a
40 um grid, eleven in the band, two in the north centre, eight in the
channels and one beside the tap store's west side (the band's point on the
store moves above it), 704 cells, every logic site within 29.7 um of a group
(bound 32 um). Each spare flop is on its band's chain with D tied, on an
ungated leaf (88 flops, chains of 1,183 and 1,184 flops in run r45).

**Results.** In run r45 the derivative's database passes the sign-off with
+3.1 ps of setup at SS on an echo tap path (``g_echo[3].u_echo_tap.accumulating``
into ``burst_i[18]``) and +5.7 ps of hold at FF in both modes (a configuration
register into a scan input of ``u_tail_update``), where the flow read +3.0 ps
and +4.9 ps. The Vt mix after recovery is 4.5% SLVT and 76.9% RVT (12.4% and
56.8% before), TT leakage of the standard cells 0.0873 to 0.0355 mW, and the
static drop 1.20% on VDD and 1.44% on VSS with 41.0 mW of macro estimates.
The workload draws 81.42 mW, of which the macros' estimates are 41.0 mW, and
clock, registers and logic 26.42 mW against release 4.0's 24.88 mW (run
r46). The clock plan is met as stated above. Before the clock balance and Vt
recovery the flow read +22.6 ps of setup and +3.6 ps of hold at FF. The global
route of run r38 used 15.1% of the tracks with no gcell over 76.5%, a figure
that run r45 did not measure again.
