R6: one set of pin registers per macro, and fanout trees by channel
===================================================================

Run R6 (build folder r11) took the RTL of R4 and R5 (48ba8f7) through the
flow of commit e7f3f04: synthesis with the wrapper registers kept, R5's
floorplan with the interface strip, the scan enable and reset trees built
again from the placement, and R5's clock tree. It was judged at the tree's
repair and by global routing; the routing stage was started and stopped
after its global route.

What R5's overflow was made of
------------------------------

Of the overflow in R5's three-round global route after the tree, 84% lay on
edges of no capacity, over the macros, where every routing layer is blocked.
Counting, on R5's tree database, the nets with pins in more than one of the
ring's channels (the macros' own pins left out) gave 768 such nets, each of
which has to cross a row of macros:

.. list-table::
   :header-rows: 1

   * - Nets
     - What they were
   * - 317
     - repeaters on long nets, many on the address, select and mask pins of
       lanes 1 to 3, driven from lane 0's registers
   * - 185
     - branches of the ``scan_en`` tree
   * - 58
     - branches of the ``core_rst_n`` tree
   * - about 170
     - register outputs with a scan input in another channel, most of them
       the burst unit's interface registers in the strip

The netlist had pin registers (address, select, mask and capture) only for
lane 0 of each bank: flat synthesis merges registers with equal inputs, and
the four lanes of a bank share their addresses and enables. Lane 0's
registers then drove all four macros of their bank across the rows. The
fanout trees of ``scan_en`` and ``core_rst_n`` were built in name order
before placement, so a group of 20 loads could lie in three channels.

Changes
-------

- Synthesis keeps every register of the two SRAM wrappers
  (``flow/synth_keep.tcl``, a hook on the elaborated design), so each macro
  has its own pin registers: 64,066 cells against 63,837.
- After global placement, the two trees are built again from the placed
  loads (``flow/fanout_tree.tcl``): loads inside the ring's width are split
  by channel (the strips under and over the ring count as channels), loads
  east of the ring form a part of their own, and each part gets its own tree
  with its root at the channel's west mouth, or under the ring's south-east
  corner for the east part. On R5's global placement this took the nets with
  loads in more than one channel from 131 to 28, none of them these trees'.
- The legaliser crashed after the tree's repair (signal 11 in
  ``PlacementDRC::checkPadding`` under ``groupRefine``), the same on a fresh
  read of the database. It passed with the tie cells' padding left off the
  two ties inside a region's group, so only ties outside groups are padded.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 64,066 cells, 3.10 mm2 with the macros
   * - floorplan
     - 46.03% utilization, die 3293.6 x 2196.0 um, strip of 531 cells
   * - detailed placement
     - -6.10 ns, TNS -6,807 ns before timing repair; 5.73 m of wire
       (R5: 9.7 m)
   * - tree and repair
     - setup -0.634 ns, TNS -132 ns at ss; hold +0.256 (ss), +0.057 (tt),
       +0.021 ns (ff) with 217 hold buffers
   * - global route, 3 rounds, placement without the clock
     - overflow 11,846 at met1/met2 adjustments 0.45/0.35 (R5: 86,683) and
       3,165 at 0.2/0.2; 8.8 and 8.5 m of wire
   * - global route after the tree, 3 rounds
     - 15,817 at 0.45/0.35 (R5: 96,603; R4: 29,589) and 4,064 at 0.2/0.2
       (R5: 43,359; R4: 7,801); 9.3 and 8.9 m of wire
   * - routing stage's global route, 20 rounds, 0.45/0.35
     - 22 minutes, 31,674 overflow (met2 15,224, met1 8,338), 11.5 m of
       wire: more rounds made it worse, as on R4; stopped before repair

Where the rest lies
-------------------

After 20 rounds, most of the overflow is in the south of the logic region
(x from 800 to 1,200 um, y from 200 to 600 um), on the register file's queue
pointers (``cfg_producer``, ``consumer_index``) and ``u_regs``, where the
logic sits at 0.47 to 0.57 of the area after repair while the west third of
its region stays empty; and under and over the lowest ring row (x from 1,600
to 2,800 um), on the interface registers of the strip (``link_ploam_words_q``
and the other ``link_*`` registers) whose loads lie up the burst column: the
placer spreads the strip's registers along its length, and their nets to the
column run diagonally over bank 1's lowest macro.

A variant without the strip, with the same netlist and trees (build r12),
overflowed 73,956 after the tree at 0.45/0.35, most of it round the
descriptor cache, and reached -1.547 ns after the tree's repair; it was not
taken further.

The next run spreads the logic (placement density 0.30 instead of 0.42) and
tries the strip at the column's end only.
