R3: the burst unit in a column at the PHY edge
==============================================

Run R2 placed all logic west of the staging ring, the burst unit included,
while its PHY registers sat at the east edge. Its worst setup path, most of
its slew and capacitance misses and its antenna nets came from the 0.7 to
2.8 mm wires between the two. Run R3 takes the same synthesized netlist (RTL
1740785, as in R2) through a floorplan that gives the burst unit a placement
region between the ring and the PHY pins. Four ways of placing it failed
before one worked; they are recorded here because each failed on a property
of the placer rather than of the design.

Burst membership
----------------

Synthesis is flat, so only registers keep the unit's name. The floorplan
takes every ``u_burst`` register and the read port's pin registers, then adds
each combinational cell whose loads are all members or PHY ports, until
nothing changes. This found 9,401 cells and 117,800 um2 (registers counted as
their scan twins). At the placement density of 0.55, plus a quarter for
repair buffers and the tree, the column is 124 um wide, and the ring moves
one channel west of it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Attempt
     - What was seen
     - Conclusion
   * - A. Region with the macro halo and channel blockages in place
     - ``GPL-0302 Target density 0.5500 is too low for the available free
       area. Automatically adjusting to uniform density -0.0100``. The
       region of 266,581 um2 was given 2,950,568 um2 of fixed area, which is
       the sum of every blockage on the die; its overflow stayed at 1.056
     - The placer counts all blockages inside each region. Blockages must be
       lifted while it runs
   * - B. Blockages lifted during global placement, restored for
       legalisation
     - The burst unit filled its column and no burst endpoint missed at
       placement (worst -1.66 ns, in ``u_desc_cache``), but 13,410 cells went
       into the ring's channels, 950 registers of ``u_regs`` among them.
       Global routing after the tree had not finished after 33 minutes (R2:
       6 minutes) and was stopped
     - The channels need another keep-out
   * - C. Fixed ``fill_8`` stand-ins (44,696) in the channels' free sites
       during placement
     - Overflow stalled at 0.125 from iteration 600 to 2,500 while the
       wirelength grew from 4.7 to 17.9 m; stopped
     - Cells placed into the channels at the start cannot leave them
   * - D. A second pass with the burst unit held, blockages back, channel
       cells moved west first (density 0.55, then 0.70)
     - Overflow stalled at 0.12 to 0.15 in both, wirelength rising; stopped
     - Not pursued
   * - E. A second region for all other logic, west of the ring, at the
       placement density of 0.55 (the legaliser crashed with both regions,
       signal 11 in its padding check, so the logic region goes before
       legalisation)
     - Channels clear. Placed -4.54 ns (``u_intake`` syndrome paths), -0.538
       ns after the tree's repair, hold met at ss, tt and ff with 219 hold
       buffers. Global routing still in its maze passes after 35 minutes;
       stopped
     - The logic packed into a band along the ring's west side
   * - E2. As E with the allocation pins on 30% of the west edge instead of
       60%
     - Placed -17.9 ns, the intake's logic spread over the die
     - Rejected; pins as before
   * - F. As E at a placement density of 0.42 (column 162 um)
     - Placed -1.48 ns, TNS -40.4 ns; -0.422 ns after the tree's repair, hold
       met with 226 hold buffers. Global routing again not converging (below)
     - The floorplan needs the RTL whose burst interface is registered

Global routing of F
-------------------

A global route of F's tree database with three congestion rounds ended in
69 seconds with congestion::

    met1            715977        319391           44.61%             9 /  1 / 40237
    met2            820250        304842           37.16%             2 / 10 / 11174
    met3            853487        326693           38.28%             8 /  1 / 15368
    met4            578097        140470           24.30%             1 /  6 / 1887
    Total          2967811       1091396           36.77%            20 / 18 / 68666

Summed over 200 um tiles, the overflow lies over bank 0's lower two rows (x
from 1,600 to 2,200 um, y from 200 to 1,000 um), where the macros leave only
met4, and in the channel mouths beside them. These are the nets between the
logic west of the ring and the burst column. In RTL 1740785 the burst unit
reads the whole Q_OCCUPANCY and PLOAMu tables from the register file, 768
bits (``cfg_occupancy``, ``cfg_ploam``), besides its records and pointers;
with the unit in the west they never crossed the ring. The chained-allocation
RTL selects the occupancy and PLOAMu words in ``bpe_regs`` and registers
every signal between the burst unit and the west units, so the floorplan's
next run takes that RTL.

The clock tree on F read 0.921 ns of skew at ss before routing (0.522 at tt),
over the 0.6 ns limit, with insertion from 5.26 to 6.19 ns at ss; on E it read
0.577 ns. Eight clock pins at tt were over 150 ps (183.7 ps), all on the
write-data registers at the SRAM pins, whose leaves are sparse.

R2's tree after routing
-----------------------

``scripts/clock_report.tcl`` on R2's final database with sign-off's
extracted parasitics gave 3.25 ns of skew at ss, 1.95 ns at tt and 1.17 ns at
ff, the latest register at 8.55 ns. One traced path shows the mechanism: a
tree net at level 6 carried 0.60 pF after routing and reached a chain of four
``clkbuf_4`` balance buffers with a 2.61 ns edge and 1.37 ns of wire delay;
195 registers arrived after 7 ns. That tree had 3,095 balance buffers, one
set per leaf. R3's tree balances per group of leaves with 402.

What was not run: detailed routing, extraction and sign-off of any R3
placement. The run table gives R3 at the tree's repair.
