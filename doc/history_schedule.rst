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

Ring of 256 symbols
-------------------

The long-reach derivative (release 5.0) keeps this schedule and doubles the
ring. Each copy holds the last 256 symbols of every subcarrier, and delays run
from 2 to 128, so ``sym_ring``, ``sym_fill`` and ``delay`` are 8 bits wide.
Subcarrier ``s`` keeps position ``n`` in word ``128 s + (n mod 256) / 2`` of
1,024, which is the word address ``{s, n[7:1]}``. Bit 0 still picks the even
or odd bank, which we now call the logical bank. Each logical bank is two
``fakeram_256x64`` macros, and the top bit of the word address (bit 2 of the
subcarrier) picks one of them. Bits 8:1 are the address inside the macro.

.. list-table::
   :header-rows: 1

   * - macro
     - logical bank
     - subcarriers
     - macro address
   * - even low
     - even (bit 1 of ``n`` is 0)
     - 0 to 3
     - ``{s[1:0], n[7:2]}``
   * - odd low
     - odd (bit 1 of ``n`` is 1)
     - 0 to 3
     - ``{s[1:0], n[7:2]}``
   * - even high
     - even
     - 4 to 7
     - ``{s[1:0], n[7:2]}``
   * - odd high
     - odd
     - 4 to 7
     - ``{s[1:0], n[7:2]}``

Every macro has its own clock gate, enabled only by an access to that macro.
The slot rules, the write rules and the bypass are those of the sections
above, and they compare logical banks. A slot therefore makes at most one
access per logical bank, and the word address sends that access to exactly
one of the bank's two macros.

Read data
~~~~~~~~~

A macro keeps the word of its last read on its output until its next read,
so the macro of a bank that was not read still shows an old word. The bank's
read data is selected between its two macros by the top bit of the read,
registered with the read in S2 and carried to S3 beside the bank bit. The top
bit at the macro pins can't be used, because in S3 the pins already carry the
next slot's access. At a handover from subcarrier 3 to 4 at an odd delay, for
example, symbol 31 of subcarrier 3 has its read data in S3 in the cycle in
which subcarrier 4's first read is at the pins of the high macro, so a select
taken from the pins would return the high macro's old word.

Proof for 256 positions
~~~~~~~~~~~~~~~~~~~~~~~

The proof above uses a position only through its parity and bit 1, and a
delay only through its parity and its value modulo 4. Positions are now taken
modulo 256 instead of 128, and both are multiples of 4, so ``n - d`` modulo
256 has the same parity and bit 1 as ``n - d`` itself. This also holds where
a read wraps below position 0 of the ring. Position 257 is ring position 1,
and at delay 3 it reads ring position 254, which has the same bit 1 as
``1 - 3 = -2`` in two's complement. Delays of 65 to
128 bring no new residue modulo 4, and delay 128 behaves as delay 64 does,
with reads only at even ``n`` and pairs only at odd ``n``. So the slot table,
the two facts about consecutive reads, and the sections on dropped pairs,
waiting time, burst boundaries, odd delays, gaps and cut-off bursts hold
unchanged for every delay from 2 to 128, every gap pattern and both burst
orders. Every pair is still written at most three slots after the one that
completed it, and the buffer still needs one entry.

The bypass still serves only delay 2. Symbol ``m + 1`` reads positions
``m + 1 - d`` and ``m + 2 - d``, and these are the waiting pair
``(m - 1, m)`` modulo 256 only when ``d`` is 2 or 258, which is beyond the
largest delay. The first read of a burst is of another subcarrier than any
pair that can still be waiting, so it never hits, provided that the compare
covers the whole 10-bit word address. Subcarrier bit 2 must be part of it.
Without that bit, a pair of subcarrier 3 still waiting at a boundary would
answer a read of subcarrier 7 at the same lower address, as happens when
subcarrier 3 at delay 5 is followed at once by subcarrier 7 at position 64
and delay 34, whose first read is of positions 30 and 31.

Macros and the handover
~~~~~~~~~~~~~~~~~~~~~~~

Since a slot makes at most one access per logical bank and that access goes
to one macro, the two macros of a bank never both see an access in one cycle.
With each gate enabled by its own macro's access, a macro sees a clock edge
only in cycles with its own access, and the other macro of the bank sees
none.

At a burst boundary between subcarriers 3 and 4 the top bit changes, and the
waiting pair and the new burst's read can sit in different macros of one
bank. The write rule still compares logical banks only, so the pair waits
exactly as it would between subcarriers 2 and 3, although the macros could
take both accesses. This costs at most the one slot of waiting that the proof
allows and keeps one schedule for every burst order, including 4 to 3 and 7
to 0. Subcarrier 3 at delay 5 (positions 64 to 95) followed at once by
subcarrier 4 at delay 2 (positions 32 to 63) shows it.

.. list-table::
   :header-rows: 1

   * - slot
     - symbol
     - read (bank, macro)
     - pair completed (bank, macro)
     - pair written (bank, macro)
     - waiting after the slot
   * - 31
     - subcarrier 3, n = 95
     - 90, 91 (odd, low)
     - 94, 95 (odd, low)
     - none
     - subcarrier 3, 94, 95
   * - 32
     - subcarrier 4, n = 32
     - 30, 31 (odd, high)
     - none
     - none
     - subcarrier 3, 94, 95
   * - 33
     - subcarrier 4, n = 33
     - none
     - 32, 33 (even, high)
     - subcarrier 3, 94, 95 (odd, low)
     - subcarrier 4, 32, 33
   * - 34
     - subcarrier 4, n = 34
     - 32, 33 (even, high), from the buffer
     - none
     - none
     - subcarrier 4, 32, 33
   * - 35
     - subcarrier 4, n = 35
     - none
     - 34, 35 (odd, high)
     - subcarrier 4, 32, 33 (even, high)
     - subcarrier 4, 34, 35

Fill and the ring's wrap
~~~~~~~~~~~~~~~~~~~~~~~~

``stream_in`` gives each symbol its subcarrier's fill count ``sym_fill``,
which is ``n`` until position 255 has been stored and then holds at 255. A
sample is zero when ``sym_fill < d``. Before the wrap that is ``n < d``, so
exactly the reads of positions below 0 are masked. At a delay of 128,
positions 0 to 127 read zero and position 128 reads position 0, whatever the
macros held before the last reset. After the wrap the count stays at 255,
above every delay, and ``n - d`` is at least 128, so no read is masked and
every read is of one of the last 128 positions, which the ring still holds.

A burst cut off after an odd number of symbols gives its unpaired symbol
back, and the position and the count go back by one. The position given back
is even, while the wrap is taken when position 255 (odd) is stored, so a
give-back never undoes a wrap and the count never falls from 255. Before the
wrap the count goes back with the position and stays equal to ``n``. As in
the section on cut-off bursts, the next burst's first symbol writes the
given-back position again before any read can reach it. A give-back in the
last burst before a wrap (position 254 given back, the next burst storing
254 and 255) therefore masks and wraps as an uncut stream does.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's unit testbench takes the place of the one above in the
derivative's patched tree and is run by ``tests/history/run.sh`` as before,
which now finds the modules by file name in ``rtl`` and ``tb/models``. It keeps
the reference ring (now 256 positions), the stimulus and the 128 back-to-back
boundary cases, and covers all 127 delays from 2 to 128. Next to the ring it
keeps a reference of the schedule, which applies the slot and write rules of
this page and gives, for every cycle, the access that each of the four macros
must see (read or write, address and written pair). A probe bound into every
``fakeram_256x64`` reports each edge of its gated clock, and the bench
matches the edge against that reference. An edge without an access, an
access in the wrong macro, with a wrong address or data or missing, and both
macros of a bank clocked in one cycle all fail the run, and the edges of each
macro must equal its accesses. The bench finds the macros by their cell, so
it does not depend on instance names, and it fails unless it finds exactly
four.

It adds the handover between subcarriers 3 and 4, back to back in both
directions for every previous delay and delay modulo 4 (32 cases), and
directed cases for the table above and for subcarrier 3 against subcarrier 7.
After a reset with old contents in the macros, every subcarrier runs eight
bursts at delay 128, and the bench fails unless all 1,024 positions below 128
have read zero. A stretch without a reset then turns every ring at least four
times, with odd cut-offs in the last burst before a turn. Scan shift at the
end must clock every macro in every cycle without an access.

.. list-table::
   :header-rows: 1

   * - claim
     - check in the derivative's unit testbench
   * - one access per logical bank, never both macros of a bank
     - edge-by-edge comparison (both macros of a bank, wrong macro), and the
       assertion ``no_shared_bank``
   * - no pair is dropped, and a pair waits at most three slots
     - reference count of dropped pairs and longest wait, every sample bit
       for bit, and the assertion ``no_dropped_pair``
   * - the bypass serves only delay 2, never in consecutive slots
     - reference count of buffer reads by delay, the assertion
       ``bypass_spacing``, and the directed case of subcarrier 3 against 7
   * - each gate is enabled only by its own macro's access
     - edges without an access, and edges equal to accesses for each macro
   * - read data selected by the registered top bit
     - every sample bit for bit, with all 32 handover cases
   * - fill masking across the wrap, with a cut-off's give-back
     - every sample bit for bit, ring turns and odd cut-offs before a turn
   * - positions 0 to 127 read zero at delay 128
     - all 1,024 positions seen reading zero after a reset

.. list-table::
   :header-rows: 1

   * - result (default seed, derivative's RTL)
     - value
   * - delays passed
     - 127 of 127
   * - samples checked
     - 881,111 (857,995 unmasked), 6,121 to 8,701 per delay
   * - back-to-back boundary cases
     - 128 of 128
   * - handovers between subcarriers 3 and 4
     - 32 of 32, among 9,482 back-to-back changes of the top bit
   * - positions read as zero at delay 128
     - 1,024 of 1,024
   * - ring turns without a reset
     - at least 4 per subcarrier, with 771 odd cut-offs before a turn
   * - reads served from the buffer
     - 281, all at delay 2
   * - longest wait of a pair
     - 2 slots
   * - clock edges against accesses, per macro
     - equal in all four (223,507 to 223,742), none without an access
   * - scan shift
     - 64 edges in 16 cycles, no access
   * - run time
     - about 1.4 s after a build of about 19 s

The bench was run on mutated copies of the derivative's RTL, and each of the
faults below failed it.

.. list-table::
   :header-rows: 1

   * - fault
     - first check to fail
   * - read data selected by the top bit of S2 or of the slot
     - sample at a handover between subcarriers 3 and 4
   * - a macro's gate enabled by its bank
     - edge without an access
   * - a macro selected by its bank
     - access off the reference or in the wrong macro (and the assertion
       ``select_own_read``)
   * - read position or word address of 7 bits
     - macro address
   * - fill or delay compared in 7 bits
     - sample at position 128 or at delay 128
   * - bypass compare without subcarrier bit 2
     - sample in the case of subcarrier 3 against 7
   * - write rule by macro instead of logical bank
     - access off the reference (and the assertion ``no_shared_bank``)
   * - macro picked by position bit 7
     - access in the wrong macro
   * - bypass removed
     - sample at delay 2
   * - enables not held low in scan shift, or gate test enable tied low
     - scan shift check
