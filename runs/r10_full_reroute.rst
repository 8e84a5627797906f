R10: repair on the detailed route, then the whole design routed again
=====================================================================

Run R10 (RTL 48ba8f7, flow eef66e9; build folder r27) is the first run of
the committed flow with the cells padded in global placement, and the first
whose repair stage ends. It reuses R9's synthesis and runs every stage from
scan replacement on. The first detailed route ran on 8 threads (load.tcl
pinned that count), the repair stage on 12 (``ROUTE_THREADS=12``, now passed
through ``FLOW_THREADS``).

Why the repair stage routes everything again
--------------------------------------------

On probe r26 the repair stage rerouted the 6,937 nets that repair had
changed between the kept wires and stood at 1,200,764 violations after the
first pass. Two probes on R10's own route located the cause:

.. list-table::
   :header-rows: 1

   * - Probe (database)
     - What ran
     - Result
   * - readback (r26, 5_route.odb)
     - detailed router, one pass, stored guides
     - 7 violations at 70% of the pass, the route's own
   * - guides (r27, 5_route.odb)
     - fresh global route of the whole design, then one detailed pass
     - 7 violations at 70% of the pass

So neither the stored wires nor new guides disturb the router; the
violations come from the repair's own changes, 2,129 resized and 722 moved
cells under wires that were kept. The base's repair (``repair_mode base`` in
``flow/eco.tcl``) now destroys every signal wire after legalisation, routes
the design globally, adds jumpers and diodes on that global route and then
runs the seven detailed passes of the first route.

Repair on the global route instead was probed on r26's tree database
(``probe_gr``, 4 threads): ``repair_design`` on global-route parasitics took
about 15 minutes (1,435 slew and 84 capacitance misses, 311 buffers, 1,377
resized cells, WNS -3.56 to -2.47 ns), and ``repair_timing -setup`` printed
no progress line in the next 13 minutes, since every move reroutes its nets
in the incremental router. It was stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - R10 (build r27)
     - R9 (build r25)
   * - after the tree's repair, ss setup
     - -0.836 ns, TNS -117.2 ns
     - -0.413 ns
   * - first detailed route, 7 passes
     - 7 violations, 1,664 antenna nets
     - 4,724 violations
   * - extracted, before repair (ss setup, clk / path delay)
     - -4.70 / -2.90 ns, 5,547 slew and 852 capacitance pins
     - -9.31 ns (sign-off)
   * - extracted, hold ss / tt / ff
     - -0.10 / -0.16 / -0.12 ns
     - -0.256 / -0.179 / -0.117 ns (sign-off)
   * - after repair (estimates for changed nets)
     - -1.34 / -0.06 ns, hold met at all three corners, 74 slew and 21 capacitance pins
     - not run to the end
   * - cells changed by repair
     - 346 added, 2,129 resized, 722 moved
     -
   * - antennas on the new global route
     - 2,675 at a 30% margin; jumpers on 1,137 nets, then 8,563 diodes; 98 nets left on the global route
     -
   * - second detailed route, 7 passes
     - 63,971 / 38,294 / 33,477 / 5,298 / 981 / 286 / 179 / 140 violations, 288 antenna nets
     -
   * - one antenna round (1,108 diodes) and its detailed route
     - 400 violations (287 shorts, 113 spacing), 116 antenna nets
     -

The stage's own timing after routing reads the new wires on placement
estimates and is not a result; sign-off's extraction of the final database
is (``signoff run signoff/athenry_bpe.toml --record`` at eef66e9,
runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Check
     - R10
     - R9 (no repair stage)
   * - setup, func / shift, ss
     - -3.462 ns (2,312 endpoints) / -1.213 ns (16)
     - -9.312 / -3.212 ns
   * - hold, ss / tt / ff
     - met / -0.013 ns / -0.025 ns (4 endpoints)
     - -0.256 / -0.179 / -0.117 ns
   * - slew / capacitance pins, ss
     - 1,050 (worst 3.471 ns) / 135
     - 8,197 / 1,200
   * - clock-pin slew, tt
     - 226.53 ps, 30 pins over 150
     - 156.57 ps, 32 pins
   * - antenna nets
     - 116
     - 1,692
   * - routing rule violations / shorts
     - 242 / 88
     - 3,639 / 981
   * - LVS
     - 7 shorts, 8 wires at an SRAM edge
     - 170 shorts
   * - KLayout DRC
     - 32
     - 786

Gate-level simulation (24 of 24), ``rtl``, ``equiv``, power and IR drop
pass. The slew and setup misses are those of the new route: repair timed
the first route's wires (74 slew pins left there). The routing shorts and
all 32 DRC violations sit at the foot of bank 1 lane 0 beside the interface
strip (x 2,918 to 2,935 um, y 207 to 226 um).

What is open
------------

- The antenna round costs a detailed route and left 400 violations where the
  route before it had 140. Diodes on the global route need a larger margin
  or jumpers on met4, so that no round is needed.
- Setup after repair is -1.34 ns at ss; the worst paths start at registers
  whose clock arrives up to 1.07 ns later than their capture register's
  (``u_regs.g_queue[8].index_q[6]`` at 7.49 ns against 6.42 ns at
  ``u_desc_cache.pick_queue_q[3]``). The clock tree's insertion (about
  6.5 ns at ss) and its skew are the larger part of that path's miss.
- The repair stage takes about 65 minutes on 12 threads, 40 of them in the
  second detailed route.
