Athenry-BPE design review
=========================

These tables keep the faults found in the plan before design work, each with
the case that shows it, its severity, the fix or the reason for none, and the
run that covers it, with its result. Bench results are from
``signoff run --only bench,mutants,coverage`` on the frozen RTL (1740785)
with the bench of d057bbd. The first set was found from the requirements and the plan
alone, the second by reading the refined plan, the third while writing the
specification, and the fourth by the protocol models (specification, section
Protocol models) and while their rules were written into the specification.
The last set is the review of the change to chained allocations, made from
the requirements and the changed specification alone; its bench results are
from the RTL and bench of that change. Entries named ``test=NAME`` are bench tests listed in the
specification, section Test plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A grant of 8,192 words (32 KB) could never be reserved in the 16 KB
       ring, so it and every later grant waited. Two contiguous 3,072-word
       grants underran.
     - high
     - The ring is a stream: space is reserved per AXI read, a word is
       readable the cycle after its write and freed when the burst unit reads
       it.
     - ``test=big_grant``, ``test=contiguous_grants``: pass
   * - R2
     - 64-byte SDUs with GrantSize 200 need 11 descriptors, but a slot was
       freed only at retirement, so the grant could never complete.
     - high
     - A slot is freed when the read of its last frame is issued (now when
       the scheduler consumes its descriptor). The queue's retired position
       is its checkpoint and a rewind refills from host memory.
     - ``test=small_sdu``: pass
   * - R3
     - A schedule already at the PHY could not be withdrawn when the PLOAM
       state left Operation or the core was reset.
     - high
     - ``phy_flush`` and ``phy_flush_ack``, reset value 1. The acknowledge
       also waits for the burst in progress to end.
     - ``test=ploam_stop``, ``test=core_reset``: pass
   * - R4
     - Grant Y of frame 8 at StartTime 2,000 was sent at word 2,000 of frame
       7, because the schedule had no frame tag.
     - high
     - ``phy_sched_frame`` carries the grant's frame tag, tied to the PHY's
       frame count.
     - ``test=frame_interleave``: pass
   * - R5
     - A late read left a strobe without data; the idle word was outside the
       BIP and the late word shifted the rest of the burst into the next one.
     - medium
     - BIP is computed at the output register. After an underrun the burst
       ends with idle words, late words are never read, the queue restarts
       after the last SDU sent whole, and later grants are rewound.
     - ``test=underrun``: pass
   * - R6
     - 64-byte SDUs at offset 2 need 5.5 bus cycles for 72 line bytes
       (8.7 Gb/s), and beat-by-beat fills held the R channel.
     - medium
     - Fills land in a four-beat buffer. Line rate is promised from about
       256-byte SDUs; the specification states the small-SDU floor.
     - ``test=workload``: pass, 10.667 Gb/s. ``test=small_sdu``: pass,
       8.641 Gb/s against the floor of 8.73 within the bench's 3%
   * - R7
     - SRAM address and mask pins allow 40 ps of transition; repair with
       buffers left about 160 violations.
     - high
     - Each such pin has its own ``clkinv_16`` driver, fed by a ``buf_16``,
       placed at the pin by the floorplan script ahead of every other pin
       cell and kept through repair and ECO.
     - sign-off electrical checks at the slow corner on the routed design,
       against the kit's 40 ps: see the README and signoff/pending for the
       latest run's figure; CI placement check of driver distance: pass
   * - R8
     - A capture flop 150 um from a read pin loads it with about 34 fF
       against 27.56 fF.
     - medium
     - One capture flop within 50 um of each read pin, placed by script.
     - sign-off electrical checks after routing: no SRAM read pin over its
       limits (run R2); the capture registers themselves then drive up to
       603 fF towards the burst unit, a miss listed in signoff/pending; CI
       placement check of capture distance: pass (run R2)
   * - R9
     - The fetch loop budget ignored clock-to-Q, scan mux, setup and OCV.
     - medium
     - Budgets carry register overhead (10.5 ns, about 10.0 ns with OCV);
       the tree aims at 2.5 ns insertion with port registers within 300 ps
       of the mean.
     - placed timing at ss with scan and clock gates: +0.02 ns (run R2);
       clock tree: port registers within 0.102 ns of the mean, insertion
       5.27 ns against the 2.5 ns aim (a miss, run R2)
   * - R10
     - FS orientation put the cache read port's address east and data south.
     - low
     - The cache macro is placed S (R180).
     - CI floorplan check of macro orientation: pass (run R2)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame tag counted from first-of-BWmap marks loses step with the PHY
       after a BWmap without grants or a core reset.
     - high
     - The tag is ``alloc_frame``, the low bits of the frame count that the
       PHY also uses.
     - ``test=frame_interleave``, ``test=core_reset``
   * - 2
     - A flag that arrives after the schedule was sent was only counted, so
       the errored grant's data went out.
     - high
     - Every flag on a scheduled grant causes a rewind, with a flush that
       withdraws the schedule; a flag during the burst returns the queue to
       its retired position at the burst's end.
     - ``test=flag_points``
   * - 3
     - After a core reset, strobes of an old burst consume a new grant's
       words.
     - high
     - ``phy_flush`` stays high from reset until acknowledged, the
       acknowledge waits for the old burst to end, and a strobe with no
       schedule waiting gets a zero word.
     - ``test=core_reset``
   * - 4
     - Cancelling the first grant of a burst leaves the next grant without
       room for the header.
     - high
     - First answered as impossible, since every grant was a burst of its
       own. With chained allocations (section Chained allocations below) the
       next grant opens the burst and is fitted again with the burst
       overhead; one too small for it is deleted and counted.
     - ``test=flag_points``: the first grant of a chain flagged before and
       after its schedule is sent, and a new first grant too small
   * - 5
     - An underrun restarted the queue while its later grants, already
       fetched, still went out, so their SDUs were sent out of order and again.
     - high
     - An underrun is a rewind: later grants are withdrawn and scheduled
       again from the restarted queue.
     - ``test=underrun``
   * - 6
     - Eight-descriptor fills into eight slots wait until the queue's cache is
       empty, so the fetch stalls and misses line rate.
     - medium
     - Fills read four descriptors as soon as four slots are free.
     - ``test=small_sdu``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A grant whose frames leave exactly 4 bytes of fill cannot be filled,
       since the smallest idle frame is 8 bytes.
     - medium
     - The scheduler's fit rules never leave one 4-byte unit; an odd fill
       starts with a 12-byte idle frame.
     - ``test=workload``, ``test=small_sdu``
   * - S2
     - An 8-byte header, a 16-byte beat and padding can arrive in one cycle,
       27 bytes, while R cannot be stalled and the ring took one word per
       cycle.
     - high
     - The realign unit writes up to two words per cycle, one per bank.
     - ``test=small_sdu``
   * - S3
     - The plan's 5-cycle allocation latency cannot include a cache read,
       because the macro wrapper returns data in the third cycle.
     - high
     - One head descriptor register per queue, loaded from the macro or the
       fill buffer. The grant table's head register later added one cycle,
       so the latency is 6 cycles, the limit.
     - ``test=latency``
   * - S4
     - A flag for a structure still in the intake pipeline finds nothing, and
       the grant is then sent.
     - medium
     - Flags are delayed so that they are applied after every earlier
       structure has been inserted.
     - ``test=flag_points``
   * - S5
     - A flush acknowledged while a burst is in progress leaves the engine
       unsure which later strobes belong to which schedule.
     - high
     - The PHY acknowledges only after the burst in progress has ended.
     - ``test=ploam_stop``, ``test=core_reset``
   * - S6
     - After an underrun, a schedule the PHY starts before it sees the flush
       has no ring words to send.
     - low
     - That burst is sent with idle words and treated as an underrun.
     - ``test=underrun``

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Grant A sends fragment 0 of an SDU and retires. Grant B starts with
       the last fragment, its header goes out and its payload underruns, so
       ``c = 0`` and the retired position stays at the fragment. The OLT
       drops the SDU, and the next grant sends the last fragment alone.
     - high
     - With ``c = 0`` and the first header sent, the queue restarts at byte 0
       of the SDU (``burst_done_header_sent``).
     - ``test=underrun``
   * - M2
     - Grant A underruns inside fragment 0 after its header. The OLT keeps
       the chain open, appends the SDU sent again from byte 0, and drops it
       at LF 1.
     - high
     - The first idle word carries an empty LF 1 frame on the same Port-ID.
     - ``test=underrun``
   * - M3
     - A and B are contiguous grants of one queue. A flag for A arrives after
       A's last strobe, with B started. A keeps the retired position, B
       retires and moves it past the SDU that the OLT never completed.
     - high
     - Such a flag counts as after the burst (``burst_last_strobe``).
     - ``test=flag_points``
   * - M4
     - Two fills issued one after the other into an empty fill buffer; the
       second lands while the first is still being written.
     - high
     - The buffer's room counts fills still on AXI.
     - ``test=small_sdu``
   * - M5
     - A stopped grant leaves its queue's fetch position behind descriptors in
       the fragment FIFO, so a head load reads a freed slot. A load started
       in the cycle of the request lands after the execution has cleared the
       head registers.
     - high
     - No head load starts while a rewind is pending, and the rewind waits
       for ``head_load_idle``.
     - ``test=flag_points``
   * - M6
     - Frames of an unstarted grant are still in the fragment FIFO when the
       rewind executes, and the fetch issuer issues one against the reset
       cache.
     - high
     - The rewind execution clears the fragment FIFO.
     - ``test=flag_points``
   * - M7
     - With the rewind starting at the errored grant, the flush leaves a
       committed grant ahead of it with nothing at the PHY.
     - none
     - Cannot occur: the rewind point is the earliest grant not started.
     - ``test=flag_points``
   * - M8
     - With the rewind starting at the errored grant, the refill from its
       checkpoint gives an earlier grant of the same queue, still fetching,
       the wrong descriptor.
     - none
     - Cannot occur, for the same reason.
     - ``test=flag_points``
   * - M9
     - The message model raises ``phy_flush`` in the same step as the flag.
       In the RTL a flag on A a cycle before its last strobe lets the PHY
       start B, same queue, before the flush arrives, and B then retires as
       in M3.
     - high
     - A per-queue bit set when a flagged grant retires makes every grant of
       that queue retire as flagged until the rewind executes.
     - ``test=flag_points``
   * - M10
     - Grant X (StartTime 5,000) arrives before A (1,000), which opens a
       chain. The scheduler takes A, finds X first and not chained, and
       closes the burst; A's chained successor arrives two cycles later and
       opens a burst of its own.
     - high
     - The intake numbers its chains; a burst closes only when no entry and
       no structure in the intake belongs to its chain.
     - ``test=contiguous_grants``, ``test=drops``
   * - M11
     - A chain as long as the table is scheduled and the next structure,
       of a new chain, waits for an entry. It held the burst open, so its
       schedule was never offered and no entry freed.
     - high
     - The same rule; a chain also closes at 16 grants.
     - ``test=contiguous_grants`` (full table of 16)
   * - M12
     - A sends fragment 0 of an SDU; B (fragment 1) and C (fragment 0 of the
       next SDU) of the same queue share a burst. B is flagged during the
       burst. The OLT joins C's frame to the unfinished SDU and drops both.
     - high
     - After a flag during a burst, later grants of that queue in the burst
       send idle words in place of their frames and leave the queue where it
       was.
     - ``test=flag_points``: pass

Chained allocations
-------------------

An XGS-PON upstream burst carries the ONU's chained allocations under one
header and one trailer, so the plan was changed (specification, section
Changes from the architecture) and reviewed again from the requirements and
the changed plan. The table keeps each fault with the answer. Bench results:
12 of 12 runs pass, mutants 28 of 30 and 17 of 20, coverage 99.7% of lines and
99.4% of branches.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A later unchained grant already in the table closes a chain whose next
       structure arrives ten idle cycles later, which the interface allows.
     - high
     - As M10.
     - ``test=drops``, ``test=contiguous_grants``
   * - C2
     - A 16-grant chain with one record free waits forever for a ready that
       needs two.
     - high
     - The scheduler hands records over on 16 credits returned by the burst
       unit.
     - ``test=contiguous_grants``
   * - C3
     - A 16-grant chain fills the table at depth 16 and the next structure
       waits; the burst never closes.
     - high
     - As M11.
     - ``test=contiguous_grants``
   * - C4
     - A flag for a chained structure whose insert was delayed by a retire
       counted as missed.
     - high
     - Flags also match the intake's registers and a same-cycle insert.
     - ``test=drops`` (flags at the take edge and one and two edges later)
   * - C5
     - A PLOAM stop with a checked structure waiting in the intake left it to
       be inserted after the stop.
     - high
     - The stop also clears the intake.
     - ``test=ploam_stop``
   * - C6
     - Charging a chained grant's burst trailer to the opener sends every
       later grant one word early against its StartTime.
     - high
     - Every grant keeps its own words; its last word is idle, or the trailer
       for the burst's last grant (chained overhead 1 + DBRu).
     - ``test=contiguous_grants`` (the specification's example, word by word)
   * - C7
     - A GrantSize that is not a multiple of 4 in a chain shifts every later
       grant by part of a word.
     - high
     - A chained structure off the 128-bit word grid is dropped and counted
       (CHAIN_DROP); the PHY takes whole words.
     - ``test=drops``
   * - C8
     - A flagged opener's fields place its successors; if they were wrong,
       the successors go out in the wrong slot.
     - high
     - No change: the interface requires the framer to flag every later
       structure of a chain when its error can affect StartTime or GrantSize.
     - not tested (a duty of the framer)
   * - C9
     - The last burst of a BWmap waits for the 64-cycle gap before its
       schedule.
     - low
     - No change: the ONU response time is about 35 us, far beyond 0.77 us.
     - ``test=drops`` (gaps of 63 and 65 counted edges)
   * - C10
     - After a rewind late before a StartTime, the reopened burst's schedule
       can reach the PHY after its start.
     - medium
     - No change: a rewind drains in about 1.7 us, within the response time;
       recorded as a residual risk in the specification.
     - not tested
   * - C11
     - The gap count ran while ``alloc_ready`` was low, closing a chain under
       flow control.
     - medium
     - A gap edge counts only while ``alloc_ready`` is high.
     - ``test=drops``
   * - C12
     - A rewind requested as a burst starts stopped its later grants mid-fetch.
     - medium
     - Every grant of a committed burst continues until the flush is done.
     - ``test=flag_points``
   * - C13
     - Chained GrantSizes could sum past the 15-bit ``phy_sched_words``.
     - low
     - Cannot be reached: the 0xFFFF and word-grid rules cap a chain at
       32,767 words.
     - none needed
   * - C14
     - Two document faults: the BIP wording and two hand-over latencies.
     - low
     - Corrected.
     - none needed

Three weaknesses found while the RTL was written are mended. An idle
scheduler took any unchained accepted grant as a new burst's opener, which
closed the current burst while its chain was still arriving, and the rest of
that chain was dropped. An opening grant now waits while the open burst's
chain can still grow (specification, section Scheduler), which
``test=chain_arriving`` covers. The silencing of M12 ended at the burst, so a
grant of the same queue in a later burst that started before the flush still
sent its frames, ahead of the SDUs sent again. Silencing now lasts until the
rewind executes (section Burst unit), which ``test=flag_next_burst`` covers.
The third, a flag at the start of a rewind's execution, is given under
Surviving mutants below.

A fourth, found later, is mended too. A burst that started right behind an
underrun found its first words missing when the loader was still inside the
burst that underran, because the grant of the missing ring word was still
being fitted or had been fitted only a few strobes before. The burst unit now
gives up a burst in progress as soon as one of its words can no longer arrive
in time, lets a late ring read wait for the generated words that can still be
in time, and offers a burst of six words or fewer only once its grants are
fitted and the loader is not inside it (specification, section Underrun),
which ``test=underrun_inside_burst`` covers.

One weakness remains. Because the scheduler takes the later grants of a chain
while the first is fitted, a flag on one of them now finds it scheduled and
causes a rewind, where a flag on a grant still accepted only deletes it. The
SDU order on the line is the same, and the rewind costs a refetch.

The rates of small SDUs are partly mended. ``test=sdu_rates`` measured 9 of
its 12 figures below 97% of the small-SDU floor (specification, section
Throughput), mainly because the scheduler fitted from one next register that
port 1 refilled only after each consume, so a queue with its descriptors in
the macro went at one SDU per five cycles. The scheduler now fits from a
four-entry lookahead window, fill beats reach the window before their rows
are written, and a slot is freed when the scheduler consumes its descriptor.
The run then misses 5 of the 12 figures (Gb/s, at fabric read latencies 2,
12 and 14 cycles):

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - SDU
     - RTL of run R22
     - RTL of 2d95616
     - Goal
   * - 4 bytes, offset 0
     - 1.613, 2.000, 1.887
     - 3.883, 2.462, 2.292
     - 5.173
   * - 48 bytes, offset 0
     - 7.497, 8.931, 8.446
     - 10.697, 9.647, 9.061
     - 10.347
   * - 64 bytes, offset 0
     - 9.619, 10.345, 9.856
     - 10.738, 10.690, 10.480
     - 10.347
   * - 64 bytes, offset 2
     - 8.791, 8.791, 8.775
     - 8.791, 8.791, 8.791
     - 8.465

What remained came from three limits. Each descriptor is two rows of the
256x32 macro, written one row per cycle, and a fill's room in the buffer was
freed only once its rows were written, so a queue passed at most one
descriptor every two cycles, and 4-byte SDUs stayed below 4.0 Gb/s at every
latency. Each queue has eight slots filled four at a time, so only four cached
descriptors covered a fill's round trip, and at latencies of 12 and 14 cycles
the 48-byte and 4-byte SDUs waited for their fills. And eight outstanding
reads carry only about ten beats of one-beat payload reads and fills, against
the ``n + 4`` beats of a round trip.

These three are mended at their causes (specification, sections Descriptor
cache and Sizes and margins), within the floorplan's area. While the
scheduler's queue has SDUs of 64 bytes or less, its fills go straight into a
16-entry lookahead window, are never written to the macro and need no buffer
room, and may run up to 16 descriptors ahead of the head. When the scheduler
turns to another queue, the old queue's fill index goes back to its written
index, and its fills still on their way are dropped as they land. The window
also loads while the scheduler waits for a grant. The AXI master keeps up to
32 reads and 128 beats outstanding, the beat limit being what eight reads of 16
beats allowed, so that a fill never waits behind more payload data than
before. ``test=sdu_rates``, with ten sizes from 4 to 256 bytes at latencies 2,
6, 12 and 14, asserts 97% of the floor at each of its 40 points. The earlier
RTL missed 16 of them. A 32-entry window met all 40 (commit 6b358e8, lowest
100.5%) but placed at 48.6% utilization, past the floorplan's 45% and its 3
points of tolerance (probe p53). The 16-entry window places at 47.9% (probe
p54) and meets 37 points; 4-, 8- and 16-byte SDUs at latency 14 reach 94.3%,
which sign-off holds as goals (signoff/pending). Beyond the 14 cycles that the
specification states, the realign unit's command FIFO of 15 reads is the next
limit.

Window fills and the late-burst give-up
---------------------------------------

The window fills of the descriptor cache, the AXI master's 32 outstanding
reads and the burst unit's give-up of a late burst changed the plan, and were
reviewed from the requirements, the specification and the interface, with
probes on the bench. Probe tests stayed out of the committed bench unless the
table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - 16 queues, queue 0 with 4-byte SDUs on window fills, the others one
       56-byte SDU a grant, latency 6: a port 1 load of queue 15's head
       register ended with the same entry number (index 5 against 37 mod 32,
       on the 32-entry RTL of 876f14f) as a landing window fill of queue 0, which gave way, so queue 0's fit
       waited for a descriptor that no macro row holds and its burst underran
     - serious
     - only a slot fill's descriptor gives way, and in a window fill's entry
       the window takes the fill's data (commit c62368e)
     - the review's probe passes on c62368e; no committed test
   * - W2
     - while no grant was waiting or offered, the scheduler's queue, and the
       window with it, followed a stale table slot, so the figures of
       ``test=sdu_rates`` (one queue) rest on descriptors fetched before the
       grant, which a grant of another queue does not get
     - serious
     - the idle window stays on the last grant's queue (c62368e). With six
       queues configured and grants alternating between queues 5 and 0, 4- to
       16-byte SDUs give 96.8%, 93.2% and 87.7% of the floor at latencies 2,
       12 and 14; SDUs of 48 bytes and more meet it. Listed, not mended
     - the review's probe on c62368e; no committed test
   * - W3
     - the bench still checked at most eight outstanding reads against the
       interface's 32 reads and 128 beats, and failed every run
     - serious
     - the bench checks both limits (61449c4)
     - every run
   * - W4
     - two bursts of six words, the second starting where the first ends: its
       words do not fit the eight-entry FIFO behind the first's, the loader
       stays inside it, and its schedule reached the PHY at cycle 49287 for
       a start due at 49286
     - minor
     - not mended. A short burst is offered only once the loader has left
       it; counting only a loader that waits for a ring word of the burst
       would mend it
     - the review's probe; no committed test
   * - W5
     - the window adds about 0.1 mm² of cells on the outline held at its
       limit
     - minor
     - the window has 16 entries, placed at 47.9% utilization (probe p54),
       where 32 entries placed at 48.6%, past the floorplan's 45% and its 3
       points of tolerance; the specification's Die figures give both
     - ``scripts/check_floorplan.tcl`` in CI

The review also worked through a rewind in the middle of window fills (flag,
PLOAM stop, underrun), a queue change with fills in flight and back, a
descriptor ring of four entries with Q_PRODUCER moving during fills, the AXI
master's count of reads and beats including its AR, skid and R registers,
the budgets of the section Sizes and margins and the allocation latency of 6
cycles, and found them sound. It did not check the give-up's threshold of
seven words, a PHY that pauses its strobes, or the pipeline model.

Surviving mutants
-----------------

``signoff run --only mutants`` on RTL 48ba8f7 left five mutants alive. Two
then failed the sharper bench, which gave 28 of 30 over all modules and 19 of
20 on the control modules. On the mended RTL and its twenty-test bench the
same command gives 26 of 30 over all modules (one more proved equivalent) and
19 of 20 on the control modules, with the three survivors below and two new
ones, which have no test yet:

* bit 4 of ``load_q - first_now`` stuck at 1 in ``u_burst.loader_inside``,
  the loader's test of whether it is inside the burst in progress, which the
  underrun mend added;
* bit 2 of queue 12's ``written_q`` increment in the descriptor cache stuck
  at 1. Why no test sees it has not been analysed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - What the bench now does, or why nothing can
     - Result
   * - ``u_burst.part_underran_q`` stuck at 1
     - ``test=underrun`` chains an opening grant that underruns after one
       SDU, a one-word grant and a grant of a queue whose only descriptor
       has length 0, and checks that queue's Q_CONSUMER, which the Queue
       state table leaves unchanged for a later grant of a burst that
       underran
     - killed (Q_CONSUMER of queue 11 reads 1, expected 0)
   * - ``if (retire_valid)`` inverted for ``retire_offset_q`` alone
     - ``test=flag_points`` chains a one-word grant behind a grant that ends
       344 bytes into an SDU, so that their end reports come in consecutive
       cycles, then flags a later grant of the one-word grant's queue; the
       rewind must restart that queue at byte 0
     - killed (payload read 0x158 bytes too far)
   * - clock of queue 13's fetch-position gate inverted
     - Equivalent. The registers then load at the falling edge the value
       that they would load at the next rising edge, and the scheduler,
       their only reader, loads them only while idle and uses them only
       while busy, so no rising edge sees another value.
     - survives, no test possible
   * - a rewind sets ``grant_read_q`` to 1 instead of 0
     - Equivalent in every case found. The extra END reaches the realign
       unit in its reset state, where it writes nothing, and its only
       effect, ``realign_idle`` low for four cycles, ends before any new
       rewind can wait on it (6 such ENDs in the twelve runs, none within
       10 us of a rewind).
     - survives
   * - ``!place_valid_q`` in ``realign_idle`` stuck at 1
     - Not equivalent: a rewind whose last condition is the realign drain
       executes one cycle earlier (84 of 172 executions in the twelve runs),
       with every word already written. The specification gives the rewind
       no latency, and a bench that checked the exact cycle would test the
       RTL's own timing, so no test was added.
     - survives

A probe written for the last mutant found a third weakness. A flag that the
grant table applied in exactly the cycle in which a rewind's execution starts
set the rewind request again, because a new request was masked by the
execution and not by its start, so a second, needless rewind followed. The
interface description (section Meeting requests) says that flags during a
pending rewind are covered by the same rewind. The grant table now masks a
new request in that cycle too (specification, section Rewind), and
``test=flag_rewind_start`` samples the second flag from ten down to five edges
before ``phy_flush`` falls and expects one rewind each time.

Survivors of the lookahead-window RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check on the RTL with the lookahead window left seven survivors.
Each was inserted into a copy of its RTL file and run against the bench. Two
now fail it, and the other five have no port-level check that the
specification supports:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Test, or why none
     - Result
   * - bit 2 of queue 13's ``head_q`` increment in the descriptor cache
       stuck at 1
     - ``test=every_queue`` sends grants of all 16 queues and checks every
       payload read, frame and Q_CONSUMER. The random part of
       ``test=drops`` also fails with it
     - killed (payload read at 0x2001CDC0, expected 0x2001C880)
   * - fill beats never offered straight to the head registers and the
       window (``delivery_present`` term stuck at 0)
     - ``test=sdu_rates`` now fails when one of its seven figures that meet
       the goal falls below 97% of the floor. ``test=small_sdu`` fails
       with it as well (8.265 Gb/s)
     - killed (48 bytes at latency 2: 10.145 Gb/s, 95.1%; 64 bytes at
       latency 12: 9.160 Gb/s)
   * - ``window_own`` stuck at 0 in the window's pick of a missing entry
     - The window then loads present entries again and the other queues'
       head registers wait for port 1. The twelve ``sdu_rates`` figures are
       unchanged, because one queue needs no other head. In chains of 16
       grants rotating over two or four queues (latencies 2 and 12, not in
       the bench) the figures matched the RTL's wherever the RTL meets 97%
       of the floor, and moved by up to 8% either way only where the RTL is
       below it, so no stated rate covers them
     - survives
   * - bit 4 of ``load_q - first_now`` stuck at 1 (``loader_inside``)
     - The loader then counts as outside the burst in progress. When the
       next burst's words are already built the FIFO drops the old entries
       either way. When the loader is still inside the burst, the next burst
       can only start in the few strobes before ``phy_flush`` rises. On the
       RTL with the loader mend below, the mutant also survives every run of
       sign-off's bench, ``test=underrun_long_burst`` and its sweep of 57
       cases included
     - survives
   * - clock of queue 13's fetch-position gate inverted
     - Equivalent, as in the table above
     - survives
   * - ``!place_valid_q`` in ``realign_idle`` stuck at 1
     - The rewind executes one cycle earlier, which no rule of the
       specification bounds, as in the table above
     - survives
   * - a rewind sets ``grant_read_q`` to 1 instead of 0
     - Equivalent in every case found, as in the table above
     - survives

The sweep for ``loader_inside`` found one case in which the RTL and the
reference model disagreed. With the burst started 36 cycles after its
structure and ``axi_rvalid`` low from 18 cycles before its end, it underran
at word 132 of 136, and the next burst started in the following cycle but
sent idle words in place of its header and DBRu word. The loader stopped for
one cycle at every underrun, also when it had already issued the burst's
last word, and with only five entries ahead of the strobes that cycle left
the next burst's first entries one cycle late. The loader now stops only
while it is inside the burst that underran (specification, section
Underrun). It forms that answer a cycle early, for the loader staying and for
it advancing one record, so that ``loader_inside`` stays off the issue gate.
``test=underrun_long_burst`` holds the sweep and is one of sign-off's runs.
No test makes a burst underrun at its own first strobe, the case in which
the registered answer falls back to stopping.

Survivors of the window-fill RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only mutants`` on e3de789, with the window fills, the give-up
and the twenty-five-test bench, catches 26 of 30 over all modules (one more
proved equivalent) and 19 of 20 on the control modules. The window's
``window_own`` survivor is caught now. Of the five survivors, ``loader_inside``,
the inverted clock of queue 13's fetch-position gate, ``realign_idle`` and
``grant_read_q`` at a rewind are those of the tables above. One is new, and no
test of the bench sees it yet:

* ``index[3:0] == current_index[3:0]`` stuck at 1 in the window's entry test
  (``wants_window``), so that a descriptor landing in a cycle of a consume
  may take a window entry that is still valid, whatever the entry's index.
  If every valid entry holds an index from ``head + 1`` to ``head + 16``,
  the only valid entry that a landing descriptor can meet holds the same
  index and the same data, and the mutant is equivalent. That has not been
  proved, and no case that breaks it has been built.
