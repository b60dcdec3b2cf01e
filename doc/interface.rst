Balas-REQ interface
===================

Balas-REQ takes one word per cycle from the subcarrier demultiplexer and gives
one word per cycle to carrier recovery. Symbols and configuration packets
share the input stream, and output symbols and readback words share the output
stream. There is no backpressure. The demultiplexer streams whenever
``in_ready`` is high, and a word offered while it is low is dropped.

Every timing figure below counts clock cycles of ``clk`` at 1.0 GHz. A word is
offered in cycle ``c`` when ``in_valid`` is high in that cycle (sampled at the
rising edge that ends it).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north, centre
     - clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - north
     - a word is offered
   * - ``in_config``
     - in
     - 1
     - north
     - the word is a configuration packet, not a symbol
   * - ``in_burst_start``
     - in
     - 1
     - north
     - first symbol of a burst (ignored with ``in_config``)
   * - ``in_subcarrier``
     - in
     - 3
     - north
     - subcarrier of the symbol (ignored with ``in_config``)
   * - ``in_data``
     - in
     - 32
     - north
     - symbol (XI, XQ, YI, YQ, 8 bits each, XI in bits 31:24) or packet
   * - ``in_ready``
     - out
     - 1
     - north
     - low while the block is in reset, high otherwise
   * - ``out_valid``
     - out
     - 1
     - south
     - a word is delivered
   * - ``out_config``
     - out
     - 1
     - south
     - the word is a readback, not a symbol
   * - ``out_burst_start``
     - out
     - 1
     - south
     - first symbol of a burst
   * - ``out_subcarrier``
     - out
     - 3
     - south
     - subcarrier of the symbol
   * - ``out_data``
     - out
     - 40
     - south
     - symbol (XI, XQ, YI, YQ, 10 bits each, XI in bits 39:30) or readback
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

Every input and output has its own register next to its pin. The port budgets
are the specification's: inputs 0.400 ns and outputs 0.450 ns in ``func``, and
the scan ports 3.0 ns in ``shift``, all counted from the mean clock arrival at
the registers. ``scan_en`` must be low in functional operation.

Output timing
-------------

A word offered in cycle ``c`` and accepted leaves in cycle ``c + L``, with
``L = F + 4`` and ``F = max(6, 2 x TAPS_PER_ARM + 2)``: 10 cycles for
``TAPS_PER_ARM`` of 1 or 2, and 12 for 3. A symbol leaves with
``out_valid`` high, ``out_config`` low, ``out_burst_start`` high for position 0
of its burst and ``out_subcarrier`` set. A read packet leaves as a readback
word in the same slot. A write packet, a discarded symbol and an idle cycle
leave as an idle cycle, in which every output but ``in_ready`` is zero.

Symbol formats
--------------

.. list-table::
   :header-rows: 1

   * - stream
     - bits
     - field
   * - input
     - 31:24, 23:16, 15:8, 7:0
     - XI, XQ, YI, YQ, 8 bits signed
   * - output
     - 39:30, 29:20, 19:10, 9:0
     - XI, XQ, YI, YQ, 10 bits signed

For a 16-QAM input with levels of +-24 and +-72, an identity equalizer gives
output levels of +-96 and +-288, since the output carries two more fractional
bits than the input.

Configuration packets
---------------------

A packet is a word with ``in_config`` high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 for a read, 0 for a write
   * - 30:24
     - register address
   * - 23:16
     - ignored
   * - 15:0
     - write data (ignored for a read)

A readback word has ``out_config`` high, ``out_burst_start`` and
``out_subcarrier`` zero, and ``out_data`` as below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39
     - 0
   * - 38:32
     - register address of the read
   * - 31:16
     - 0
   * - 15:0
     - register value, with zeros in the bits that the register does not list

Registers
---------

All registers reset to the values given. Reads return the listed bits of the
last value written, and the other bits read zero, except for the read-only
registers. For example, CONTROL written with 0xFFFF reads 0x0003, and STEP
reads 0x00FF. Addresses that are not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - CONTROL
     - rw
     - 0x0003
     - bit 0 short adaptation enable, bit 1 tail adaptation enable
   * - 0x01
     - STATUS
     - r, write 1 to clear
     - 0x0000
     - bit 0 protocol error, sticky. From release 1.1, bit 1 an X output
       clipped and bit 2 a Y output clipped, both sticky (Clipping flags).
       From release 2.1, bit 3 a burst cut off, sticky (Burst cut-off flag).
       Release 1.0 reads 0 in bits 3:1, and releases 1.1 and 2.0 in bit 3
   * - 0x02
     - RESTART
     - w, reads 0
     - 0x0000
     - bits 7:0, one bit per subcarrier to restart
   * - 0x03
     - STEP
     - rw
     - 0x00A6
     - bits 3:0 short step ``mu_s``, bits 7:4 tail step ``mu_t``
   * - 0x04 to 0x07
     - DELAY0 to DELAY3
     - rw
     - 8, 16, 24, 32
     - bits 6:0 echo delay in symbols. Bits 6:0 of a write, taken as
       unsigned, are clipped to 2 to 64, and the clipped value is read back.
       Release 5.0 takes bits 7:0 and clips them to 2 to 128 (Long reach)
   * - 0x08
     - RADIUS1
     - rw
     - 1152
     - inner squared radius, unsigned, units of 16
   * - 0x09
     - RADIUS2
     - rw
     - 5760
     - middle squared radius
   * - 0x0A
     - RADIUS3
     - rw
     - 10368
     - outer squared radius
   * - 0x0B
     - THRESHOLD1
     - rw
     - 3456
     - boundary between the inner and middle radius
   * - 0x0C
     - THRESHOLD2
     - rw
     - 8064
     - boundary between the middle and outer radius
   * - 0x10 + 2k, 0x11 + 2k
     - TAIL_GAIN k, I and Q
     - rw
     - 0
     - tail gain ``G_k`` of echo tap ``k`` as last written, 16 bits signed.
       Round updates do not show here, and TAIL_GAIN_USED gives the gain in
       use
   * - 0x18 + 2k, 0x19 + 2k
     - TAIL_GAIN_USED k, I and Q
     - r
     - 0
     - the gain ``G_k`` that the last accepted burst rotated
   * - 0x20 + 4s + k
     - PHASOR s, k
     - rw
     - 0x7F00
     - phasor ``phi(s, k)``, bits 15:8 I and bits 7:0 Q, 8 bits signed each
   * - 0x40 + 2(3 arm + i), + 1
     - INIT_TAP arm, i, I and Q
     - rw
     - 16384 for ``xx`` and ``yy`` tap 0 I, else 0
     - initial tap ``H``, 16 bits signed. Arms are numbered ``xx`` 0,
       ``xy`` 1, ``yx`` 2, ``yy`` 3. Taps with ``i`` of ``TAPS_PER_ARM`` or more
       read zero and ignore writes. The main cursor must be at ``i`` = 0

The reset values suit a 16-QAM input with levels of +-24 and +-72: the radii
are those of an identity equalizer's output (2 x 96^2, 96^2 + 288^2 and
2 x 288^2, divided by 16), and the thresholds lie halfway between them.

Normal operation
----------------

After reset the block needs no set-up. Software writes the delays, phasors and
initial taps in any order, then sends bursts. Each burst is 32 symbols of one
subcarrier, with ``in_burst_start`` on its first symbol. Configuration packets
may sit anywhere in the stream, inside a burst or between bursts, and do not
count as symbols. Gaps (``in_valid`` low) may sit anywhere too.

The tail gains adapt through the equalizer's main taps (index 0 of each arm),
so they converge whatever phase a subcarrier's equalizer settles at, and with
the polarizations swapped. The initial taps must therefore carry the main
cursor at index 0. With the cursor at another index the main taps round to
zero and the tail does not adapt.

Burst framing and protocol errors
---------------------------------

A symbol is accepted only inside an open burst. The rules, in S1 and in
stream order, are these.

.. list-table::
   :header-rows: 1

   * - state
     - symbol
     - result
   * - open, position 1 to 31
     - ``in_burst_start`` low, same subcarrier
     - accepted; the 32nd symbol closes the burst
   * - open
     - ``in_burst_start`` high, or another subcarrier
     - protocol error; the word is discarded and the burst is cut off
   * - closed
     - ``in_burst_start`` low
     - discarded, no error
   * - closed
     - ``in_burst_start`` high, subcarrier of the last accepted burst
     - protocol error; discarded
   * - closed
     - ``in_burst_start`` high, fewer than 32 cycles after the last accepted
       burst start
     - protocol error; discarded
   * - closed
     - ``in_burst_start`` high, otherwise
     - accepted at position 0; the burst opens

After reset the burst is closed and there is no last accepted burst, so the
block waits quietly for the next burst start. A burst that is cut off keeps
the symbols that it had: their outputs, their tap updates, the tap write-back
and the burst's share of the round sum. If it had an odd number of symbols,
its last one is not stored in the history, so the subcarrier's history stays
at the last completed pair.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a register write and a burst start
     - the write applies to every burst that starts after it in the stream
       and to none that started before
   * - a tail gain write and a round update
     - stream order. A write before a round's closing burst start is updated
       by that round. A write after it replaces the updated value, and the next
       round's update adds to it
   * - a read and a write of one register
     - stream order. A read shows the last write before it and none behind it
   * - a restart and a burst of that subcarrier
     - the next burst of the subcarrier that starts after the restart loads
       the initial taps and zero samples. A burst that started before the
       restart runs to its end with its own taps, and its write-back does not
       mark the stored taps valid
   * - a tap store load and a write-back
     - a load has priority on the port and the write-back waits. The 32-cycle
       rule means that a load never needs a word that is still waiting to be
       written back
   * - a history read and a pair write on one bank
     - the read has priority and the pair waits in the write buffer, from
       which a read of that pair is served. No pair is lost and no result
       changes (History bank schedule)
   * - a protocol error and a burst in flight
     - the cut-off burst drains as if it had ended, and the next burst start is
       accepted only 32 cycles after the cut-off burst's start
   * - a STATUS read and a clipping symbol (release 1.1)
     - stream order. The read returns bits 2:1 of every symbol ahead of it
       and of none behind it, however close the two words are and whatever
       gaps lie between them
   * - a STATUS clear and a clipping symbol (release 1.1)
     - stream order. A clear removes the flags of the symbols ahead of it.
       A symbol right behind it sets its flag again
   * - a STATUS clear and a read (release 1.1)
     - stream order. A read right behind a clear returns the cleared bits as
       0, and a read right ahead of it returns them as they were
   * - a STATUS read and a word that cuts off a burst (release 2.1)
     - stream order. A read right behind the cutting word returns bit 3 set,
       and a read right ahead of it returns bit 3 as it was
   * - a STATUS clear of bit 3 and a word that cuts off a burst (release 2.1)
     - stream order. A cutting word right behind a clear sets bit 3 again, and
       a clear right behind a cutting word leaves it clear

Clipping flags
--------------

Release 1.1 adds two flags to STATUS that show whether the output saturated.
Bit 1 is set when the round and saturate of an output symbol clipped its X
output, I or Q, that is when ``(a_X + 32) >>> 6`` lay outside -512 to 511,
and bit 2 likewise for Y. A value that rounds to exactly 511 or -512 is not
clipped. Only accepted symbols count, so a discarded symbol sets nothing. The
flags stay set until software writes 1 to them, each bit on its own (a write
of 0x0002 clears bit 1 and leaves bit 2). Reset clears them. RESTART, protocol
errors and writes to other registers leave them as they are, and a write of 1
to bit 0 clears only the protocol error.

The flags follow stream order (Where requests meet). For example, with a burst
whose last symbol clips X, a read of STATUS offered in the next cycle returns
0x0002, a write of 0x0002 offered in the gap after it and a read right behind
that write return 0x0000, and a symbol of the next burst that clips Y then sets
bit 2 for every read behind it.

Burst cut-off flag
------------------

Release 2.1 adds a flag to STATUS that tells a burst that was cut off from a
burst start that was only refused. Bit 3 is set by a word that cuts off an
open burst, that is a burst start or a symbol of another subcarrier while a
burst is open, which is the first protocol error above. Such a burst lost its
later symbols, and its tap write-back was shortened. A refused burst start (a
repeat of the last subcarrier, or a start within 32 cycles of the last
accepted one) sets bit 0 only. The flag stays set until software writes 1 to
bit 3. Reset clears it, and RESTART and writes of 1 to bits 0 to 2 leave it as
it is. A write of 0x0008 clears bit 3 alone.

For example, a burst of subcarrier 2 cut off after 5 symbols by a start of
subcarrier 2 makes a read of STATUS offered as the next word return 0x0009. A
write of 0x0008 and a read right behind it return 0x0001, and a start of
subcarrier 5 within 32 cycles of the cut-off burst's start is refused and
leaves the read at 0x0001. Every address other than STATUS reads as before.

Long reach
----------

Release 5.0 keeps 256 symbols of history per subcarrier and takes echo delays
of 2 to 128 symbols. Only the delay registers change:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x04 to 0x07
     - DELAY0 to DELAY3
     - rw
     - 8, 16, 24, 32
     - bits 7:0 echo delay in symbols. Bits 7:0 of a write, taken as
       unsigned, are clipped to 2 to 128, and the clipped value is read back

A write whose bits 7:0 exceed 64 gives a longer delay than in the earlier
releases, which took bits 6:0 and clipped them to 64. For example, a write of
100 reads back 64 in release 2.1 and 100 in release 5.0, a write of 0x0081
reads back 2 in release 2.1 (bits 6:0 are 1) and 128 in release 5.0, and a
write of 0xFFFF reads back 64 and 128. A write of 64 or less means the same
delay in every release. As before, an echo sample is zero while its subcarrier
has stored fewer positions than the delay since reset, so
at a delay of 128 the first 128 positions of a subcarrier see no echo.

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least 4
cycles. ``in_ready`` in cycle ``c`` equals ``rst_n`` in cycle ``c - 3``. The
reset clears every register to its reset value, empties the pipeline (a word
offered in cycle ``c`` leaves in cycle ``c + L`` only if ``rst_n`` was high in
cycles ``c - 2`` to ``c + L - 4``), clears the sticky status, the tap valid
bits, the history fill counts and the round state, and sets the tail gains to
zero. The SRAM contents are kept but never read back unmasked. In the first
cycle in which ``in_ready`` is high, a packet or a burst start is processed
normally.
