Athenry-BPE integration notes
=============================

Athenry-BPE is delivered to the chip as one flat hard block in sky130hd. It
holds nine SRAM macros (the eight of the staging ring and the descriptor
cache), runs on two asynchronous clocks and one supply pair, routes its
signals on met1 to met4 and carries its own power grid on met4 and met5. The
die is 3,293.6 x 2,196.0 um and the core 3,273.4 x 2,173.3 um (runs R9 to
R24). Two
revisions ship from the same RTL: the base revision ``athenry_bpe`` and the
industrial revision ``athenry_bpe_eco``, a hold and slew ECO on the routed
base database.

Neither revision is signed off yet, and the current RTL, with the loader
mend, the give-up of a late burst and the descriptor cache's window fills, has
no layout that meets timing (build r51 was stopped after the tree's repair
at -2.865 ns). The last
sign-off that met setup (run R24, of the RTL before those changes) met setup in both modes
(+0.000265 ns at ss in ``func``) and hold at ss, tt and ff, with no data pin
over its slew or capacitance limit and no antenna net. It left 77 SRAM address
and mask pins over the kit's 40 ps (worst 42.2 ps) and five small-SDU rate
goals of its RTL open. Routing, LVS and KLayout DRC were clean, and the port-register
window, clock-pin slew, clock skew (0.503 ns at ss), IR drop and the
functional, equivalence and gate-level checks passed. The figures below serve floorplanning and early chip timing.
Every figure names the run that
measured it.

Pins
----

Each interface sits on the edge that faces its neighbour and the logic that
serves it. The flow spreads each group evenly along its stretch of edge, on
the tracks of the edge's layer and in name order, from south to north on the
west and east edges and from west to east on the north and south edges.

======  ================================  ====  =====  ====================  ============
Edge    Ports                             Pins  Layer  Stretch (um)          Spacing (um)
======  ================================  ====  =====  ====================  ============
West    ``alloc_*``                         89  met3   y 469.5 to 1,726.2    14.28
North   ``axi_*``                          175  met2   x 585.4 to 1,465.8    5.06
East    ``phy_*``                          169  met3   y 248.5 to 2,076.4    10.88
South   ``ahb_*``, ``hclk``, ``hresetn``    89  met2   x 522.3 to 1,615.3    12.42
South   ``clk``, ``rst_n``, ``scan_*``      28  met2   x 1,665.0 to 2,447.4  28.98
======  ================================  ====  =====  ====================  ============

Positions and spacings are those of run R9's floorplan, read again from run
R16's final database, where they are unchanged (run R18's floorplan changes
no pin). Neighbouring pins of a group stand a whole number of
tracks apart, so each group's spacing is even, and the floorplan stops if a
group would stand closer than 5 um. Pins on met2 are 0.28 x 1.0 um and pins
on met3 1.0 x 0.3 um. On the east edge ``phy_data[63:0]`` come first, then
the PHY control pins, then ``phy_data[127:64]``, so each 32-bit lane lies
beside the ring row that feeds it. The descriptor cache sits one channel in
from the west edge under the north edge (x 83.3 to 563.0 um), and the AXI
pins run from its east side to the ring's west side.

We place a register that alone drives an output, or alone takes an input,
against the core edge beside its pin (457 port registers in run R9; sign-off
of run R16 counts 482 port registers on ``clk`` and 79 on ``hclk``). The
abstract LEF blocks every layer that the block uses, met5 included, so no
chip wiring may cross the block.

Clocks
------

=========  ========  =========  =====================  ==========================
Clock      ``func``  ``shift``  Setup / hold           Mean arrival at registers,
                                uncertainty            ss / tt / ff (run R24)
=========  ========  =========  =====================  ==========================
``clk``    12.0 ns   40.0 ns    0.36 / 0.04 ns         4.18 / 2.16 / 1.63 ns
``hclk``   16.0 ns   40.0 ns    0.36 / 0.04 ns         1.96 / 1.16 / 0.73 ns
=========  ========  =========  =====================  ==========================

``hclk`` clocks only the AHB front end and its half of the register bridge,
and ``clk`` everything else. The ECO revision raises the hold uncertainty to
0.06 ns. The two clocks are asynchronous, and every crossing between them is
inside the block (the bridge's request and acknowledge, the interrupt and the
core-ready status, each through a two-flop synchronizer), so the chip needs no
relation between them.

The mean arrivals are ``scripts/clock_report.tcl``'s on run R24's final
database with sign-off's parasitics. They are the block's insertion delay
from its clock pins, which chip timing must include, because the port budgets
below count from the clock at the block's registers. The specification aims
at 2.5 ns at ss for ``clk``; run R24's tree gives 4.18 ns, which is open. Its
skew after routing is 0.503, 0.340 and 0.233 ns at ss, tt and ff, within the
project's 0.6 ns. Seven registers of the burst unit have a clock delay cell of
their own, which the closing repair put there to meet setup. The 0.5 ns transition limit of clock nets applies from the
clock pins on; clock-pin slew at tt is within sign-off's 150 ps on run R24 (its
``clocks`` check passes).

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously.
Each is released inside the block through a two-flop synchronizer on its own
clock, so the chip need not synchronize them. The AXI interconnect port that
the block reads through must be reset by ``rst_n`` as well, because the block
expects no read to be outstanding after its own reset. The block keeps up
to 32 reads and 128 beats outstanding on one ID and takes R in every cycle, so
the interconnect port must accept 32 reads in flight. The interface
document, section Resets, gives every edge of the cases below.

While ``rst_n`` alone is low, the whole ``clk`` domain is held, the registers
and counters included. The SRAM contents are kept but not used afterwards.
``alloc_ready``, ``axi_arvalid``, ``axi_rready`` and ``phy_sched_valid`` are
0, ``phy_flush`` is 1 and ``phy_data`` is 0, strobes and flags are ignored,
every AHB access gets ERROR, and ``ahb_irq`` falls within three ``hclk``
edges. The core is released at the second ``clk`` edge with ``rst_n`` high,
and a structure offered in the first cycle after that is taken at edge 4.
``phy_flush`` stays high until the PHY acknowledges it, so the PHY drops every
schedule from before the reset. An AHB access sampled more than five ``clk``
and three ``hclk`` cycles after ``rst_n`` rises is served normally.

While ``hresetn`` alone is low, only the AHB front end, its half of the bridge
and the ``hclk`` flop of ``ahb_irq`` are held, and traffic, registers and
counters carry on. ``ahb_hreadyout`` is 1 and ``ahb_hresp``, ``ahb_hrdata``
and ``ahb_irq`` are 0. An access that was crossing the bridge is completed by
the ``clk`` side, and a write in that case may or may not take effect. After
release an address phase at the first two ``hclk`` edges is ignored (OKAY, a
read returns zero, a write is dropped), and one at edge 3 is served normally.

With ``scan_mode`` at 1 both synchronizers pass the raw reset, so in test the
resets are controlled from the pins.

Port budgets
------------

The SDC sets an external delay on every port against the clock of its
interface. The budget left inside is the period less the external delay and
the 0.36 ns setup uncertainty.

=====================================  ========  ========  ========  ========================================
Ports                                  Clock     External  Inside    At the pins
=====================================  ========  ========  ========  ========================================
``phy_*``                              ``clk``   7.8 ns    3.84 ns   input and output registers
``axi_*``                              ``clk``   5.4 ns    6.24 ns   AR output register, R input registers
``alloc_*``                            ``clk``   6.6 ns    5.04 ns   input register, ``alloc_ready`` register
``ahb_*``                              ``hclk``  6.4 ns    9.24 ns   registered HREADYOUT, HRESP, HRDATA, IRQ
``scan_in[10:0]``, ``scan_out[10:0]``  ``clk``   4.8 ns    6.84 ns   idle in ``func``
``scan_in[11]``, ``scan_out[11]``      ``hclk``  4.8 ns    10.84 ns  idle in ``func``
every port in ``shift``                own       16.0 ns   23.64 ns  40% of the 40 ns shift period
=====================================  ========  ========  ========  ========================================

The budgets rest on these assumptions, which the chip must meet:

* Every input, clocks and resets included, is driven by a
  ``sky130_fd_sc_hd__buf_2``, and every output carries 20 fF.
* Delays count from the mean clock arrival at the block's registers, not from
  the clock pin. Before the clock tree the reference is the ideal clock, and
  after it the clock pin of the register whose arrival is nearest the mean.
  Insertion delay therefore cancels on port paths, and only its 5% derate and
  each port register's offset from the mean come out of the budget. Sign-off
  allows 0.5 ns of offset in ``func``. On run R24 ``scripts/clock_report.tcl``
  measured 0.163 ns at ss on ``clk`` (a PHY schedule register) and 0.027 ns
  on ``hclk``, with no port register over.
* The minimum delays are 0 ns. Inputs may change from the reference edge on,
  and outputs change no earlier than that edge.
* Port transitions are held to the data-net limit, 1.5 ns in the base and
  1.0 ns in the ECO revision.

``scan_en`` and ``scan_mode`` are timed against both clocks, with 4.8 ns in
``func`` and 16.0 ns in ``shift``, and the functional mode holds them at 0 by
case analysis. The assertion path of each reset from its pin is bounded at
12.0 ns.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. The SRAMs' own supply
pins carry the same names and the flow joins them to the core grid, so neither
the RTL nor the hand-off netlist has a supply connection. Standard cells sit
on met1 rails of 0.48 um. Straps of 1.6 um run vertically on met4 and
horizontally on met5 at 60 um pitch per net, with ``vccd1`` and ``vssd1``
alternating every 30 um. The met4 straps stop at the SRAM halos. Each SRAM has
full-height met4 supply straps of its own, which the core's met5 straps cross
and join through via4.

The block is fed only at the ends of its met5 straps on the west and east
edges, not along them. Each net has 36 straps and so 72 feed pins, each
10 x 1.6 um on met5 at the die edge (runs R2 to R16). The chip grid must reach these
pins on both edges.

Static IR drop is analysed on the workload's activity at the typical corner,
with 6 mW added for each of the nine SRAM macros (54 mW in all). The limit is
3% per rail, counted from the block's feed pins. The chip's own drop up to the
pins adds to it, so the chip's budget must leave the block its 3%.

==========  =====  ==========================================================
Rail        Limit  Measured
==========  =====  ==========================================================
``vccd1``   3%     0.94% (16.9 mV) in run R24
``vssd1``   3%     0.98% (17.7 mV) in run R24
==========  =====  ==========================================================

Block power on the workload at tt_025C_1v80, from sign-off's power check on
run R24's final netlist with the workload's activity, is 213.1 mW. It splits
into 94.2 mW in the SRAMs' own models, 47.7 mW in the clock network, 45.9 mW
in registers, 25.3 mW in combinational cells and 0.15 mW of leakage.

Scan
----

The block is full scan with clock gating. The flow swaps in the scan registers
and stitches twelve chains after placement in order of location, so the chain
order is known only from the final netlist. No chain mixes clocks, so there
are no lockup latches, and no chain ends on the first stage of a synchronizer.
Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.

========  ========  ===============================================
Chains    Clock     Registers per chain (R24)
========  ========  ===============================================
0 to 10   ``clk``   1,431 to 1,433, 15,746 in all
11        ``hclk``  89
========  ========  ===============================================

``scan_en`` is the shift enable of every scan register and the test input of
every clock gate, so all gated clocks run while it is 1. ``scan_mode`` is 1
for the whole test. It makes the reset synchronizers pass the raw resets, and
it gates every ``scan_out``. Each chain reaches its port through an AND with
``scan_mode``, so ``scan_out`` stays 0 in functional mode, as in the RTL.

In shift, ``scan_en`` and ``scan_mode`` are 1, the tester holds ``rst_n`` and
``hresetn`` high, and both clocks run at 25 MHz. A load of the longest chain
then takes 1,433 cycles, or 57.3 us. ``make scan-shift`` on the final netlists
of runs R14, R16, R18, R20, R22, R23 and R24 traced all twelve chains (15,835 scan registers in R24, none
outside a chain), shifted a stream through them without a mismatch, and saw
every ``scan_out`` at 0 with ``scan_mode`` at 0.

Modes and constraints
---------------------

Two modes are constrained, and sign-off checks both. The constraint files
are in ``flow/``. The flow's own stages read ``athenry_bpe.sdc``, which leaves
``scan_en`` and ``scan_mode`` free. The functional file sets its case analysis
and then reads those constraints, the shift file stands alone, and each ECO
file reads the base file of its mode and tightens the two industrial margins.

=========  ===========================  ===============================  ==========================================
Mode       Base revision                ECO revision                     Held by case analysis
=========  ===========================  ===============================  ==========================================
``func``   ``athenry_bpe_func.sdc``     ``athenry_bpe_eco_func.sdc``     ``scan_en`` and ``scan_mode`` at 0
``shift``  ``athenry_bpe_shift.sdc``    ``athenry_bpe_eco_shift.sdc``    ``scan_en``, ``scan_mode`` and both resets at 1
=========  ===========================  ===============================  ==========================================

Every mode applies 5% early and late derates on cells and nets, and 10% on
the SRAMs, whose kit Liberty is typical only. Timing through a macro is
therefore an estimate.

Hand-off views
--------------

``make views`` writes the base revision's views into ``build/views``.

====================================================  ===================================================
File                                                  Contents
====================================================  ===================================================
``athenry_bpe.gds``                                   layout, with the cell and SRAM layouts merged
``athenry_bpe.lef``                                   abstract, every used layer blocked
``athenry_bpe.v``                                     final netlist, scan chains included
``athenry_bpe_func.sdc``, ``athenry_bpe_shift.sdc``   the mode constraints as read on the final database
``athenry_bpe_{slow,typical,fast}.spef``              parasitics from the kit's maximum, nominal and minimum rules
``athenry_bpe_{slow,typical,fast}.lib``               timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
====================================================  ===================================================

Each timing model is written in a session that has only its own corner
loaded, and without the SDC's driving cell, which the model would count into
every input arc. ``make views`` has been run on run R14's final database
(flow commit 5a6be35); its slow, typical and fast models differ as they
should (``phy_data[0]`` clock-to-output 4.96, 2.81 and 1.88 ns into the
smallest load). Those views carry R14's open items and serve floorplanning
and early chip timing only.

``make eco`` writes the industrial revision's database, DEF, netlist and GDS
into ``build/eco`` (``7_eco.odb``, ``7_eco.def``, ``7_eco.v`` and
``7_eco.gds``), but no LEF, SPEF or Liberty. Its outline, pins and grid are
those of the base, so the base LEF also describes it.

Revisions
---------

The base revision is the flow's routed database. The industrial revision is a
script on that database, equivalent to the unchanged RTL, that raises the hold
margin and tightens data-net slew for aging. Both ship.

========================================  ===============  ==========================
Target                                    ``athenry_bpe``  ``athenry_bpe_eco``
========================================  ===============  ==========================
Hold uncertainty                          40 ps            60 ps
Transition limit, data nets               1.5 ns           1.0 ns
Transition limit, clock nets              0.5 ns           0.5 ns
Setup uncertainty                         360 ps           360 ps
Added instances                                            at most 3%
Resized or moved instances                                 at most 2%
Hold buffers                                               under 8% of the cell area
========================================  ===============  ==========================

The ECO may resize cells, add slew buffers and hold delay cells, move new and
resized cells (every unchanged cell is locked during legalization), reroute
the changed nets on met1 to met4, add antenna diodes and refill. Setup must
stay met. The logic, the clock tree, the macros, the ports with their pins and
pin order, the outline, and the grid on met5 and via4 are frozen. The
revision's sign-off compares all of these but the macros, which stay fixed,
against the base database. The instance budgets are counted against the 76,023
cells of run R20's routed layout (cells with signal pins, macros and antenna
diodes aside), and ``make hold-buffer-share`` fails when the configuration's
count is not the base's.

The script has been tried on the databases of runs R2 (E1), R14 (E2), R17
(E3) and R19 (E4), none of which meets the base's own targets. On R19 it
added 0.31% instances and resized or moved 2.05%, over the 2% budget, mostly
to bring data nets from the base's 1.5 ns to the revision's 1.0 ns, and its
reroute ended with 33 router violations; no industrial layout is signed off
yet.
