R5: the burst unit's interface in a strip under the ring, and the trimmed tree
==============================================================================

Run R5 took RTL 48ba8f7 (the netlist of R4, 63,837 cells) through the flow of
commit 598205e: the burst column of R4 plus a third region, a strip under the
ring from the logic region to the column, holding the burst unit's cells that
share a net of at most 64 loads with the logic; global placement on wire
length only; the clock tree with SRAM clock pins on their own buffers and the
leaf trim. It was judged at the tree's repair and at global routing. Detailed
routing was not started.

Why the strip
-------------

On R4's placement, 736 nets crossed the middle of the ring (x = 2,244 um),
180 of them in the channel over lane 0 and 150 in the one over lane 1. Besides
the ring's own write and read data (128 + 128 bits and 36 address bits), they
were the burst unit's interface: 128 bits of PLOAMu words, occupancy, history,
record and pointer copies. On R5's placement 200 or fewer nets cross there,
most of them ring data (a count of the nets with pins on both sides of that
line, read from the placed databases; the counting script is not part of the
repository).

Attempts on the way
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the strip as a second box of the burst region
     - the global placer diverged (``GPL-0307``)
   * - the strip as a region of its own, cells on any shared net
     - 3,702 cells and 111,000 um2 in the strip, since clock, reset and scan
       nets join every register to the logic; timing-driven placement did not
       converge at the top level (overflow 0.5 after 1,600 iterations,
       40 m of wire against 5 m); an unbuffered global route of the placement
       overflowed along the strip (511,849)
   * - nets of at most 64 loads only (the run)
     - 456 cells (378 registers) in the strip; unbuffered global route of the
       global placement 70,900
   * - timing-driven placement weighting nets only
     - 48 minutes against 4 without, for the same wire length (9.78 against
       9.75 m), so the run places on wire length only

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - die 3293.6 x 2196.0 um, utilization 45.95%; burst column 238.7 um
       wide, strip from x = 1,520.4 to 3,044.7 um up to y = 214.1 um
   * - global placement
     - 1.2 minutes at 8 threads, 9.72 m of wire
   * - repair and legalisation
     - worst setup -6.69 ns, TNS -13,028 ns before timing repair; the
       legaliser needed a wider reach for wire buffers over the macros, and
       repair buffers over the lowest ring row now join the strip's group
   * - tree and repair
     - setup -1.145 ns, TNS -485 ns at ss (R4: -0.337 ns, -16.16 ns); worst
       path ``u_burst.flush_done`` to the descriptor cache's read address; hold
       +0.184 (ss), +0.043 (tt), +0.020 ns (ff) with 218 hold buffers
   * - clock, placement parasitics, ss
     - sink latencies 5.24 to 5.76 ns, skew 0.52 ns (R4: 1.14 ns), 98% of
       sinks within 0.32 ns; worst clock-pin slew at tt 140 ps, none over
       150 ps (R4: 11 over)
   * - global route, 3 rounds, placed database without the clock
     - total overflow 86,683; what is left lies over the ring's macros
       (edges of no capacity) and in the logic band west of the ring at
       (1,000, 600) um, mostly the ring's write data (``u_ring.bank_data``)
   * - global route after the tree, 3 rounds, as R4 was judged
     - overflow 96,603 with met1/met2 adjustments 0.45/0.35 (R4: 29,589) and
       43,359 with 0.2/0.2 (R4: 7,801); wire length 12.3 and 12.1 m (R4:
       9.08 and 8.80 m); the most over bank 0 (x 1,600 to 2,000 um, y 800 to
       1,400 um), under the ring along the strip, and in the logic band
   * - global route of the routing stage, 20 rounds
     - still in its maze routing after three hours; stopped

Reading
-------

The strip takes the interface off the ring's middle, and the clock tree meets
the clock-pin slew limit at tt with half of R4's skew. Judged as R4 was, the
global route is worse, not better: a third more wire and three to five times
the overflow. The placement on wire length alone ends with 9.7 m of wire
against R4's 5.9 m after legalisation, and the strip's nets now run under the
ring as well. Global routing does not converge: the ring's own write data cannot get through the row
channels and the router takes it over the macros, and the logic, packed at
0.42 into a band beside the ring while the west third of the die stays empty,
adds its own overflow at the band. Placing on wire length alone cost setup
(-1.145 ns against -0.337 ns after the tree). The next floorplan has to give
the write data its own path into the ring (wider channels are limited to 80 um
by the specification) and spread the logic over the west of the die; the
placement must be timing-driven again, with its buffers in the regions.
