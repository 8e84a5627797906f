R7: the interface strip at the column's foot, and global routing that converges
===============================================================================

Run R7 took the netlist of R6 (RTL 48ba8f7 with the wrapper registers kept,
64,066 cells) through the flow of commit c05afaf: the interface strip only
as wide as its cells need, at the foot of the burst column (x from 2,898.9
to 3,042.4 um under the ring, 531 cells), placement density 0.42 as in R6,
and R6's fanout trees and clock tree (build folder r15). Its global route
and detailed routing ran with the routing stage of commit e89c1c2's
adjustments and without repair at global routing (build folder r18, from
r15's tree database).

Variants tried on the way
-------------------------

Each from R6's netlist, judged at placement by a global route of three
rounds without the clock (met1/met2 adjustments 0.45/0.35):

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - Seen
   * - R6: strip from the logic region to the column, density 0.42
     - 11,846
     - logic band south of the descriptor cache, and the strip's nets over
       the lowest macros
   * - density 0.30, strip as R6 (build r13)
     - 23,948
     - the logic spread round the descriptor cache and overflowed there
       (x 400 to 1,000 um, y 1,600 to 2,000 um); placed -10.64 ns
   * - density 0.30, strip at the column (build r14)
     - 21,484
     - as r13; the strip's nets off the macros
   * - no strip, density 0.42 (build r12)
     - 73,956 after the tree
     - overflow round the descriptor cache; -1.547 ns after the tree
   * - strip at the column, density 0.42 (R7, build r15)
     - 10,961
     - the burst nets over the macros fell from 2,339 mentions in the
       congestion report to 118
   * - as R7 with routability-driven placement (build r16)
     - 8,116
     - 10.4 m of wire; -2.185 ns and TNS -3,634 ns after the tree's repair,
       so not taken further

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - 46.03% utilization, die 3293.6 x 2196.0 um, column 241 um wide
   * - detailed placement
     - -6.75 ns, TNS -5,810 ns before timing repair; 5.78 m of wire
   * - tree and repair
     - setup -0.516 ns, TNS -61.0 ns at ss (R6: -0.634 ns); hold +0.251
       (ss), +0.071 (tt), +0.026 ns (ff) with 312 hold buffers
   * - clock report on placement parasitics (``scripts/clock_report.tcl``)
     - insertion 5.23 to 5.99 ns at ss, 2.92 to 3.35 ns at tt, 1.88 to
       2.15 ns at ff; skew 0.768 ns at ss (over the 0.6 ns limit), 0.439 ns
       at tt, 0.268 ns at ff; clock-pin slew at tt at most 132.5 ps; port
       registers within 0.080 ns of the mean
   * - global route after the tree, 3 rounds
     - 15,580 at 0.45/0.35; 4,730 at 0.3/0.25; 1,348 after 8 rounds at
       0.3/0.25
   * - routing stage's global route, 20 rounds at 0.3/0.25
     - 11 minutes, 2,330 overflow (met2 1,147, met1 554), 9.65 m of wire
   * - timing on the global route
     - setup -9.72 ns, TNS -12,905 ns at ss; 7,846 slew and capacitance
       misses, the worst 8.1 ns, on register-file outputs such as
       ``u_regs.g_queue[15].index_q[1]`` (0.467 pF on an ``sdfrtp_1``)

Repair at global routing
------------------------

The routing stage's repair (``repair_design`` and ``repair_timing`` with
the incremental router) was still on ``repair_design``'s first pass after
40 minutes: each repeater it adds makes the router reroute its net, and in
a route with overflow left it takes the nets near the congestion with it
(``FastRouteCore::getCongestionNets`` under ``updateDirtyRoutes``, read
from the running process). Antenna repair on the global route inserted
5,696 diodes in its first round and was still rerouting their 4,488 nets
after 10 minutes. Both were stopped. The routing stage now reports the
timing of the global route and writes it; repair, hold included, runs on
the detailed route with the ECO's machinery (``flow/route_repair.tcl``),
which routes the whole design globally once after its edits and then only
the nets without wires in detail.

Detailed routing
----------------

``flow/route_detail.tcl`` on the global route of build r18, 13 threads,
adjustments 0.3/0.25: the router's violation count after each pass, read
from its log. The run was stopped with the session after the eighth pass,
still falling but more slowly.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - 0
     - 92,694
     - 12
   * - 1
     - 61,840
     - 17
   * - 2
     - 58,296
     - 17
   * - 3
     - 22,777 (met1 shorts 12,382, met1 spacing 4,419, met2 shorts 2,826)
     - 17
   * - 4
     - 11,381
     - 11
   * - 5
     - 8,098
     - 8
   * - 6
     - 6,312
     - 6
   * - 7
     - 5,635 (met1 shorts 2,792, met1 spacing 1,014, met2 shorts 863)
     - 6

Most of them are met1 shorts, where global routing at 0.3 left more met1
demand than the detailed router can place beside the cells' pins. Two
global routes of the same tree database, 8 rounds each, measured the trade:
0.45 on met1 with 0.25 on met2 gave 2,719 overflow and 272,331 met1 demand
(against 1,348 and 338,274 at 0.3/0.25), and 0.4/0.3 gave 4,003. The next
run keeps met2 at 0.25 and tries met1 at 0.45, judged by the first passes of
detailed routing.
