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

An upstream burst carries one or more grants of the ONU back to back. The OLT
chains grants into one burst by giving every grant after the first the
StartTime 0xFFFF, which means "right after the previous one". The burst has one
header (and the PLOAMu message, if any) at its start, each grant's DBRu word
ahead of that grant's frames, and one BIP trailer at its end, and the PHY gets
one schedule for it. Each grant keeps exactly the words that the OLT gave it. The scheduler takes grants in key order (frame tag, then
StartTime) and fills each one with XGEM frames from the queue of its Alloc-ID,
fragmenting the last SDU that does not fit. The fetch issuer turns each frame
into AXI reads of at most 16 beats, reserving ring space for each read as it
issues it. The realign unit inserts the XGEM headers and padding and writes
ring words. The burst unit offers each burst's schedule to the PHY once the
burst is complete, builds the header, PLOAMu and DBRu words itself, reads the
frames from the ring into a small output FIFO, and appends the BIP trailer.

Errors are handled by one mechanism, the rewind. When an accepted grant is
flagged errored, when a burst underruns, or when the PLOAM state leaves
Operation, the engine withdraws every schedule that the PHY has not started,
lets the burst in progress finish, waits for its outstanding reads, and puts
every queue back at its retired position, after the last SDU that went out
whole in a grant that counts. The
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
without synchronizers and are constrained as such. The read data has no reset
for this reason (section Registers and AHB bridge). The interrupt line crosses
from ``clk`` to ``hclk`` through one ``bpe_sync`` bit, and the core's reset
state crosses the same way so that the front end can answer ERROR while the
core is in reset.

Each reset input passes its own ``bpe_reset_sync`` (asynchronous assert,
release at the second rising edge). What each reset does alone, what the ports
show and what happens in the first cycle after release are given in the
interface document, section Resets. Clock gates (``bpe_clock_gate``) are used
on the grant-table entries, the per-queue state, the head-descriptor registers,
the entries of the lookahead window, the fill buffer and the register file.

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
     - the grant carries a DBRu word
   * - [48]
     - PLOAMu flag
     - the burst carries the PLOAMu message (only on the grant that opens
       the burst)
   * - [47:32]
     - StartTime
     - in 4-byte words of the upstream frame; 0xFFFF marks a chained grant
   * - [31:16]
     - GrantSize
     - grant size in 4-byte words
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

For a chained grant the StartTime in the key is its effective StartTime, the
predecessor's effective StartTime plus the predecessor's GrantSize (section
Intake). A chain's grants therefore sort one after another, as long as the
OLT's allocations of one frame do not overlap, and a flag names a chained
grant by its effective StartTime.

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

A burst is a chain of grants ``g1`` to ``gn`` (``n`` from 1 to 16) that the
OLT placed back to back. ``g1`` opens the burst and every later grant is
chained to the one before it. A grant of GrantSize ``G`` takes
``W = ceil(G / 4)`` words of the burst, so the burst has ``W1 + ... + Wn``
words, which is ``phy_sched_words``. Byte ``k`` of a word is in bits
``[8k+7:8k]``, and byte 0 goes first on the line. A multi-byte field is placed
most significant byte first: a 64-bit header ``H`` placed at byte ``p`` puts
``H[63:56]`` in byte ``p``.

Every grant occupies exactly its own ``W`` words, starting at the word that its
effective StartTime gives, so grant ``gi`` begins at word ``W1 + ... + W(i-1)``
of the burst. The last word of every grant is the burst's trailer for the last
grant and an idle word for the others. Each grant pays for its own overhead
words ``O`` and leaves ``Wp = W - O`` words of payload area for XGEM frames:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Grant
     - Overhead ``O`` in words
   * - opens the burst
     - ``2 + 3 PLOAMu + DBRu`` (header, last word, PLOAMu words, DBRu word)
   * - chained
     - ``1 + DBRu`` (last word, DBRu word)

The PLOAMu flag of a chained grant is ignored. A structure with ``W < O`` is
dropped and counted in SMALL_DROP_COUNT. The words of grant ``gi`` are, in
order:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Words
     - Content
     - Present
   * - 1
     - header word
     - ``gi`` opens the burst
   * - 3
     - PLOAMu words
     - ``gi`` opens the burst and its PLOAMu flag is set
   * - 1
     - DBRu word
     - DBRu flag of ``gi`` set
   * - ``Nr``
     - ring words
     - XGEM frames of ``gi``, written by the realign unit
   * - 1
     - bridge word
     - the frames of ``gi`` end at byte 12 of a word and there is fill
   * - the rest of ``Wp``
     - idle words
     - fill of ``gi``'s payload area
   * - 1
     - last word
     - the trailer if ``gi`` is the last grant of the burst, else an idle word

A single grant's burst is laid out exactly as before chains existed: header,
PLOAMu, DBRu, frames, fill, trailer in ``W`` words. Every grant is filled on
its own. Its frames, its fill and its DBRu word never mix with those of its
neighbours, so the frame and fill rules below apply to each grant's payload
area unchanged.

The PHY sends whole 128-bit words, so a chained grant can only start on a word
boundary of its burst. A chained structure whose effective StartTime is not a
whole number of words after the burst's opening StartTime
(``(S_eff - S_open) mod 4 != 0``) is dropped as CHAIN_DROP, and the chain
closes. This is a limitation: an OLT that chains grants of GrantSizes that are
not multiples of 4 loses the rest of the chain. Placing such a grant would need
a 32-bit lane rotator in the output stage and one more cycle of strobe latency.

*Example.* Queue 0 serves Alloc-ID 0x401 and queue 1 serves 0x402. In one BWmap
the ONU gets three structures:

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 14 10 10 8 20

   * - Grant
     - Alloc-ID
     - StartTime
     - GrantSize
     - DBRu
     - PLOAMu
     - ``W``
     - ``O``, ``Wp``
   * - ``g1``
     - 0x401
     - 1,000
     - 400
     - 1
     - 1
     - 100
     - 6, 94
   * - ``g2``
     - 0x402
     - 0xFFFF (1,400)
     - 200
     - 1
     - 0
     - 50
     - 2, 48
   * - ``g3``
     - 0x401
     - 0xFFFF (1,600)
     - 120
     - 0
     - 0
     - 30
     - 1, 29

Queue 0 holds SDUs of 1,000 and 600 bytes and queue 1 one of 300 bytes. ``g1``
sends the 1,000-byte SDU whole and a 488-byte fragment of the next
(``U = 376``, ``Nr = 94``, no fill). ``g2`` sends the 300-byte SDU whole and
empties queue 1 (``U = 77``, ``Nr = 20``, the last ring word ends with IDLE12,
then 28 idle words). ``g3`` sends the last 112 bytes of the 600-byte SDU
(``U = 30``, ``Nr = 8``, the last ring word ends with IDLE8, then 21 idle
words). The PHY gets one schedule: frame tag and StartTime 1,000, 180 words,
and the profile and FWI of ``g1``. The burst is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0
     - header
   * - 1 to 3
     - PLOAMu
   * - 4
     - DBRu of queue 0
   * - 5 to 98
     - ``g1``'s ring words
   * - 99
     - ``g1``'s last word, idle
   * - 100
     - DBRu of queue 1, at StartTime 1,400
   * - 101 to 120
     - ``g2``'s ring words
   * - 121 to 149
     - ``g2``'s idle words and last word
   * - 150 to 157
     - ``g3``'s ring words, from StartTime 1,600
   * - 158 to 178
     - ``g3``'s idle words
   * - 179
     - trailer, BIP over words 0 to 178

If ``g1`` is flagged errored before its burst starts, ``g2`` opens the burst
instead (section Rewind). It then pays ``O = 2 + 0 + 1 = 3`` words, so
``Wp = 47``, and the schedule becomes StartTime 1,400 and 80 words: header,
DBRu of queue 1, ``g2``'s 47 words of payload area, an idle last word, then
``g3``'s 30 words from word 50.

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

*Frames and fill.* A grant's frames are packed back to back from byte 0 of its
first ring word. Let ``U`` be the number of 4-byte units they use, so the fill is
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
before the trailer, the words of all its grants, of
``w[31:0] ^ w[63:32] ^ w[95:64] ^ w[127:96]``, using the words exactly as they
left the output register (idle words sent after an underrun included). Byte
``j`` of the BIP is thus the XOR of bytes ``j``, ``j+4``, ``j+8`` and ``j+12``
of all those words.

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
#. StartTime 0xFFFF and the structure does not continue an open chain (see
   below): CHAIN_DROP.
#. ``W < O``, with ``O`` as for a chained grant if the structure continues a
   chain and as for an opening grant otherwise: SMALL_DROP.

A structure that passes goes to the grant table with its queue number, frame
tag, effective StartTime, ``W``, flags, profile, FWI, a chained bit and its
chain number. Flags and ``alloc_operation`` are registered at the same edge as
structures, and flags run one more stage behind. A flag is compared with the
structures held in the intake's input, check and waiting registers, and a
structure that it matches carries a flagged bit into the table. The table
compares the same flag with its entries and an insert two cycles later
(section Grant table). So a flag for a structure
taken at or before the flag's own edge always finds it. The first flag
stage also goes to the burst unit, which decides there whether a flag came
during a grant's words (section Burst unit). A falling
``alloc_operation`` requests a stop rewind, and while the stop is pending the
check and waiting registers are emptied instead of inserted, so no structure
taken before the stop survives it.

*Chains.* The intake keeps the open chain: its number, the frame tag, the
effective StartTime of its opening structure, the effective end (effective
StartTime plus GrantSize) of the last structure that passed every check, and
the number of grants. Chain numbers are 6 bits and count chains modulo 64,
more than the grants that the table and the intake can hold together, so a
number is never in use twice. A structure with StartTime 0xFFFF continues the
open chain when all of these hold:

* a chain is open;
* its ``alloc_frame`` equals the chain's frame tag and ``alloc_first`` is low;
* the chain's effective end is below 0xFFFF and a whole number of 128-bit
  words after the chain's opening StartTime (section Burst layout).

Its effective StartTime is then the chain's effective end. These two rules
already hold a burst within the 15 bits of ``phy_sched_words``. Every grant
before the last one ends on the word grid, so its GrantSize is a multiple of
4 and its ``W`` is exactly a quarter of it, and together they end below
0xFFFF, so they have at most 16,383 words. The last grant has at most
``ceil(65,535 / 4) = 16,384``, so a burst never exceeds 32,767 words, and the
intake has no separate check of the sum. Every structure that
is checked and does not pass closes the open chain, whatever the reason, and a
structure that passes without continuing it closes it and opens a new one.
So does a structure discarded while disabled or stopped. A falling
``alloc_operation`` also closes it, and so does a quiet stream: at every edge
at which ``alloc_valid`` is sampled low while ``alloc_ready`` is high and the
input register is empty, a gap count rises by one, an edge with ``alloc_valid``
high clears it, and when it reaches 64 the chain is closed. The edge right
after a take never counts, because the input register still holds the
structure taken. So with a take at edge *k* the count runs from edge *k+2*,
a structure taken at edge *k+65* or earlier still continues the chain (at
most 63 counted edges lie between), and one taken at edge *k+66* after 64
counted edges finds it closed. A framer that drops
``alloc_valid`` while the engine holds it off with ``alloc_ready`` low
therefore does not close a chain. The framer must offer the structures of one
chain back to back (section Allocation stream of the interface document). A
chain is closed at once when it reaches 16 grants, the size of the burst unit's
record table, which must hold every grant of a burst before the burst can be
offered (section Burst unit).

The intake reports to the scheduler the number of its open chain, if one is
open, and the numbers of the chained structures in its check and waiting
registers. A burst can still grow exactly while one of these is its own chain.

The grant table's late check comes after the intake, so a structure that the
table drops as out of order cannot close the chain in the intake. The table
drops a chained structure that follows it as CHAIN_DROP instead (section Grant
table).

Grant table
~~~~~~~~~~~

``bpe_grant_table`` holds ``GRANT_DEPTH`` entries kept sorted by key, oldest
first. An entry holds its frame tag, effective StartTime, ``W``, queue, DBRu
and PLOAMu flags, profile, FWI, a state (accepted or scheduled), a flagged bit,
a chained bit, and the queue position at which its fitting ended (descriptor
index and byte offset, written when the scheduler finishes the grant), and its
chain number. Scheduled entries always form a prefix of the table, and at most
16 entries are scheduled at a time, the size of the burst unit's record table.
The table also counts how many of the scheduled entries are committed (their
burst's schedule has been taken by the PHY) and how many are ended (the last
strobe of their own words has been seen). Each count covers a prefix of the
table, because bursts are committed and grants ended in key order.

The chained bit says that the entry continues the burst of the entry before it.
It is set from the intake's chained bit at insert and only ever cleared: a
delete clears it in the entry after the deleted one, which then opens a burst
of its own, and a take clears it when the scheduler takes the entry as an
opening grant (section Scheduler).

*Insert.* The new key is compared with every entry in parallel. If the table
holds a scheduled grant and the new key is not later than the key of the last
scheduled grant, the structure is dropped as out of order (ORDER_DROP).
Otherwise it is inserted after every entry whose key is earlier or equal. A
chained structure whose predecessor, the structure passed on just before it,
was dropped here (as out of order or as CHAIN_DROP), or has already ended and
left the table, is dropped as CHAIN_DROP, since its burst is over. A chained
structure whose predecessor has already been deleted from the table is
inserted with its chained bit clear, so it opens a burst.

*Flag.* A flag marks every entry with the same frame tag and StartTime. For an
accepted entry that is all: the scheduler deletes flagged entries when it
reaches them. For a scheduled entry it also requests a rewind, and if the
entry is committed or started it counts FLAG_AFTER_COMMIT. A flag that matches
no grant in the table counts FLAG_MISS, also when its structure was dropped in
the intake. A flag for a structure that has passed the intake's checks but is
not yet in the table is not counted if the table then drops that structure.

The table applies each flag two cycles after the intake hands it over, four
edges after the pins. The burst unit sees the same flag two edges after the
pins and decides from its own strobe count whether it came during a grant's
words (section Burst unit). A grant's last strobe reaches the table's ended
count exactly two cycles later than the burst unit's, so with the delay both
see the same grants as ended and take the same decision for every grant. A
grant that sampled its last strobe at edge *S* counts as flagged during its
words for a flag sampled at edge *S - 1* or earlier, and as flagged after them
for one sampled at edge *S* or later.

A flag for an ended entry (``burst_last_strobe`` has been seen for it)
counts as a flag after the grant, although the entry stays in the table until
its end report. It counts FLAG_AFTER_COMMIT, but the entry is not marked and
no rewind is requested, so the grant retires normally. This is needed because
the next grant of the queue, in the same burst or the next, may already be
on the line behind it. That grant was fitted from the flagged grant's end
position, and if the flagged grant kept its queue's retired position, the next
one would move it past an SDU whose first fragment the OLT never completed.

For the same reason the table keeps one bit per queue that is set when a
flagged grant of the queue retires and cleared when the rewind executes.
While it is set, every other grant of that queue retires as flagged. Such a
grant can only be a later grant of the same started burst or one whose burst
the PHY started before it saw ``phy_flush``, and the burst unit silences both.

*Retire.* The burst unit reports the end of each grant of a burst separately,
when the last strobe of that grant's words has been seen (section Burst unit).
The head entry is then removed and its queue's retired position is updated
(see Queue state). A long burst therefore frees its entries and records as it
goes, and the grants behind it are fetched meanwhile.

*Chain status.* The scheduler needs to know whether the burst of the last
scheduled entry can still grow. The table gives it, straight from its flops,
whether there is an accepted entry, whether the first accepted entry is
chained, whether the table is full, and the chain number of rank 0.

*Head register.* The scheduler is offered the earliest accepted entry from a
register, not from the entries themselves, because picking the entry and
reading its fields takes most of a cycle. At each edge the register loads the
table's first accepted entry, chained bit included, or the new grant when an
insert in that cycle sorts ahead of every accepted entry (or the table has
none). So an insert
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
k: an insert waits out every cycle in which the scheduler may take or delete
an entry, because B would otherwise land in front of the scheduled A, and the
late check sees A's key only from k+1. In
k+1 B is later than the last scheduled key, so it is dropped as out of order.
The guard uses that wider condition rather than the take itself so that it
does not wait for the take decision.

*Operations per cycle.* A rewind execution excludes everything else. Otherwise
the table may mark one entry scheduled and apply one flag in the same cycle as
one shifting operation, chosen in the order retire, delete of a flagged or too
small entry, insert. No insert happens in a cycle in which the scheduler may
take or delete. That is a cycle without a pending rewind in which the table
offers a chained entry, flagged or not, or, while the scheduler's fit is idle
and no taken grant waits, a flagged entry, an entry too small to open a burst,
or an opening entry whose take the open burst's chain does not hold back
(section Scheduler). An opening entry that waits for the fit or for the chain
does not hold inserts back, so the chain's next structure can be inserted
ahead of it. The guard leaves out the full-table exception of the take,
because a full table takes no insert. An insert that loses waits in the
intake, and ``alloc_ready`` accounts for it.

The table also runs the rewind sequence (section Rewind).

Scheduler
~~~~~~~~~

``bpe_scheduler`` takes grants and fits them. It always takes the earliest
accepted entry, which the table's head register offers. Taking an entry marks
it scheduled and sends the grant's record to the burst unit. A flagged entry is
deleted instead, without a count, even one too small to open its burst. The
fit works on one taken grant at a time.

*Opening or chained.* The scheduler keeps the open burst: a bit and the chain
number of the burst's grants, set when it sends a record, cleared when it
closes the burst and by a rewind execution. An entry whose chained bit is clear
is taken as an opening grant. An entry whose chained bit is set is taken as
chained if a burst is open with the entry's chain number, and is otherwise
deleted and counted in CHAIN_DROP_COUNT, because its burst has been closed
without it. ``O`` and with it ``Wp`` follow from the choice (section Burst
layout), and the PLOAMu flag goes into the record only for an opening grant.
An entry that must open a burst but has ``W < 2 + 3 PLOAMu + DBRu`` is deleted
and counted in SMALL_DROP_COUNT. This can only happen to a chained grant whose
predecessor was deleted, which then has to pay for the header itself.

*Closing a burst.* The burst unit offers a burst's schedule only once it knows
the burst's last grant. A record of an opening grant tells it that the burst
before is complete. Otherwise the scheduler sends a close (``record_close``)
when a burst is open, no record is waiting to be sent, it takes nothing in
that cycle, no rewind is pending, the table's first accepted entry is not
chained, and either of these holds:

* the intake reports neither an open chain nor a waiting chained structure
  with the burst's chain number, so the chain has finished;
* the table is full and its rank 0 has the burst's chain number, so no entry
  can free before this burst is sent. The rest of the chain is then dropped as
  CHAIN_DROP when it arrives, instead of waiting forever for room.

A chain that has not finished in the intake therefore keeps its burst open,
however long its next structure takes within the gap count. A flagged
chained first entry keeps the burst open until it is deleted, and then its
successor, now unchained, no longer does. Fitting never waits for a close, so
the fetch of a chain's grants runs ahead while the chain is still arriving.

*Opening grants.* The record of an opening grant closes the open burst, so the
scheduler takes an opening grant only when that close would be allowed by the
chain test above. While a burst is open and the intake reports its chain open
or holds a chained structure of it, the opening grant waits, unless the table
is full and its rank 0 belongs to the open burst. In that case the opening
grant is taken and closes the burst, and the rest of the chain is dropped as
CHAIN_DROP when it arrives. A chain as long as the table closes in the intake
at 16 grants, and the waiting structure of the next chain carries another
chain number, so neither holds the burst. A chain is therefore cut only by a
full table, the gap count, a structure that does not continue it, or a flag
or drop, and never by an accepted grant with a later key while the table has
room.

For example, X (StartTime 100, 20 words) and U (StartTime 30,000, 10 words)
arrive while the AXI bus is stalled, so X is still being fitted when O
(StartTime 5,000, 10 words), which opens a chain, is inserted ahead of U. C1
(10 words) continues O's chain 45 idle edges later. Once X's fit is done, O is
taken. U is offered next but waits, because the intake still holds O's chain
open. C1 is inserted ahead of U and taken as chained. After 64 counted gap
edges the intake closes the chain, U is taken, and its record closes the
burst. The schedules are StartTime 100 with 20 words, 5,000 with 20 words and
30,000 with 10 words.

*Taking and fitting.* An opening grant is taken only when the fit is idle and
no taken grant waits, and the fit starts on it at once. A chained grant of the
open burst (chained bit set, chain number equal to the open burst's) is taken
as soon as the table offers it, even while an earlier grant is being fitted.
It then waits, with its queue and its ``Wp``, in a queue of up to 16 taken
grants. When the fit finishes a grant it starts the oldest waiting grant, and
only when none waits does it start from the offered grant. We take a chain's
grants this early because the burst unit offers a schedule only once the
burst's last record is known, and ring room is freed only by the strobes of a
started burst. If the later records waited for the fit, a chain whose grants
before the last hold more frames than the ring would never be offered, since
the first grant's fit stalls once the ring is full. With every record sent at
once, the burst is offered, starts, and streams through the ring as a single
large grant does (section Sizes and margins).

For example, ``g1`` of 1,200 words is chained to ``g2`` of 40 words. ``g1`` is
taken and its fit stalls once the ring is full. ``g2`` is taken in the next
cycle in which the table offers it, and its record goes to the burst unit.
When the intake's gap count closes the chain, the scheduler sends the close,
the schedule of 1,240 words is offered and the PHY starts the burst. ``g1``'s
fit finishes as the ring drains, and ``g2`` is fitted after it.

While the fit is busy or taken grants wait, the scheduler acts on chained
entries only. Besides taking a chained grant of the open burst, it deletes a
flagged chained first entry, and a chained entry whose burst was closed
without it, at once, because a chained first accepted entry holds the open
burst open until it is taken or deleted. A flagged or too small
opening entry is deleted only when the fit is idle and no taken grant waits.

A flag on a chained grant that was taken early finds it scheduled and causes a
rewind (section Rewind), where a flag on a grant that is still accepted only
deletes it. The SDU order on the line is the same either way. A structure that
sorts ahead of a chained grant already taken is dropped as out of order, as
for any scheduled grant. With allocations of one frame that do not overlap,
nothing sorts between the grants of a chain.

*Fitting.* The fit starts a grant by loading its queue's fetch position and
the space ``S = 4 Wp`` in 4-byte units, and then fits frames one per step. For
the descriptor at the fetch position, with ``R`` bytes still to send and
``R4 = ceil(R / 4)``:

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

Example: an opening grant with ``W = 100`` and DBRu gives ``Wp = 97`` and
``S = 388``. A 1,000-byte
SDU (``R4 = 250``) goes whole and leaves ``S = 136``. A 600-byte SDU
(``R4 = 150``) does not fit, so a 536-byte fragment is sent and ``S = 0``. The
next grant of the queue starts that SDU at offset 536. With a single 64-byte
SDU instead, ``U = 18``, ``Nr = 5``, the fifth ring word ends with IDLE8, and
92 idle words follow.

Each frame goes to the fetch issuer through a four-entry fragment FIFO as
(address = buffer address + offset, bytes, Port-ID, LF). A skipped
descriptor goes as a zero-byte entry, which the fetch issuer drops.

While a rewind is pending the scheduler takes no new grant. Until the flush is
done it finishes the grant it is on, and then the taken grants that wait, if
their burst has been committed and nothing has underrun, because the PHY may
still start that burst before it sees ``phy_flush``. They all belong to the
last scheduled burst. Otherwise, and once the flush is done, it stops. The
rewind execution empties the queue of taken grants.

Queue state
~~~~~~~~~~~

``bpe_queue_state`` keeps two positions for each queue, each a descriptor index
and a byte offset:

* the fetch position, where the scheduler continues;
* the retired position, after the last SDU of the queue that was sent whole
  by a grant that has ended (offset non-zero when a fragment ended that
  grant).

Q_CONSUMER reads the index of the retired position. When the burst unit
reports the end of a grant, the head grant's queue updates its retired
position:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Grant ended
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
   * - later grant of a burst that underran
     - unchanged
   * - grant of a burst that started between an underrun and its rewind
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
writes fills and port 1 serves the scheduler. Beside the macro, the scheduler
keeps one head register per queue and a 16-entry lookahead window for the
queue that it works on.

For each queue the cache keeps ``fill`` (descriptors below it have been
requested), ``head`` (the scheduler's fetch position) and ``written``. A slot
is taken by a slot fill and is free again as soon as the scheduler has
consumed its descriptor. The descriptor's payload reads need nothing more from
the cache, because the fragment FIFO carries the address and length.
Descriptors from ``head`` up to ``written - 1`` are in the macro. ``written``
never falls below ``head`` and stays above it while the queue's head register
is valid, because a descriptor that the head register holds or that the head
has passed needs no rows. A row write for a descriptor below ``written``
leaves it unchanged. ``head`` and ``written`` are kept as six low bits, since
``fill`` runs at most 16 ahead of ``head`` and ``written`` at most 8.

*Slot fills.* A slot fill for queue ``q`` may be issued when ``fill`` is below
Q_PRODUCER, at least four slots are free (``fill - head <= 4``) and a buffer
slot is free. It reads the 32-byte block that holds descriptor ``fill`` (two
beats at ``Q_BASE + 32 ((fill mod 2^SIZE_LOG2) / 4)``) and takes
``n = min(4 - fill mod 4, Q_PRODUCER - fill)`` descriptors from it; ``fill``
grows by ``n``. Descriptor at block position ``p`` is bits
``[64 (p mod 2) + 63 : 64 (p mod 2)]`` of beat ``p / 2``. When several queues
qualify, the scheduler's current queue goes first, then the others in
round-robin order. The fill buffer has two slots of two beats, and each slot
fill holds one from its issue, so the room counts fills that are still on AXI
as well as those in the buffer. Counting only the buffer would let two fills
be issued back to back into an empty buffer, and the second one's beats would
land while the first one's rows are still being written. The buffer writes one
row per cycle. The picked queue's fill index, Q_PRODUCER and Q_SIZE are
selected by AND-OR terms on a registered one-hot copy of the pick. A binary
select fanned out to all sixteen queues' fields, and its buffer tree left
these paths 0.544 ns short of setup in run R22.

A slot fill retires when its last row has been written and both of its beats
have arrived. The slave may hold RVALID low between the two beats, so the last
row write waits for the second beat even when no descriptor of the fill lies
in it. Only the retire frees the buffer slot and clears its beat count, so a
late beat is never counted for the next fill of the same slot. When the two
beats arrive back to back, the last row is written in the same cycle as it
would be without the wait.

*Head registers and window.* The head register of a queue (64 bits and a valid
bit) holds the descriptor at the queue's fetch position. The head registers
are what make the allocation latency possible: the fit stage never waits for
the macro when the descriptor is cached. The window holds descriptors
``head + 1`` to ``head + 16`` of the current queue, each in entry
``index mod 16``. It offers the descriptor after the head as the next
descriptor, also in the cycle of a consume, and a consume moves that entry
into the head register. The scheduler can therefore consume a descriptor in
every cycle as long as the window keeps ahead. The window also loads while the
scheduler waits for its next grant: for the queue of that grant once it is
waiting or offered, and until then for the queue of the last grant, so that a
grant that starts after a pause finds the descriptors after its head already
there. A grant of another queue finds only what the slots and port 1 give
(section Throughput). When the current queue changes, the window empties and starts again
from the new queue's head.

*Window fills.* A queue of short SDUs needs more descriptors on their way than
eight slots allow. A 4-byte SDU takes 1.5 bus cycles, and a fill takes about
``n + 9`` cycles from the pick to the payload read of its first descriptor at
a fabric read latency of ``n`` cycles (section Sizes and margins), so at
``n = 14`` a queue must have about 16 descriptors requested ahead of its head.
While the current queue's head descriptor is 64 bytes or shorter, its fills
are therefore window fills. A window fill reads the same block as a slot fill, may be
issued while its last descriptor lies at most 16 after the head
(``fill - head <= 13``, with ``head`` counted after a consume that lands in
the same cycle, which takes a cycle off the round trip), and sends its
descriptors straight to the head register and the window. They are never written to the macro, so a window fill
needs no buffer slot and is done when its second beat arrives. Once the
window's queue has issued a window fill, every later fill of it is a window
fill until the window is handed over, with the slot limit of four while its
head descriptor is longer than 64 bytes. Its rows therefore stay in order: no
slot fill writes a descriptor above one that only the window holds. Up to
eight fills of either kind are on their way at a time. For longer SDUs the
slots' lookahead covers the fill's round trip (section Sizes and margins), and
running 16 ahead of them would spend the bus on descriptors that a hand-over
drops. Sixteen entries are a little short of what 4-byte SDUs need at
``n = 14``, and those SDUs reach 94% of the small-SDU floor there (section
Throughput). A window of 32 entries met the floor at every point measured,
but its 2,048 flops and their selects raised the placed utilization to 48.6%,
past the floorplan's 45% with its 3 points of tolerance (probe p53, against
47.9% with 16 entries in probe p54).

*Hand-over.* When the scheduler turns to another queue and the old queue has
issued window fills, the descriptors that only the window held are lost with
it. The old queue's ``fill`` goes back to its ``written``, every fill of the
old queue that is still on AXI or in the buffer is marked stale and dropped as
it lands, a fill candidate of the old queue is dropped, and no row of it is
written in that cycle. The queue reads those descriptors again, into its
slots, when it next has room. Because ``written`` stays above a valid head,
the descriptor that the head register keeps is never among them.

For example, 100 SDUs of 4 bytes are posted on queue 0, and the grant that
holds them arrives 300 cycles later. Meanwhile the slots hold descriptors 0 to
7, the head register descriptor 0, and the window loads descriptors 1 to 7
from port 1 and 8 to 16 from window fills. When the grant starts, the
scheduler fits one SDU per cycle until the bus, at 1.5 cycles per SDU, holds
it back, and window fills keep the window ahead of it.

*Port 1* loads the head registers and the window from descriptors below
``written``, two rows per descriptor, so it delivers at most one descriptor
every two cycles. It serves the current queue's head register first, then the
first missing entry of the window up to seven after the head, then the other
queues' head registers in round-robin order. A window load whose index the
head passes before it lands is dropped.

*Fill beats.* Each fill beat is offered to the head registers and the window
in the cycle in which it lands, both of its descriptors at once and, for a
slot fill, ahead of their row writes. A descriptor goes to its queue's head
register if that register waits for exactly this index, and to the window if
it is one to 16 after the current head and its entry is free. One head
register is written per cycle. A consume that moves the next descriptor in
goes first, then a window fill's descriptor for the current head, then a port
1 load, then a slot fill's descriptor. A window fill's descriptor is in no
macro row and must not lose, and a port 1 load or a slot fill's descriptor
that loses is read through port 1 later. A port 1 load gives way whenever a
window fill of the current queue lands, also when none of its descriptors goes
to a head register, so that the choice of the written data needs only flops.
A slot fill's descriptor also gives way to a port 1 load that ends with the
same window entry number, whether the load goes to the window or not, and
for the same reason. A window fill's descriptor never gives way in the
window: a port 1 load into the window cannot meet it, because port 1 reads
below ``written`` and window fills start at or above it, and in the entry of a
window fill's descriptor the window takes that descriptor's data even when a
load of another queue ends with the same entry number.

While ``rewind_request`` is high, only the current queue loads its head
register and window, from port 1 or from fill beats, and only while the
scheduler is still fitting a grant of a committed burst (section Rewind). That
grant must get its descriptors or its burst underruns. Any other queue's
fetch position can lie behind descriptors that a stopped grant has already
consumed, whose slots may have been refilled, so a load from that position
could read a slot that a fill is about to overwrite. A port 1 load that started
before the request completes, and the cache reports ``head_load_idle`` to the
grant table once none is in flight. The rewind waits for it, because a load
that lands after the execution would refill a register that the execution has
just cleared. It also waits until no fill is on its way or in the buffer.

A rewind sets ``fill``, ``head`` and ``written`` of every queue to the retired
index and clears every head register and the window.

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

The read is issued when the AXI master takes a request (below), the ring has
room (``RP + k - DP <= 1024``, pointers modulo 2048), the realign command FIFO
has room, and no fill is issued in the same cycle. In that cycle the fetch
issuer advances ``a``, ``r``, ``B`` and ``RP`` and pushes the realign command.

At the grant-end marker it pushes an END command if the grant issued any read,
then sets ``B`` to 0. END reserves nothing: the word it completes was reserved
by the rounding above.

Example: a 1,500-byte frame at 0x1000_00F6. The first read is one beat at
0x1000_00F0 carrying 10 bytes, since the next boundary is 0x1000_0100; it
reserves ``ceil(18/16) = 2`` words. The next five reads are 16 beats each
(256 bytes), and the last is 14 beats at 0x1000_0600 carrying 210 bytes, with
no padding because 1,500 is a multiple of 4.

``bpe_axi_read`` holds the AR output register with a one-entry skid buffer,
registers R at the pins, and keeps a 32-entry table of outstanding reads
(kind and beats) and a count of their beats. It takes a request while fewer
than 32 reads and at most 112 beats are outstanding, so that a request of 16
beats still fits the limit of 128. The read limit lets one-beat reads keep R
busy at long fabric latencies (section Sizes and margins). The beat limit is
what eight reads of 16 beats gave before, so a fill, whose beats return behind
every earlier read, never waits behind more payload data than it did. Fill
beats go to the descriptor cache and payload beats to the realign unit, in
order. A non-zero ``axi_rresp`` is counted; the beat is used as
returned.

While a rewind is pending the fetch issuer follows the scheduler's rule: until
the flush is done it continues only with frames of a grant whose burst has
been committed, and only while nothing has underrun.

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

The count restarts at each END. The history has one read port, which the burst
unit's loader uses with every ring read to fetch the count and the open frame
of that word.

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

``bpe_burst`` holds a 16-entry record table, one record per scheduled grant:
frame tag, StartTime, ``W``, profile, FWI, PLOAMu and DBRu flags, queue, the
chained bit, a last bit (the grant is the last of its burst), and, once the
scheduler has finished the grant, ``Nr`` and the bridge bit. The scheduler
waits when the table is full. A record's PLOAMu flag is set only for an
opening grant.

*Bursts.* A record with the chained bit clear opens a burst and marks the record
before it as the last of its burst. A close from the scheduler marks the newest
record as last. While records arrive, the burst unit sums ``W`` and counts the
records of the newest burst, and when the burst's last record is known it
stores the sum and the count with the burst's opening record. A burst of ``n``
grants holds ``n`` records until its grants end, so no burst can have more
grants than the table has records, which is why chains stop at 16.

*Schedules.* The oldest burst whose schedule has not been taken is offered on
the schedule channel when its last record is known, no flush is in progress,
no rewind is requested and no flag has arrived in the last three cycles (see
Flags below). A burst of six words or fewer is offered only once its grants
are fitted and the loader is not inside it (section Underrun). The schedule
carries the opening record's frame tag, StartTime, profile and FWI, and the
sum of ``W`` over the burst. A handshake makes every grant of the burst
committed, and the burst unit reports it to the grant table with the number of
grants.

*Loader.* The loader builds each burst's words in order into an eight-word
output FIFO. Every word takes its FIFO entry when the loader issues it, at
most one a cycle while an entry is free, and the entry is filled when the word
leaves the four-stage word pipeline. Generated words (header, PLOAMu, DBRu,
bridge, idle) go through the same pipeline as ring reads, so the FIFO order is
the burst order. For each record it loads the record's own ``W`` words: header
and PLOAMu for an opening record, DBRu, payload area and last word. A ring
word takes its entry once it is written or, when the record has ended, while
fewer than ``Nr`` of its ring words have entries, so a ring word that is late
does not hold up the words behind it, the next burst's included. Ring words
are read in order, each as soon as it is written and has its entry, and enter
the pipeline when they are read, which is usually the cycle in which the entry
is taken. A generated word is not issued in a cycle in which an older ring
word is read, so at most one word enters the pipeline per cycle. Each stage
carries its entry and the entry's wrap bit, and a word whose entry has been
dropped and taken again meanwhile is not written. For the last word it needs
to know whether the record ends its burst. It then pushes the trailer marker,
or an idle word when the next record is present (it is then chained), and
otherwise waits. A burst is offered only when its last record is known, so the
loader never waits inside a burst that has started. It works ahead into the
next burst as soon as the current one is loaded, so the next burst's first
words wait in the FIFO. A burst in progress that a late ring word will make
underrun is given up before the strobes reach that word, so that the loader
still reaches the next burst in time (section Underrun). With each ring read
the loader also looks up the word's history entry, and the entry travels with
the word through the FIFO. The pop stage keeps the entry of the last ring word
it popped, for the closing frame after an underrun.

*Strobes.* Every strobe of a burst takes the head entry of the FIFO, and the
word is sent when the entry is filled. An entry that is not filled, or no
entry, is an underrun (section Underrun). The first strobe
with no burst in progress starts the oldest committed burst; with no committed
burst the strobe gets a zero word. The pop stage counts the ``W`` strobes of
each grant of the burst, and at the last of them it pulses
``burst_last_strobe`` and reports the grant's end. The output stage puts the
BIP into the trailer word, the last word of the burst's last grant, and
updates the BIP on each of the other words, starting from the header word.

*End reports.* Each grant's end goes to the grant table as ``burst_done`` with
its underrun details in the cycle after the last strobe of its words, at most
one a cycle and always in key order. Everything the report needs is known by
then, because the SDU count travels with the ring words (section Underrun).

*Flags.* The burst unit takes every flag from the intake's first flag stage,
through its boundary register, and compares it with the frame tag and
StartTime of every record, and of a record arriving in the same cycle. A
matching record is marked flagged. A flag counts as during a grant when it
arrives before the pop stage has passed the last strobe of the grant's words,
and the grant table, which applies the flag two cycles later, takes the same
view (section Grant table). When the pop stage ends a flagged grant, it marks
the grant's queue as silenced, and every later grant of that queue is silenced
until the rewind executes. This covers the later grants of the same burst and
every grant of the queue in a burst that the PHY starts before it sees
``phy_flush``. The silenced queues are cleared by the rewind execution, which
also clears the grant table's per-queue flagged bits, so a later grant of the
queue is silenced exactly when the table retires it as flagged. Marks on
records that have already ended do nothing, since their ends have passed.

A silenced grant keeps its ``W`` words and their places. Its ring words are
read from the ring as usual, so the ring is freed, but at the pop stage each
ring word and the bridge word are replaced by an idle word. The other words
are unchanged: the DBRu word still carries the queue's occupancy, and the
fill and last words are idle words or the trailer anyway. We keep the DBRu
word because it belongs to the allocation rather than to the queue's frames.
The OLT expects it at the start of every allocation with the DBRu flag set
and reads the queue's report from it, and the occupancy it carries is still
correct. The bridge word must go, because it holds the last four bytes of an
IDLE12 frame whose header was in the last ring word, so left alone it would be
a frame tail after an idle word, and the OLT would lose its delineation. With
the ring words gone, the grant's payload area is idle frames throughout. A
silenced ring word also leaves no frame open for the closing frame after an
underrun, since the OLT never saw that frame begin.

For example, in the chain of the section Burst layout, a flag for ``g1``
sampled at least one edge before the edge that samples the strobe of its last
word (word 99) silences ``g3``, the other grant of queue 0. Words 150 to 157
then go out as idle words, word 100 is still ``g2``'s DBRu word and ``g2`` is
sent whole. ``g1`` and ``g3`` retire without
moving queue 0, and ``g2`` retires normally.

A record that arrives after a flag is not compared with it. If the flag names
that grant, the grant table's rewind request reaches the burst unit four cycles
after the flag, so no schedule is offered in the three cycles between, and the
burst of an unmarked flagged grant can never be started.

*Flush.* After a core reset ``phy_flush`` is 1 until ``phy_flush_ack`` is seen,
then 0, and schedules wait for ``phy_flush_ack`` low. A rewind request raises
``phy_flush`` (and drops ``phy_sched_valid``). The burst unit reports the flush
done when ``phy_flush_ack`` is high and its own burst has ended and every grant
of it has been reported. It lowers ``phy_flush`` after the rewind executes and
waits for ``phy_flush_ack`` low before the next schedule.

The burst unit sits at the east edge, about 1 mm from the scheduler, grant
table and realign unit, so every signal between it and them crosses one
register stage at its boundary (section Register stages).

Registers and AHB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

``bpe_ahb_bridge`` is the ``hclk`` front end. It checks HSIZE and the
synchronized core-ready bit, answers ERROR without a crossing where needed,
and otherwise raises its request with address, write bit and write data held
in registers. ``bpe_regs`` on ``clk`` performs the access in the first cycle in
which it sees the synchronized request and raises the acknowledge one cycle
later. The front end completes the AHB transfer when it sees the acknowledge
and drops the request, and the ``clk`` side drops the acknowledge when it sees
the request low.

A read is selected over the same two cycles, to keep the path from the held
address short. At the access the core registers one word for each of the
global, PLOAMU and counter groups and one for each field of the addressed
queue, with the group and the field offset, and at the edge that raises the
acknowledge it loads the read data from them. Every word is sampled at the
access, so a counter or status read returns its value from before that
cycle's update. The selection, its load strobe and the read-data register
have no reset, so the read data changes only when a read is performed and
holds from the acknowledge until the cycle after the next read access. A core reset therefore never changes read
data that the front end may be capturing. A reset that lands on the access
edge, and may upset the selection as it is loaded, clears the access, so the
acknowledge stays low and the front end never sees that data.

After its own reset the ``clk`` side keeps the core-ready bit low for two
cycles, until its request synchronizer has sampled the front end's real
request, and then raises it only when it sees the request low. A request held
across a core reset is therefore never performed again, and no reset can
start an access. The front end ends a waiting access with ERROR whenever it
sees core-ready low, even if it sees the acknowledge in the same cycle, and
completes it with OKAY only when the acknowledge reaches ``hclk`` while
core-ready is still seen high.

``bpe_regs`` holds the register map of the interface document, the counters
and the interrupt logic. Counter increments and event bits come as one-cycle
pulses from the units. SMALL_DROP_COUNT and CHAIN_DROP_COUNT each have two
sources (intake and scheduler, intake and grant table), and grow by two when
both pulse in one cycle. ``bpe_regs`` also selects the Q_OCCUPANCY and PLOAMU
values that the burst unit asks for (section Register stages).

Rewind
------

A rewind is requested by:

* a flag that finds a scheduled grant (accepted grants are only marked, see
  Grant table);
* an underrun;
* ``alloc_operation`` falling (a stop).

The sequence is the same for all three:

#. The request is raised. The scheduler takes no new grant, the fetch issuer
   stops except for the grants of committed bursts while nothing has underrun,
   and the burst unit stops offering schedules and raises ``phy_flush``. The
   PHY can start any committed burst until it sees ``phy_flush``, and the
   engine learns which it started only from the acknowledge, so every grant of
   a committed burst is fitted and fetched until the flush is done. A burst in
   progress is then fetched to its end, and the work on the others is
   discarded by the execution.
#. The PHY withdraws every schedule that has not started, finishes the burst
   in progress, and raises ``phy_flush_ack``. Every grant of a burst that
   started before then has now ended and been reported, so every scheduled
   grant left in the table has not started.
#. The table waits until no AXI read is outstanding, the fill buffer is empty,
   no port 1 load is in flight (``head_load_idle``) and the realign unit
   is idle.
#. The rewind executes in one cycle. Every scheduled entry returns to accepted
   (flagged ones stay flagged and are deleted when the scheduler reaches them);
   on a stop every entry is deleted instead. Every queue's fetch position
   becomes its retired position and its cache state restarts there. The
   fragment FIFO is cleared, together with the fetch issuer's current frame,
   because it still holds frames of grants that were stopped. The realign
   command FIFO is empty by then. WP and DP are set to RP. The burst unit
   clears its record table, its FIFO and its loader, the scheduler closes its
   open burst, and the table clears its per-queue flagged bits.
#. ``phy_flush`` falls. Scheduling resumes, and schedules are offered again
   after ``phy_flush_ack`` falls.

Structures are discarded while a stop is pending and while
``alloc_operation`` is low. Requests that arrive while a rewind is pending are
covered by it, up to and including the cycle before the execution, in which
every condition of step 3 holds, and a stop turns it into a stop. A flag in
that cycle or in the execution cycle itself marks its entry, the execution
returns the entry to accepted with its flagged bit, and the scheduler deletes
it. A stop in the execution cycle comes too late for that execution and
requests a new rewind.

The rewind point is thus always the earliest grant whose burst has not started.
A chain is never split by it: either its burst has started and every grant of
it goes out, or none has and the whole chain is scheduled again. A grant deleted
on the way opens the burst with the grant after it in the chain, which is
fitted again with the burst overhead and takes its own effective StartTime as
the schedule's. For each kind of event this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Result
   * - Flag on an accepted grant
     - Grant deleted when the scheduler reaches it, and the next grant of its
       chain opens a burst. No rewind: a burst is offered only once all its
       grants are scheduled, so nothing of this burst has left the engine.
   * - Flag on a scheduled grant, schedule not yet taken
     - Rewind. The grant is deleted; every other unstarted grant is scheduled
       again from its queue's retired position.
   * - Flag after the schedule was taken, burst not started
     - The same. The flush removes the schedule from the PHY.
   * - Flag during the grant's burst, sampled at least one edge before the
       last strobe of its own words
     - The burst completes with every grant of it in its place. Every later
       grant of the same queue in the burst is silenced: its ring and bridge
       words go out as idle words, its DBRu word is still sent (section Burst
       unit). The same holds for every grant of the queue in a later burst
       that the PHY starts before the rewind executes. The flagged grant and
       the silenced ones retire without moving their queue, so their SDUs
       are sent again in later grants. Grants of other queues retire
       normally. Rewind of every grant of a later burst.
   * - Flag sampled at the edge of the last strobe of the grant's own words or
       later, before its end report
     - Counted as after the grant: FLAG_AFTER_COMMIT, no rewind, and the
       grant retires normally.
   * - Flag after the grant's end report
     - The grant has left the table, so the flag counts FLAG_MISS and is
       otherwise ignored.
   * - Underrun
     - The burst completes with idle words and its trailer. Grants of the burst
       before the one that underran retire normally. The queue of the grant
       that underran restarts after its last SDU sent whole. Later grants of
       the burst sent nothing and retire without moving their queues. A
       burst that the PHY starts before the rewind executes sends its header,
       PLOAMu and DBRu words and idle words from its first ring word, and its
       grants retire without moving their queues. Rewind of every grant of a
       later burst that has not started.
   * - PLOAM state leaves Operation
     - The burst in progress completes and retires normally. Every other grant
       is deleted. Structures are discarded until ``alloc_operation`` returns.

The cost of rewinding grants that were not themselves at fault is a refetch of
at most one ring (1,024 words, about 12 us of bus time) on a rare event.

*Limits.* A flag withdraws one allocation whose fields were received sound. The
later grants of its chain keep the effective StartTimes that the intake
computed from the flagged structure's GrantSize. If the framer's error could
have changed a StartTime or GrantSize, the framer must flag that structure and
every later structure of its chain, one pulse each (interface document,
Chained structures). The engine does not drop the rest of a chain on its own,
because the grant after a cancelled first grant must open the burst.

A rewind first drains the outstanding reads, at most 128 beats after 12 cycles
of fabric latency, about 140 cycles or 1.7 us, and then fits the
rewound grants again. The ONU's response time in XGS-PON is about 35 us, and
a flag arrives while its BWmap is being delivered, so the reopened burst's
schedule normally reaches the PHY long before its StartTime. A flag that comes
within about 2 us of the StartTime of a committed burst can still make the new
schedule late. What the PHY does with a late schedule is outside the engine,
and this remains a risk.

Underrun
--------

An underrun is a strobe of a burst in progress that finds its word missing,
because the head entry of the output FIFO is not filled or there is none. In
practice it happens only at a ring word. The word sent is an idle word, and so is every
later word of the burst except the last, which is the trailer with the BIP of
the words actually sent. In a chained burst this covers the words of every
later grant of the burst too.

The FIFO keeps its entries. Every later strobe of the burst drops one entry of
that burst, until the head is the first word of the next burst, so the next
burst's words that are already built stay in place. A loader that is still
inside the burst moves to the first record of the next burst. No ring word is
read until the rewind executes, and no ring word is sent in that time, even
one that was read before the underrun. A burst that starts in the meantime
sends its header, PLOAMu and DBRu words as built and underruns at its first
ring word. For a record with ring words the loader issues one entry that never
fills, followed by the record's fill, so the burst sends idle words from its
first ring word on and ends with its trailer, which holds the BIP of the words
sent.

The next burst can start at the strobe after the last word of the burst that
underran, so its first words must be built by then. A word reaches the FIFO
five cycles after the loader issues it or after its ring read, and the loader
issues at most one word a cycle, the rate of the strobes. A lead that the
loader loses while it waits for a ring word of a grant that is still being
fitted is therefore never won back, and a ring word read late takes the
pipeline from the generated words behind it. So the burst unit does not wait
for the underrun. A ring word that is not yet written while at most four words
are ahead of it (five, if a strobe comes in the same cycle) cannot be in the
FIFO before a PHY that strobes in every cycle takes it, and neither can any
word that the loader issues with at most four words ahead. This is tested for
the loader's next word while it is inside the burst in progress, and for the
oldest ring word issued and not yet read, if it belongs to the burst in
progress. The burst is then given up. From the next cycle no ring word is read
or issued, as after the underrun, and if fewer than five words are ahead of
the loader's next word, the loader issues one entry that never fills and moves
to the first record of the next burst. With a PHY that strobes in every cycle
none of the words given up could have been built in time, so the burst sends
the same words and underruns at the same word as without giving up. A pause of
the PHY postpones the decision, because only the strobe of the current cycle
is counted, but once the burst is given up it underruns at the word given up,
even where later pauses would have let that word arrive. A ring word that is
written late and has at most four words ahead of its entry is too late as
well, so its read waits while the loader has a generated word with five or
more words ahead. A late read then never takes the pipeline from a word that
can still be in time.

After that nothing holds the loader up. It waits for no ring word, no ring
read takes the pipeline, and it issues one word a cycle while the strobes take
at most one. The words of a burst in progress come closer to the head by one
word a cycle at most, so the burst is given up while the word concerned still
has four or five words ahead of it. A loader that stays has at least five
words ahead of its next word and keeps them. A loader that leaves does so with
four words ahead, and the entry that never fills stands for the word it waited
for. When the next burst's header is issued in the following cycle, three of
those four words, the word given up and at least the burst's last word are
still ahead of it. Every later word, those of the bursts after the next one
included, is therefore issued at least five strobes before the PHY can take
it. For example, with the loader waiting for word 131 of a burst of 136 words
while words 127 to 130 are in the FIFO, a strobe of word 126 gives the burst
up. The entry for word 131 is issued in the next cycle, and the next burst's
header in the cycle after, when the strobes have reached word 128, so eight
words are still ahead of it.

A burst that the PHY starts while the loader already waits inside it is given
up in its first cycle, and the next burst's header is issued in its third
cycle, which is in time if the burst has at least seven words. A burst of six
words or fewer is therefore offered only once its grants are fitted and the
loader is not inside it (section Burst unit). The loader then never waits
inside such a burst: a loader that is past it has issued all its words, and a
loader that is still before it issues them without waiting when it gets there.

The grant whose words hold the first idle word is the one that underran. The
grants of the burst before it sent everything and retire normally, and the
grants after it sent nothing of their own (not even their DBRu word) and retire
without moving their queues. Their time slots have passed, so they are not
scheduled again; their SDUs go out in later grants of their queues.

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

``c`` is found as follows. With each ring read the loader looks up the word's
history entry, SDU count and open frame together, and the entry travels with
the word through the FIFO. The pop stage keeps the entry of the last ring word
that it sent of the current grant. If the grant underran before any of its
ring words went out, ``c = 0``. Otherwise ``c`` is the kept count. A grant
whose ring words were all sent before the underrun retires normally, unless
its burst started after the underrun (below). The grant's end is reported,
with ``c``, at the last strobe of its words.

Every grant of a burst that starts between an underrun and the execution of
its rewind is reported as underrun with ``c = 0`` and no header sent, with or
without ring words, so it retires without moving its queue. It was fitted from
a position that the rewind does not keep, because the grants that underran or
sent nothing before it had moved its queue's fetch position.

When ``c = 0`` and at least one of the grant's ring words went out, the header
of the grant's first frame has gone out, because it always sits in bytes 0 to
7 of the first ring word. The burst unit reports this with the end
(``burst_done_header_sent``), and the queue restarts at byte 0 of that frame's
SDU (section Queue state).

The entry that the pop stage holds is current for the last word sent, the one
before the missing word. The loader had to wait for the missing word, so when
it read the word before, the missing word had not been written, and the lookup
two cycles later sees at most six newer words (two a cycle, and the loader sees
the write pointer one cycle late). With 16 entries it is still that word's.
For words read further behind the write pointer the entry may be stale, but
it is then never used.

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
predicts it within 3%.

*Small SDUs.* SDUs of 64 bytes or less need more descriptors on their way,
and more reads outstanding, than eight cache slots and eight reads give. The
descriptor cache therefore fills the scheduler's queue straight into its
lookahead window, up to 16 descriptors ahead, while its SDUs are that short,
and the AXI master keeps up to 32 reads outstanding (sections Descriptor cache,
Fetch issuer and AXI master, and Sizes and margins). ``test=sdu_rates`` on the
RTL of commit a07e4ab measured these rates (Gb/s; the run asserts 97% of the
floor):

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 12

   * - SDU
     - Latency 2
     - Latency 6
     - Latency 12
     - Latency 14
     - Floor
   * - 4 bytes, offset 0
     - 5.674
     - 5.674
     - 5.405
     - 5.031
     - 5.333
   * - 8 bytes, offset 0
     - 7.565
     - 7.565
     - 7.207
     - 6.709
     - 7.111
   * - 16 bytes, offset 0
     - 11.348
     - 11.348
     - 10.811
     - 10.063
     - 10.667
   * - 32 bytes, offset 2
     - 7.820
     - 7.820
     - 7.820
     - 7.820
     - 7.619
   * - 48 bytes, offset 0
     - 10.948
     - 10.948
     - 10.948
     - 10.948
     - 10.667
   * - 64 bytes, offset 0
     - 10.884
     - 10.884
     - 10.884
     - 10.884
     - 10.667
   * - 64 bytes, offset 2
     - 8.872
     - 8.872
     - 8.872
     - 8.872
     - 8.727
   * - 96 bytes, offset 2
     - 9.306
     - 9.306
     - 9.306
     - 9.306
     - 9.244
   * - 128 bytes, offset 0
     - 10.730
     - 10.730
     - 10.730
     - 10.730
     - 10.667
   * - 256 bytes, offset 2
     - 10.086
     - 10.086
     - 10.086
     - 10.086
     - 10.057

Thirty-seven of the 40 figures meet 97% of the floor. The three of 4-, 8- and
16-byte SDUs at latency 14 reach 94.3%, because the 16-entry window is a
little short of the lookahead that such SDUs need at that latency (section
Sizes and margins, Descriptor lookahead). Sign-off holds them as goals, and
the run fails if one of them falls below 90% of its floor. A window of 32
entries met all 40 points (commit 6b358e8, lowest 100.5%) but did not fit the
floorplan's utilization (section Sizes and margins, Die).

Short SDUs measure above the floor, and 16-byte SDUs above the ring's
10.67 Gb/s, because the run counts from the first to the last payload beat:
the window fetches the first descriptors while the grant is still on its way,
so those fill beats fall before the first payload beat, and the ring takes the
words that the PHY has not yet asked for. A figure can also lie a little above
the floor, because the run divides the line bits of 100 SDUs by the time from
the first to the last payload beat, which is slightly less than 100 SDU
periods. The 256-byte SDUs do not fit the ring in one grant, so their burst
starts while the grant is being fetched (section Test plan).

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
       queue's head descriptor register and loads ``S``. The grant's record is
       handed to the burst unit two cycles later.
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
       ``event_axi_error``, ``event_rewind_done``, ``event_chain_drop``
     - 1 each
     - pulses; each increments its counter and sets its IRQ_STATUS bit
   * - ``event_small_delete``, ``event_chain_late``
     - 1 each
     - pulses from the scheduler and the grant table, counted in
       SMALL_DROP_COUNT and CHAIN_DROP_COUNT beside the intake's pulses; a
       counter whose two pulses meet in one cycle grows by two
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
   * - ``record_valid``
     - 1
     - pulse: a record is handed over. The scheduler holds 16 credits after
       reset and after each rewind execution, spends one on every record and
       gets one back with every ``burst_done``, and hands a record over only
       while it holds a credit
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
     - flags; ``record_ploam`` only on an opening grant
   * - ``record_chained``
     - 1
     - the grant continues the burst of the record before it
   * - ``record_queue``
     - 4
     - queue, for the DBRu word
   * - ``record_close``
     - 1
     - pulse: the newest record is the last of its burst
   * - ``record_end_valid``
     - 1
     - pulse: the scheduler has finished the oldest record without an end
   * - ``record_end_ring_words``
     - 15
     - ``Nr``, with ``record_end_valid``
   * - ``record_end_bridge``
     - 1
     - ``U mod 4 = 3``, with ``record_end_valid``

A record is handed over in the second cycle after the scheduler takes the
grant, or later if no credit is left, and its end and a close come only once
it has been handed over.

From the burst unit (B) to the grant table (A):

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``burst_committed``, ``burst_committed_grants``
     - 1, 5
     - pulse: a schedule handshake took place, for a burst of that many grants
   * - ``burst_done``
     - 1
     - pulse: the head grant's words have all been strobed; it retires
   * - ``burst_done_underrun``
     - 1
     - with ``burst_done``: the grant underran, a grant before it in the
       same burst did, or its burst started between an underrun and its
       rewind
   * - ``burst_done_sdu_count``
     - 16
     - with ``burst_done``: ``c`` (0 when not underrun)
   * - ``burst_done_header_sent``
     - 1
     - with ``burst_done``: the grant underran with ``c = 0`` after the
       header of its first frame went out
   * - ``burst_last_strobe``
     - 1
     - pulse at the pop stage of the last strobe of a grant's words; from then
       on a flag for that grant counts as after it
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
   * - ``burst_flag_valid``, ``burst_flag_frame``, ``burst_flag_start``
     - 1, 2, 16
     - from the intake's first flag stage: pulse with the frame tag and
       StartTime of a flag sampled at the pins at the edge before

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
     - ``insert_valid``, queue (4), frame (2), effective StartTime (16),
       ``W`` (15), PLOAMu, DBRu, profile (2), FWI, chained, chain number (6);
       ``insert_ready`` (comb)
     - valid/ready from the check register
   * - intake to scheduler
     - ``chain_open`` with ``chain_open_number`` (6); ``chain_held`` (2) with
       ``chain_held_number`` (2 x 6)
     - levels from flops: the open chain, and each chained structure in the
       check and waiting registers
   * - intake to grant table
     - ``flag_valid``, ``flag_frame`` (2), ``flag_start`` (16),
       ``flag_intake_hit`` (comb)
     - pulse, two stages after the pins; the table applies it two cycles
       later, and ``flag_intake_hit`` says that the intake held a structure
       it matched
   * - intake to grant table
     - ``stop_request``
     - pulse on the falling edge of ``alloc_operation``
   * - grant table to intake
     - ``free_entries`` (6)
     - level, for ``alloc_ready``
   * - grant table to scheduler
     - ``next_valid``, entry fields with ``next_chained``, ``next_flagged``
     - entry fields from the head register; ``next_valid`` and
       ``next_flagged`` comb from the table's flops
   * - grant table to scheduler
     - ``accepted_present``, ``accepted_chained``, ``table_full``,
       ``head_chain`` (6)
     - comb from the table's flops: an accepted entry exists, the first one
       is chained, every entry is used, and the chain number of rank 0
   * - grant table to scheduler and fetch issuer
     - ``continue_grants`` (5)
     - level: the number of scheduled grants, counted from rank 0, that go on
       during a pending rewind; the committed count until ``flush_done``,
       then 0
   * - scheduler to grant table
     - ``take`` (mark scheduled) with ``opening``, ``delete`` (flagged, too
       small or chain lost), ``acting`` (it may take or delete),
       ``finish`` with end index (16) and offset (14)
     - pulses; ``acting`` comb
   * - scheduler to queue state
     - read and write of the fetch position (index, offset) of one queue
     - read comb, write at ``finish``
   * - grant table to queue state
     - ``retire`` with queue, mode (normal, flagged, underrun), end position,
       ``c``, header sent
     - pulse at ``burst_done``
   * - scheduler to descriptor cache
     - ``select_queue``, ``current_queue`` (4 each), ``current_active``,
       ``consume``
     - ``consume`` comb, late in the fit cycle, and registered in the cache
   * - descriptor cache to scheduler
     - ``head_valid``, ``head_descriptor`` (64), ``next_descriptor_valid``,
       ``next_descriptor`` (64)
     - comb from the head registers and the window; the consumed head is not
       offered in the cycle after the consume
   * - descriptor cache to grant table
     - ``head_load_idle``
     - level: no port 1 load in flight; the rewind executes only while it is
       high
   * - scheduler to fetch issuer
     - fragment FIFO: address (32), bytes (14), Port-ID (16), LF, grant end
     - valid/ready, four entries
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
     - ``history_open_address`` (4); ``history_count`` (16),
       ``history_open``, ``history_open_port`` (16), ``history_open_lf``
     - address with every ring read of the loader, entry valid in the
       next cycle
   * - registers to burst
     - ``cfg_onu_id`` (10), ``cfg_ind`` (9), ``ploam_pending``
     - levels
   * - burst to registers, registers to burst
     - ``occupancy_queue`` (4); ``occupancy`` (24)
     - the queue of a DBRu word being loaded; Q_OCCUPANCY of that queue from
       a register, valid in the next cycle
   * - burst to registers, registers to burst
     - ``ploam_index`` (2); ``ploam_words`` (128)
     - the PLOAMu word being loaded; PLOAMU registers ``4 m`` to ``4 m + 3``
       from a register, valid in the next cycle
   * - burst to registers
     - ``event_underrun``, ``event_burst_done``, ``event_word``,
       ``event_ploam_sent``
     - pulses
   * - bridge to registers
     - ``request`` (synchronized), address (10), write, write data (32);
       ``acknowledge``, read data (32)
     - four-phase level handshake; address and data stable while the request
       is high

Register stages
~~~~~~~~~~~~~~~

The burst unit sits against the east edge and the ring lies between it and the
scheduler, grant table and realign unit, about 1 mm away. A path of that length
takes most of a cycle in wire and buffers at the slow corner, so every signal
between the burst unit and those units or the registers crosses exactly one
extra flop, placed inside ``bpe_burst`` at its boundary. The units' own ports
are as in the tables above; the stage is invisible to them except for the
added cycle. The ring's read port is the exception, because its timing is
already set by the macro wrappers' pin registers and capture flops, which the
floorplan places at the macros.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Signals
     - Direction
     - Added cycle and why it is safe
   * - records (``record_valid`` and fields, ``record_chained``),
       ``record_close``, ``record_end_*``
     - in
     - A record, its end and a close reach the record table one cycle later,
       all through the same stage, so their order holds.
   * - ``burst_done`` to the scheduler's record credits
     - out
     - A credit comes back two cycles after its record is freed, so the
       scheduler never hands over a record that has no room, and all 16
       records stay usable. A ready signal with a margin for the records in
       flight would keep the last records of a 16-grant chain out for good.
   * - ``burst_committed`` and its count, ``burst_done`` and its fields,
       ``burst_last_strobe``, ``burst_underrun``
     - out
     - The grant table, scheduler and fetch issuer see every burst event one
       cycle later and in the same order. A commit or end is the PHY's, so a
       cycle later only shifts when a flag counts as after it (interface
       document, Meeting requests), and a rewind request from an underrun is
       one cycle later.
   * - ``flush_done``
     - out
     - The rewind executes one cycle later. After an execution the table sees
       the old high level for two more cycles, so it executes again only after
       it has seen ``flush_done`` low once. ``phy_flush`` falls after each
       execution, so a new flush always shows a low level first.
   * - ``ring_read_pointer``
     - out
     - The fetch issuer sees DP one cycle late and so counts at most one freed
       word too few. Ring room is underestimated, never overestimated.
   * - ``burst_flag_valid`` and its fields
     - in
     - The flag reaches the records two edges after the pins, which is why
       the grant table applies it two cycles after the intake hands it over
       (section Grant table).
   * - ``rewind_request``
     - in
     - ``phy_flush`` rises one cycle later. A schedule handshake in that cycle
       is a normal commit, which the flush then withdraws.
   * - ``rewind_execute`` with ``ring_reserve_pointer``
     - in
     - The burst unit clears its state and sets DP one cycle after the rest.
       RP is taken through the same stage, so DP gets the value that WP got.
       Anything the burst unit does in that cycle is cleared with it, and DP
       lags, which only makes the ring room smaller.
   * - ``write_pointer``
     - in
     - A ring word becomes readable for the loader one cycle later than it is
       written. The loader's lead over the strobes covers it.
   * - ``history_open_address``; ``history_count``, ``history_open``,
       ``history_open_port``, ``history_open_lf``
     - out; in
     - The two stages replace two internal stages that aligned the entry with
       the ring read data, so the entry still reaches the FIFO with its word.
   * - ``cfg_onu_id``, ``cfg_ind``, ``ploam_pending``
     - in
     - A register write reaches the burst words one cycle later.
   * - ``occupancy_queue``, ``ploam_index``; ``occupancy``, ``ploam_words``
     - out; in
     - The selection is made in ``bpe_regs`` and registered there. Request
       and answer take the place of the pipeline's first three stages, so the
       DBRu and PLOAMu words are built when they reach the FIFO as before,
       from register values two cycles older.
   * - ``event_underrun``, ``event_burst_done``, ``event_word``,
       ``event_ploam_sent``, STATUS.FLUSH
     - out
     - Counters, interrupt bits, PENDING and STATUS change one cycle later.

None of these paths is in the two latencies that the requirements fix. The
allocation path (intake, table, scheduler, fetch issuer, AXI master) lies in
the west and north, and the strobe path (input flop, pop, output register) lies
inside the burst unit.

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
     - New open-frame fields in the realign history and its read port
       (``history_open_address``, ``history_open``, ``history_open_port``,
       ``history_open_lf``). The burst unit's FIFO entries grow by the entry.
       The SDU count now travels the same way, which replaced the separate
       lookup of ``c`` after an underrun.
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
The outline is held at its limit of 7.25 mm², so the cells of later RTL raise
the utilization instead of the core. Placed with the flow's settings, the RTL
without window fills gave 46.8% (probe p52), a 32-entry lookahead window
48.6% (p53, past the 45% target's 3 points of tolerance) and the 16-entry
window 47.9% (p54).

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

*Descriptor lookahead.* A fill must return in time for its first descriptor to
be fitted when the scheduler reaches it. Counted from the fill request, that
takes one cycle into the AR register, ``n`` cycles of fabric read latency, two
register stages from the R pins to the fill buffer (in the second, the beat's
descriptors go straight to the head register or the window), one cycle to
fit, one through the fragment FIFO and one to size the read: ``n + 6`` cycles,
and ``n + 9`` from the pick, whose three stages run while the scheduler works.
A slot fill is requested once four of the eight slots are free, so the four
descriptors still cached hold ``4c`` cycles of bus work for SDUs of ``c`` bus
cycles each, and full rate needs ``n <= 4c - 6``. A window fill may be
requested while its last descriptor lies at most 16 after the head, up to 13
descriptors ahead of the head counted after this cycle's consume, which
covers ``n <= 13c - 8``. Window fills are used while
the head descriptor is 64 bytes or shorter. The shortest SDU that slot fills
serve, 65 bytes at offset 0, takes ``c = 5.5`` and gives ``n <= 16``, above the
14 cycles of the section Throughput:

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 18 36

   * - SDU
     - ``c``
     - Fills
     - ``n`` up to, fills
     - ``n`` up to, realign commands
   * - 4 bytes, offset 0
     - 1.5
     - window
     - 11
     - 17
   * - 48 bytes, offset 0
     - 3.5
     - window
     - 37
     - 47
   * - 64 bytes, offset 2
     - 5.5
     - window
     - 63
     - 77
   * - 65 bytes, offset 0
     - 5.5
     - slot
     - 16
     - 77
   * - 256 bytes, offset 2
     - 17.5
     - slot
     - 64
     - above 100

The workload and small-SDU runs use a fabric read latency of 12 cycles
(144 ns), and ``test=sdu_rates`` measures up to 14. SDUs of 4 to 16 bytes
(``c = 1.5``) are therefore bound by the window beyond about 11 cycles. The
grant's descriptors start to arrive before its first payload read, which the
bound does not count, so they still meet the floor at 12 cycles and fall to
94% of it at 14 (section Throughput).

*Outstanding reads.* R stays busy while the reads in flight hold at least the
``n + 4`` beats of a round trip from the AR register to the second R stage.
With 4-byte SDUs every 1.5 cycles bring one payload read and a quarter of a
fill, so ``1.25 (n + 4) / 1.5 <= 32`` holds up to ``n = 34``. The 128 beats
cover any latency below 124 cycles, and they keep a fill from waiting behind
more than 128 beats of earlier payload reads, as eight reads of 16 beats did
before. The realign unit's command FIFO takes 15 payload reads, and a read's
command stays in it for about ``n + 5`` cycles, so SDUs of one read each run at
full rate while ``(n + 5) / c <= 15``, up to about ``n = 17`` for 4-byte SDUs
(the last column above). With the 32-entry window of commit 6b358e8, 4-byte
SDUs gave 100.0% of the floor at ``n = 16`` and 93.8% at ``n = 18``; with 16
entries the window binds first.

*Ring lookahead.* The ring holds 1,024 words, 12.3 us of data at one word per
cycle, many times the fabric latency. A grant larger than the ring streams
through it once its burst has started.

*Realign.* One cycle can bring an 8-byte header, 16 beat bytes and 3 padding
bytes onto at most 15 bytes already held, 42 bytes, so two word writes per
cycle always suffice and at most 10 bytes remain.

*Underrun history.* The entry of the last ring word sent before an underrun is
looked up two cycles after the loader read that word, and the missing word had
not been written when the loader read it. The realign unit writes at most two
words per cycle and the loader sees the write pointer one cycle late, so at
most six newer words can have been written by the lookup. 16 entries cover it
with room.

*Records.* A burst can be offered only when every grant of it has a record, so
the record table bounds the chain. 16 records take the longest chain of an ONU
with one grant for each of its 16 Alloc-IDs, and the intake closes a chain at
16 grants. The grant table schedules at most 16 entries for the same reason,
which at the default depth of 16 is no limit.

*Intake reserve.* ``alloc_ready`` is a flop, so the value computed in cycle
*k* is sampled at edge *k+2*. By then the intake may hold the structures that
are in its registers after edge *k+1*, which the check already knows in cycle
*k* because it includes a structure taken at edge *k+1*, and it takes one more
at edge *k+2*. The table's free count after edge *k+1* is the count in cycle
*k* less an insert in cycle *k* (retirements and deletes only add to it). So
``alloc_ready`` is loaded high at edge *k+1* when

  free entries in cycle *k* >= held after edge *k+1* + insert in cycle *k* + 1

and the three intake registers are not all full after edge *k+1*. The reserve
beyond the structures held is one entry, for the structure that may be taken
at the edge that samples the flop. Every rank of the table can fill. With the
stream offered in every cycle, ``alloc_ready`` falls after a cycle in which
three entries are free and one is being inserted, and the two structures then
held in the intake take the last two.

*Chain gap.* A chain is closed after 64 cycles in which no structure is offered
(section Intake), 768 ns. The framer delivers a BWmap's structures much faster
than the engine takes them, so a gap that long only occurs after the last
structure of a BWmap. It delays the last burst's schedule by less than 1 us,
against an ONU response time of about 35 us between a BWmap and the
StartTimes in it.

Floorplan and clocking
----------------------

The die is a rectangle 1.5 times as wide as it is tall, at 45% utilization
counted as cells, taps and macros over the core area. The floorplan follows the
data flow from west to east. The allocation pins are on the west edge, and the
intake, grant table and scheduler sit beside them. The descriptor cache sits
under the north edge, one channel in from the west edge, which takes its read
address pins. The AXI pins run along the north edge from the cache's east side
to the ring, at least 5 um apart, above the fetch issuer, AXI master and
realign unit; the queue state sits below them. With the pins spread over the
cache as well, the read data's nets crossed the macro (run R8's probes). The
staging ring fills the east half of the core as two columns (bank 0 and bank
1) of four rows (lanes 0 to 3), all in R0, with channels of 60 to 80 um. The
burst unit and its output FIFO form a column at the east edge against the PHY
pins, 120 um east of the ring, so that the read-port drivers of bank 1 and
the nets up the column from its foot share a wider channel. The AHB, scan and
clock pins are on the south edge, and the ``hclk`` logic is a small region in
the south.

The burst unit is placed in a region of its own. Synthesis is flat, so the
floorplan finds the unit from its registers (and the ring's read port pin
registers, which its loader drives; the descriptor cache's read port
registers stay with the logic, run R20): every combinational cell whose loads are
all burst cells or PHY ports belongs to it. The column is as wide as the
unit's cell area at the placement density, plus a quarter for repair buffers
and the clock tree (124 um for 9,401 cells and 117,800 um2 of the frozen RTL).
The ring stands one channel west of it. The unit's cells that share a net
with the rest of the logic (its interface registers and the cells that drive
the logic) form a third region, a strip under the ring's lowest macros at the
foot of the column, as wide as its cells need at the placement density. The
nets between the logic and the unit then run under the ring, so the ring's
row channels carry only the ring's write and read data: with the column
alone, 736 nets crossed the middle of the ring, 180 of them in one channel,
and global routing did not converge at the channels' west mouths (run R4).
A strip reaching from the logic region to the column let the interface
registers spread along it, and their nets to the column ran over the lowest
macros (run R6). The strip stops 20 um below the lowest macros' halo, and
the rows between are cut from its west edge to the column, so that nets from
the channel under the ring reach the channel east of the ring over rows that
hold no cell: packed up to the halo, the strip held the link nets' diodes at
the south-east corner of bank 1 lane 0, where every routing violation, short
and DRC finding of run R16 lay. The unit's registers whose loads are all in
the logic (48 in run R18, all of them output registers that the RTL feeds
from another of the unit's registers) are placed with the logic, beside
their loads, so that the crossing is a path from register to register: left in the strip, ``flush_done`` started run R16's
worst path, which crossed the die into the descriptor cache's read address.
Every other cell is in a region west of the ring, so no
logic fills the ring's channels. Without the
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
mask pin has its own ``u_pin_drv`` inverter (``clkinv_16``) placed at the pin
ahead of every other pin cell, with a ``buf_16`` beside it that gives it a
sharp input edge, because the SRAM's Liberty allows 40 ps of transition on
address and mask pins. At the slow corner that is about 30 ps from the
inverter itself into the pin's 6.9 fF, so the wire to the pin must stay a few
um. Each read pin has its ``read_data_q`` capture flop within 50 um. Synthesis keeps every register of
the SRAM wrappers, so each macro has its own pin registers: flat synthesis
had merged those of the four lanes of a bank, whose nets then crossed the
ring's macro rows (run R6). The ``scan_en`` and ``core_rst_n`` trees are built
after global placement, one per ring channel with its root at the channel's
west mouth and one for the cells east of the ring, so that none of their
branches crosses a macro row. The floorplan script finds macros, drivers and
pins by query.

Signals route on met1 to met4. The power grid uses met4 and met5, with the
macros joined on met4, and is fed at the ends of its met5 straps on the west
and east edges. Static IR drop is held within 3% per rail at 6 mW per macro.
Whitespace is left for the ECO, which may add 3% of instances.

``clk`` drives one tree with the macro clock pins balanced against the flops:
skew within 0.6 ns (aim 0.3 ns), insertion at most 2.5 ns at ss, and port
registers within 300 ps of the mean. A trunk of ``clkbuf_16`` runs from the
pin to 16 taps, each at the weighted centre of its share of the sinks, and
the tree builder makes the leaves below the taps. The SRAM clock pins join the
tree after it is built, each on a buffer of its own halfway between its pin
and the nearest ungated leaf. The groups under each tap and each clock gate
are then balanced by their mean, and each leaf, with every sink below it,
is padded towards the median sink latency when it comes more than 0.1 ns
early. A leaf buffer whose clock pins are slower than 0.22 ns at ss is split
in two across its loads' longer spread, or moved to its only load, since the
clock pins must stay within 150 ps at tt. ``hclk`` drives a small tree in the
south.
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
(rumur) before their RTL was written. Chained allocations changed the messages
between the intake, grant table, scheduler and burst unit, so the message model
was extended and checked again before the chain RTL. ``make model`` builds and
runs both models outside CI, on 8 threads, and stops any run at five minutes.
Each model is cut to the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Model
     - Contents
     - Size
   * - ``grant_protocol``
     - Messages between the intake's chain, the grant table, scheduler, fetch
       issuer, descriptor cache, AXI, ring, burst unit, PHY and the OLT's
       reassembly by Port-ID. A message that a state does not expect is an
       error.
     - Two queues, two grants (also the chain limit and the record table),
       two descriptors cached per queue, two ring words, one AXI read
       outstanding, one frame per grant, every SDU two fragments.
   * - ``fetch_pipeline``
     - The grant table with its head register, the scheduler, fragment FIFO,
       fetch issuer, fill engine, fill buffer, the lookahead window with its
       window fills and hand-over, and port 1 head loads, one clock per rule,
       with every table and only the stalls and bypasses given here. A new
       grant can sort anywhere in the table, a retirement and one flag,
       underrun or PLOAM stop can come in any cycle, and every operation
       carries its rewind epoch.
     - Two queues, two grants, four slots per queue filled in aligned blocks
       of two (the fill rule at half scale), a window of four entries, four
       descriptors posted per queue, each frame one whole descriptor and each
       grant one frame, two reads outstanding, a one-entry fragment FIFO.

Both check, as invariants:

* ownership: a ring word, a cache slot and a head register have one owner,
  a chained entry sits behind the grant it continues, and no write from
  before a rewind lands after it;
* data: the OLT receives each queue's SDUs once and whole, no descriptor is
  released to the host before the OLT has its SDU, and every fill reads at or
  above the retired index;
* order: schedules are committed and started in key order, SDUs arrive in
  order, the PHY never starts a withdrawn schedule, every burst has one header
  as its first word and one trailer as its last, its schedule counts the
  words of all its grants, and each grant's words sit where the OLT expects
  them;
* deadlock: while work is pending, some unit other than the environment can
  move. Allocations, flags and resets may come at any time, so this is
  checked as an invariant rather than by the tool's deadlock search. The
  intake's gap count counts as a unit that always moves, unless a structure
  waits for an entry.

.. list-table:: Last runs
   :header-rows: 1

   * - Model
     - Threads
     - States
     - Rules fired
     - Time
   * - ``grant_protocol``
     - 8
     - 23,340,230
     - 87,108,308
     - 100 s
   * - ``fetch_pipeline``
     - 4
     - 7,315,602
     - 72,412,516
     - 249 s

To see that the checks bite, the wait for the burst end report was removed
from the rewind guard in a scratch copy, and rumur reported the error
``rewind reached a started grant`` within seconds. In the same way, with a
delete no longer clearing the chained bit of the entry behind it, rumur
reported ``chained entries sit behind their predecessors`` after 2,014 states
(a chained grant kept relying on the header of a cancelled predecessor), and
with that invariant also removed, ``chained grant found its burst closed``.

The models leave out the following. The message model applies flags and PLOAM
stops only while no rewind is pending (underruns may still come at any time),
and it raises ``phy_flush`` in the same step as the rewind request, so the few
cycles before the flush reaches the PHY are not in it. It has no core reset,
no chain of three grants, no structure dropped as out of order while its chain
is open, no idle fill for an empty host ring, and no DBRu, PLOAMu or BIP
words, and a strobe that ends a grant waits for the report of the grant
before it. With three grants, three ring words and two reads it ran past
five minutes. Its scheduler fits a grant in the step that takes it, so no
chained grant waits behind a fit. It takes an opening grant only when the
open burst's chain would let the burst close, as the RTL does (section
Scheduler), but with two grants this guard meets only a full table, where the
exception lets the take through, so a chain cut by an accepted grant with a
later key is out of its reach. The OLT is modeled as joining fragments by Port-ID until LF 1,
dropping a chain that holds a cut frame and receiving nothing of a flagged
grant. It does not follow the OLT's delineation by PLI through the words after
a cut. The pipeline model has no bursts, chains or ring data, and its fetch
issuer keeps draining the fragment FIFO during a pending rewind instead of
stopping, which leaves no frame of the old epoch either. Chains do not change
its reads and writes of queue state, and the chained bit reaches the scheduler
through the head register, which is stale after every take and delete like
its other fields. With two frames per grant it ran past five minutes, so it
has one, and it leaves out the burst unit's record stall, the limit of
scheduled grants and the wrap of frame tags in the key. Liveness (every state
can reach an empty table) took far longer than five minutes and is not run.
The pipeline model frees a slot when the scheduler consumes its descriptor.
The queue of the last grant taken always fills its window, whose descriptors
go to the head register or the window and are never written, and the window is
handed over when the scheduler takes a grant of another queue. With the window
it ran past five minutes at three grants, at five posted descriptors and with
a two-entry fragment FIFO, so it has two grants, four descriptors and one
entry. With four descriptors and four slots no window fill reaches beyond the
slots' range. It leaves out the choice between window and slot fills by SDU
length, the hand-over while the scheduler waits, port 1 loads of the window,
and the offer of a slot fill's beats before its rows are written, which in the
model reach the head register and the window as the rows are written. The
model found one rule for the window (Descriptor cache): ``written`` must stay
above a valid head, because a hand-over that set ``fill`` to ``written`` below
a descriptor held in the head register left the queue with its head past its
fill index and no fill wanted. ``test=handover_fill_index`` drives that
case through the ports (section Test plan).

The models found eleven rules. The first seven and the last are written into
the sections above. The eighth to tenth were found against the chain rules as
first written, and they take precedence over the close conditions of the
section Scheduler and the flag outcomes of the section Rewind:

#. After an underrun with ``c = 0`` in which the first frame's header went
   out, the queue restarts at byte 0 of that frame's SDU (Queue state).
#. An underrun inside an LF 0 frame is followed by a closing LF 1 frame on
   the same Port-ID (Underrun).
#. A flag after the last strobe of a grant's words, before its end report,
   counts as a flag after the grant (Grant table, Rewind).
#. The fill buffer's room counts fills still on AXI (Descriptor cache).
#. No head load starts during a pending rewind, and the rewind waits for a
   load in flight (Descriptor cache, Rewind).
#. The rewind clears the fragment FIFO (Rewind).
#. A new grant waits in the intake in a cycle in which the scheduler takes a
   grant, so that it cannot be inserted ahead of the taken one (Grant table).
#. The scheduler closes its open burst only when the first accepted entry is
   not chained and the intake reports no open chain, or an open chain other
   than the burst's. The intake numbers its chains, passes the number with
   every structure, and reports its current chain's number with
   ``chain_open``. A structure still in the intake counts only for its own
   chain. The model's number is one bit that flips whenever a structure opens
   a chain, which is enough with two grants. The RTL counts chains modulo 64
   in 6 bits (section Intake), so that no number is in use twice at any
   depth. Without the
   number, a grant with a later StartTime that arrived ahead of a chain
   closes the burst before the chain's next structure is inserted, and that
   structure then opens a burst of its own right behind the first.
#. The same rule keeps a full table from deadlocking. When a chain as long as
   the table (16 grants at the default depth) is scheduled and the next
   structure waits in the intake for an entry, ``chain_open`` counted the
   waiting structure and held the burst open, so its schedule was never
   offered and no entry was ever freed. The waiting structure belongs to the
   next chain, so under the rule above it does not hold the burst.
#. When a grant is flagged during its burst, every later grant of the same
   queue in that burst sends idle words in place of its frames (its ring
   words are read and dropped) and retires without moving the queue. The
   burst unit, which counts the strobes, decides this together with whether
   the flag is during or after the flagged grant, so that no later grant of
   the queue starts its frames before it is silenced. The grant table applies
   the flag two cycles later so that it takes the same decision (sections
   Grant table and Burst unit). Without it the OLT,
   which gets nothing of the flagged grant, joins the later grant's frames to
   the SDU that the flagged grant was to finish, and drops that SDU, which
   the queue then sends only from the flagged grant's position.
#. At a hand-over of the lookahead window the old queue's ``fill`` goes back
   to its ``written``, which stays above the head while the head register is
   valid (Descriptor cache).

A first version of the message model rewound from the errored grant alone. It
showed that the flush then leaves a committed grant ahead of the errored one
with nothing at the PHY, and that a refill from the errored grant's checkpoint
gives an earlier grant of the same queue the wrong descriptor. The rewind
point of this specification, the earliest grant whose burst has not started,
avoids both. Each counterexample is a scenario in the test plan below.

Test plan
---------

The self-checking top-level testbench is written from this specification and
the interface document. Its reference model predicts every ``phy_data`` word
bit for bit from the structures, the descriptors and buffers in its memory
model, and the strobes and flushes that it sees; it checks every AXI read
against the sizing rules and every schedule, flush and register value. Its PHY
model starts schedules in order, strobes every cycle within a burst unless a
test says otherwise, and follows the flush handshake. Its AXI model returns
data after 12 cycles with ``axi_arready`` high unless a test stalls it. Each
test is named by a ``test=NAME`` plusarg:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Content and checks
   * - ``test=workload``
     - Sustained traffic on four queues: SDUs of 512 to 1,518 bytes at random
       byte alignment, 400 contiguous grants of GrantSize 256 in chains of one
       to four, with DBRu on every grant and PLOAMu on every sixteenth burst,
       the first strobe 2,000 cycles after the first structure. No underrun
       allowed. Prints ``FIGURE upstream_gbps`` and dumps activity for
       power.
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
       rewind. Chains of three grants of two queues: the first, middle and
       last grant flagged while accepted, before the schedule is taken, after
       it is taken and during the burst, checking the new opening grant's
       header, overhead, StartTime and word count; and a new opening grant
       too small for the burst overhead (SMALL_DROP).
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
       the next burst sends the whole SDU). A stall in the middle grant of a
       chain of three: the first grant retires normally, the third sends
       nothing and its queue does not move.
   * - ``test=drops``
     - Structures with single and double bit errors, odd parity, unmatched
       and disabled Alloc-IDs, too small grants and out-of-order keys,
       including the worked example, and a grant with an earlier StartTime
       sent 0 to 4 idle cycles after one that the scheduler takes (the
       pipeline model's insert rule). Chained structures after an HEC drop,
       an unmatched and an out-of-order one, with ``alloc_first``, with
       another frame tag, after a gap of 64 cycles, as the 17th grant of a
       chain, with an effective StartTime of 0xFFFF, off the 128-bit word
       grid of its burst (CHAIN_DROP), one after a gap
       of 63 counted edges (accepted), and a gap while ``alloc_ready`` is low
       (not counted). Checks counters and interrupt
       bits, W1C against a new event, and counter reads during updates.
   * - ``test=big_grant``
     - One grant of 8,192 words (GrantSize 32,768) and one of the largest
       GrantSize, larger than the ring. No underrun allowed.
   * - ``test=contiguous_grants``
     - Two contiguous grants of 3,072 words. No underrun allowed. The example
       of the section Burst layout, checked word by word with its schedule.
       A stream offered in every cycle until the table is full: every rank
       fills (STATUS.GRANTS reads ``GRANT_DEPTH``) and no structure is
       lost.
   * - ``test=frame_interleave``
     - Grants of two BWmaps whose StartTimes interleave, a BWmap without
       grants, and frame counts that wrap, with chains in each. Checks the
       frame tag, StartTime, word count and order of every schedule.
   * - ``test=every_queue``
     - All 16 queues configured, with 24 SDUs of 40 to 600 bytes on each,
       and one grant of each queue in each of three frames. Every frame is
       checked against its descriptor, and Q_CONSUMER of every queue against
       the model.
   * - ``test=latency``
     - Measures strobe to word (exactly 3 cycles) and allocation to first
       payload AR handshake (6 cycles under the stated conditions, limit 6).
   * - ``test=flag_next_burst``
     - Grant A (SDUs 6 and 7) is flagged five edges before its last strobe,
       and the PHY starts the next burst, grant C of the same queue (SDU 8),
       right after A and before the flush. C's ring words must be idle
       words, the rewind must restart the queue at SDU 6, and the next grant
       must send SDUs 6, 7 and 8 once each and in order.
   * - ``test=underrun_next_burst``
     - A grant underruns at its only ring word while ``axi_arready`` is held
       low, and the PHY starts the next burst right after it, before
       ``phy_flush`` rises. That burst is a grant of the same queue without
       a payload area, one whose queue is empty, one of the queue of a
       chained grant behind the underrun, and one of another queue with four
       ring words, with and without PLOAMu. Checks its header, PLOAMu and
       DBRu words as built, idle words from its first ring word, the BIP of
       its trailer, that no queue moves (Q_CONSUMER), and that every SDU goes
       out after the rewind.
   * - ``test=underrun_long_burst``
     - A 542-word burst of 64-byte SDUs starts while its grant is still being
       fitted, RVALID is held low from 4 to 22 strobes before its end at
       leads of 36 to 40 cycles, and a short burst of another queue follows
       right after it. Checks the next burst's words as in
       ``underrun_next_burst``.
   * - ``test=flag_rewind_start``
     - Three committed bursts held by the PHY, which acknowledges a flush
       after 20 cycles. A flag on the first starts a rewind, and a flag on
       the second is sampled 10 down to 5 edges before ``phy_flush`` falls.
       Every round must give exactly one rewind (REWIND_COUNT).
   * - ``test=ahb_core_reset``
     - A read of Q_SIZE of queue 0, written 9, with ``rst_n`` falling at
       each nanosecond from 0 to 140 ns after the ``hclk`` edge that samples
       its address phase, at each of the three phases of ``hclk`` to
       ``clk``. Every read must end with ERROR or return 9.
   * - ``test=fill_gaps``
     - Descriptor fills whose second beat follows the first after
       ``axi_rvalid`` was low, with random ``axi_rdata`` meanwhile, and a
       descriptor ring holding random data beyond Q_PRODUCER. First six SDUs
       of one queue posted one at a time with the second beat three cycles
       after the first, so that fills of one descriptor at block positions 0,
       1 and 2 follow each other, then one grant of 500 words. The payload
       reads must walk the six buffers in order and Q_CONSUMER must read 6.
       Then ten rounds on four queues with gaps of 0 to 4 cycles. Every frame
       is checked against the descriptors in memory.
   * - ``test=chain_over_ring``
     - A chain of a grant larger than the ring (1,000-byte SDUs on queue 0,
       GrantSize 4,800 and then 7,824 with DBRu) and a chained grant of
       GrantSize 160 with DBRu for queue 1. The schedule must be offered
       within 2,000 cycles of the structures, and the burst (1,240 and 1,996
       words) sent with 19 and 31 whole SDUs of queue 0.
   * - ``test=chain_arriving``
     - With ``axi_arready`` low, X (queue 0, StartTime 100, GrantSize 80,
       nine SDUs of 24 bytes, one more than the cache holds) and U (queue 1,
       StartTime 30000, GrantSize 40), then O (queue 1, StartTime 5000,
       GrantSize 40) ten cycles later. ``axi_arready`` rises and C1 (queue 1,
       chained, GrantSize 40, DBRu) follows O after 45 counted edges, and in
       a second round after 63. The schedules must be StartTime 100 with 20
       words, 5000 with 20 and 30000 with 10, with no ORDER_DROP or
       CHAIN_DROP.
   * - ``test=sdu_rates``
     - 100 SDUs posted at once on one queue and fetched for one grant, at
       fabric read latencies of 2, 6, 12 and 14 cycles. The SDUs are of 4, 8,
       16, 48 and 128 bytes at offset 0, of 32, 96 and 256 bytes at offset 2,
       and of 64 bytes at offsets 0 and 2. Prints
       ``FIGURE sdu_gbps_L<L>_s<s>_latency<n>`` for each, the line bits of
       the frames over the time from the first to the last payload beat. The
       PHY is idle until the last payload beat, except for the 256-byte SDUs,
       whose 1,653 words do not fit in the ring. Their burst starts 600
       cycles after the structure, with about half the ring written, and no
       underrun is allowed. Sign-off holds every figure to 97% of the
       small-SDU floor as a goal (section Throughput). The test fails when a
       figure is below 97% of its floor, except ``sdu_gbps_L4_s0_latency14``,
       ``sdu_gbps_L8_s0_latency14`` and ``sdu_gbps_L16_s0_latency14``. For
       each of these three that is below 97% it prints a line saying that
       sign-off holds it as a goal, and it fails when one of them is below 90%
       of its floor. Every frame is checked as in the other tests.
   * - ``test=underrun_inside_burst``
     - A chain A of a 92-word grant of 20 SDUs of 64 bytes and a last grant
       of 11 SDUs of 8 bytes or 13 SDUs of 4 bytes, followed by the next
       burst B of another queue (DBRu, with and without PLOAMu) at the next
       StartTime, so that A underruns in one of its last words while the
       loader is still in A or has only just left it, and B starts right
       after A. The case is built in two ways. In 104 rounds the cache holds
       eight of the last grant's descriptors, so its fit can wait for fills
       near its end and end only a few cycles before its last words are due,
       and the lead of A's StartTime is swept from 14 to 39 cycles at fabric
       read latencies of 2 and 6 cycles. In 40 more rounds the AXI model holds
       RVALID low after the payload beat of the 6th to 10th SDU of the last
       grant (8th to 12th for 4-byte SDUs) until B has started, at leads of
       48 and 192 cycles and the same latencies. Checks B's header, PLOAMu
       and DBRu words against the model, idle words from its first ring
       word, the BIP of its trailer, and that B's queue does not move
       (Q_CONSUMER). The test fails unless B starts 2 to 5 strobes after an
       underrun in A's last grant in at least 6 of the 144 rounds.
   * - ``test=handover_fill_index``
     - The protocol model's hand-over case (section Protocol models). Queues
       0 and 1 hold SDUs of 4 to 8 bytes and take turns, with three grants
       each in each of 12 rounds. Every grant of queue 0 takes at least 29
       SDUs, more than its slots hold, so the descriptor left in its head
       register came from a window fill when the scheduler turns to queue 1,
       and queue 1's grants of at most five SDUs bring it back within a few
       cycles. Odd rounds chain the six grants into one burst. The fabric
       read latency is 40, 12, 32 and 6 cycles in turn, and ``axi_arready``
       is high in 60% of the cycles from round 4 on. Every frame is checked,
       and so is Q_CONSUMER. With the rule that ``written`` stays above
       a valid head removed from a scratch copy of the RTL, queue 0's head
       passed its fill index after one of the 36 hand-overs and the test
       still passed, because a fill of queue 0 chosen in the cycle of the
       consume read the head's block again. The bench therefore does not yet
       catch the loss of that rule.
   * - ``test=handover_short_sdus``
     - Queues 0 and 1 hold SDUs of 4 to 64 bytes and take turns with grants
       of 30 to 90 words, four in each of 10 rounds, so that the queue being
       left has window fills on their way at every hand-over. Odd rounds
       chain the four grants into one burst. The fabric read latency is 14,
       24, 12 and 32 cycles in turn. Every frame is checked, and so is
       Q_CONSUMER. Each queue must also read at least one descriptor block
       more than once, since the descriptors that a hand-over drops are read
       again (interface, section AXI read channels).

A run of the bench is one simulation, and sign-off allows twelve of them. The
``test`` plusarg of a run lists one or more tests separated by commas
(``+test=underrun,underrun_next_burst``), which run one after another. Before
each test the bench asserts both resets as at the start of a simulation, puts
its memory model, reference model, scoreboards and port models back in their
first state, and waits until both clocks are in the phase that they have at
time 0, where it starts the cycle count again. A test seeds its random
stimulus from its own name, so it gets the same stimulus wherever it stands in
a list. A test that fails prints its own ``BENCH FAIL`` line, its processes
are stopped, and the run goes on with the next test. The run ends with
``BENCH PASS`` only if every one of its tests passed.

Each newer test runs behind the older test that it extends. The workload runs
alone, because sign-off takes the power activity and ``upstream_gbps`` from
the run named ``test=workload``, and so does ``sdu_rates``. The runs are:

* ``test=workload``
* ``test=small_sdu``
* ``test=sdu_rates``
* ``test=core_reset,ahb_reset,ahb_core_reset``
* ``test=flag_points,flag_next_burst,flag_rewind_start``
* ``test=ploam_stop``
* ``test=underrun,underrun_next_burst,underrun_long_burst,underrun_inside_burst``
* ``test=drops,fill_gaps``
* ``test=big_grant,chain_over_ring``
* ``test=contiguous_grants,chain_arriving``
* ``test=frame_interleave,every_queue,handover_fill_index,handover_short_sdus``
* ``test=latency``

RTL freeze
----------

The RTL is frozen at commit 1740785. Its last two changes came from reports:
the grant table's head register from the placed timing of the exploratory
runs (30 to 43 logic levels in the head selection), and the insert guard from
the pipeline model. From then on an RTL change needs a reason from a report,
a review or a failing test, and is listed here with that reason. Coverage
runs in CI from the freeze on.

Chained allocations reopened the freeze. Sending every grant as a burst of its
own corrupts a burst that carries several allocations of the ONU (section
Changes from the architecture), so the intake, grant table, scheduler, burst
unit, registers and top level changed as this document describes, and the
burst unit's boundary registers (section Register stages) came with them. The
intake's ready reserve dropped from three entries to one at the same time,
because the old figure kept the last two ranks of the table empty. Three later
changes came from the chain work's own checks. The burst unit silences the
later grants of a flagged grant's queue (rule 10 of the section Protocol
models, which the flag run of the testbench found missing), and the grant
table applies flags two cycles later to agree with it. The intake's check of a
burst's word sum was removed because the end and grid rules already bound it.
The grant table's end positions are kept one register per entry, because
synthesis merged the array into wide rows whose names the sign-off register
pairing could not match. The RTL with these changes is frozen again at commit
48ba8f7.

The following changes came after that freeze, each with a testbench run that
failed before it and passes after it. A descriptor fill retires only once both
of its beats have arrived (``fill_gaps``). The scheduler takes the open burst's
chained grants while it is still fitting an earlier one, and holds an opening
grant while the open burst's chain can still grow (``chain_over_ring``,
``chain_arriving``). The grant table covers a request in the cycle in which a
rewind's execution starts by that execution (``flag_rewind_start``). The
burst unit keeps a flagged queue silenced until the rewind executes, moves no
queue for any grant of a burst that starts between an underrun and its
rewind, and keeps the next burst's words in the output FIFO at an underrun
(``flag_next_burst``, ``underrun_next_burst``). The register file keeps its
read data through a core reset, becomes ready only after its request
synchronizer has settled, and the bridge answers ERROR when it sees the core
not ready together with the acknowledge (``ahb_core_reset``). Two changes came
from layout reports. The register read multiplexer is split over the access
and acknowledge cycles, which ends the crossing paths from the bridge's held
address one register earlier (run R20 missed their bound in shift mode).
Each SRAM address, select and mask pin is driven by a ``clkinv_16`` in place
of an ``inv_16``, because its rise and fall edges are alike and the pin is
held to the kit's 40 ps (section Floorplan and clocking).

Two more changes came from reports. The descriptor cache now fits from a
four-entry lookahead window in place of one next register, offers each fill
beat to the head registers and the window before its rows are written, and
frees a slot when the scheduler consumes its descriptor (section Descriptor
cache). With that, the fetch issuer's ``free_valid`` and ``free_queue`` and
the queue field of the fragment FIFO were removed. The reason is
``test=sdu_rates``, which measured 9 of its 12 figures below their goal on the
earlier RTL and 5 on this one (section Throughput). No bench test failed on
the earlier RTL, so this change has no failing test. The fill pick selects the
picked queue's fields through a one-hot copy of the pick, because run R22
missed setup by 0.544 ns on the binary select. Its function is unchanged.

The last two changes came from failing tests. At an underrun the loader stops
only while it is inside the burst that underran (section Underrun), because a
stop after it had issued the burst's last word left the next burst's header
and DBRu entries one cycle late (``underrun_long_burst``). The burst unit now
also gives up the burst in progress as soon as one of its words can no longer
arrive in time, lets a late ring read wait for the generated words that can
still be in time, and offers a burst of six words or fewer only once its
grants are fitted and the loader is not inside it (section Underrun), because
a loader still inside the burst at the underrun reached the next burst too
late for its header and DBRu words (``underrun_inside_burst``).

The next changes came from ``test=sdu_rates`` with its list widened to ten
sizes from 4 to 256 bytes at latencies 2, 6, 12 and 14, in which the earlier
RTL measured 20 of 40 figures more than 3% below the floor (section
Throughput). The descriptor cache fills the window of the scheduler's queue
straight from fill beats while its SDUs are 64 bytes or less, runs up to 16
descriptors ahead for it, keeps eight fills on their way and loads the window
while the scheduler waits for a grant (section Descriptor cache). The AXI
master keeps up to 32 reads and 128 beats outstanding in place of eight reads
(section Fetch issuer and AXI master). These are commits 135f72a, 68a33c1,
6b358e8 and a07e4ab, the last of which cut the window from 32 entries to 16 to
keep the floorplan's utilization. ``test=sdu_rates`` asserts 97% of the floor
at each of its 40 points and failed on the earlier RTL at 16 of them. On this
RTL the three figures of 4- to 16-byte SDUs at latency 14 reach 94.3%, and
sign-off holds them as goals.

Changes from the architecture
-----------------------------

These decisions refine or replace statements of the architecture:

* A burst carries one or more chained grants with one header, one trailer and
  one schedule, as the XGS-PON transmission convergence layer sends them.
  An earlier version of this document made every grant a burst of its own,
  which put a header and trailer between the allocations of a chained burst
  and so corrupted it at the OLT. Every grant keeps exactly its own words from
  its effective StartTime, and its last word is the trailer if it ends the
  burst and an idle word otherwise, because the end of a chain is not known
  when its grants are fitted.
* With chains, the second review's case 4 (a cancelled first grant leaves the
  next grant without room for the header) does occur, and the earlier version
  wrongly said it could not. The grant after a deleted grant opens a burst of
  its own and is fitted again with the burst overhead, taking its own
  effective StartTime. If it has too few words for that overhead it is
  deleted and counted as too small, and the grant after it opens the burst in
  turn. The burst unit offers a burst only once every grant of it is
  scheduled, so a grant cancelled before then changes nothing that the PHY
  has seen, and one cancelled later is handled by the rewind.
* A chain is closed by the next structure that does not continue it, or after
  64 cycles without a structure, so the last burst of a BWmap is offered to
  the PHY up to 768 ns after its last structure arrives.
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
  for a whole cache refill. For a queue of SDUs of 64 bytes or less that the
  scheduler works on, fills go straight to a lookahead window up to 16
  descriptors ahead and are never written to the macro, because eight slots
  and one row written per cycle cannot keep such SDUs at the floor.
* Idle fill is made by the burst unit (bridge and idle words), so a grant's
  ring words end at ``ceil(U / 4)`` and fill passes through the ring only
  inside the last partial word.
* The realign unit may write two ring words in one cycle (one per bank), so it
  never falls behind the R channel, which is never stalled.
* The scheduler keeps one head descriptor register per queue, loaded from the
  cache macro or straight from fill beats, to meet the allocation latency. A
  16-entry lookahead window for the queue that it fits lets it consume a
  descriptor in every cycle.
* The AXI master keeps up to 32 reads and 128 beats outstanding, so that
  one-beat reads of small SDUs keep R busy at fabric read latencies up to 14
  cycles.
* The grant table offers its earliest accepted grant from a head register and
  does not bypass its insert port to the scheduler. Selecting the entry and
  feeding it through the bypass into the scheduler's grant registers took
  about 30 logic levels. The allocation latency becomes 6 cycles, which is
  the limit, instead of 5.
* Zero-length descriptors are skipped rather than sent as header-only frames.
