R21: timing-driven global placement, and driver buffers in the ECO
===================================================================

Run R21 is build r36: run R20's netlist, floorplan and power grid (build r35),
placed again by ``flow/global_place.tcl`` of cdc7b0d and taken through every
later stage of that commit, routing stages on 14 threads, and signed off from
main at cdc7b0d with ``signoff run signoff/athenry_bpe.toml --record``. It
signed off worse than R20, so the placement went back to wire length alone
after it; R20 stays the best layout.

Where R20 failed
----------------

Own STA of R20's final database with sign-off's ss parasitics listed 56
failing endpoints in four groups:

- The PHY schedule handshake. ``phy_sched_ready`` enters at the middle of the
  east edge (y 1,031 um), but the cells that form the handshake and the next
  ``offer_q`` stood at the foot of the burst column, beside the interface
  strip (y 150 to 160 um), and the offer registers between them (y 300 to
  760 um): -0.62 ns at ``u_burst.offer_q[3]``, through three nets of 140 to
  240 fF.
- The descriptor cache's queue pick. The Q net of
  ``u_regs.g_queue[3].index_q[10]`` (a size-1 scan flop) extracted at 52 fF
  before the second repair stage and 136 fF after it, which routed it again
  over 597 um (its loads span 240 um) round the crowded logic west of it:
  -0.83 ns at ``u_desc_cache.pick_queue_q[3]``.
- The cache's candidate address, behind a chain of ten buffers that
  synthesis put on the candidate queue select (-0.61 ns), and its fill
  counters (-0.36 ns and less).
- The register bridge's read path under its 12 ns max_delay (-0.06 ns in
  both modes).

Placement had been on wire length alone since 598205e, because the
timing-driven weights took 48 minutes at the placer's six default overflows.

Probes
------

All on R20's databases, each timed by the stage's own report or by
``flow/extract.tcl`` and STA with the flow's SDC.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - pv1
     - R20's second repair stage again with ``repair_timing -setup_margin
       0.4 -skip_pin_swap``
     - estimated -0.342 ns (stuck at ``offer_q[0]``), 201 cells added, 418
       resized; extracted -1.56 ns at ``u_burst.committed_q`` (handshake),
       TNS -17.2 ns. Rejected.
   * - pv2
     - a second repair stage on R20's polished database
     - stopped on signal 11 in ``repair_timing`` (``UnbufferMove``, inside
       ``GlobalRouter::getPinGridPositions``). Not pursued.
   * - abc0
     - ABC's speed script (``ABC_AREA = 0``) in synthesis
     - 46,686 cells against 64,057 for the same 633,000 um2; after the
       tree's repair -2.352 ns, TNS -6,384 ns (R20: -0.623 ns, -215 ns).
       Rejected.
   * - gcn
     - ``global_route -critical_nets_percentage 10``
     - the first global route's timing identical to R20's (-3.05 ns, TNS
       -5,194.74 ns). Stopped.
   * - tdp
     - ``global_placement -timing_driven -keep_resize_below_overflow 0
       -timing_driven_net_reweight_overflow {64 40 20}``
     - placement 39 minutes (4 before); after repair_design -6.29 ns, TNS
       -7,864 ns (R20: -5.50, -10,869); after the tree's repair -0.552 ns,
       TNS -55 ns (R20: -0.623, -215). Taken.

In tdp the worst paths after the tree's repair are inside the grant table
and the burst unit; the handshake and the queue pick left the worst twenty.
The weights cost 35 minutes, almost all of it in the single-threaded
virtual repair at each of the three overflows. CI places the design too: a
clean-clone run of ``.ci/run`` on cdc7b0d, beside build r36, took 50 min
48 s against the 20-minute aim.

R21 through the stages
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R20 (build r35)
     - R21 (build r36)
   * - after the tree's repair, ss
     - -0.623 ns, TNS -215 ns
     - -0.552 ns, TNS -55 ns
   * - first global route, before its repair
     - -3.05 ns, TNS -5,195 ns
     - -2.61 ns, TNS -3,915 ns
   * - repaired global route
     - -1.15 ns, TNS -124 ns
     - -1.30 ns, TNS -39 ns
   * - first detailed route, router violations
     - 94
     - 85 (59 where the strip meets the column)
   * - first route extracted (first repair stage's base)
     - -1.05 ns
     - -1.64 ns; register bridge -1.20 ns
   * - first repair stage, extracted (second stage's base)
     - -0.81 ns; bridge -0.04 ns
     - -1.19 ns; bridge -0.24 ns
   * - second repair stage, estimated
     - -0.022 ns
     - +0.02 ns; bridge +0.04 ns
   * - sign-off, func, ss
     - -0.825 ns, 56 endpoints, TNS -12.0 ns
     - -1.491 ns, 37 endpoints, TNS -15.75 ns
   * - sign-off, shift, ss
     - -0.059 ns, 1 endpoint
     - -0.109 ns, 2 endpoints

The weights helped the estimates up to the global route and were lost once
the wires were real. R21's worst path at sign-off::

   u_desc_cache.pick_queue_q[1]/Q   sdfrtp_1  at (827, 1213) um
   rebuffer41238 .. load_slew37213  select tree, 4 buffers,  5.12 -> 9.80 ns
   _66146_/Y  a21oi_4  153.1 fF  1.647 ns slew  1.321 ns
   _66147_/Y  o22ai_4  103.7 fF                 1.111 ns
   _66268_/Y  nand2_4  141.7 fF                 0.538 ns
   u_desc_cache.candidate_count_q[1]/D  sedfxtp_2, setup 1.114 ns
   slack -1.491 ns

.. image:: r21_layout.png
   :alt: cells of R21's final layout (flow/layout_picture.py on build r36's 6_final.def)

The pick register stands beside the cache's SRAM in the north-west, and
the logic that it selects through stands 650 um south of it, next to the
register file and the queue state whose values it compares, so the path
crosses that distance twice. The same split holds R20's worst paths. Wire
length alone or weights do not change it: the next step is in the RTL (a
register stage between the queue pick and the candidate count) or in the
floorplan (the cache's pick logic given a region beside the register file).

Sign-off ended ``SIGNOFF FAIL athenry_bpe (not signed off): 26 passed;
failed: clocks; open: slack, electrical``. R21's other results: routing,
LVS, KLayout DRC and antennas clean; hold
+0.270, +0.098 and +0.048 ns at ss, tt and ff; 9 slew pins (worst 2.075 ns,
a diode on a net of the cache's pick logic) and 3 capacitance pins at ss;
power, IR drop, gatesim, ``rtl`` and ``equiv`` pass. ``clocks`` failed at
tt: 9 clock pins of ``u_queue_state`` registers over 150 ps (worst 174.9 ps),
which R20 did not have.

ECO trials E5 and E6
--------------------

``flow/eco.tcl`` on R20's final database with R20's sign-off parasitics,
6 threads. R20 had 4,110 pins on 592 nets over the revision's 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew repair
     - Added
     - Resized
     - Moved
     - Resized or moved
   * - E5
     - ``repair_design`` alone
     - 234 (0.31%)
     - 1,175
     - 432
     - 2.11%
   * - E6
     - ``buf_8`` at the driver of each of the 592 nets, then
       ``repair_design``
     - 668 (0.88%)
     - 752
     - 251
     - 1.32%

In E6 the driver buffers left 53 pins over the limit, and the estimated
setup slack at ss went from -0.83 to -0.61 ns (-0.58 ns after hold repair).
Its route of the changed nets ended with 5 router violations after three
antenna rounds and no net over the antenna rule (E4 on R19: 33), and
``scripts/hold_buffer_share.tcl`` on its database passed (hold buffers
0.33% of cell area, macros and supply shapes as in the base). E5 was stopped
before its route. The ECO now buffers drivers first. Neither trial was
signed off, since R20 does not meet setup.
