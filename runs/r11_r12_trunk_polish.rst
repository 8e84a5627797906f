R11 and R12: the inverter trunk routed, and a second repair on the new route
===========================================================================

Runs R11 and R12 share build r28 (RTL 48ba8f7, flow 00499eb): R10's
placement with the inverter clock trunk, then the first detailed route and
the repair stage. R11 ends there (``FINAL_START=5_3_repair.odb``, build
folder r28b, a copy of r28). R12 goes on through the new second repair
(``flow/route_polish.tcl``), which is the flow's default path. The detailed
routes ran on 14 threads.

The trunk after routing
-----------------------

``scripts/clock_report.tcl`` on the first detailed route (``5_route.odb``),
with parasitics extracted by OpenRCX at the rules' maximum, nominal and
minimum, as sign-off extracts them:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ss
     - tt
     - ff
   * - insertion, min / mean / max
     - 3.826 / 4.112 / 4.800 ns
     - 2.185 / 2.367 / 2.723 ns
     - 1.461 / 1.603 / 1.827 ns
   * - skew (limit 0.6 ns)
     - 0.974 ns
     - 0.538 ns
     - 0.366 ns
   * - worst clock-pin slew
     - 248.4 ps
     - 152.7 ps (49 pins over 150)
     - 110.0 ps

R9's trunk had 1.278 ns of skew at ss after routing. The late sinks hang on
a gate feed that routed 3.4 mm for 1.9 mm of span (the tree builder had
moved the gate after its feed was chosen), on the ring corridor net, which
routed 3,132 um round the ring for 843 um, and on trunk nets loaded with up
to 31 gate feeds in the south-west quadrant. The trunk merged after these
runs (5f4e40e) feeds each gate from its registers' centre, gives each ring
channel its own branch and halves the feeds' load; on this placement its
global route gives 0.454 ns of skew at ss and 121 ps of clock-pin slew at
tt (0.754 ns and 149 ps for R11's trunk there). It has not been routed in
detail.

Repair stages
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - R11 and R12 (build r28)
     - R10 (build r27)
   * - first detailed route, 8 passes
     - 71 violations, 1,618 antenna nets, 25 minutes
     - 7 violations
   * - repair stage: extracted first route, ss setup
     - -3.57 ns, 5,674 slew and 879 capacitance pins
     - -4.70 ns, 5,547 and 852
   * - after repair (estimates for changed nets)
     - -0.699 ns (8 endpoints), 36 hold buffers
     - -1.34 ns
   * - cells changed
     - 356 added, 2,164 resized, 730 moved
     - 346, 2,129, 722
   * - antennas on the new global route
     - 2,643; jumpers on 1,132 nets, 13,950 diodes in five iterations at 30%; 57 nets left
     - 2,675; 8,563 diodes in three at 10%; 98 left
   * - second detailed route, 8 passes
     - 66,858 ... 382 violations, 251 antenna nets
     - 63,971 ... 140, 288
   * - antenna round (813 diodes)
     - 899 violations, 70 antenna nets (R11's final route)
     - 400, 116
   * - second repair: extraction of that route, ss setup and hold
     - -1.98 ns, hold -0.11 ns at ss and tt, 1,725 slew pins
     -
   * - after the second repair (estimates)
     - -0.936 ns (5 endpoints), hold met with 50 ps at all three corners (171 buffers); 398 added, 1,109 resized, 382 moved
     -
   * - its global route: antennas
     - 1,619; jumpers on 915 nets, 7,636 diodes; 53 nets left
     -
   * - its detailed route, 8 passes
     - 74,587 ... 5,552 violations, 174 antenna nets
     -
   * - antenna round (495 diodes)
     - 9,425 violations, 33 antenna nets (R12's final route)
     -

Sign-off
--------

Both finals were signed off with ``signoff run signoff/athenry_bpe.toml
--record`` at 00499eb, R11 from a second checkout of that commit whose
``build/flow`` pointed at r28b. runs/signoff.csv holds R12's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - R12 (second repair)
     - R11 (repair stage only)
     - R10
   * - setup, func / shift, ss
     - -3.793 ns (2,490 endpoints) / -0.339 ns (9)
     - -1.979 ns (3,053) / -0.825 ns (19)
     - -3.462 / -1.213 ns
   * - hold, ss / tt / ff
     - met at all three
     - -0.111 / -0.108 / -0.076 ns
     - met / -0.013 / -0.025 ns
   * - slew / capacitance pins, ss
     - 1,690 (worst 3.464 ns) / 62
     - 1,725 (worst 5.158 ns) / 135
     - 1,050 / 135
   * - clock-pin slew, tt
     - 158.94 ps, 28 pins over 150
     - 155.08 ps, 27 pins
     - 226.53 ps, 30 pins
   * - antenna nets
     - 33
     - 70
     - 116
   * - routing (router rules) / LVS shorts / KLayout DRC
     - 3,579 rules / 20 shorts (one joining vccd1 and vssd1) and two wires at SRAM edges / 595
     - 493 rules / 14 shorts and one wire at an SRAM edge / 47
     - 242 / 7 / 32

Gate-level simulation (24 of 24), ``rtl``, ``equiv``, power, IR drop,
crossings, mutants and coverage pass on both.

What the runs show
------------------

The second repair mends what it times. Hold, which R11 misses by 0.11 ns,
is met at every corner in R12, and the shift mode's setup miss falls from
0.83 to 0.34 ns. But it routes every net again, as the first repair does,
so its slew and setup results are again those of wires that the next route
replaces: 1,690 slew pins at ss where it left none on its estimates, and
func setup at -3.79 ns. R12's worst path runs from ``u_burst.flush_done`` at
the PHY edge to the descriptor cache's SRAM read address at the far
north-west corner, through buffers driving 470 to 620 fF and a nand3_4 of
2.1 ns in the crowded corner below bank 1 lane 0. R11's worst path
(``u_desc_cache.pick_queue_q[2]`` to ``candidate_count_q[1]``) sits behind
clkbuf_2 drivers at up to 1.94 ns of slew, which the second repair sized up.

A repair of a routed design has to be followed by a route of its changed
nets alone. A probe of that on R10's route, with the changed nets' guides
made by the incremental global router from the stored guides of the rest,
stood at 82,006 violations after the first detailed pass and 19,926 after
the third for 10,591 changed nets; the same probe with a fresh global route
of every net stood at 1,355,890 for 4,387 (``flow/eco_route.tcl``).

The routing violations, the LVS shorts and the DRC findings crowd the
corner below bank 1 lane 0 (x 2,880 to 3,060 um, y 140 to 260 um). In R11's
repair-stage database 2,071 diodes sit in that window, on 143 nets: each is
a single wire of 1.0 to 1.2 mm from a buf_16 that repair put south of bank 0
or in the channel between the banks to one register of the burst unit's
link stage, with 33 to 55 diodes on each. The diodes do not cure them, and
every iteration and every repair adds more (about 22,900 in R12). The five
iterations at 30% that R11 and R12 used instead of R10's three at 10% did
not pay: antenna nets after the route fell from 288 to 251 while router
violations rose from 140 to 382. The flow has no wire length limit in
``repair_design``: on R11's global placement, a limit of 400 um took the
nets whose pins span more than 600 um from 1,806 to 29, for 8,599 buffers
instead of 4,018 (probe only).

What is open
------------

- Repair after routing needs an incremental route of the changed nets in
  place of the full reroute, in both repair stages.
- Long single-sink nets need repeaters (a wire length limit in repair) ahead
  of antenna repair, and antenna repair fewer iterations.
- The burst-to-cache flush path crosses the die in one cycle.
- The merged trunk's routed skew is not measured.
