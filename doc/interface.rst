Athenry-BPE interface
=====================

This document gives everything that can be seen at the ports and registers of
``athenry_bpe``. The formats that the ports carry (allocation structure, burst
words, descriptors) and the rules that decide which word is sent are in the
specification. Where two requests can meet on one address or resource, the
outcome is given here, or it is stated that the order is free.

Cycles are counted on ``clk`` unless a clock is named. "Sampled at edge *k*"
means the rising edge at which a flop captures the input; a value "from edge
*k*" is driven by a flop loaded at that edge.

Ports
-----

The parameter ``GRANT_DEPTH`` (default 16, accepted 16 to 40) sets the number of
grant-table entries. It changes no port. The default was set at the first
synthesis, which counted about 47,000 cells with 32 entries, so the smallest
accepted depth comes nearest the planned 38,000 (see the specification, section
Sizes and margins).

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 83.33 MHz (12.0 ns). 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low. Asserts asynchronously, released through
       ``bpe_reset_sync`` on ``clk``.
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB clock, 62.5 MHz (16.0 ns), asynchronous to ``clk``. 25 MHz in scan
       shift.
   * - ``hresetn``
     - in
     - 1
     - async
     -
     - AHB reset, active low. Asserts asynchronously, released through
       ``bpe_reset_sync`` on ``hclk``.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable. Also drives the test input of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - 1 in test. Reset synchronizers then pass the raw reset, and clock
       gates are forced on only through ``scan_en``. 0 in functional mode.
   * - ``scan_in``
     - in
     - 12
     -
     -
     - Chain inputs. Chains 0 to 10 are on ``clk``, chain 11 on ``hclk``.
   * - ``scan_out``
     - out
     - 12
     -
     - 0
     - Chain outputs. Tied low in the RTL; the flow stitches the chains.

Allocation stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``alloc_valid``
     - in
     - 1
     - clk
     -
     - A structure is offered.
   * - ``alloc_ready``
     - out
     - 1
     - clk
     - 0
     - Registered. The engine takes the structure at an edge where
       ``alloc_valid`` and ``alloc_ready`` are both high.
   * - ``alloc_data``
     - in
     - 64
     - clk
     -
     - Allocation structure, bit 63 first on the line (layout in the
       specification, section Allocation structure).
   * - ``alloc_first``
     - in
     - 1
     - clk
     -
     - First structure of its BWmap. Registered with the structure and not
       used for ordering, which comes from ``alloc_frame``.
   * - ``alloc_frame``
     - in
     - 2
     - clk
     -
     - Low two bits of the downstream frame count of the BWmap that carried
       the structure. This is the same count that the PHY uses for its
       upstream frames.
   * - ``alloc_flag_valid``
     - in
     - 1
     - clk
     -
     - One-cycle pulse: a structure taken earlier is flagged errored.
   * - ``alloc_flag_frame``
     - in
     - 2
     - clk
     -
     - Frame tag of the flagged structure.
   * - ``alloc_flag_start``
     - in
     - 16
     - clk
     -
     - StartTime of the flagged structure, the effective StartTime for a
       chained one (see Chained structures).
   * - ``alloc_operation``
     - in
     - 1
     - clk
     -
     - Level, 1 while the PLOAM state is Operation.

AXI4 read master (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read uses one ID, INCR bursts and full 128-bit beats. ARID, ARSIZE and
ARBURST are not ports; the interconnect takes the AXI defaults for absent
signals (size equal to the bus width, INCR).

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``axi_arvalid``
     - out
     - 1
     - clk
     - 0
     - From an output register.
   * - ``axi_arready``
     - in
     - 1
     - clk
     -
     -
   * - ``axi_araddr``
     - out
     - 32
     - clk
     - 0
     - Byte address, 16-byte aligned. A read never crosses a 256-byte
       boundary.
   * - ``axi_arlen``
     - out
     - 8
     - clk
     - 0
     - Beats minus one, 0 to 15.
   * - ``axi_rvalid``
     - in
     - 1
     - clk
     -
     -
   * - ``axi_rready``
     - out
     - 1
     - clk
     - 0
     - Registered. High in every cycle in which the core is out of reset.
   * - ``axi_rdata``
     - in
     - 128
     - clk
     -
     - Byte at address ``16n + k`` in bits ``[8k+7:8k]`` (little-endian
       lanes).
   * - ``axi_rresp``
     - in
     - 2
     - clk
     -
     - Non-zero: the beat is used as returned, the error is counted
       (AXI_ERROR_COUNT) and sets IRQ_STATUS.AXI_ERROR.
   * - ``axi_rlast``
     - in
     - 1
     - clk
     -
     - Registered and not used; beats are counted from ``axi_arlen``.

PHY (east edge)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``phy_sched_valid``
     - out
     - 1
     - clk
     - 0
     - A schedule is offered. Registered.
   * - ``phy_sched_ready``
     - in
     - 1
     - clk
     -
     - The PHY takes the schedule at an edge where both are high.
   * - ``phy_sched_frame``
     - out
     - 2
     - clk
     - 0
     - Frame tag, the grant's ``alloc_frame``.
   * - ``phy_sched_start``
     - out
     - 16
     - clk
     - 0
     - StartTime, in 4-byte words of the upstream frame.
   * - ``phy_sched_words``
     - out
     - 15
     - clk
     - 0
     - Burst length in 128-bit words, the sum of ``ceil(GrantSize / 4)`` over
       the grants of the burst.
   * - ``phy_sched_profile``
     - out
     - 2
     - clk
     - 0
     - Burst profile.
   * - ``phy_sched_fwi``
     - out
     - 1
     - clk
     - 0
     - FWI bit.
   * - ``phy_flush``
     - out
     - 1
     - clk
     - 1
     - Level: withdraw every schedule that has not started. Registered.
   * - ``phy_flush_ack``
     - in
     - 1
     - clk
     -
     - Level: the PHY has withdrawn them and has no burst in progress.
   * - ``phy_req``
     - in
     - 1
     - clk
     -
     - Strobe: the PHY takes one word.
   * - ``phy_data``
     - out
     - 128
     - clk
     - 0
     - Burst word from an output register. Byte ``k`` in bits
       ``[8k+7:8k]``, byte 0 first on the line.

AHB-Lite slave and interrupt (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     -
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     -
     - Byte address. Bits [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     -
     - IDLE and BUSY are ignored, NONSEQ and SEQ start an access.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     -
     -
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     -
     - Only 2 (32 bits) is served; any other size gets ERROR.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     -
     -
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     -
     - Previous transfer complete on the bus.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1
     - Registered.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0
     - Registered. 1 is ERROR.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 0
     - Registered.
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - 0
     - Level interrupt, registered in the ``hclk`` domain. High while any bit
       of IRQ_STATUS AND IRQ_ENABLE is set.

Handshakes
----------

Allocation stream
~~~~~~~~~~~~~~~~~

A structure is taken at every edge where ``alloc_valid`` and ``alloc_ready``
are both high, together with ``alloc_first`` and ``alloc_frame``. The framer
may change ``alloc_data`` freely while ``alloc_ready`` is low; ``alloc_valid``
need not stay high. ``alloc_ready`` is a flop: it is high at edge *k* only if
the engine can take one more structure whatever happens at edge *k*. It is
low while the core is in reset and may fall at other times; the framer must not
depend on when. It is always high when the core is out of reset, the intake
holds no structure and the grant table has a free entry. The intake keeps back
no spare entries, so every entry of the table can fill.

Structures are taken and discarded without a count while ``alloc_operation``
is low, while a rewind caused by leaving Operation has not finished, and while
CTRL.ENABLE is 0. A structure with a bad HEC, one whose Alloc-ID matches no
enabled queue, one that arrives out of order and one too small for its own
overhead words are dropped and counted (see the specification, section
Intake), and so is a chained structure that cannot continue a chain (see
below).

``alloc_flag_valid`` is a pulse and needs no ready. The flag is delayed through
the intake so that it is applied after every structure taken at or before the
edge that sampled it; a flag can therefore never miss a structure that is
still in the intake. A flag matches every grant in the table whose frame tag
and StartTime equal ``alloc_flag_frame`` and ``alloc_flag_start``. Flags are
ignored while ``alloc_operation`` is low and while the core is in reset.

``alloc_operation`` is sampled through one flop. A falling edge starts a stop
(see Rewind below); it has no other timing relation to the stream.

Chained structures
~~~~~~~~~~~~~~~~~~

A structure with StartTime 0xFFFF is chained: it continues the burst of the
structure taken just before it. Its effective StartTime is the predecessor's
effective StartTime plus the predecessor's GrantSize, and it is matched by
flags under that value, so the framer must compute it the same way when it
flags a chained structure. Each grant of a burst occupies exactly its own
``ceil(GrantSize / 4)`` words from its effective StartTime. A chained structure
is dropped and counted in CHAIN_DROP_COUNT when:

* the structure taken just before it was discarded or dropped for any reason;
* it carries ``alloc_first``, or its ``alloc_frame`` differs from that of its
  predecessor;
* its chain already holds 16 grants;
* its effective StartTime would be 0xFFFF or more, or is not a whole number
  of 128-bit words (four StartTime units) after the StartTime of the chain's
  first structure;
* the chain was closed by a gap (below), or its burst was closed because the
  grant table was full with it (see the specification, section Scheduler).

A chain stays open only while structures keep coming. At every ``clk`` edge at
which ``alloc_valid`` is sampled low while ``alloc_ready`` is high and the
engine holds no unchecked structure, a gap count rises by one, and an edge
with ``alloc_valid`` high clears it. When the count reaches 64 the chain is
closed. The framer must offer the structures of one chain with fewer than 64
such edges between them. The edge that takes a structure clears the count
and the edge right after it never counts, so after a take at edge *k* the
next structure of the chain continues it if it is taken at edge *k+65* or
earlier. The two rules above already hold a burst within the 32,767 words
of ``phy_sched_words``, so no structure is dropped for the length of its
burst. While ``alloc_ready`` is low the count stands still,
so the framer may drop ``alloc_valid`` while it waits.

The same count closes the last chain of a BWmap: its burst's schedule is
offered only after the next structure arrives or 64 counted edges have passed,
up to about 1 us after its last structure. This rests on the ONU's response
time in XGS-PON, about 35 us between the downstream frame that carries a BWmap
and the upstream frame that it describes, so a burst's StartTime lies tens of
microseconds after its structure.

A flag withdraws the one allocation that it names, and the later grants of its
chain keep the effective StartTimes computed from the flagged structure's
GrantSize. Where the framer's error can affect a structure's StartTime or
GrantSize, the framer must flag that structure and every later structure of
its chain, one pulse each.

AXI read channels
~~~~~~~~~~~~~~~~~

AR follows the AXI rules: ``axi_arvalid`` stays high with stable address and
length until the handshake. At most 32 reads and at most 128 beats are
outstanding. ``axi_rready`` is high in every cycle in which the core is out of
reset, because every read is issued only when its data already has room, so R
is never stalled. Beats must return in issue order (one ID). Two kinds of read
share AR: descriptor fills (always two beats, ARLEN 1) and payload reads (1 to
16 beats). Fills have priority when both are ready in the same cycle.

Every descriptor fill reads a 32-byte block that holds at least one
descriptor at or above Q_CONSUMER and below Q_PRODUCER. A block can be read
more than once. While the next SDU of the queue being fetched is 64 bytes or
shorter, the engine reads up to 16 of that queue's descriptors ahead of it.
When it turns to another queue, it reads the blocks of those that it has read
but not yet used again once that queue has room.

PHY schedule channel
~~~~~~~~~~~~~~~~~~~~

The engine offers one schedule per burst, in grant order, with
``phy_sched_valid``. A burst is one grant or a chain of grants. Its schedule
carries the frame tag, StartTime, burst profile and FWI of its first grant and
the total length of its grants, and it is offered only once the burst's last
grant is known and every grant of it has been scheduled. A burst of at most
six words is offered only once every grant of it has also been fitted and the
engine is not building its words (specification, section Underrun). The fields
stay stable while valid is high, and valid stays high until a handshake, with
one exception: valid drops without a handshake in the cycle in which
``phy_flush`` rises. The engine never drives ``phy_sched_valid`` and
``phy_flush`` high together, and it offers no schedule while ``phy_flush`` or
``phy_flush_ack`` is high.

The PHY must start the schedules it has taken in the order taken. A schedule
is started when the PHY gives the first strobe of its burst, no earlier than
the second edge after the handshake (edge *k+2* for a schedule taken at edge
*k*), because an earlier strobe can find the burst's first words not yet in
the output FIFO. The PHY starts a schedule in the upstream frame whose count
has ``phy_sched_frame`` as its low two bits, at ``phy_sched_start``, and
strobes ``phy_sched_words`` times for it. It starts no schedule while
``phy_flush`` is high. It never drops a taken schedule except under a flush.

Flush
~~~~~

The flush is a four-phase level handshake.

#. The engine raises ``phy_flush``.
#. The PHY discards every schedule it has taken and not started, lets a burst
   in progress run to its last strobe, and then raises ``phy_flush_ack``.
#. The engine lowers ``phy_flush``.
#. The PHY lowers ``phy_flush_ack``. The engine sends the next schedule only
   after it has seen ``phy_flush_ack`` low.

Every strobe that the engine sees before ``phy_flush_ack`` rises belongs to
schedules taken before the flush; after it rises, the engine knows exactly
which grants started. A schedule handshake in the last cycle before
``phy_flush`` rises is a normal commit, and that schedule is then withdrawn by
the flush like any other that has not started.

``phy_flush`` is 1 in reset. After the core leaves reset it stays 1 until
``phy_flush_ack`` has been seen high, then falls; the first schedule is offered
after ``phy_flush_ack`` has been seen low again. So schedules of an earlier
reset epoch are always dropped by the PHY, and strobes of a burst that was in
progress when the core was reset all arrive before the engine offers a new
schedule. A flush during normal operation is raised by every rewind (see the
specification, section Rewind) and stays high until the rewind has executed.

Strobe and data timing
~~~~~~~~~~~~~~~~~~~~~~

``phy_req`` has no ready. When it is sampled high at edge *k*, the word it
takes is driven on ``phy_data`` from edge *k+2* to edge *k+3*. In cycle terms,
a strobe in cycle N gives the word in cycle N+3. In every cycle that carries no
word, ``phy_data`` is zero. Strobes in consecutive cycles give words in
consecutive cycles.

The engine counts strobes. The first strobe seen when no burst is in progress
starts the oldest schedule that the PHY has taken and not started; the burst
then takes exactly ``phy_sched_words`` strobes. A strobe seen when no burst is
in progress and no taken schedule is waiting is answered with a zero word and
changes nothing else. This covers the strobes of a burst that was in progress
when the core was reset. Strobes while the core is in reset are ignored and
``phy_data`` stays zero.

If a strobe finds its word missing (an underrun), the word sent is an idle
word and the rest of the burst is sent as described in the specification,
section Underrun. The word count of the burst never changes.

AHB-Lite
~~~~~~~~

Every access takes wait states while it crosses into ``clk`` and back. The
address phase is sampled at an edge where ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. In the following cycle ``ahb_hreadyout`` goes low, the
request crosses the bridge, and the access completes with ``ahb_hreadyout``
high and, for a read, ``ahb_hrdata`` valid in the same cycle. An access
usually takes seven to nine ``hclk`` cycles of data phase; the count depends on
the phase of the two clocks, and a master must not rely on it. ``ahb_hwdata``
is sampled at the first edge of the data phase.

ERROR is the usual two-cycle response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high). It is given without crossing the bridge
for an access with ``ahb_hsize`` other than 2, and for any access while the
``hclk`` side sees the core in reset. An access also ends with ERROR when the
core enters reset before the ``clk`` side has acknowledged it. If the core
enters reset after the acknowledge, while the acknowledge is still on its way
to ``hclk`` (about the last three ``hclk`` cycles of the data phase), the access
ends with either OKAY or ERROR. With OKAY, a read returns the value that the
register held before the reset. A write that ends with ERROR may or may not
have taken effect. An OKAY never carries data that the reset has changed or
that belongs to another access.

Reads of unmapped addresses return zero with OKAY; writes to them and to
read-only registers are ignored with OKAY.

Registers
---------

All registers are 32 bits wide and live in the ``clk`` domain; ``rst_n``
resets every one of them. Addresses are byte offsets. Bits not listed read as
zero and ignore writes.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 8 9 46

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - [0] ENABLE
     - RW
     - 0
     - 1: structures are taken into the grant table. 0: they are discarded
       without a count. Grants already in the table are sent either way.
   * -
     -
     - [13:4] ONU_ID
     - RW
     - 0
     - ONU-ID in the burst header.
   * -
     -
     - [24:16] IND
     - RW
     - 0
     - Indication field of the burst header.
   * - 0x004
     - STATUS
     - [0] OPERATION
     - RO
     - 0
     - ``alloc_operation`` as sampled.
   * -
     -
     - [1] REWIND
     - RO
     - 0
     - A rewind is pending or executing.
   * -
     -
     - [2] FLUSH
     - RO
     - 1
     - Value of ``phy_flush``.
   * -
     -
     - [13:8] GRANTS
     - RO
     - 0
     - Grants in the table.
   * - 0x008
     - IRQ_STATUS
     - [11:0]
     - W1C
     - 0
     - Event bits, listed below. An event sets its bit; writing 1 clears it.
   * - 0x00C
     - IRQ_ENABLE
     - [11:0]
     - RW
     - 0
     - Same bit positions. ``ahb_irq`` is the OR of STATUS AND ENABLE.
   * - 0x010
     - PLOAM_CTRL
     - [0] PENDING
     - RW1S
     - 0
     - Software writes 1 after filling PLOAMU. The engine clears it, and sets
       PLOAM_SENT, at the strobe of the last PLOAMu word of a burst if PENDING
       was 1 when that word was loaded into the output FIFO. Writing 0 has no
       effect.
   * - 0x040 to 0x06C
     - PLOAMU_0 to PLOAMU_11
     - [31:0]
     - RW
     - 0
     - PLOAMu message, 48 bytes. Message byte ``4n + j`` is in bits
       ``[8j+7:8j]`` of PLOAMU_n.

IRQ_STATUS and IRQ_ENABLE bits:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - HEC_DROP
     - a structure is dropped for its HEC
   * - 1
     - UNMATCHED
     - a structure matches no enabled queue
   * - 2
     - ORDER_DROP
     - a structure is dropped as out of order
   * - 3
     - SMALL_DROP
     - a structure is dropped, or a grant deleted, because it cannot hold its
       overhead words
   * - 4
     - FLAG_AFTER_COMMIT
     - a flag finds its grant committed or started
   * - 5
     - FLAG_MISS
     - a flag is counted in FLAG_MISS_COUNT
   * - 6
     - UNDERRUN
     - a burst underruns
   * - 7
     - AXI_ERROR
     - a beat returns with non-zero ``axi_rresp``
   * - 8
     - PLOAM_SENT
     - a PLOAMu message is sent, as given for PLOAM_CTRL
   * - 9
     - REWIND_DONE
     - a rewind has executed
   * - 10
     - BURST_DONE
     - the last word of a burst is strobed
   * - 11
     - CHAIN_DROP
     - a chained structure is dropped because it cannot continue a chain

Counters
~~~~~~~~

Counters are read-only, 32 bits, wrap from 0xFFFFFFFF to 0, and are cleared
only by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 26 65

   * - Address
     - Name
     - Counts
   * - 0x080
     - HEC_DROP_COUNT
     - structures with a non-zero syndrome or odd parity
   * - 0x084
     - UNMATCHED_COUNT
     - structures whose Alloc-ID matches no enabled queue
   * - 0x088
     - ORDER_DROP_COUNT
     - structures dropped as out of order
   * - 0x08C
     - SMALL_DROP_COUNT
     - structures, and grants that had to open a burst, too small for their
       overhead words
   * - 0x090
     - FLAG_AFTER_COMMIT_COUNT
     - flags that found their grant committed or started
   * - 0x094
     - FLAG_MISS_COUNT
     - flags that matched no grant in the table, also when the intake dropped
       the flagged structure. A flag for a structure that has passed the
       intake's checks but is not yet in the table is not counted if the table
       then drops that structure.
   * - 0x098
     - UNDERRUN_COUNT
     - bursts that underran
   * - 0x09C
     - AXI_ERROR_COUNT
     - beats with non-zero ``axi_rresp``
   * - 0x0A0
     - BURST_COUNT
     - bursts whose last word was strobed
   * - 0x0A4
     - WORD_COUNT
     - words strobed in bursts (stray strobes are not counted)
   * - 0x0A8
     - REWIND_COUNT
     - rewinds executed
   * - 0x0AC
     - CHAIN_DROP_COUNT
     - chained structures that could not continue a chain

Queue registers
~~~~~~~~~~~~~~~

Queue ``q`` (0 to 15) has eight words at ``0x100 + 0x20 q``. Offsets:

.. list-table::
   :header-rows: 1
   :widths: 9 18 14 8 8 43

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - Q_ALLOC
     - [13:0] ALLOC_ID
     - RW
     - 0
     - Alloc-ID served by this queue (T-CONT).
   * -
     -
     - [16] MATCH
     - RW
     - 0
     - 1: structures with this Alloc-ID are taken.
   * - 0x04
     - Q_BASE
     - [31:5] BASE
     - RW
     - 0
     - Byte address of descriptor 0 of the ring, 32-byte aligned. Bits [4:0]
       read as zero.
   * - 0x08
     - Q_SIZE
     - [3:0] SIZE_LOG2
     - RW
     - 2
     - The ring holds ``2^SIZE_LOG2`` descriptors. Values 0 and 1 act as 2.
   * - 0x0C
     - Q_PRODUCER
     - [15:0]
     - RW
     - 0
     - Producer index, free-running. Software writes it after posting
       descriptors.
   * - 0x10
     - Q_CONSUMER
     - [15:0]
     - RO
     - 0
     - Consumer index, free-running. Descriptors below it have been sent
       whole and their buffers may be reused.
   * - 0x14
     - Q_OCCUPANCY
     - [23:0]
     - RW
     - 0
     - Buffer occupancy reported in the DBRu word, in 4-byte words.

Descriptor ``i`` of queue ``q`` is at ``Q_BASE + 8 (i mod 2^SIZE_LOG2)``.
Software must keep ``Q_PRODUCER - Q_CONSUMER`` (modulo 65,536) at most
``2^SIZE_LOG2``, and must not post a descriptor at index ``i`` before
``i - 2^SIZE_LOG2`` is below Q_CONSUMER.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Ring read against ring write, same word
     - Cannot occur. A word is read only in a cycle after the one that wrote
       it, and space is reserved before a read is issued, so a write never
       hits a word that has not been read.
   * - Descriptor fill write against descriptor read, same row
     - Cannot occur. A row is read only after its fill write has completed,
       and a fill writes a slot only after the scheduler has consumed its
       descriptor. A read of a consumed descriptor that was already under way
       ends within two cycles, long before a fill for the slot can return.
   * - AHB read against a counter update in the same cycle
     - The read returns the value before the update. The update is not lost.
   * - AHB write of 1 to an IRQ_STATUS bit against a new event on that bit
     - The bit stays set.
   * - AHB write to PLOAM_CTRL against the engine clearing PENDING
     - If both land in the same cycle, PENDING ends set.
   * - AHB write to Q_PRODUCER while the engine reads it
     - The 16-bit value changes in one ``clk`` cycle, so the engine sees the
       old or the new value, never a mix. Descriptors up to the new index are
       used from the cycle after the write lands. Order is free.
   * - AHB write to PLOAMU_n, Q_OCCUPANCY, CTRL.ONU_ID or CTRL.IND while a
       burst is being prepared
     - Each burst word is built from register values at most two cycles older
       than the cycle in which that word is loaded into the output FIFO,
       which can be up to eight words ahead of the strobe. Software should write PLOAMU only while
       PLOAM_CTRL.PENDING is 0. Order is otherwise free.
   * - AHB write to Q_ALLOC, Q_BASE or Q_SIZE of a queue in use
     - Q_ALLOC applies to structures checked after the write lands; grants
       already in the table stay. A descriptor fill already chosen when
       Q_BASE or Q_SIZE is written may use the old or the new value of each,
       and cached descriptors stay. Software should change them only with
       MATCH at 0, no grant of the queue in the table and no posted descriptor
       of the queue waiting to be filled.
   * - Error flag against the scheduler starting the same grant
     - Order is free. If the flag is applied first, the grant is deleted and
       nothing else changes, except that the next grant of its chain opens a
       burst. If the scheduler starts the grant first, the flag
       causes a rewind. The SDU order on the line is the same in both cases.
   * - Error flag against a structure still in the intake
     - The flag is applied after the structure has been inserted.
   * - Chained structure against the gap count
     - A chained structure offered after the gap count has reached 64 is
       dropped as CHAIN_DROP; one offered while the count is 63 or less
       continues its chain.
   * - Error flag against the chained grant that follows it
     - A flag for a grant still accepted deletes it when the scheduler
       reaches it, whether or not its chained successor has arrived; the
       successor then opens a burst of its own. A flag for a grant whose
       burst has started or starts before the flush silences every later
       grant of its queue until the rewind executes, as given below for the
       last strobe. Grants of other queues are sent as prepared.
   * - Chained structure against the close of its burst
     - The burst stays open while its chain is open in the intake or a
       chained structure of it waits there. An unchained grant accepted
       behind the burst, also one that arrived earlier with a later
       StartTime, waits until the chain has finished. The chain is cut only
       by the gap count, a structure that does not continue it, a flag or a
       drop, or a grant table that is full with the burst from rank 0 on, in
       which case the rest of the chain is dropped as CHAIN_DROP.
   * - Error flag against the last strobe of its grant's words
     - A grant's words end with the last of its own ``ceil(GrantSize / 4)``
       strobes (the trailer for the last grant of a burst). A flag sampled
       more than two edges before the edge that samples that strobe counts as
       during the grant: a rewind follows, every later grant of the same
       queue, in the same burst or in a later burst that goes out before the
       rewind executes, sends idle words in place of its ring and bridge
       words (its DBRu word is still sent), and the SDUs of the flagged grant
       and of those silenced grants are sent again later. A flag sampled
       more than two edges
       after it counts as after the grant: no rewind, and FLAG_AFTER_COMMIT
       if the grant's end has not yet been reported, FLAG_MISS if it has.
       Within two edges either way the order is free. No SDU is lost and the
       order on the line is kept in every case.
   * - Two flags in consecutive cycles, or a flag during a rewind
     - Each is applied in turn. Flags while a rewind is pending mark their
       grants and are covered by the same rewind, up to a flag sampled five
       edges before ``phy_flush`` falls, which the grant table applies in the
       cycle of the execution. A later flag meets its grant after the
       execution, as in the row on the scheduler starting the same grant.
   * - Flush against a schedule handshake
     - A handshake in the cycle before ``phy_flush`` rises commits the
       schedule, and the flush then withdraws it.
   * - Strobe during a rewind
     - A strobe of the burst in progress is answered normally. A strobe with
       no burst in progress and no taken schedule gets a zero word.
   * - ``alloc_operation`` falling during a rewind
     - The pending rewind becomes a stop and deletes every grant.
   * - Fill read and payload read both ready for AR
     - The fill goes first.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` resets the whole ``clk`` domain: intake, grant table, scheduler,
queue state, descriptor cache state, fetch, AXI master, realign, ring
pointers, burst unit, the register file and counters, and the ``clk`` half of
the AHB bridge. The interconnect port shares this reset, so no AXI read is
outstanding afterwards. The contents of the SRAM macros are not cleared; no
state refers to them after reset.

While ``rst_n`` is low, and until ``bpe_reset_sync`` releases the core (the
second rising edge of ``clk`` with ``rst_n`` high), the ports show:
``alloc_ready`` 0, ``axi_arvalid`` 0, ``axi_araddr`` 0, ``axi_arlen`` 0,
``axi_rready`` 0, ``phy_sched_valid`` 0 with all schedule fields 0,
``phy_flush`` 1 and ``phy_data`` 0. Strobes and flags are ignored. On the
``hclk`` side every AHB access gets ERROR, and ``ahb_irq`` falls within three
``hclk`` edges because IRQ_STATUS is cleared.

Counting edges from the first rising edge of ``clk`` with ``rst_n`` high as
edge 1, the core is released at edge 2. At edge 3, ``alloc_ready`` and
``axi_rready`` rise, so a structure offered in the first cycle after the reset
ends is taken at edge 4. ``phy_flush`` stays high until the PHY has
acknowledged it. An AHB access whose address phase is sampled within the first
two ``hclk`` edges after ``rst_n`` rises gets ERROR; one sampled more than
five ``clk`` cycles plus three ``hclk`` cycles after ``rst_n`` rises is served
normally.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

``hresetn`` resets only the AHB front end and its half of the bridge, and the
``hclk`` flop of ``ahb_irq``. Registers, counters and all traffic continue.
While it is low and until its synchronizer releases, ``ahb_hreadyout`` is 1,
``ahb_hresp`` 0, ``ahb_hrdata`` 0 and ``ahb_irq`` 0.

If an access was crossing the bridge when ``hresetn`` fell, the ``clk`` side
completes it on its own, and the bridge is idle again once the ``clk`` side has
seen the request fall. A write in that case may or may not take effect; no
other access can be started by the reset, because the ``clk`` side waits for
the request to be low before it accepts a new one.

Counting edges from the first rising edge of ``hclk`` with ``hresetn`` high as
edge 1, the front end is released at edge 2. An address phase sampled at edge
1 or 2 falls while the front end is still held by its synchronizer and is
ignored: the front end keeps its reset outputs, so the data phase ends with
OKAY, a read returns zero and a write is dropped. A master on the same reset
must not start a transfer before its own synchronizer releases. An address phase sampled at edge 3, the first
cycle after the reset ends, is served normally, with extra wait states if the
``clk`` side is still finishing an access from before the reset. ``ahb_irq``
shows the interrupt state again from about three ``hclk`` edges after the
release.

Scan
~~~~

With ``scan_mode`` at 1 the reset synchronizers pass their inputs directly, so
the testers control every reset, and the clock gates are opened only by
``scan_en``. The functional testbench keeps ``scan_mode`` and ``scan_en`` at 0.
