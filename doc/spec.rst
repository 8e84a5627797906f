Athenry-BPE specification
=========================

Design
------

Athenry-BPE is the upstream burst engine of our XGS-PON ONU. The downstream
framer hands it the ONU's allocation structures; the engine keeps the grants of
its 16 Alloc-IDs in the order in which they will be sent, reads descriptors and
payload from host memory over a 128-bit AXI4 read master well ahead of each
grant, packs XGEM frames into a 16 KB staging ring, and streams each burst to
the PHY one 128-bit word per request strobe. Software configures it and reads
its counters over an AHB-Lite slave on its own clock.

Every grant is sent as a burst of its own. The scheduler takes grants in key
order (frame tag, then StartTime) and fills each one with XGEM frames from the
queue of its Alloc-ID, fragmenting the last SDU that does not fit. The fetch
issuer turns each frame into AXI reads of at most 16 beats, reserving ring
space for each read as it issues it. The realign unit inserts the XGEM headers
and padding and writes ring words. The burst unit offers each grant's schedule
to the PHY, builds the burst header, PLOAMu and DBRu words itself, reads the
frames from the ring into a small output FIFO, and appends the BIP trailer.

Errors are handled by one mechanism, the rewind. When an accepted grant is
flagged errored, when a burst underruns, or when the PLOAM state leaves
Operation, the engine withdraws every schedule that the PHY has not started,
lets the burst in progress finish, waits for its outstanding reads, and puts
every queue back at its retired position, after the last SDU that went out
whole in a burst that counts. The
grants that were withdrawn are then scheduled again from scratch. Because the
ring is one stream in transmission order, rewinding is cheap to get right: all
ring pointers return to one value.

The block is one flat hardened level in sky130hd with nine SRAM macros, closed
at 83.33 MHz. This document refines the architecture. Where it differs, the
difference and its reason are given in the section Changes from the
architecture.

Clocking and resets
-------------------

``clk`` (12.0 ns) clocks everything except the AHB front end, which runs on
``hclk`` (16.0 ns, asynchronous). The only crossing is the register bridge: a
four-phase level handshake whose request and acknowledge each pass a
``bpe_sync`` two-flop synchronizer. Write data, address and read data are held
stable by the sending side while the handshake is in flight, so they cross
without synchronizers and are constrained as such. The interrupt line crosses
from ``clk`` to ``hclk`` through one ``bpe_sync`` bit, and the core's reset
state crosses the same way so that the front end can answer ERROR while the
core is in reset.

Each reset input passes its own ``bpe_reset_sync`` (asynchronous assert,
release at the second rising edge). What each reset does alone, what the ports
show and what happens in the first cycle after release are given in the
interface document, section Resets. Clock gates (``bpe_clock_gate``) are used
on the grant-table entries, the per-queue state, the head-descriptor registers,
the fill buffer and the register file.

Formats
-------

Allocation structure
~~~~~~~~~~~~~~~~~~~~

``alloc_data`` carries one 64-bit structure, bit 63 first on the line.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [63:50]
     - Alloc-ID
     - matched against Q_ALLOC
   * - [49]
     - DBRu flag
     - the burst carries a DBRu word
   * - [48]
     - PLOAMu flag
     - the burst carries the PLOAMu message
   * - [47:32]
     - StartTime
     - in 4-byte words of the upstream frame
   * - [31:16]
     - GrantSize
     - burst size in 4-byte words
   * - [15]
     - FWI
     - passed to the PHY
   * - [14:13]
     - burst profile
     - passed to the PHY
   * - [12:1]
     - BCH check
     - BCH(63,51) check bits
   * - [0]
     - parity
     - even parity over all 64 bits

The check bits are the remainder of ``D(x) x^12`` divided by
``g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1``, where ``D(x)`` has bit 63 of
the structure as the coefficient of ``x^50`` and bit 13 as that of ``x^0``.
Bit 12 of the structure holds the coefficient of ``x^11`` of the remainder. The
parity bit makes the number of ones in all 64 bits even.

The intake only detects. It forms the syndrome, the remainder of bits [63:1]
read as a polynomial (bit 63 at ``x^62``), and the parity of all 64 bits. A
structure with a non-zero syndrome or odd parity is dropped and counted in
HEC_DROP_COUNT; it is not corrected.

Worked example: Alloc-ID 0x401, DBRu 1, PLOAMu 0, StartTime 0x1234, GrantSize
0x0190 (400 words, so 100 burst words), FWI 0, profile 1. Bits [63:13] are
0x8030_91A0_0C81, the check bits are 0xFF8 and the parity bit is 1, so the
structure is ``0x1006_1234_0190_3FF1``.

The same 13-bit check (12 BCH bits and one parity bit, over a shortened code)
protects the burst header and every XGEM header below.

Grant key and frame tag
~~~~~~~~~~~~~~~~~~~~~~~

Each grant carries the frame tag ``alloc_frame`` of its structure. The grant
table orders grants by the 18-bit key ``{(frame - R) mod 4, StartTime}``, where
``R`` is the frame tag of the oldest grant in the table, or the new structure's
own tag when the table is empty. Because the tag is the low two bits of the
same frame count that the PHY uses, it stays in step with the PHY after a
BWmap without grants and after a reset, and it is sent unchanged as
``phy_sched_frame``. The order is correct as long as the table never holds
grants of more than four consecutive frames, which holds whenever the PHY
starts each schedule in its own frame.

Descriptors
~~~~~~~~~~~

A queue is a ring of ``2^SIZE_LOG2`` descriptors in host memory. Descriptor
``i`` is the 8 bytes at ``Q_BASE + 8 (i mod 2^SIZE_LOG2)``, read as a
little-endian 64-bit value.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - buffer address
     - byte address of the SDU, any alignment
   * - [45:32]
     - length
     - SDU length in bytes, 0 to 16,383
   * - [47:46]
     - reserved
     - ignored
   * - [63:48]
     - XGEM Port-ID
     - Port-ID of every frame of this SDU

Indices are free-running 16-bit counters. Software must not post an SDU of
length 0. The engine skips one (no frame, retired with the grant that skipped
it), but the underrun rule counts only frames, so after an underrun in a grant
that skipped one, an SDU of that grant can be sent twice.

Burst layout
~~~~~~~~~~~~

A grant of GrantSize ``G`` gives a burst of ``W = ceil(G / 4)`` words, which is
``phy_sched_words``. Byte ``k`` of a word is in bits ``[8k+7:8k]``, and byte 0
goes first on the line. A multi-byte field is placed most significant byte
first: a 64-bit header ``H`` placed at byte ``p`` puts ``H[63:56]`` in byte
``p``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Words
     - Content
     - Present
   * - 0
     - header word
     - always
   * - next 3
     - PLOAMu words
     - PLOAMu flag set
   * - next 1
     - DBRu word
     - DBRu flag set
   * - next ``Nr``
     - ring words
     - XGEM frames, written by the realign unit
   * - next 1
     - bridge word
     - the frames end at byte 12 of a word and there is fill
   * - up to ``W - 2``
     - idle words
     - the rest of the payload area
   * - ``W - 1``
     - trailer word
     - always

The overhead is ``O = 2 + 3 PLOAMu + DBRu`` words and the payload area holds
``Wp = W - O`` words. A structure with ``W < O`` is dropped and counted in
SMALL_DROP_COUNT.

*Header word.* Bytes 0 to 3 hold the 32-bit burst header: ONU-ID in [31:22],
IND in [21:13], check bits in [12:1] and even parity in [0]. The check bits are
the remainder of ``{ONU-ID, IND} x^12`` modulo ``g(x)``. Bytes 4 to 15 are zero.
For ONU-ID 0x2A5 and IND 0x100 the header is 0xA960182B, so bytes 0 to 3 are
A9 60 18 2B.

*PLOAMu words.* Word ``m`` (0 to 2) holds PLOAMU_{4m} in bits [31:0] up to
PLOAMU_{4m+3} in bits [127:96], so message byte ``b`` is byte ``b mod 16`` of
word ``b / 16``.

*DBRu word.* Bytes 0 to 2 hold Q_OCCUPANCY of the grant's queue, most
significant byte first. Byte 3 is a CRC-8 over bytes 0 to 2 with generator
``x^8 + x^2 + x + 1``, initial value zero, bits taken most significant first and
no final inversion. Bytes 4 to 15 are zero. Occupancy 0x001234 gives bytes
00 12 34 F1.

*XGEM header.* 64 bits: PLI [63:50] (payload length in bytes of this frame),
key index [49:48] = 0, Port-ID [47:32], options [31:14] = 0, LF [13] (1 on the
last fragment of an SDU), check bits [12:1] and parity [0], computed exactly as
for the allocation structure. A frame is the header followed by PLI bytes of
payload and ``(-PLI) mod 4`` zero bytes of padding. For PLI 64, Port-ID 0x401 and
LF 1 the header is 0x0100_0401_0000_34D7, sent as 01 00 04 01 00 00 34 D7.

*Idle frames.* Fill uses two constant frames with Port-ID 0xFFFF and LF 1:
IDLE8 (PLI 0, header 0x0000_FFFF_0000_299E) and IDLE12 (PLI 4, header
0x0010_FFFF_0000_268D, followed by four zero bytes).

*Frames and fill.* The frames are packed back to back from byte 0 of the first
ring word. Let ``U`` be the number of 4-byte units they use, so the fill is
``F = 4 Wp - U`` units; the scheduler guarantees that ``F`` is never 1. The
fill is one IDLE12 frame if ``F`` is odd or one IDLE8 frame if ``F`` is even and
non-zero, followed by IDLE8 frames. Laid out in words this gives:

* ``Nr = ceil(U / 4)`` ring words. The last one is completed by the realign
  unit according to ``U mod 4``: with 1, bytes 4 to 15 are IDLE12 and its four
  zero bytes; with 2, bytes 8 to 15 are IDLE8; with 3, bytes 12 to 15 are the
  first four bytes of IDLE12.
* A bridge word when ``U mod 4 = 3``: the last four bytes of IDLE12 (00 00 26
  8D), four zero bytes, then IDLE8.
* Idle words, each IDLE8 twice
  (``0x9E290000_FFFF0000_9E290000_FFFF0000`` as a 128-bit value).

*Trailer word.* Bits [31:0] hold the BIP-32 and bits [127:32] are zero. The
BIP is the XOR, over every word of the burst from the header word to the word
before the trailer, of ``w[31:0] ^ w[63:32] ^ w[95:64] ^ w[127:96]``, using
the words exactly as they left the output register (idle words sent after an
underrun included). Byte ``j`` of the BIP is thus the XOR of bytes ``j``,
``j+4``, ``j+8`` and ``j+12`` of all those words.

Units
-----

Intake
~~~~~~

``bpe_intake`` registers the stream at the west pins and checks each structure
in the next cycle. The checks and their order are:

#. CTRL.ENABLE is 0, ``alloc_operation`` is low, or a stop is pending: the
   structure is discarded without a count.
#. Non-zero syndrome or odd parity: HEC_DROP.
#. Alloc-ID equals Q_ALLOC.ALLOC_ID of no queue with MATCH set: UNMATCHED. If
   several queues match, the lowest-numbered one is used.
#. ``W < O``: SMALL_DROP.

A structure that passes goes to the grant table with its queue number, frame
tag, StartTime, ``W``, flags, profile and FWI. Flags and ``alloc_operation``
are registered at the same edge as structures; flags are delayed by one more
stage so that a flag is matched after every structure that was taken at or
before its own edge has been inserted. A falling ``alloc_operation`` requests a
stop rewind.

Grant table
~~~~~~~~~~~

``bpe_grant_table`` holds ``GRANT_DEPTH`` entries kept sorted by key, oldest
first. An entry holds its frame tag, StartTime, ``W``, queue, DBRu and PLOAMu
flags, profile, FWI, a state (accepted or scheduled), a flagged bit, and the
queue position at which its fitting ended (descriptor index and byte offset,
written when the scheduler finishes the grant). Scheduled entries always form a
prefix of the table. The table also counts how many of them are committed (their
schedule has been taken by the PHY) and whether the first one has started.

*Insert.* The new key is compared with every entry in parallel. If the table
holds a scheduled grant and the new key is not later than the key of the last
scheduled grant, the structure is dropped as out of order (ORDER_DROP).
Otherwise it is inserted after every entry whose key is earlier or equal.

*Flag.* A flag marks every entry with the same frame tag and StartTime. For an
accepted entry that is all: the scheduler deletes flagged entries when it
reaches them. For a scheduled entry it also requests a rewind, and if the
entry is committed or started it counts FLAG_AFTER_COMMIT. A flag that matches
nothing counts FLAG_MISS.

A flag for the head entry after ``burst_last_strobe`` has been seen for it
counts as a flag after the burst, although the entry stays in the table until
the end report. It counts FLAG_AFTER_COMMIT, but the entry is not marked and
no rewind is requested, so the grant retires normally. This is needed because
the next burst may already have started behind it. That burst was fitted from
the flagged grant's end position, and if the flagged grant kept its queue's
retired position, the next one would move it past an SDU whose first fragment
the OLT never completed.

For the same reason the table keeps one bit per queue that is set when a
flagged grant of the queue retires and cleared when the rewind executes.
While it is set, every other grant of that queue retires as flagged. Such a
grant can only be one whose burst started in the few cycles before
``phy_flush`` reached the PHY.

*Retire.* When the burst unit reports the end of a burst, the head entry is
removed and its queue's retired position is updated (see Queue state).

*Head register.* The scheduler is offered the earliest accepted entry from a
register, not from the entries themselves, because picking the entry and
reading its fields takes most of a cycle. At each edge the register loads the
table's first accepted entry, or the new grant when an insert in that cycle
sorts ahead of every accepted entry (or the table has none). So an insert
alone keeps the register current. A take, a delete, a retirement, any flag
and a rewind execution change the first accepted entry, its rank or its
flagged bit in ways that the register does not follow, so in the cycle after
any of them the register is stale: ``next_valid`` is low and the register
loads again from the table. A PLOAM stop acts through the rewind execution.
``next_flagged``, which lets the scheduler delete a flagged first entry, is
formed from the entries directly and is not delayed.

For example, with grant A (StartTime 900) accepted and grant B (StartTime 500)
inserted in cycle k, the register holds B from cycle k+1 on and the scheduler
can take B in k+1. If the scheduler takes A in cycle k, B is not inserted in
k: an insert waits out every take, because B would otherwise land in front of
the scheduled A, and the late check sees A's key only from k+1. In k+1 B is
later than the last scheduled key, so it is dropped as out of order.

*Operations per cycle.* A rewind execution excludes everything else. Otherwise
the table may mark one entry scheduled and apply one flag in the same cycle as
one shifting operation, chosen in the order retire, delete of a flagged entry,
insert. No insert happens in a cycle with a take. An insert that loses waits
in the intake, and ``alloc_ready`` accounts for it.

The table also runs the rewind sequence (section Rewind).

Scheduler
~~~~~~~~~

``bpe_scheduler`` works on one grant at a time, always the earliest accepted
entry, which the table's head register offers. When it takes an entry it marks
it scheduled, sends the grant's record to the burst unit, and loads the queue's
fetch position and the space ``S = 4 Wp`` in 4-byte units. If the entry is
flagged it deletes it instead.

It then fits frames one per step. For the descriptor at the fetch position,
with ``R`` bytes still to send and ``R4 = ceil(R / 4)``:

#. If ``S = 0``, or the fetch position equals Q_PRODUCER (the queue is empty),
   the grant is finished.
#. If the descriptor is not yet in the queue's head register, wait.
#. If the length is 0, skip the descriptor (advance the index) and go back to 1.
#. If ``S >= R4 + 2`` and ``S != R4 + 3``, send the rest whole: a frame with
   PLI ``R`` and LF 1. ``S`` decreases by ``R4 + 2``, the index advances and
   the offset becomes 0.
#. Otherwise, if ``S < R4 + 2`` and ``S >= 3``, send a fragment of
   ``4 (S - 2)`` bytes with LF 0. ``S`` becomes 0 and the offset grows by the
   fragment.
#. Otherwise, if ``S = R4 + 3`` and ``R4 >= 2``, send a fragment of
   ``4 (S - 4)`` bytes with LF 0. ``S`` becomes 2 and the offset grows.
#. Otherwise the grant is finished.

Rule 4 never leaves one unit, and rules 5 and 6 leave 0 or 2, so the fill is
never a single 4-byte unit that no idle frame could take. A fragment is always
shorter than the rest of its SDU, so every fragment has at least one byte, and
the fill after a fragment is 0 or 8 bytes.

When the grant is finished the scheduler writes the fetch position back to the
queue state and to the entry's end position, computes ``U = 4 Wp - S``, sends
the burst unit ``Nr = ceil(U / 4)`` and the bridge bit ``U mod 4 = 3``, and
puts a grant-end marker in the fragment FIFO.

Example: ``W = 100`` with DBRu gives ``Wp = 97`` and ``S = 388``. A 1,000-byte
SDU (``R4 = 250``) goes whole and leaves ``S = 136``. A 600-byte SDU
(``R4 = 150``) does not fit, so a 536-byte fragment is sent and ``S = 0``. The
next grant of the queue starts that SDU at offset 536. With a single 64-byte
SDU instead, ``U = 18``, ``Nr = 5``, the fifth ring word ends with IDLE8, and
92 idle words follow.

Each frame goes to the fetch issuer through a four-entry fragment FIFO as
(queue, address = buffer address + offset, bytes, Port-ID, LF). A skipped
descriptor goes as a zero-byte entry so that the fetch issuer frees its slot.

While a rewind is pending the scheduler takes no new grant. It finishes the
grant it is on only if that grant's burst has started and has not underrun;
otherwise it stops at once.

Queue state
~~~~~~~~~~~

``bpe_queue_state`` keeps two positions for each queue, each a descriptor index
and a byte offset:

* the fetch position, where the scheduler continues;
* the retired position, after the last SDU of the queue that was sent whole
  in a burst that is over (offset non-zero when a fragment ended that burst).

Q_CONSUMER reads the index of the retired position. At the end of a burst the
head grant's queue updates its retired position:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Burst ended
     - Retired position becomes
   * - normally, not flagged
     - the grant's end position
   * - flagged (in any state), or the queue's flagged bit is set
     - unchanged
   * - after an underrun, not flagged, ``c > 0``
     - ``(index + c, 0)``, where ``c`` is the number of SDUs of the grant
       whose last frame was sent whole before the first idle word (section
       Underrun)
   * - after an underrun, not flagged, ``c = 0``, header of the grant's first
       frame sent
     - ``(index, 0)``
   * - after an underrun, not flagged, ``c = 0``, no ring word sent
     - unchanged

The ``c = 0`` case with the header sent restarts the queue at byte 0 of the SDU
even when the grant began with a continuation fragment. For example, grant A
sends fragment 0 of SDU 5 and retires at (5, 536). Grant B starts with the
rest of SDU 5, its header goes out and its payload underruns. The OLT drops
SDU 5 when it sees the broken frame with LF 1, so B retiring at (5, 536) would
make the next grant send the last fragment alone and lose the SDU. B retires at
(5, 0) instead.

The retired position is the checkpoint of the queue's oldest unretired grant,
because the scheduler fits each queue's grants one after another from where
the previous one stopped. A rewind sets every queue's fetch position to its
retired position.

Descriptor cache
~~~~~~~~~~~~~~~~

``bpe_desc_cache`` holds 8 descriptors for each of the 16 queues in the 256x32
macro. Descriptor ``i`` of queue ``q`` is in slot ``i mod 8``, at rows
``{q, slot, 0}`` (bits [31:0]) and ``{q, slot, 1}`` (bits [63:32]). Port 0
writes fills and port 1 serves the scheduler.

For each queue the cache keeps ``free`` (descriptors below it have been freed),
``fill`` (descriptors below it have been requested) and ``written``
(descriptors below it are in the macro). The slots hold descriptors ``free`` to
``fill - 1``. A slot is freed when the fetch issuer has issued the last read of
a frame with LF 1 (or the zero-byte entry of a skipped descriptor).

A fill for queue ``q`` may be issued when ``fill`` is below Q_PRODUCER, at
least four slots are free (``fill - free <= 4``) and the fill buffer has room
for two more beats. The room counts the beats of fills that are still on AXI
as well as those in the buffer, so at most two fills are issued and not yet
written at any time. Counting only the buffer would let two fills be issued
back to back into an empty buffer, and the second one's beats would land while
the first one's rows are still being written.
It reads the 32-byte block that holds descriptor ``fill`` (two beats at
``Q_BASE + 32 ((fill mod 2^SIZE_LOG2) / 4)``) and takes
``n = min(4 - fill mod 4, Q_PRODUCER - fill)`` descriptors from it; ``fill``
grows by ``n``. Descriptor at block position ``p`` is bits
``[64 (p mod 2) + 63 : 64 (p mod 2)]`` of beat ``p / 2``. When several queues
qualify, the scheduler's current queue goes first, then the others in
round-robin order. The fill buffer holds four beats (two fills) and writes one
row per cycle.

The scheduler keeps one head register per queue (64 bits and a valid bit) with
the descriptor at the queue's fetch position, and one next register for the
queue it is working on. Both are loaded from port 1, or directly from the fill
buffer in the cycle in which the wanted descriptor's second row is written.
The head registers are what make the allocation latency possible: the fit
stage never waits for the macro when the descriptor is cached.

While ``rewind_request`` is high, no head or next register load starts, from
port 1 or from the fill buffer. A grant stopped by the rewind leaves its
queue's fetch position behind descriptors that are already in the fragment
FIFO and whose slots may have been freed, so a load from that position could
read a slot that a fill is about to overwrite. A port 1 load that started
before the request completes, and the cache reports ``head_load_idle`` to the
grant table once none is in flight. The rewind waits for it, because a load
that lands after the execution would refill a register that the execution has
just cleared.

A rewind sets ``free``, ``fill`` and ``written`` of every queue to the retired
index and clears every head and next register.

Fetch issuer and AXI master
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bpe_fetch`` takes frames from the fragment FIFO and issues one read per
cycle at most. For the current frame it keeps the next byte address ``a``, the
bytes left ``r`` and whether the header is still to be sent, and for the
current grant the byte count ``B`` written so far into the grant's ring area.
One read is sized as follows, with both candidate lengths formed in parallel:

* ``beats = min(16 - a[7:4], ceil((a[3:0] + r) / 16))``, so the read stops at
  the next 256-byte boundary or at the end of the frame;
* ``axi_araddr = {a[31:4], 4'b0}`` and ``axi_arlen = beats - 1``;
* bytes carried ``b = min(r, 16 beats - a[3:0])``;
* header bytes ``h = 8`` on the frame's first read, else 0; padding
  ``p = (-PLI) mod 4`` on its last read, else 0;
* reserved ring words ``k = ceil((B + h + b + p) / 16) - ceil(B / 16)``, at most
  17.

The read is issued when fewer than eight reads are outstanding, the ring has
room (``RP + k - DP <= 1024``, pointers modulo 2048), the realign command FIFO
has room, and no fill is issued in the same cycle. In that cycle the fetch
issuer advances ``a``, ``r``, ``B`` and ``RP`` and pushes the realign command.
When ``r`` reaches 0 on a frame with LF 1 it frees the descriptor's slot.

At the grant-end marker it pushes an END command if the grant issued any read,
then sets ``B`` to 0. END reserves nothing: the word it completes was reserved
by the rounding above.

Example: a 1,500-byte frame at 0x1000_00F6. The first read is one beat at
0x1000_00F0 carrying 10 bytes, since the next boundary is 0x1000_0100; it
reserves ``ceil(18/16) = 2`` words. The next five reads are 16 beats each
(256 bytes), and the last is 14 beats at 0x1000_0600 carrying 210 bytes, with
no padding because 1,500 is a multiple of 4.

``bpe_axi_read`` holds the AR output register with a one-entry skid buffer,
registers R at the pins, and keeps an eight-entry table of outstanding reads
(kind and beats). Fill beats go to the fill buffer and payload beats to the
realign unit, in order. A non-zero ``axi_rresp`` is counted; the beat is used as
returned.

While a rewind is pending the fetch issuer follows the scheduler's rule: it
continues only with frames of a started grant that has not underrun.

Realign
~~~~~~~

``bpe_realign`` turns payload beats and commands into ring words. Each command
is a read (first byte offset, bytes, beats, header fields, frame end, LF) or an
END. It accepts a beat in every cycle, because R is never stalled, and keeps a
byte accumulator that holds fewer than 16 bytes between cycles. In one cycle
it:

#. completes the last word of the previous grant if the command at the head is
   an END, using the pattern for ``U mod 4`` from the section Burst layout;
#. places the header (8 bytes, on a read's first beat), the beat's bytes and,
   on the last beat of a frame, the padding zeros;
#. writes every full word, at most two, to consecutive ring addresses.

An END is processed with the first beat of the next grant or in a cycle
without a beat, never with a beat of its own grant. The two-word case can
happen, since one cycle can bring up to 27 new bytes; the two words are in
different banks, so the ring takes both.

For the underrun rule the realign unit keeps a 16-entry history indexed by
ring address bits [3:0]. For each word written it holds:

* the number of frames of the current grant with LF 1 whose last byte (padding
  included) is in that word or an earlier word of the grant;
* the open frame: whether a frame has all eight header bytes in that word or
  an earlier one and its last byte in a later word, and that frame's Port-ID
  and LF.

The count restarts at each END. The history has two read ports, the lookup of
``c`` after an underrun and the open-frame lookup that the burst unit's loader
makes with every ring read.

Staging ring
~~~~~~~~~~~~

``bpe_ring`` is 1,024 words in eight ``bpe_sram_512x32`` macros. Word address
bit 0 selects the bank, bits [9:1] address the macro, and lane ``l``
(bits ``[32l+31:32l]``) of the word is in macro (bank, lane). Port 0 writes,
with every mask bit set; port 1 reads. The ring keeps the write pointer WP; the
fetch issuer keeps the reservation pointer RP and the burst unit the read
pointer DP, all 11 bits so that full and empty differ. A word at or above WP is
never read, and a word is freed as soon as the burst unit reads it. Read data is
valid in the third cycle after the cycle in which the request is presented to
the wrapper (wrapper register, macro clock, capture flop ``read_data_q``).

Burst unit
~~~~~~~~~~

``bpe_burst`` holds an eight-entry record table, one record per scheduled
grant: frame tag, StartTime, ``W``, profile, FWI, PLOAMu and DBRu flags, queue,
and, once the scheduler has finished the grant, ``Nr`` and the bridge bit.
The scheduler waits when the table is full.

*Schedules.* The oldest record whose schedule has not been taken is offered on
the schedule channel when no flush is in progress and no rewind is requested.
A handshake makes the grant committed.

*Loader.* The loader builds each record's words in burst order and pushes them
into an eight-word output FIFO, one per cycle, as long as the FIFO has credit
(free entries minus words in flight). Generated words (header, PLOAMu, DBRu,
bridge, idle) go through the same three-cycle pipeline as ring reads, so the
FIFO order is the burst order. Ring words are read while ``DP < WP`` and, once
``Nr`` is known, until ``Nr`` words are read. The trailer is pushed as a marker.
The loader works ahead into the next record as soon as the current one is
loaded, so the next burst's first words wait in the FIFO. With each ring read
the loader also looks up the history's open frame for that word, and the entry
travels with the word through the FIFO. The pop stage keeps the entry of the
last ring word it popped, for the closing frame after an underrun.

*Strobes.* The pop stage takes the FIFO head on every strobe. The first strobe
with no burst in progress starts the oldest committed record; with none, the
strobe gets a zero word. The output stage puts the BIP into the trailer word
and updates the BIP on every other word, starting from the header word. The
burst ends with its ``W``-th strobe, and the burst unit then reports it to the
grant table.

*Flush.* After a core reset ``phy_flush`` is 1 until ``phy_flush_ack`` is seen,
then 0, and schedules wait for ``phy_flush_ack`` low. A rewind request raises
``phy_flush`` (and drops ``phy_sched_valid``). The burst unit reports the flush
done when ``phy_flush_ack`` is high and its own burst has ended and been
reported. It lowers ``phy_flush`` after the rewind executes and waits for
``phy_flush_ack`` low before the next schedule.

Registers and AHB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

``bpe_ahb_bridge`` is the ``hclk`` front end. It checks HSIZE and the
synchronized core-ready bit, answers ERROR without a crossing where needed,
and otherwise raises its request with address, write bit and write data held
in registers. ``bpe_regs`` on ``clk`` sees the synchronized request, performs
the access in one cycle, holds the read data and raises the acknowledge; the
front end completes the AHB transfer when it sees the acknowledge and drops the
request; the ``clk`` side drops the acknowledge when it sees the request low.
After its own reset the ``clk`` side waits to see the request low before it
accepts one, so no reset can start an access. If the core-ready bit falls while
the front end waits, it ends the transfer with ERROR.

``bpe_regs`` holds the register map of the interface document, the counters
and the interrupt logic. Counter increments and event bits come as one-cycle
pulses from the units.

Rewind
------

A rewind is requested by:

* a flag that finds a scheduled grant (accepted grants are only marked, see
  Grant table);
* an underrun;
* ``alloc_operation`` falling (a stop).

The sequence is the same for all three:

#. The request is raised. The scheduler takes no new grant, the fetch issuer
   stops except for a started grant that has not underrun, and the burst unit
   stops offering schedules and raises ``phy_flush``.
#. The PHY withdraws every schedule that has not started, finishes the burst
   in progress, and raises ``phy_flush_ack``. Every grant that started before
   then has now ended and been reported, so every scheduled grant left in the
   table has not started.
#. The table waits until no AXI read is outstanding, the fill buffer is empty,
   no port 1 head load is in flight (``head_load_idle``) and the realign unit
   is idle.
#. The rewind executes in one cycle. Every scheduled entry returns to accepted
   (flagged ones stay flagged and are deleted when the scheduler reaches them);
   on a stop every entry is deleted instead. Every queue's fetch position
   becomes its retired position and its cache state restarts there. The
   fragment FIFO is cleared, together with the fetch issuer's current frame,
   because it still holds frames of grants that were stopped. The realign
   command FIFO is empty by then. WP and DP are set to RP. The burst unit
   clears its record table, its FIFO and its loader, and the table clears its
   per-queue flagged bits.
#. ``phy_flush`` falls. Scheduling resumes, and schedules are offered again
   after ``phy_flush_ack`` falls.

Structures are discarded while a stop is pending and while
``alloc_operation`` is low. Requests that arrive while a rewind is pending are
covered by it; a stop turns it into a stop.

The rewind point is thus always the earliest grant that has not started. For
each kind of event this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Result
   * - Flag on an accepted grant
     - Grant deleted when the scheduler reaches it. No rewind.
   * - Flag on a scheduled grant, schedule not yet taken
     - Rewind. The grant is deleted; every other unstarted grant is scheduled
       again from its queue's retired position.
   * - Flag after the schedule was taken, burst not started
     - The same. The flush removes the schedule from the PHY.
   * - Flag during the grant's burst
     - The burst completes as prepared. Its queue's retired position does not
       move, so its SDUs are sent again in later grants. Rewind of every
       later grant. A later grant of the same queue whose burst started before
       the flush took effect is sent and also retires as flagged.
   * - Flag after the burst's last strobe, before its end report
     - Counted as after the burst: FLAG_AFTER_COMMIT, no rewind, and the
       grant retires normally.
   * - Flag after the burst has ended
     - The grant has left the table, so the flag counts FLAG_MISS and is
       otherwise ignored.
   * - Underrun
     - The burst completes with idle words. Its queue restarts after the last
       SDU sent whole. Rewind of every later grant.
   * - PLOAM state leaves Operation
     - The burst in progress completes and retires normally. Every other grant
       is deleted. Structures are discarded until ``alloc_operation`` returns.

The cost of rewinding grants that were not themselves at fault is a refetch of
at most one ring (1,024 words, about 12 us of bus time) on a rare event.

Underrun
--------

An underrun is a strobe of a burst in progress that finds the output FIFO
empty. In practice it happens only at a ring word. The word sent is an idle
word, and so is every later word of the burst except the last, which is the
trailer with the BIP of the words actually sent. The FIFO and the loader's
words in flight are dropped, and the loader moves to the next record without
reading more ring words until the rewind executes; a burst that starts in the
meantime therefore underruns at its first ring word as well, and is treated the
same way.

One exception applies to the first idle word. If the last ring word sent in the
burst left a frame open (its header sent, its last byte not) and that frame has
LF 0, the first idle word carries a closing frame in bytes 0 to 7: an XGEM
header with PLI 0, the open frame's Port-ID and LF 1, check bits and parity
computed as usual. Bytes 8 to 15 hold IDLE8. Without it the OLT keeps the
broken SDU's chain open, appends the SDU that the queue sends again from
byte 0, and drops the lot at its LF 1, so the SDU is lost. For Port-ID 0x401 the
closing header is 0x0000_0401_0000_38DA, and the word is
``0x9E290000_FFFF0000_DA380000_01040000`` as a 128-bit value. The BIP covers it
like any other word sent.

``c`` is found as follows. The burst unit knows the ring address ``Wu`` of the
first ring word it did not send. If ``Wu`` is the grant's first ring word, or
the underrun happened before the ring words, ``c = 0``. Otherwise, in the
cycle after the underrun, it asks the realign unit for history entry
``(Wu - 1) mod 16``, which the realign unit returns in the next cycle. At most
ten words can have been written after ``Wu - 1`` by then, so the entry is still
that word's. If every ring word of the grant was sent before the underrun, the
grant retires normally. The burst end is reported only once ``c`` is known.

When ``c = 0`` and ``Wu`` is after the grant's first ring word, the header of
the grant's first frame has gone out, because it always sits in bytes 0 to 7
of the first ring word. The burst unit reports this with the end
(``burst_done_header_sent``), and the queue restarts at byte 0 of that frame's
SDU (section Queue state).

The open-frame entry that the pop stage holds is current for the word before
``Wu``. When the loader read that word, at most a few words had been written
after it, since otherwise ``Wu`` would have been in the FIFO in time, so its
history entry had not been overwritten. For words read further behind the
write pointer the entry may be stale, but it is then never used.

A late ring word of the grant is simply never read: the rewind sets DP to RP
once its read has returned.

Throughput
----------

The ring moves one word per cycle each way, 10.67 Gb/s against the 9.95 Gb/s
line, and the realign unit can write two words in a cycle to catch up after
headers. The AXI R channel carries 16 bytes per cycle, and every SDU also
costs half a beat of descriptor fill and, on average, most of one beat of
misalignment. So the engine sustains the line for SDUs of about 256 bytes and
more, and is bound by the bus below that.

*Throughput figure.* The workload run (``test=workload``) prints
``FIGURE upstream_gbps X`` with ``X = 128 N / T``, where ``N`` is the number
of words the PHY model took and ``T`` the time in ns from its first to its last
strobe. The PHY model strobes in every cycle of a burst and starts each
schedule right after the previous burst, so the grants are contiguous. The run
fails on any underrun, so ``X`` is the engine's delivery at one word per cycle
(10.67 Gb/s); the goal is at least 9.95328.

*Small-SDU floor.* With SDUs of ``L`` bytes at byte offset ``s`` within a
beat, every SDU costs ``ceil((s + L) / 16) + 0.5`` bus cycles (payload beats
plus its share of a two-beat fill of four descriptors) and puts ``8 + L``
bytes (``L`` a multiple of 4) on the line. The floor is
``8 (8 + L) / (12 (ceil((s + L) / 16) + 0.5))`` Gb/s, capped at the ring's
10.67. For 64-byte SDUs at offset 2 this is ``576 / 66`` = 8.73 Gb/s; at
offset 0 the bus keeps pace with the ring. 256-byte SDUs at offset 2 give
10.06 Gb/s, above the line. The
run ``test=small_sdu`` prints ``FIGURE small_sdu_gbps X`` with ``X`` the line
bits of its frames over the time from the first payload AR handshake to the
last payload beat, with the PHY model idle until that last beat; the floor
predicts it within 3%. Full rate needs the descriptor fill to keep ahead,
which holds for a fabric read latency up to 14 cycles (section Sizes and
margins).

Latencies
---------

*Strobe to word, 3 cycles (limit 5).*

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - N
     - ``phy_req`` high; the input flop at the east pins samples it at the end
       of the cycle.
   * - N+1
     - Pop: the FIFO head (or an idle, zero or trailer marker) is loaded into
       the pop register.
   * - N+2
     - Output: the BIP is applied or updated and the word is loaded into the
       output register.
   * - N+3
     - The word is on ``phy_data``.

*Allocation to first payload read, 6 cycles (limit 6).* This holds when the
table has no earlier accepted grant, the scheduler is idle, no rewind is
pending, the queue's head register holds its descriptor, no fill takes AR, and
``axi_arready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - N
     - ``alloc_valid`` and ``alloc_ready`` high; the input register loads the
       structure.
   * - N+1
     - Syndrome, parity, Alloc-ID match, ``W`` and ``O``; the check register
       loads.
   * - N+2
     - Key compare and insert. The new grant is the earliest accepted one, so
       the table's head register loads it.
   * - N+3
     - The scheduler takes the grant from the head register, selects the
       queue's head descriptor register and loads ``S``; the record goes to
       the burst unit.
   * - N+4
     - Fit of the first frame; the fragment FIFO loads.
   * - N+5
     - Read sizing and ring reservation; the AR output register loads and the
       realign command is pushed.
   * - N+6
     - ``axi_arvalid`` high, handshake at the end of the cycle.

Unit interfaces
---------------

Every signal below is driven by a flop unless it is marked *comb*. A pulse is
high for one cycle. "valid/ready" means a transfer at every edge where both are
high, with the data stable while valid waits.

The design is split between two authors. Group A is the intake, grant table,
scheduler, queue state, descriptor cache, fetch issuer and AXI master. Group B
is the realign unit, ring, burst unit, registers, AHB bridge, the wrappers and
the top level ``athenry_bpe``. The signals between the groups are defined in
full first.

Between the groups
~~~~~~~~~~~~~~~~~~

Configuration from ``bpe_regs`` (B) to group A, levels that change in the cycle
after a write lands:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``cfg_enable``
     - 1
     - CTRL.ENABLE
   * - ``cfg_alloc_id``
     - 16 x 14
     - Q_ALLOC.ALLOC_ID, queue ``q`` in bits ``[14q+13:14q]``
   * - ``cfg_match``
     - 16
     - Q_ALLOC.MATCH, bit ``q``
   * - ``cfg_base``
     - 16 x 27
     - Q_BASE[31:5], queue ``q`` in bits ``[27q+26:27q]``
   * - ``cfg_size_log2``
     - 16 x 4
     - Q_SIZE, already raised to at least 2
   * - ``cfg_producer``
     - 16 x 16
     - Q_PRODUCER

From group A to ``bpe_regs``:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``consumer_index``
     - 16 x 16
     - retired index per queue (Q_CONSUMER), level
   * - ``event_hec_drop``, ``event_unmatched``, ``event_order_drop``,
       ``event_small_drop``, ``event_flag_after_commit``, ``event_flag_miss``,
       ``event_axi_error``, ``event_rewind_done``
     - 1 each
     - pulses; each increments its counter and sets its IRQ_STATUS bit
   * - ``status_operation``, ``status_rewind``
     - 1 each
     - levels for STATUS
   * - ``status_grants``
     - 6
     - grants in the table

From the scheduler (A) to the burst unit (B):

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``record_valid`` / ``record_ready``
     - 1 / 1
     - valid/ready; ``record_ready`` (B, from the record count) is low when
       the record table is full
   * - ``record_frame``
     - 2
     - frame tag
   * - ``record_start``
     - 16
     - StartTime
   * - ``record_words``
     - 15
     - ``W``
   * - ``record_profile``, ``record_fwi``
     - 2, 1
     -
   * - ``record_ploam``, ``record_dbru``
     - 1, 1
     - flags
   * - ``record_queue``
     - 4
     - queue, for the DBRu word
   * - ``record_end_valid``
     - 1
     - pulse: the scheduler has finished the oldest record without an end
   * - ``record_end_ring_words``
     - 15
     - ``Nr``, with ``record_end_valid``
   * - ``record_end_bridge``
     - 1
     - ``U mod 4 = 3``, with ``record_end_valid``

A record is sent in the cycle the scheduler takes the grant, and its end at the
earliest in the cycle after.

From the burst unit (B) to the grant table (A):

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``burst_committed``
     - 1
     - pulse: a schedule handshake took place
   * - ``burst_started``
     - 1
     - pulse: the oldest committed record got its first strobe
   * - ``burst_done``
     - 1
     - pulse: the burst in progress has ended; the head grant retires
   * - ``burst_done_underrun``
     - 1
     - with ``burst_done``: the burst underran
   * - ``burst_done_sdu_count``
     - 16
     - with ``burst_done``: ``c`` (0 when not underrun)
   * - ``burst_done_header_sent``
     - 1
     - with ``burst_done``: the burst underran with ``c = 0`` after the
       header of its first frame went out
   * - ``burst_last_strobe``
     - 1
     - pulse at the pop stage of the burst's last strobe; from then on a flag
       for the head grant counts as after the burst
   * - ``burst_underrun``
     - 1
     - pulse at the pop stage of the first idle word; requests a rewind
   * - ``flush_done``
     - 1
     - level: ``phy_flush`` and ``phy_flush_ack`` are high and no burst is in
       progress or unreported
   * - ``ring_read_pointer``
     - 11
     - DP, level; the fetch issuer computes ring room from it
   * - ``realign_idle``
     - 1
     - level: command FIFO empty and no beat in the realign pipeline

From the grant table and fetch issuer (A) to group B:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``rewind_request``
     - 1
     - level, from the grant table: a rewind is pending; falls in the cycle of
       ``rewind_execute``
   * - ``rewind_execute``
     - 1
     - pulse: the rewind executes (burst unit, realign unit and ring reset
       their state)
   * - ``ring_reserve_pointer``
     - 11
     - RP, level; WP and DP take this value at ``rewind_execute``

From the fetch issuer (A) to the realign unit (B), one command per read or grant
end:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``realign_cmd_valid`` / ``realign_cmd_ready``
     - 1 / 1
     - valid/ready into a 16-entry command FIFO; the command is pushed in the
       cycle the AR output register loads
   * - ``realign_cmd_end``
     - 1
     - 1: END command, the other fields are ignored
   * - ``realign_cmd_beats``
     - 5
     - beats of the read, 1 to 16
   * - ``realign_cmd_offset``
     - 4
     - byte offset of the first payload byte in the first beat
   * - ``realign_cmd_bytes``
     - 9
     - payload bytes carried, 1 to 256
   * - ``realign_cmd_header``
     - 1
     - first read of a frame: insert the header
   * - ``realign_cmd_pli``
     - 14
     - frame PLI
   * - ``realign_cmd_port``
     - 16
     - Port-ID
   * - ``realign_cmd_lf``
     - 1
     - LF bit of the frame
   * - ``realign_cmd_frame_end``
     - 1
     - last read of the frame: add the padding
   * - ``realign_beat_valid``
     - 1
     - a payload beat, one cycle after it was registered at the R pins
   * - ``realign_beat_data``
     - 128
     - the beat

Beats follow their commands in order, and a read's command is always in the
FIFO before its first beat.

Within group A
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Between
     - Signals
     - Relation
   * - intake to grant table
     - ``insert_valid``, queue (4), frame (2), StartTime (16), ``W`` (15),
       PLOAMu, DBRu, profile (2), FWI; ``insert_ready`` (comb)
     - valid/ready from the check register
   * - intake to grant table
     - ``flag_valid``, ``flag_frame`` (2), ``flag_start`` (16)
     - pulse, two stages after the pins
   * - intake to grant table
     - ``stop_request``
     - pulse on the falling edge of ``alloc_operation``
   * - grant table to intake
     - ``free_entries`` (6)
     - level, for ``alloc_ready``
   * - grant table to scheduler
     - ``next_valid``, entry fields, ``next_flagged``
     - entry fields from the head register; ``next_valid`` and
       ``next_flagged`` comb from the table's flops
   * - scheduler to grant table
     - ``take`` (mark scheduled), ``delete`` (flagged), ``finish`` with end
       index (16) and offset (14)
     - pulses
   * - scheduler to queue state
     - read and write of the fetch position (index, offset) of one queue
     - read comb, write at ``finish``
   * - grant table to queue state
     - ``retire`` with queue, mode (normal, flagged, underrun), end position,
       ``c``, header sent
     - pulse at ``burst_done``
   * - scheduler to descriptor cache
     - head and next register selection, port 1 read request (row address),
       ``written`` per queue
     - head registers are levels; port 1 data three cycles after the request
   * - descriptor cache to grant table
     - ``head_load_idle``
     - level: no port 1 head or next register load in flight; the rewind
       executes only while it is high
   * - scheduler to fetch issuer
     - fragment FIFO: queue (4), address (32), bytes (14), Port-ID (16), LF,
       grant end
     - valid/ready, four entries
   * - fetch issuer to descriptor cache
     - ``free_valid``, ``free_queue`` (4)
     - pulse, one slot
   * - fetch issuer and fill engine to AXI master
     - AR request (address, length, kind), with the fill having priority
     - valid/ready into the AR output register
   * - AXI master to fill engine
     - fill beat valid, data (128)
     - one cycle after the R pins
   * - rewind controller to all of group A
     - ``rewind_request``, ``rewind_execute``, ``rewind_stop``
     - as in the section Rewind

Within group B
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Between
     - Signals
     - Relation
   * - realign to ring
     - ``write_valid`` (2), ``write_data`` (2 x 128); word 0 at WP, word 1 at
       WP + 1
     - WP advances by the number written; the words are readable from the next
       cycle
   * - ring to burst
     - ``write_pointer`` (11), ``read_valid``, ``read_address`` (10),
       ``read_data`` (128)
     - read data valid in the third cycle after the request
   * - burst to realign
     - ``history_request``, ``history_address`` (4); ``history_count`` (16)
     - request pulse in the cycle after an underrun, count valid in the next
       cycle
   * - burst to realign
     - ``history_open_address`` (4); ``history_open``,
       ``history_open_port`` (16), ``history_open_lf``
     - address with every ring read of the loader, open frame valid in the
       next cycle
   * - registers to burst
     - ``cfg_onu_id`` (10), ``cfg_ind`` (9), ``cfg_occupancy`` (16 x 24),
       ``cfg_ploam`` (12 x 32), ``ploam_pending``
     - levels, read when a word is loaded
   * - burst to registers
     - ``event_underrun``, ``event_burst_done``, ``event_word``,
       ``event_ploam_sent``
     - pulses
   * - bridge to registers
     - ``request`` (synchronized), address (10), write, write data (32);
       ``acknowledge``, read data (32)
     - four-phase level handshake; address and data stable while the request
       is high

Interface changes for the model rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules found by the protocol models changed these interfaces. The signals
are already in the tables above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Interface
   * - Queue restarts at byte 0 of the SDU after an underrun with ``c = 0``
       and the first header sent
     - New ``burst_done_header_sent`` from the burst unit to the grant table,
       passed on with ``retire`` to the queue state.
   * - Closing LF 1 frame after an underrun in an LF 0 frame
     - New open-frame fields in the realign history and its second read port
       (``history_open_address``, ``history_open``, ``history_open_port``,
       ``history_open_lf``). The burst unit's FIFO entries grow by the entry.
   * - Flag after the last strobe counts as after the burst
     - New ``burst_last_strobe`` from the burst unit to the grant table.
   * - Fill-buffer room counts fills on AXI
     - None. The fill engine counts the fills it has issued.
   * - No head load during a pending rewind, rewind waits for a load in
       flight
     - New ``head_load_idle`` from the descriptor cache to the grant table.
       The cache already receives ``rewind_request``.
   * - Rewind clears the fragment FIFO
     - None. The FIFO's owner already receives ``rewind_execute``.

Sizes and margins
-----------------

*Die.* The nine macros cover 2.47 mm² (eight ring macros of 683.1 x 416.54 um,
2.276 mm², and the cache macro of 479.78 x 397.5 um, 0.191 mm²). With about
0.6 mm² of cells after scan, clock tree and repair, 45% utilization gives a
core of ``(2.47 + 0.6) / 0.45`` = 6.82 mm². At a width of 1.5 times the height
this is 3.20 mm by 2.13 mm. The ring stack of four macro rows is 1,666 um of
macro plus three channels of 60 to 80 um, 1,846 to 1,906 um, so it fits the
core height with about 230 um to spare; its two columns take about 1.45 mm of
the width. The first synthesis fixes the cell area and with it these figures.

*Ring rate.* One 128-bit word per 12.0 ns is 10.67 Gb/s, 7.2% above the
9.95328 Gb/s line. Header, PLOAMu, DBRu, idle and trailer words do not pass
through the ring, so the ring's share of a burst is always below one word per
strobe.

*Port budgets.* Each budget is the period less the external delay and the
360 ps setup uncertainty, counted from the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Ports
     - Period
     - External
     - Budget
     - Structure
   * - ``phy_*``
     - 12.0 ns
     - 7.8 ns
     - 3.84 ns
     - input and output flops at the pins, nothing else on the path
   * - ``axi_*``
     - 12.0 ns
     - 5.4 ns
     - 6.24 ns
     - AR output register with skid buffer, R registered at the pins
   * - ``alloc_*``
     - 12.0 ns
     - 6.6 ns
     - 5.04 ns
     - input register and ``alloc_ready`` flop beside the west pins
   * - ``ahb_*``
     - 16.0 ns
     - 6.4 ns
     - 9.24 ns
     - registered HREADYOUT, HRESP and HRDATA

The 5% derate of the insertion delay (about 0.13 ns of 2.5 ns) and each port
register's offset from the mean (at most 0.3 ns) come out of these budgets,
which leaves the PHY output path about 3.4 ns for clock-to-Q, the pin buffer
and the wire to the east edge.

*Internal paths.* The fetch issuer's sizing loop has ``12.0 - 0.36 - 0.7 -
0.45`` = 10.5 ns after uncertainty, clock-to-Q and scan mux with setup, and
about 10.0 ns after 5% OCV. The macro read data arrives about 0.5 ns after the
falling edge, so the capture flop has about 4.5 ns after the 10% derate on the
typical-only macro model (an estimate).

*Output FIFO.* A strobe that pops in cycle N+1 is seen by the loader in N+2,
whose ring read lands in the FIFO at the end of N+5. Eight entries cover this
five-cycle loop at one strobe per cycle with three to spare.

*Descriptor lookahead.* With 64-byte SDUs at offset 2 the bus spends 5.5
cycles per SDU, so when four slots of a queue are free and its fill is issued,
the four descriptors still cached hold 22 cycles of bus work. The next
descriptor must be fitted and its first read issued within that time. The fill
takes one cycle for AR, ``L`` cycles of fabric read latency, two beats, two
row writes (the second one loads the head register directly), one cycle to
fit, one through the fragment FIFO and one to size the read: ``L + 8``
cycles. Full rate therefore holds up to ``L = 14`` cycles (168 ns). The
figures are stated for a fabric read latency of 12 cycles (144 ns), which the
testbench's AXI model uses, leaving two cycles of margin. Larger SDUs give
proportionally more time (70 cycles for 256-byte SDUs).

*Outstanding reads.* Eight reads keep R busy if they hold at least ``L + 1``
beats: 40 beats for 64-byte SDUs, against 13 needed.

*Ring lookahead.* The ring holds 1,024 words, 12.3 us of data at one word per
cycle, many times the fabric latency. A grant larger than the ring streams
through it once its burst has started.

*Realign.* One cycle can bring an 8-byte header, 16 beat bytes and 3 padding
bytes onto at most 15 bytes already held, 42 bytes, so two word writes per
cycle always suffice and at most 10 bytes remain.

*Underrun history.* When an underrun is detected, at most two words have been
written after the missing word's predecessor (the loader issues as soon as a
word is written, and the realign unit writes at most two words per cycle).
In the two cycles of the lookup at most four more are written, so 16 entries
cover it with room.

*Intake.* A structure taken at edge *k* is inserted at edge *k+2*, so
``alloc_ready`` needs three free entries to cover the two structures in the
intake and the one that may be taken at the same edge.

Floorplan and clocking
----------------------

The die is a rectangle 1.5 times as wide as it is tall, at 45% utilization
counted as cells, taps and macros over the core area. The floorplan follows the
data flow from west to east. The allocation pins are on the west edge, and the
intake, grant table and scheduler sit beside them. The AXI pins are along the
north edge over the middle of the die, above the descriptor cache, fetch
issuer, AXI master and realign unit; the queue state sits below them. The
staging ring fills the east half of the core as two columns (bank 0 and bank
1) of four rows (lanes 0 to 3), all in R0, with channels of 60 to 80 um. The
burst unit and its output FIFO form a column at the east edge against the PHY
pins, between the ring's east channel and the core edge. The AHB, scan and
clock pins are on the south edge, and the ``hclk`` logic is a small region in
the south.

The burst unit is placed in a region of its own. Synthesis is flat, so the
floorplan finds the unit from its registers (and the read port's pin
registers, which its loader drives): every combinational cell whose loads are
all burst cells or PHY ports belongs to it. The column is as wide as the
unit's cell area at the placement density, plus a quarter for repair buffers
and the clock tree (124 um for 9,401 cells and 117,800 um2 of the frozen RTL).
The ring stands one channel west of it. Every other cell is in a second
region west of the ring, so no logic fills the ring's channels. Without the
burst region, the placer kept the unit in the west with the rest of the logic,
and its paths to the PHY registers crossed all eight macros on 0.7 to 2.8 mm
wires (run R2). The outline is capped at the specification's 7.25 mm2; the
utilization rises above 45% if the cells need more than that outline gives.

Payload crosses the ring from west to east: the realign unit writes through
the lower channel of each row and the burst unit reads through the upper one.
The descriptor cache is turned 180 degrees (S), so its fill port, with data on
top and address on the right, faces the AXI pins, and its read port, with data
below and address on the left, faces the scheduler. Every macro keeps a
channel of at least 60 um on each side with pins, and rows beside macros are at
least 14 um tall so that they get taps. Each macro address, chip-select and
mask pin has its own ``u_pin_drv`` inverter placed at the pin, with a
``buf_8`` beside it that gives it a sharp input edge, and each read pin its
``read_data_q`` capture flop within 50 um. The floorplan script finds
macros, drivers and pins by query.

Signals route on met1 to met4. The power grid uses met4 and met5, with the
macros joined on met4, and is fed at the ends of its met5 straps on the west
and east edges. Static IR drop is held within 3% per rail at 6 mW per macro.
Whitespace is left for the ECO, which may add 3% of instances.

``clk`` drives one tree with the macro clock pins balanced against the flops:
skew within 0.6 ns (aim 0.3 ns), insertion at most 2.5 ns at ss, and port
registers within 300 ps of the mean. ``hclk`` drives a small tree in the south.
The modes are ``func`` and ``shift``; in ``shift`` both clocks run at 25 MHz.
The only crossings are the bridge's two synchronized handshake bits, the
interrupt and the core-ready bit, whose data paths are held stable by the
handshake and are constrained as such, not cut.

Scan
----

The design is full scan with clock gating. There are twelve chains: chains 0 to
10 hold the ``clk`` flops in roughly equal lengths, and chain 11 holds the
``hclk`` flops. No chain mixes clocks, so no lockup latches are needed, and no
chain ends on the first stage of a synchronizer. Every clock gate takes
``scan_en`` on its test input. With ``scan_mode`` at 1 the reset synchronizers
pass the raw reset, so resets are controlled from the pins during test. The RTL
ties ``scan_out`` low; the flow inserts and stitches the chains after
placement, ordered by location.

Protocol models
---------------

The rewind is a replay protocol, and the scheduler and fetch issuer read queue
state and write it back several cycles later, so both were checked in Murphi
(rumur) before their RTL was written. ``make model`` builds and runs them
outside CI, on 8 threads, and stops any run at five minutes. Each model is
cut to the smallest size at which requests collide: two queues and three
grants.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Model
     - Contents
     - Size
   * - ``grant_protocol``
     - Messages between the grant table, scheduler, fetch issuer, descriptor
       cache, AXI, ring, burst unit, PHY and the OLT's reassembly by
       Port-ID. A message that a state does not expect is an error.
     - Two descriptors cached per queue, three ring words, two AXI reads
       outstanding, one frame per grant, every SDU two fragments.
   * - ``fetch_pipeline``
     - The grant table with its head register, the scheduler, fragment FIFO,
       fetch issuer, fill engine, fill buffer and port 1 head loads, one
       clock per rule, with every table and only the stalls and bypasses
       given here. A new grant can sort anywhere in the table, a retirement
       and one flag, underrun or PLOAM stop can come in any cycle, and every
       operation carries its rewind epoch.
     - Four slots per queue filled in aligned blocks of two (the fill rule at
       half scale), five descriptors posted per queue, each frame one whole
       descriptor and each grant one frame, two reads outstanding, a
       two-entry fragment FIFO.

Both check, as invariants:

* ownership: a ring word, a cache slot and a head register have one owner,
  and no write from before a rewind lands after it;
* data: the OLT receives each queue's SDUs once and whole, no descriptor is
  released to the host before the OLT has its SDU, and every fill reads at or
  above the retired index;
* order: schedules are committed and started in key order, SDUs arrive in
  order, and the PHY never starts a withdrawn schedule;
* deadlock: while work is pending, some unit other than the environment can
  move. Allocations, flags and resets may come at any time, so this is
  checked as an invariant rather than by the tool's deadlock search.

.. list-table:: Last run, 8 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``grant_protocol``
     - 21,258,302
     - 71,671,055
     - 69 s
   * - ``fetch_pipeline``
     - 10,173,426
     - 138,165,778
     - 235 s

To see that the checks bite, the wait for the burst end report was removed
from the rewind guard in a scratch copy, and rumur reported the error
``rewind reached a started grant`` within seconds.

The models leave out the following. The message model applies flags, PLOAM
stops and core resets only while no rewind is pending (underruns may still
come at any time), and it raises ``phy_flush`` in the same step as the rewind
request, so the few cycles before the flush reaches the PHY are not in it. The
rule for a grant of the same queue that starts in those cycles (section Queue
state) was added when the rules were written here. It has no idle fill for an
empty host ring, no DBRu, PLOAMu or BIP words, and no SDU order across a core
reset, where it checks only the flush, the zero words of the old burst and
that no old schedule starts. The OLT is modeled as joining fragments by
Port-ID until LF 1 and dropping a chain that holds a cut frame. It does not
follow the OLT's delineation by PLI through the words after a cut. The
pipeline model has no bursts or ring data, and its fetch issuer keeps draining
the fragment FIFO during a pending rewind instead of stopping, which leaves no
frame of the old epoch either. With two frames per grant it ran past five
minutes, so it has one, and it leaves out the burst unit's record stall, the
limit of eight scheduled grants and the wrap of frame tags in the key.
Liveness (every state can reach an empty table) took far longer than five
minutes and is not run.

The models found seven rules, which are written into the sections above:

#. After an underrun with ``c = 0`` in which the first frame's header went
   out, the queue restarts at byte 0 of that frame's SDU (Queue state).
#. An underrun inside an LF 0 frame is followed by a closing LF 1 frame on
   the same Port-ID (Underrun).
#. A flag after the burst's last strobe, before its end report, counts as a
   flag after the burst (Grant table, Rewind).
#. The fill buffer's room counts fills still on AXI (Descriptor cache).
#. No head load starts during a pending rewind, and the rewind waits for a
   load in flight (Descriptor cache, Rewind).
#. The rewind clears the fragment FIFO (Rewind).
#. A new grant waits in the intake in a cycle in which the scheduler takes a
   grant, so that it cannot be inserted ahead of the taken one (Grant table).

A first version of the message model rewound from the errored grant alone. It
showed that the flush then leaves a committed grant ahead of the errored one
with nothing at the PHY, and that a refill from the errored grant's checkpoint
gives an earlier grant of the same queue the wrong descriptor. The rewind
point of this specification, the earliest grant that has not started, avoids
both. Each counterexample is a scenario in the test plan below.

Test plan
---------

The self-checking top-level testbench is written from this specification and
the interface document. Its reference model predicts every ``phy_data`` word
bit for bit from the structures, the descriptors and buffers in its memory
model, and the strobes and flushes that it sees; it checks every AXI read
against the sizing rules and every schedule, flush and register value. Its PHY
model starts schedules in order, strobes every cycle within a burst unless a
run says otherwise, and follows the flush handshake. Its AXI model returns
data after 12 cycles with ``axi_arready`` high unless a run stalls it. Each run
is a ``test=NAME`` plusarg:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content and checks
   * - ``test=workload``
     - Sustained traffic on four queues: SDUs of 512 to 1,518 bytes at random
       byte alignment, 400 contiguous grants of GrantSize 256 with DBRu on
       every grant and PLOAMu on every sixteenth, the first strobe 2,000
       cycles after the first structure. No underrun allowed. Prints
       ``FIGURE upstream_gbps`` and dumps activity for power.
   * - ``test=small_sdu``
     - 64-byte SDUs at offset 2: one grant of GrantSize 4,000 (222 frames,
       far more than 8 descriptors) fetched with the PHY idle, printing
       ``FIGURE small_sdu_gbps``; then grants of GrantSize 200 needing 11
       descriptors each, sent without deadlock. Last, two queues run short of
       descriptors at the same time with the AXI model at 12 cycles, so that
       two fills are issued back to back; every frame must carry its own
       descriptor's address, length and Port-ID.
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic, with schedules pending at the PHY model
       and a burst in progress. Checks the reset port values, that the old
       burst's remaining strobes get zero words, that no withdrawn schedule is
       sent, an AHB access in the first ``hclk`` cycle after the reset (ERROR),
       a structure offered in the first cycle after it (taken at edge 4), and
       that traffic restarts with correct frame tags.
   * - ``test=ahb_reset``
     - ``hresetn`` alone in mid-traffic and during an access. Checks that the
       traffic and counters are untouched, that an access in the first cycle
       after the reset ends is served, and that the bridge does not start an
       access by itself.
   * - ``test=flag_points``
     - Errored flags at each point of a grant's life: still in the intake,
       accepted, scheduled, committed, during its burst, and after it. Checks
       deletions, rewinds, counters, the flush, and that no SDU is sent out of
       order or twice except the SDUs of a grant flagged during its burst and
       of a grant of the same queue that started before the flush took
       effect. Scenarios from the protocol models: two contiguous grants of
       one queue whose SDU is split between them, with the flag for the first
       at every cycle from three before to three after its last strobe (a
       flag after it counts FLAG_AFTER_COMMIT or FLAG_MISS, causes no rewind,
       and no SDU is lost); the second of two committed grants flagged (both
       are sent); a flag while the grant before it, same queue, is still
       issuing reads; flags swept cycle by cycle over the first ten cycles
       after a structure is taken, so that the rewind request meets a head
       descriptor load, with the first fit after the rewind checked; and a
       flag while ``axi_arready`` is held low and the fragment FIFO is full,
       after which every AXI read must belong to a grant scheduled after the
       rewind.
   * - ``test=ploam_stop``
     - ``alloc_operation`` falls with several schedules pending and a burst in
       progress, then returns. Checks that the burst completes, no withdrawn
       schedule is sent, structures are discarded meanwhile, and each queue
       resumes at its retired position.
   * - ``test=underrun``
     - The AXI model stalls mid-grant to force an underrun. Checks the idle
       words and BIP of that burst, ``c``, the rewind of later grants, the
       next burst's content and the queue's SDU order. Scenarios from the
       protocol models: a stall after the header word of a grant that begins
       with the last fragment of an SDU (the queue's next burst sends the SDU
       from byte 0), and a stall inside an LF 0 fragment that ends a grant,
       after its header (the first idle word carries the closing frame, and
       the next burst sends the whole SDU).
   * - ``test=drops``
     - Structures with single and double bit errors, odd parity, unmatched
       and disabled Alloc-IDs, too small grants and out-of-order keys,
       including the worked example, and a grant with an earlier StartTime
       sent 0 to 4 idle cycles after one that the scheduler takes (the
       pipeline model's insert rule). Checks counters and interrupt bits,
       W1C against a new event, and counter reads during updates.
   * - ``test=big_grant``
     - One grant of 8,192 words (GrantSize 32,768) and one of the largest
       GrantSize, larger than the ring. No underrun allowed.
   * - ``test=contiguous_grants``
     - Two contiguous grants of 3,072 words. No underrun allowed.
   * - ``test=frame_interleave``
     - Grants of two BWmaps whose StartTimes interleave, a BWmap without
       grants, and frame counts that wrap. Checks the frame tag and order of
       every schedule.
   * - ``test=latency``
     - Measures strobe to word (exactly 3 cycles) and allocation to first
       payload AR handshake (6 cycles under the stated conditions, limit 6).

RTL freeze
----------

The RTL is frozen at commit 1740785. Its last two changes came from reports:
the grant table's head register from the placed timing of the exploratory
runs (30 to 43 logic levels in the head selection), and the insert guard from
the pipeline model. From then on an RTL change needs a reason from a report,
a review or a failing test, and is listed here with that reason. Coverage
runs in CI from the freeze on.

Changes from the architecture
-----------------------------

These decisions refine or replace statements of the architecture:

* Every grant is a burst with its own header and trailer, so a burst header is
  never missing when a grant is cancelled; the case of a cancelled first grant
  leaving the next one without room for the header cannot occur.
* The frame tag is the structure's ``alloc_frame``, not a count of
  first-of-BWmap marks, so the tag cannot lose step with the PHY.
* The rewind point is always the earliest grant that has not started, and a
  queue's checkpoint is its retired position. Grants of other queues are
  rewound too, because the ring is a single stream.
* ``phy_flush_ack`` also waits for the burst in progress to end, so after the
  acknowledge the engine knows exactly which grants started, and strobes of a
  burst from before a core reset cannot take a new grant's words.
* An underrun requests a rewind; later grants are withdrawn and refetched, so
  none is sent out of order or twice.
* Descriptor fills read four descriptors (one 32-byte block) as soon as four
  slots are free, instead of eight into eight slots, so the fetch never waits
  for a whole cache refill.
* Idle fill is made by the burst unit (bridge and idle words), so a grant's
  ring words end at ``ceil(U / 4)`` and fill passes through the ring only
  inside the last partial word.
* The realign unit may write two ring words in one cycle (one per bank), so it
  never falls behind the R channel, which is never stalled.
* The scheduler keeps one head descriptor register per queue, loaded from the
  cache macro or straight from the fill buffer, to meet the allocation latency.
* The grant table offers its earliest accepted grant from a head register and
  does not bypass its insert port to the scheduler. Selecting the entry and
  feeding it through the bypass into the scheduler's grant registers took
  about 30 logic levels. The allocation latency becomes 6 cycles, which is
  the limit, instead of 5.
* Zero-length descriptors are skipped rather than sent as header-only frames.
