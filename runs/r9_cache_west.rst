R9: the descriptor cache at the west edge, AXI pins east of it
===============================================================

Run R9 (RTL 48ba8f7, flow c25fc5c for the floorplan, 7c82eab for detailed
routing; build folder r25) takes R8's netlist through a floorplan that keeps
the routability of R8's probe r24 and meets the floorplan check's 5 um pin
pitch.

Floorplan
---------

Probe r24 had cleared the logic round the descriptor cache by starting the
175 AXI pins at the cache's east edge, but the pins then stood 2.76 um
apart. R9 moves the cache (still R180, under the north edge) to one channel
from the west edge of the core, x = 83.1 um, so that its read address pins
on its west side keep a 73 um channel; the AXI pins run from the cache's
east side plus the keep-out (568 um) to the ring's west side (1,478 um).
The spreading step of ``place_edge`` now takes a whole number of tracks
between neighbours, so the spacing is even: 11 met2 tracks, 5.06 um. The
floorplan stops with an error when a group of pins would stand closer than
``pin_pitch_min`` (5 um); a probe of this floorplan at a placement density
of 0.34, whose wider burst column moves the ring 57 um west, stopped there:

.. code-block:: text

   Error: floorplan.tcl, 561 175 pins on the north edge from 568.0 to 1426.0 um stand 4.60 um apart

R8's probe r23's 120 um channel between the ring and the burst column is
kept. The floorplan check (``scripts/check_floorplan.tcl``) passes on the
placed database, north edge pin pitch 5.06 um.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - R9 (build r25)
     - R8 (build r20)
   * - detailed placement, ss
     - -5.71 ns, TNS -5,903 ns
     - -6.75 ns, TNS -5,810 ns
   * - after the tree's repair, ss / tt / ff setup
     - -0.413 / +1.725 / +2.528 ns, TNS -18.2 ns
     - -0.516 ns, TNS -61.0 ns
   * - after the tree's repair, hold ss / tt / ff
     - +0.133 / +0.037 / +0.020 ns (225 hold buffers)
     - +0.251 / +0.071 / +0.026 ns
   * - global route, 20 rounds at 0.3/0.25/0.1/0.1
     - 216 overflow, 5 gcells of wire over SRAMs
     - 2,330 overflow, 1,117 gcells over SRAMs
   * - setup on the global route
     - WNS -8.76 ns, TNS -5,855 ns, 7,040 slew pins
     - WNS -9.72 ns

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            935916        323630           34.58%             1 /  0 /  5
   met2           1008606        379888           37.66%             0 /  1 / 36
   met3            867964        235907           27.18%             2 /  1 / 94
   met4            590126        154435           26.17%             1 /  2 / 81
   Total          3402612       1093860           32.15%             4 /  4 / 216

The overflow left is at the foot of the burst column (x 2,960 to 3,240 um,
y 480 to 580 um, 2 to 3 a 20 um bin) and in the interface strip. The worst
endpoints on the global route are the descriptor cache's pick and candidate
registers (``u_desc_cache.pick_queue_q[3]``, -8.76 ns), on nets whose
global route detours; their slew is repaired after detailed routing.

Two global-route probes on the same tree database judged higher
adjustments on the lower layers, which the kit's experience ties to shorter
detailed routing:

.. list-table::
   :header-rows: 1

   * - met1 / met2 adjustment
     - Overflow
     - Gcells over SRAMs
     - WNS
   * - 0.3 / 0.25 (the flow)
     - 216
     - 5
     - -8.76 ns
   * - 0.5 / 0.25
     - 4,486
     - 1,716
     - -11.76 ns
   * - 0.45 / 0.35
     - 27,780
     - 10,237
     - -19.26 ns

At 0.5 on met1 the overflow sits in the logic west of the ring, x 900 to
1,100 um and y 500 to 700 um, where the cell density (cell area over a
100 um bin, from the tree database) reaches 55 to 66%, against 40 to 50%
over most of the block. The flow keeps 0.3/0.25.

Detailed routing
----------------

The first detailed route (14 threads, no pass limit) gave 85,999, 58,058
and 54,730 violations after passes 0 to 2 (R8: 94,374, 56,343, 53,844),
about 17 minutes a pass, 38,830 of the first pass's on met1 shorts. It was
stopped in the fourth pass and started again with the pass limit of commit
7c82eab, so that the run reaches repair, the final stage and sign-off.

Clock tree
----------

``make clock-report`` on the tree database (placement parasitics, one
corner at a time):

.. code-block:: text

   corner slow clock clk: 14986 registers, 18 macro clock pins
     insertion registers     min  5.313  mean  5.572  max  5.876 ns
     skew all sinks 0.563 ns (limit 0.60), registers alone 0.563 ns
     clock pin slew max 240.0 ps (limit 500), 0 pins over
   corner typical clock clk: skew 0.300 ns, clock pin slew max 142.6 ps (limit 150)
   corner fast clock clk: skew 0.187 ns, clock pin slew max 105.9 ps
   PASS  clock report

The skew at ss is within the 0.6 ns limit on this placement (R7: 0.768 ns);
port registers are within 0.167 ns of the mean at ss (window 0.5 ns).
Insertion stays at 5.6 ns at ss against the specification's 2.5 ns aim.

The route with the pass limit repeated the first three passes exactly
(85,999, 58,058, 54,730) and went on to 21,084 and 10,308 after passes 3
and 4 (R8: 22,754 and 14,089). The report written after pass 4
(``5_route_drc.rpt-4.rpt``) gives where they are:

.. code-block:: text

   10308 violations
   Short met1 5681, Metal Spacing met1 2239, Short met2 1359,
   Metal Spacing met2 789, Metal Spacing met3 124, Short met3 87,
   Cut Spacing mcon 20, Short met4 4, Min Hole 4, Cut Spacing via 1

   100 um bin (x, y)   violations
   (3100, 500)         1332      burst column
   (900, 500)          1192      logic west of the ring
   (900, 600)           741
   (1100, 500)          661
   (1000, 500)          638
   (1000, 600)          534
   (700, 400)           394
   (700, 500)           365
   (900, 700)           343
   (700, 300)           327
   (1000, 700)          323
   (3200, 500)          295      burst column

They lie where the cells are densest. The tree database's cell density,
cell area over each 100 um bin, is 40 to 50% over most of the logic and the
column, and 53 to 66% in these bins (for example 59% at (1100, 700), 64% at
(1100, 800), 66% at (1000, 300), 53% at (3100, 500)); the global route's
remaining overflow is also at the column's bins. Global routing at higher
adjustments overflowed in the same bins (above). The detailed router's last
violations are therefore a matter of peak cell density, not of the
floorplan's channels.

Passes 5 and 6 left 6,424 and 4,724 violations (R8 after pass 6: 8,765),
and the stage stopped at its limit after 1 h 38 min (10 h 13 min of CPU),
with 1,692 nets over the antenna rule, which the repair stage takes.

Repair stage
------------

The repair stage (``flow/route_repair.tcl``, 14 threads) extracted the
detailed route at ss, tt and ff and found, before repair:

.. code-block:: text

   setup  ss -9.31 ns (TNS -6,881.88 ns), tt +0.81 ns, ff +2.04 ns
   hold   ss -0.26 ns, tt -0.18 ns, ff -0.12 ns
   slew 8,159 pins, capacitance 1,199 pins; 1,338 nets over the slew limit

The worst slew nets are ``nand2_1`` outputs with two loads whose routes run
far beyond their span (``_24008_``: 434 um span, slack -7.61 ns), the nets
that R8's global route already showed. ``repair_design`` resized 1,663 cells
and added 218 buffers (1,973 slew and 147 capacitance misses found), and
``repair_timing`` took setup from -5.739 ns (3,784 endpoints) to
-2.296 ns (79 endpoints, TNS -7.9 ns), worst at the descriptor cache's read
address register ``u_desc_cache.u_sram.read_address_n_q[3]``, now that the
cache sits at the west edge. Hold repair met +0.020 ns at all three corners
with 95 buffers. Slew then stood at 117 pins and capacitance at 25.

Legalisation and the changed nets: 562 cells added, 2,356 resized, 1,031
moved; 7,112 nets lost their wires for their pins and 814 for unreadable
wires. The detailed route of those nets (3 passes at most) stood at 307,887
violations halfway through its first pass, against 19,176 at the same point
of the full route's first pass: the resized and added cells sit under other
nets' existing met1 wires, so the router meets a short wherever a cell grew.
It was stopped there, since it could not end in the session. Repair of this
size on a routed database needs the changed cells' neighbours' wires ripped
up as well, or the repair before detailed routing.

Sign-off of the detailed route
------------------------------

To measure every class on the current RTL, the final stage took the
detailed route as it is (``FINAL_START=5_route.odb``, commit 5aaad95), and
``signoff run signoff/athenry_bpe.toml --record`` ran on it (commit 97a0a24, with the final
stage's net renaming, below). Its first attempt
stopped in Yosys on the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\core_rst_n_tree_channel0_root' because a signal
   with the same name was already created

The reset and scan-enable trees (``flow/fanout_tree.tcl``) named each
buffer's output net after the buffer, 1,056 nets in all. The final stage
now renames such nets (commit 97a0a24), and the trees name them apart from
the next placement on (commit 62024dd).

The second attempt (``build/signoff/full``, 7 cores) gave ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), equiv (6 of 6), crossings,
         coverage, grid, placement, macros, parasitics, corners, mutants,
         exceptions, constrained, sdc
   FAIL  structure    6 of 7: an allowance for alloc_first, which the
                      chained RTL now reads (taken out after the run)
   FAIL  gatesim      24 of 25, power 4 of 5, ir 2 of 3, rtl 7 of 8: only
                      their signoff/pending rows, since nothing fails
   OPEN  antenna      1,692 nets (worst ratio 1063.63 against 400)
   OPEN  electrical   slew 8,197 pins at ss (worst 9.111 ns), capacitance
                      1,200 pins (worst 977.2 fF against 341.5)
   FAIL  slack        setup func ss -9.312 ns (4,674 endpoints, TNS
                      -6,882 ns); setup shift ss -3.212 ns (52); hold
                      -0.256 (ss), -0.179 (tt), -0.117 ns (ff)
   FAIL  clocks       14 of 17: clock pin slew at tt 156.57 ps on 32 pins
                      (limit 150); port skew passes (its row is gone)
   FAIL  lvs          10 of 11: 170 shorts
   FAIL  routing      4 of 12: 3,639 rule violations, 981 shorts

IR drop is 0.91% on vccd1 and 0.96% on vssd1 from the workload's activity,
within 3%. The ``rtl`` check matched every register; 34 of its 46,311
compare points, the grant table's end-position entries, rest on 20,000
random cycles rather than a proof. The timing and electrical failures are
those of a route without repair: the repair stage on the same route
reached -2.296 ns, hold met and 117 slew pins before its reroute.

Probe r26: the cells padded in global placement
-----------------------------------------------

Build r26 is R9 with ``-pad_left 1 -pad_right 1`` on global placement (4
threads up to global routing, detailed routing on 8 threads instead of 14):

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (r25)
     - r26
   * - 100 um bins at 50% cell density or more, after the tree
     - 29 (45% or more: 84)
     - 6 (45% or more: 29)
   * - detailed placement, ss
     - -5.71 ns, TNS -5,903 ns
     - -7.75 ns, TNS -7,291 ns
   * - after the tree's repair, ss / hold ff
     - -0.413 ns, TNS -18.2 ns / +0.020 ns
     - -0.836 ns, TNS -250.7 ns / +0.020 ns
   * - global route (20 rounds)
     - 216 overflow, WNS -8.76 ns, 7,040 slew pins
     - 88 overflow, no gcell over an SRAM, WNS -3.56 ns, 6,244 slew pins
   * - detailed routing after passes 0 to 6
     - 85,999 / 58,058 / 54,730 / 21,084 / 10,308 / 6,424 / 4,724
     - 62,049 / 34,509 / 31,710 / 5,138 / 33 / 7 / 7
   * - detailed routing time, antenna nets left
     - 1 h 38 min on 14 threads, 1,692
     - 36 min on 8 threads, 1,664

The padding cut the peak density where R9's last violations lay, the
global route detours less, and detailed routing converged within its pass
limit in a third of the time; the flow takes it (commit 620fba8). The tree's
repair then leaves more to do (-0.836 ns), which the repair stage must take.

KLayout DRC, the last check (2,148 s into the run), found 786 violations at
the router's leftovers: 549 m1.2, 175 m2.2, 23 m1.7, 10 m2.7, 10 m3.2, 9
m1.1, 8 ct.2 and 2 m3.1.

Clock report on the routed layout
---------------------------------

``scripts/clock_report.tcl`` on R9's final database with sign-off's SPEF
of each corner:

.. code-block:: text

   corner slow clock clk: insertion registers min 6.048 mean 6.535 max 7.327 ns
     skew all sinks 1.278 ns (limit 0.60); clock pin slew max 251.8 ps
     port registers: worst offset 0.479 ns (axi_), window 0.50
   corner typical clock clk: skew 0.733 ns (limit 0.60)
   corner fast clock clk: insertion mean 2.357 ns, skew 0.433 ns
   FAIL  clock report

On the tree database (placement parasitics) the skew at ss was 0.563 ns;
the routed clock nets add 0.7 ns of spread at ss. The clock nets route on
the default rule (the tree's non-default rules stopped the incremental
router, GRT-0183), among the signal nets of the densest bins. The skew
after routing is open.

Repair stage on r26's route
---------------------------

``flow/route_repair.tcl`` (flow 7cfc405 and later, 10 threads) on r26's
detailed route, extracted here:

.. code-block:: text

   base            setup ss -4.70 ns (TNS -3,635 ns), hold ss -0.10, tt -0.16, ff -0.12 ns
                   slew 5,508 pins, capacitance 850 (R9: 8,159 and 1,199)
   after repair    setup ss -1.344 ns (75 endpoints, TNS -10.8 ns), worst at
                   u_desc_cache.u_sram.read_address_n_q[1]; hold +0.25, +0.05, +0.02 ns;
                   slew 74, capacitance 21
   changes         343 cells added, 2,126 resized, 719 moved;
                   6,183 nets rerouted for their pins, 754 for unreadable wires

The detailed route of the changed nets ended its first pass with
1,200,764 violations, against 62,049 for the first pass of the whole
design from nothing:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0     17      0      0      0      0      0      0      0
   Metal Spacing        0      0  12064      0 117350      0  14349      0    439
   Min Area             0      0  48140      0      0      0   9598      0    391
   Min Hole             0      0     57      0     57      0      0      0      0
   NS Metal             0      0      6      0      0      0      0      0      0
   Recheck             22      0   1815      0   2542      0   1320      0    338
   Short                0      2 199222      5 624951      2  93937      4  74136

It was stopped there. A probe then ran the router for one pass on r26's
unchanged detailed route, with no net ripped up (14 threads): it stood at 7
violations 70% through the pass when stopped at the session's end, the
7 that the route had left. The router reads the stored wires back as
written, so the million violations come from the repair's changes: the
2,126 resized and 343 added cells legalised under existing wires, and the
~7,000 rerouted nets forced through regions whose tracks the kept wires
already fill, since the global route gave every net new guides without the
kept wires. The next run either routes the whole design again after repair
(destroy every signal wire; the full route took 36 minutes on 8 threads on
r26) or repairs before detailed routing on the global route.
