History bank schedule
=====================

Each echo tap has its own copy of the history, a ring of the last 128 symbols of
every subcarrier. A copy stores two symbols in each 64-bit word, in two
``fakeram_256x64`` banks. Subcarrier ``s`` keeps position ``n`` in word
``64 s + (n mod 128) / 2``, with the even position in bits 63:32. Bit 0 of the
word address picks the bank, so the bank of a position is bit 1 of ``n``. We
call the two banks even and odd. Every symbol writes itself into the ring and
reads the sample that its echo needs, ``x[n - d]`` for a delay ``d`` between 2
and 64. ``history_copy`` places these accesses so that no bank ever gets two
accesses in one cycle and no pair is ever lost, for every delay, gap pattern
and burst order.

Throughout, ``n`` is the position of a symbol in its own subcarrier, counted
from reset, ``B`` is the position of its burst's first symbol (always even),
and ``i = n - B`` is its index in the burst. A slot is the cycle in which a
symbol is offered to ``history_copy``, or a cycle with no symbol (a gap). The
accesses decided in a slot reach the macro pins in the next cycle, S2.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - slot
     - inputs
     - read address ``n - d``, bank choice, pair assembly, bypass compare
   * - slot + 1
     - S2
     - address, enable and write data registers drive the macro pins
   * - slot + 2
     - S3
     - macro read data
   * - slot + 3
     - S4
     - ``sample`` register, after pair select, bypass and mask

The macro pins are driven straight from the S2 registers, and after the macro
output there are about two gates before the ``sample`` register. The macro's
view gives 218 ps from clock to ``rd_out`` and 50 ps of setup on its inputs,
and both figures are estimates, because the view is typical only. A trial
synthesis of the unit at the slow corner puts the ``sample`` input at about
310 ps after the clock edge, an estimate that leaves more than 600 ps at
1.0 GHz. The longest path starts at the ring position and delay inputs and
runs through the subtraction and the bank choice into the S2 address
registers.

Reads
-----

A symbol reads the word that holds ``n - d`` when ``n - d`` is even, and uses
both of its halves. The even half is its own sample, and the odd half is held
in S4 for the next symbol of the burst, whose ``n - d`` is odd and which
issues no read. With an odd delay the burst's first symbol has an odd
``n - d``, so it makes an extra read of the word that holds that position and
uses its odd half. Reads always go ahead. They are issued whether or not the
word is also in the buffer, so the reads of a burst depend only on its delay,
its start and its gaps.

A sample is zero when the subcarrier has stored fewer than ``d`` positions
(``sym_fill < delay``). The word read for such a symbol is never used, so the
outputs do not depend on what the macros held at power-up or before a reset.

Writes
------

A symbol at an even position waits in an assembly register for the next
symbol of its burst, which completes the pair. The pair can be written in the
S2 cycle of the slot that completed it. Each slot writes at most one pair, by
these rules:

* The waiting pair, if there is one, is written if the slot's read is not on
  its bank. The pair completed in the slot then waits in its place.
* Otherwise the pair completed in the slot is written if the read is not on
  its bank.
* A completed pair that is not written waits.

So a write never shares a bank with the read of its slot, and the waiting pair
always goes first. The buffer holds one pair, and the proof below shows that
one is enough.

Bypass
------

A read of a word whose pair is still waiting takes the word from the buffer
instead of the macro. The bypassed word is copied into a register in the
slot, because the waiting pair may be written and replaced before S4 uses it.
The copy is used two cycles later, which is safe because two bypassed reads
never come in consecutive slots (shown below).

A pair that is written in slot ``t`` reaches the macro in cycle ``t + 1``. A
read in the same slot is on the other bank, by the write rules, and a read in
a later slot reaches the macro after the write. So a pair that has left the
buffer can always be read from the macro, and the buffer is the only place to
check.

Proof of the schedule
---------------------

Slots
~~~~~

Every slot falls into one of the rows below. The bank of a read is bit 1 of
``n - d``, taken modulo 128 (for the extra read, the word also holds
``n - d - 1``, which has the same bit 1). The bank of a completed pair is
bit 1 of ``n``.

.. list-table::
   :header-rows: 1

   * - slot
     - read
     - pair completed
   * - gap
     - no
     - no
   * - ``n`` even, ``d`` even
     - yes
     - no
   * - ``n`` even, ``d`` odd, first symbol of the burst
     - yes (the extra read)
     - no
   * - ``n`` even, ``d`` odd, later symbol
     - no
     - no
   * - ``n`` odd, ``d`` even
     - no
     - yes
   * - ``n`` odd, ``d`` odd
     - yes
     - yes

Only the last row has both a read and a new pair. There ``n - d`` is even, and
its bank follows from ``d`` modulo 4. For ``d`` of 1 modulo 4,
``n - d`` equals ``n - 1`` modulo 4, which has the same bit 1 as the odd ``n``,
so the read and the new pair are on the same bank. For ``d`` of 3 modulo 4,
``n - d`` equals ``n + 1`` modulo 4, whose bit 1 differs from that of ``n``, so
they are on opposite banks.

Two facts about consecutive reads are used below. Inside a burst the reads
fall on every other symbol, except that with an odd delay both the first and
the second symbol read. Those two reads are of positions ``B - d`` (odd) and
``B - d + 1``, and going from an odd number to the next even one changes
bit 1, so they are on opposite banks. Therefore two consecutive slots never
read the same bank inside one burst. Across a boundary, the last symbol of one
burst and the first of the next can read the same bank, and the second symbol
of the new burst then reads the other bank, if it reads at all.

No bank gets two accesses
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot makes at most one read and at most one write, and the write rules pick
only a pair whose bank the read does not use. Each bank has its own address,
enable and write registers, loaded from that choice, so a bank sees at most
one access in every cycle. This holds for every delay, gap and burst order,
since it does not depend on them, and the assertion ``no_shared_bank`` checks
it in every simulation.

No pair is dropped
~~~~~~~~~~~~~~~~~~

A pair could only be lost in a slot that finds a pair waiting, completes a new
one, and can write neither of them. A slot without a read writes the waiting
pair. A slot with a read and no new pair keeps at most the pair that was
already waiting. So the slot must both read and complete a pair (``n`` odd,
``d`` odd), and both pairs must sit on the read's bank. That needs ``d`` of 1
modulo 4, and the waiting pair on bank ``b``, bit 1 of ``n``. We look at the
slot just before. Since ``n`` is odd, ``i`` is at least 1, and the slot before
is either a gap or symbol ``n - 1`` of the same burst.

* A gap has no read, so it writes the waiting pair and leaves nothing waiting.
* If symbol ``n - 1`` is not the burst's first, it is even with an odd delay,
  so it reads nothing and completes nothing. It writes the waiting pair and
  leaves nothing waiting.
* If symbol ``n - 1`` is the burst's first, its extra read is on the bank of
  ``n - 1 - d``, which equals ``n - 2`` modulo 4. The even ``n - 1`` and
  ``n - 2`` differ in bit 1, so that read is on the bank opposite to ``b``. A
  pair still waiting after that slot waits because the extra read held its
  bank, so it is not on ``b``.

In each case no pair waits on ``b`` when slot ``n`` begins, so slot ``n``
writes the waiting pair (if any) on the other bank and keeps only the new one.
The argument uses the delay only through its parity and its value modulo 4,
and looks only at the slot before, so it covers every delay from 2 to 64,
every gap pattern, both burst orders, delay changes between bursts and bursts
cut off at any count. The assertion ``no_dropped_pair`` checks it in every
simulation.

How long a pair waits
~~~~~~~~~~~~~~~~~~~~~

The waiting pair goes first, so it is written in the first slot whose read is
not on its bank. Gaps and slots without a read always qualify. Two
consecutive reads on one bank happen only across a burst boundary, and the
slot after that boundary reads the other bank, so a pair that starts waiting
in slot ``t`` can be held at most in slots ``t + 1`` and ``t + 2``. Every pair
is therefore written at most three slots after the one that completed it. With the previous section, at the end of every slot at most
one completed pair waits, so the buffer needs one entry, beside the assembly
register that holds the even half.

When the bypass is used
~~~~~~~~~~~~~~~~~~~~~~~

The first read of a burst is of positions that its subcarrier stored before
the burst. Those pairs were completed before the burst of another subcarrier
that came in between started, and burst starts are at least 32 cycles apart,
so they left the buffer long before. The first read never uses the bypass.

Take a pair of the current burst completed by symbol ``m`` in slot ``t``. If it
is still waiting after slot ``t + 1``, a read in that slot held its bank, and
the pair is written in slot ``t + 2`` unless that slot starts a new burst,
whose reads belong to another subcarrier. So the only read of its own burst
that can find it waiting is by symbol ``m + 1`` in slot ``t + 1``. That symbol
reads positions ``m + 1 - d`` and ``m + 2 - d``, which are the pair only when
``d`` is 2. The bypass therefore serves only delay 2, and since the reads that
can use it are at least two slots apart, two bypassed reads never come in
consecutive slots. The assertion ``bypass_spacing`` checks this.

Delay 2 uses the bypass when a pair left by the previous burst is still
waiting as the burst's second symbol completes its first pair. The waiting
pair then goes first at every odd symbol, which pushes each new pair to wait
one slot, and the next even symbol reads that pair from the buffer. This lasts until a gap lets the buffer drain. Subcarrier 2 at delay 5
followed by subcarrier 3 at delay 2, both starting at position 0 modulo 4,
shows it.

.. list-table::
   :header-rows: 1

   * - slot
     - symbol
     - read (bank)
     - pair completed (bank)
     - pair written (bank)
     - waiting after the slot
   * - 31
     - subcarrier 2, n = 31
     - 26, 27 (odd)
     - 30, 31 (odd)
     - none
     - subcarrier 2, 30, 31
   * - 32
     - subcarrier 3, n = 0
     - 126, 127 (odd)
     - none
     - none
     - subcarrier 2, 30, 31
   * - 33
     - subcarrier 3, n = 1
     - none
     - 0, 1 (even)
     - subcarrier 2, 30, 31 (odd)
     - subcarrier 3, 0, 1
   * - 34
     - subcarrier 3, n = 2
     - 0, 1 (even), from the buffer
     - none
     - none
     - subcarrier 3, 0, 1
   * - 35
     - subcarrier 3, n = 3
     - none
     - 2, 3 (odd)
     - subcarrier 3, 0, 1 (even)
     - subcarrier 3, 2, 3

Burst boundaries
~~~~~~~~~~~~~~~~

With the pair written in its own slot, delays of 2 modulo 4 no longer collide
at a boundary. Take the design review's case R8 at delay 6, with subcarrier 2
followed at once by subcarrier 3, both starting at position 0 modulo 4.
Symbol 31 of subcarrier 2 has ``n - d`` odd, so it reads nothing, and its pair
(30, 31) goes to the odd bank in its own slot. Subcarrier 3's first read, of
positions 122 and 123, comes one slot later on the odd bank and finds it free.

.. list-table::
   :header-rows: 1

   * - slot
     - symbol
     - read (bank)
     - pair completed (bank)
     - pair written (bank)
   * - 30
     - subcarrier 2, n = 30
     - 24, 25 (even)
     - none
     - none
   * - 31
     - subcarrier 2, n = 31
     - none
     - 30, 31 (odd)
     - 30, 31 (odd)
   * - 32
     - subcarrier 3, n = 0
     - 122, 123 (odd)
     - none
     - none
   * - 33
     - subcarrier 3, n = 1
     - none
     - 0, 1 (even)
     - 0, 1 (even)

Had a pair been waiting when the burst of subcarrier 2 ended, pair (30, 31)
would have waited through slot 32 and gone out in slot 33, which at delay 6
has no read. At delays of 1 modulo 4 the last pair of a burst always waits,
because its own slot reads its bank. With delay 5 in the same setting, pair
(30, 31) waits through slot 31 and, since subcarrier 3's extra read of
positions 122 and 123 also takes the odd bank, through slot 32. Slot 33 reads
positions 124 and 125 on the even bank, so the pair goes out there, and the
new pair (0, 1) of subcarrier 3 waits one slot.

Odd delays and the extra read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst with an odd delay makes 17 reads and 16 pair writes in its 32 slots,
which is the 33 accesses of the specification's History section. The extra
read and the second symbol's read are on opposite banks, so the extra read
holds a waiting pair for at most that one slot.

Gaps
~~~~

A gap has no read and no new pair, so a waiting pair always goes out in a gap.
Gaps can only shorten a wait. A gap between a burst's first and second symbol
separates the extra read from the next read, which is again harmless.

Cut-off bursts
~~~~~~~~~~~~~~

A burst that is cut off after an odd number of symbols ends on an even
position, whose half pair is never written. The next symbol is the next
burst's first, at an even position, and replaces the half in the assembly
register. The subcarrier's next burst starts at that same position, so the
position is rewritten before any read can reach it, because reads trail by at
least 2. A cut-off after 2 or 3 symbols modulo 4 (the third being dropped) moves the subcarrier's later
starts by two positions, which swaps the banks in the tables above but leaves
the proof as it stands, since it holds for every start.

Verification
------------

The unit testbench ``tests/history/history_copy_tb.sv`` (run by
``tests/history/run.sh``) drives ``history_copy`` with the macro and clock gate
models and checks every sample bit for bit against a reference ring. It covers
all 63 delays from 2 to 64, each in ascending, descending and random subcarrier
order, with random delay changes between bursts, cut-off bursts of odd and even
length, random gap patterns and random data. Every previous delay modulo 4 is
followed at once by every focus delay after full and cut-off bursts, and the
bench fails unless all 128 combinations of previous delay, previous last
position, delay and start position (each modulo 4) have occurred back to back.
It also starts with the two cases above, resets in mid-burst with the old
contents still in the macros, counts macro clock edges without an access, and
checks that scan shift clocks the macros without accessing them. The
macros start with random contents.

.. list-table::
   :header-rows: 1

   * - result (default seed)
     - value
   * - delays passed
     - 63 of 63
   * - samples checked
     - 431,507
   * - reads served from the buffer
     - 219, all at delay 2
   * - back-to-back boundary cases
     - 128 of 128
   * - macro clock edges without an access
     - 0
   * - run time
     - about 1 s after a 10 s build

With the bypass removed, the bench fails at delay 2 in the second case above.
The three assertions run in every simulation built with assertions on.
