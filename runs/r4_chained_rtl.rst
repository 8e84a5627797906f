R4: the chained RTL on the burst-column floorplan, to the tree
==============================================================

Run R4 took RTL 48ba8f7 (chained allocations, registered burst interface)
through the flow of the commit that records it: synthesis with ``-nofsm``,
the burst column and logic region of R3, placement density 0.42, the
structured tree and hold repair at three corners. It was judged at the
tree's repair and at a global route of three congestion rounds; detailed
routing was not started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 63,837 cells, 3.10 mm2 (R2's RTL: 56,851 cells, 3.02 mm2)
   * - floorplan
     - die capped at 7,250,000 um2 (3293.6 x 2196.0 um), utilization
       45.95% at the floorplan; burst unit 13,387 cells, 174,165 um2, a
       column of 238.7 um
   * - detailed placement
     - -1.25 ns, TNS -315 ns (108 endpoints in ``u_fetch``, 87 in
       ``u_intake``)
   * - tree and repair
     - setup -0.337 ns, TNS -16.16 ns at ss; hold +0.038 (ss), +0.021 (tt),
       +0.020 ns (ff) with 288 hold buffers
   * - clock report, placement parasitics
     - insertion 5.02 to 6.12 ns at ss, skew 1.144 ns (ss) and 0.655 ns
       (tt), over the 0.6 ns limit; 11 clock pins at tt over 150 ps (worst
       231.1 ps, a write-data register at an SRAM pin); PHY registers
       within 0.182 ns of the mean
   * - global route, 3 congestion rounds
     - 55 s, total overflow 29,589 (met1 12,682, met2 9,736, met3 4,726,
       met4 2,445), against 68,666 for R3's netlist

The first legalisation failed with ``DPL-0036`` on 169 PHY port buffers.
``buffer_ports`` puts each buffer on its pin, outside the core, so the
region test did not count it as inside the burst column, and the legaliser
then had to keep it out of the column, 239 um away, beyond its reach. A
buffer now counts where it will be legalised, its place moved onto the core
(``join_regions`` in flow/load.tcl). With R3's narrower column the same
buffers had been legalised west of the column, away from their pins.

The overflow lies west of the ring at the mouth of the channel between rows
1 and 2 (x from 1,400 to 1,600 um, y from 1,000 to 1,200 um: 3,353 of it) and
over bank 0's lower rows, as in R3 but less than half as much. The nets named
there are mostly the ring's (3,984 mentions), the descriptor cache's (2,831)
and unnamed logic. Each row channel carries the write data of the row above
in from the west and bank 0's read data out to the east, at 73 um wide. Two more global routes of the same database tried lower layer adjustments
on met1 and met2 (0.2 each, met3 and met4 unchanged at 0.1):

.. list-table::
   :header-rows: 1

   * - Adjustments met1/met2
     - Congestion rounds
     - Overflow
     - Wirelength
     - Time
   * - 0.45 / 0.35 (the flow's)
     - 3
     - 29,589
     - 9.08 m
     - 55 s
   * - 0.2 / 0.2
     - 3
     - 7,801
     - 8.80 m
     - 41 s
   * - 0.2 / 0.2
     - 20
     - 13,319
     - 10.23 m
     - 7 min 23 s

More rounds made it worse, so the lower adjustments do not cure it alone. In
both the overflow stays at the ring's west side around its middle channel (x
from 1,400 to 1,800 um, y from 800 to 1,400 um), where the nets between the
logic and the burst column enter the ring. The next floorplan has to spread
those nets over all row channels and around the ring's north and south ends,
or shorten them, before detailed routing is worth starting.

The tree is the other open point: its skew before routing is already over
the limit at ss and tt, so the trunk's taps and the sparse write-data leaves
need balancing before the next routed run.
