R19 and R20: the repairs' global route, clock trim, and the cache's read port
=============================================================================

Run R19 is build r34: run R18's database up to its first detailed route
(build r33, floorplan of 1251425), taken through the repair stages of commit
fec9fe7 with the fix of 47df796 (branch r34so, commit d03dcb8), routing stages
on 8 threads (``ROUTE_THREADS=8``), and signed off from a checkout of d03dcb8
with ``signoff run signoff/athenry_bpe.toml --record``.

Run R20 is build r35: RTL 48ba8f7 (synthesis of build r33, unchanged), run
from the floorplan through every stage with the floorplan of 5a95cd3 and the
repair stages of 47df796, routing stages on 14 threads, and signed off from
main at 47df796. Make took its stage hashes when it started, at 5a95cd3; the
repair stages, which began after 47df796 had landed, ran that commit's
scripts, and ``make hash-adopt`` recorded them after the run.

What changed
------------

- Global route of the changed nets (``flow/eco_route.tcl``). Each repair
  stage routes globally again and gives every unchanged net its old guides
  back, so only the changed nets keep the new route. With the flow's layer
  adjustments, that route's congestion rounds sent some of them far round
  the crowded logic beside the descriptor cache: in R18's second repair
  stage the Q net of ``u_regs.g_queue[2].index_q[10]`` went from 56 to
  289 fF, and sign-off's worst path began on its neighbour's Q net at
  246 fF. The route now runs with no layer adjustment.
- Clock trim (``flow/clock_trim.tcl``, from ``flow/eco.tcl`` in the base's
  two repair stages). On the extracted route, a group of registers behind a
  tap root or clock gate whose mean late arrival comes after the median by
  more than half of its last pad's delay loses that pad; no cell is added.
  The parasitics are then estimated and read again: without that the next
  repair stopped with EST-0104 (build r34's first attempt, and a probe on
  build r33's first repair database).
- The descriptor cache's read port (``flow/floorplan.tcl``). The burst unit
  took the pin registers of every SRAM read port as its own, the descriptor
  cache's included: ``u_desc_cache.u_sram.read_address_n_q[0..7]`` and the
  gates feeding them stood in the burst column and strip, 2.9 mm from the
  SRAM pins that they drive (on R18: x 2,909 to 3,044 um; their pin drivers
  at x 71 to 162 um). Only the ring's read ports go with the unit now.
  ``scripts/check_floorplan.tcl`` fails on any register of another unit in
  the burst regions (R18's placement: 9), and its bad input moves a
  descriptor cache register into the column.

Probe x1a
---------

R18's second repair stage run again on build r33's first repair database
with the global route of the changed nets at no layer adjustment (the same
repairs: 75 added, 92 resized, 34 moved), 7 threads, then extracted by
``flow/extract.tcl`` and timed with the flow's SDC:

.. list-table::
   :header-rows: 1

   * - Item
     - R18's stage (build r33)
     - probe x1a
   * - detailed route of the changed nets, first pass / after it
     - 8,479 / 1,121 after the second pass
     - 804 / 0 after the sixth pass
   * - setup at ss, extracted
     - -2.06 ns, TNS -91.3 ns
     - -1.60 ns, TNS -61.0 ns
   * - slew and capacitance pins at ss
     - 145 and 8
     - 13 and 3
   * - worst path
     - ``u_regs.g_queue[2].index_q[7]`` to ``u_desc_cache.pick_queue_q[3]``
     - ``u_grant_table.committed_count_q[2]`` to
       ``u_desc_cache.u_sram.read_address_n_q[3]``, whose last 3.5 ns ran
       through gates at the strip's foot (x 2,909 and 3,047 um, y 188 um)
       and back up the column: the cause of the floorplan change

Stage figures
-------------

Estimates are on the changed nets' placement parasitics; "extracted" is
``flow/extract.tcl`` on the routed database at the start of the next repair
stage, with sign-off's rules.

.. list-table::
   :header-rows: 1

   * - Step
     - R20 (build r35)
     - R19 (build r34)
   * - floorplan
     - burst unit 13,391 cells (R18: 13,416), strip 466 cells (R18: 483);
       ``make check-floorplan`` passes
     - R18's
   * - tree repair
     - -0.620 ns, TNS -56.6 ns
     - R18's: -0.651 ns, TNS -86.1 ns
   * - first global route; after its repair, new global route
     - overflow 122, -3.05 ns, TNS -5,195 ns; overflow 93, -1.15 ns, TNS
       -124 ns
     - R18's
   * - first detailed route
     - 94 violations, 87 of them at x 3,000 to 3,100 um, y 100 to 200 um
       (where the strip meets the column); 345 antenna nets
     - R18's: 46 violations, all in the logic; 328 antenna nets
   * - first repair stage
     - extracted -1.05 ns, TNS -76.1 ns, 216 slew and 38 capacitance pins;
       clock trim 78 pads of 245 groups; estimated -0.28 ns; 38 added, 97
       resized, 34 moved, 17 hold buffers; route of the changed nets 107
       violations, all but one at x 3,030 to 3,070 um, y 140 to 190 um;
       after three antenna rounds 419 violations there and 7 antenna nets
     - extracted -1.41 ns, TNS -47.3 ns, 135 and 27 pins; clock trim 96
       pads of 256 groups (latest late arrival 4.971 ns, median 4.504 ns);
       estimated -0.56 ns; 44 added, 109 resized, 42 moved, 4 hold buffers;
       route of the changed nets 0 violations; after three antenna rounds
       132 violations, all at x 3,000 to 3,100 um, y 100 to 200 um, and 3
       antenna nets
   * - second repair stage
     - extracted -0.81 ns, TNS -19.1 ns, 14 and 3 pins; clock trim 10 pads;
       estimated -0.022 ns (1 endpoint); 89 added, 89 resized, 27 moved, 67
       hold buffers; 133 router violations left, 0 antenna nets
     - extracted -1.44 ns, TNS -86.8 ns, 13 and 3 pins (R18's stage: -2.39
       ns, 281 and 12); clock trim 15 pads; estimated -0.44 ns; 77 added,
       79 resized, 33 moved, 45 hold buffers; 192 router violations left, 0
       antenna nets

With the changed nets routed at no adjustment, a repair stage no longer makes
the extracted slack worse: on R19 the first repair stage went from -1.41 ns
to -1.44 ns on its extraction (R18: to -2.39 ns), and its slew misses from
135 to 13 (R18: to 281).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - R20
     - R19
     - R18
   * - verdict
     - FAIL: setup in shift had no row in signoff/pending (added after the
       run); setup in func and electrical open; every other check passes
     - FAIL: routing and LVS fail; setup and electrical open
     - FAIL (stale rows of signoff/pending)
   * - setup, func, ss
     - -0.825 ns, 56 endpoints, TNS -12.0 ns
     - -1.160 ns, 460 endpoints, TNS -110.3 ns
     - -2.064 ns, 320 endpoints, TNS -91.4 ns
   * - setup, shift, ss
     - -0.059 ns (1 endpoint, the register bridge's 12 ns max_delay)
     - +0.115 ns
     - +0.028 ns
   * - hold at ss, tt, ff (func)
     - +0.240, +0.088, +0.047 ns
     - +0.280, +0.112, +0.049 ns
     - +0.278, +0.110, +0.049 ns
   * - slew over 1.5 ns at ss; capacitance at ss
     - 10 pins (worst 1.901 ns); 2 pins
     - 29 pins (worst 2.183 ns); 5 pins
     - 145 pins (worst 3.958 ns); 7 pins
   * - antenna nets
     - 0
     - 0
     - 0
   * - routing rules, LVS shorts
     - pass, 0
     - fail (met1 and met2 shorts at x 3,039 to 3,058 um, y 179 to 186
       um), 4 shorts there
     - pass, 0
   * - KLayout DRC
     - pass
     - pass
     - pass
   * - clock skew at ss / tt / ff (``make clock-report`` on sign-off's
       parasitics), insertion at ss
     - 0.582 / 0.363 / 0.224 ns, PASS; 4.18 ns
     - 0.426 / 0.331 / 0.221 ns, PASS; 4.27 ns
     - 0.626 / 0.292 / 0.198 ns, FAIL at ss; 4.31 ns
   * - port registers, worst offset at ss
     - 0.240 ns (alloc), window 0.5 ns
     - 0.159 ns (alloc)
     - 0.196 ns
   * - IR drop, worst rail
     - 0.96% (vssd1; vccd1 0.92%)
     - 0.96% (vssd1; vccd1 0.91%)
     - 0.96%
   * - power at tt on the workload
     - 206.2 mW
     - passes
     - 207.4 mW
   * - utilization (sign-off's figure)
     - 49.8%
     - passes
     - 49.8%
   * - gatesim, rtl, equiv, bench, coverage, mutants, crossings
     - pass
     - pass
     - pass

``make scan-shift`` on R20's final netlist traced all twelve chains (15,075
registers, none outside a chain) and shifted through them: SCAN SHIFT PASS.

The router's last violations of both runs, and every LVS short, lie in one
corner: where the interface strip's east end meets the burst column, at
x 3,030 to 3,070 um, y 140 to 200 um. A box of 60 by 70 um there (x 3,020 to
3,080 um, y 130 to 200 um) holds 331 antenna diodes and 185 other cells, 75%
of its area, on R20's first route (R18: 242 diodes, 66%): the diodes of the
long link nets from the logic, which the route stage's antenna repair puts
at their loads, the link registers in the strip. R18's first route had no
violation there and its repair stages ended with none. R19 started from that
route, and its repair stages' antenna rounds, routing the diodes' nets again
at no layer adjustment, left 132 and then 192 router violations there. R20's
first route already had 87 of its 94 violations there; its last detailed
route left 133 router violations, yet sign-off's routing and LVS checks found
no rule violation and no short on its final database.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, ss
     - -0.825 ns, ``u_regs.g_queue[3].index_q[10]`` to
       ``u_desc_cache.pick_queue_q[3]``
     - +0.240 ns, ``u_ring.g_bank[0].g_lane[1].u_sram.write_data_q[17]`` to
       its SRAM
   * - func, tt
     - +1.448 ns, ``phy_sched_ready`` to ``u_burst.offer_q[3]``
     - +0.088 ns, the same SRAM input
   * - func, ff
     - +2.310 ns, the same path
     - +0.047 ns, ``u_queue_state.g_queue[8].fetch_index_q[5]`` to
       ``u_scheduler.sched_finish_index[1]``
   * - shift, ss
     - -0.059 ns, ``u_ahb_bridge.reg_address[3]`` to
       ``u_regs.reg_read_data[6]`` (path delay group, 12 ns max_delay)
     - as func
   * - shift, tt and ff
     - +6.026 and +8.446 ns, the same path
     - as func

In R20's func path at ss the launch register's Q net carries 145 fF: the
size-1 scan register takes 2.0 ns to drive it (slew 1.87 ns), a third of the
path's logic time; the path then runs through 20 gates into the descriptor
cache's queue pick. R19's worst path (-1.160 ns) was
``u_desc_cache.pick_queue_q[1]`` to ``u_desc_cache.candidate_count_q[0]``,
with two repair buffers driving 308 and 160 fF and a scan-enable register at
the end whose setup time is 0.94 ns.

What is left
------------

- Setup in func at ss, -0.825 ns over 56 endpoints, and the 10 slew and 2
  capacitance pins, all on nets in the logic between the register file and
  the descriptor cache; the repairs' estimates ended at -0.022 ns, so about
  0.8 ns still comes from nets whose routes exceed their estimates
  (size-1 registers driving 145 fF).
- Setup in shift at ss, -0.059 ns on one path under the register bridge's
  12 ns max_delay (R18: +0.028 ns); not yet worked on.
- The corner where the interface strip meets the burst column holds 331
  diodes in 60 by 70 um; R20 passed sign-off's routing and LVS checks there,
  R19 did not. The diodes belong to the long link nets, which the route
  stage's antenna repair ends at their loads; repeaters on those nets, or
  link registers spread along the strip, would take them away.
- Clock skew at ss is within 0.6 ns on R20 (0.582 ns) with 18 ps to spare;
  R19, on R18's placement, gave 0.426 ns.

ECO trial E4 on R19
-------------------

``make eco`` with the revision's script (whose route of the changed nets now
runs at no layer adjustment) on R19's final database and sign-off's
parasitics of R19, from the checkout of branch commit d03dcb8, 8 threads,
beside R20's sign-off:

- Before the ECO: hold with 60 ps met at ss, tt and ff; 3,476 pins over
  1.0 ns (E3 on R17: 4,228); setup -1.16 ns, TNS -110.3 ns.
- repair_design resized 1,133 cells and put 190 buffers on 683 nets, and 43
  driver buffers went on the nets still over; no slew or capacitance miss
  was left on the estimates, and no hold buffer was needed; setup on the
  estimates -1.01 ns, TNS -89.7 ns.
- 233 cells added (0.31% of R19's 75,887 base cells), 1,133 resized and 421
  moved (2.05% against the 2% budget), 3,682 nets and 763 unreadable ones
  routed again.
- The reroute converged where E3's had not: 33 router violations after its
  first detailed route and 33 after two antenna rounds, with no antenna net
  left (E3: 281, then 871). ``scripts/hold_buffer_share.tcl`` on the result:
  hold buffers 0.28% of cell area, macros and grid as in the base.
- Not signed off: its base fails routing and LVS, and the resized and moved
  cells are over budget. Most of the resizing serves the 1.0 ns slew limit
  on nets that the base repairs to 1.5 ns; a base repaired closer to 1.0 ns
  on the nets that cost no setup would leave the ECO less to do.
