R13 and R14: repairs that route only their changed nets, and the rebalanced trunk routed
=====================================================================================

Runs R13 and R14 share build r29: RTL 48ba8f7, placement of runs R11 and R12
(build r28, unchanged inputs), then the rebalanced clock trunk of 5f4e40e, the
first global and detailed route, and the repair stage at flow 7c835f3. R13
ends there (``FINAL_START=5_3_repair.odb``, build folder r29b, a copy of
r29, signed off from a second checkout of 7c835f3). R14 goes on through the
second repair at flow 5a6be35, the flow's default path. Detailed routes ran
on 14 threads.

What changed
------------

- The repair stages extract their parasitics in a process of their own
  (``flow/extract.tcl``). Probe rcx on R13's first route: a detailed pass
  with no change at all stopped with DRT-1010 (non-orthogonal wires on
  clock, reset and signal nets) right after an OpenRCX extraction in the
  same session, and stood at 88 violations at 70% of the pass without one.
  Every earlier attempt to route a repair's changed nets between the kept
  wires had extracted in its own session first: probe r26 (1,200,764
  violations after the first pass), the polish probe on R10's route
  (1,355,890), and R13's own first repair attempt (1,254,051, stopped). The
  ECO trial on R10's route, which read sign-off's SPEF and did not extract,
  stood at 82,006. This is why the repair stages had routed every net again
  since R10.
- The repair stages route only their changed nets (``flow/eco_route.tcl``):
  the changed nets lose their wires, the global router routes again, every
  unchanged net gets its old guides back, and the detailed router runs eight
  passes. Antenna rounds on the detailed route follow the same scheme, up to
  three, aiming at no antenna net. The incremental global router
  (``global_route -start_incremental``) stopped the timing repair with
  GRT-0703 on its first move when started before the repair, so the guides
  are kept by the script instead.
- Jumpers and diodes go on the first global route (``flow/route.tcl``),
  three iterations at 10% margin, so that the first detailed route has few
  antenna nets.

The route and the repair stage (R13)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - R13 (build r29)
     - R11 (build r28)
   * - global route
     - overflow 95 (met4 72, met3 22); ss setup on its estimates -4.10 ns, TNS -4,584 ns
     - overflow 70, -3.15 ns
   * - antennas on the first global route
     - 1,917; jumpers on 764 nets, 8,541 diodes in three iterations; 103 nets left
     - none there
   * - first detailed route, 8 passes
     - 99 violations, 331 antenna nets, 32 minutes
     - 71 violations, 1,618 antenna nets, 25 minutes
   * - repair stage: extracted first route, ss
     - setup -5.01 ns, TNS -3,065 ns, 6,333 slew and 869 capacitance pins; hold met at ss, tt and ff
     - -3.57 ns, 5,674 and 879
   * - after repair (estimates for changed nets)
     - -1.35 ns, TNS -4.90 ns, 243 slew pins
     - -0.699 ns, 72 slew pins
   * - cells changed
     - 234 added, 1,929 resized, 649 moved; 5,419 nets routed again, and 775 whose wires the router may not read back
     - 356, 2,164, 730; every net routed again
   * - route of the changed nets, 8 passes
     - 45,447 violations after the first pass, 176 after the eighth
     - 66,858 and 382 (every net)
   * - attempts that route the nets of the violation report again
     - each ends worse: 176 to 280, 481 to 582, 714 to 931, 1,123 to 1,366
     -
   * - antenna rounds on the detailed route
     - three: 503, 66, 18 and 8 antenna nets (1,404, 246 and 54 diodes)
     - one round: 251 to 70
   * - stage time
     - 1 h 39 min
     - about 75 min

The route's violations are in one spot: 885 of the 1,090 left after the
third antenna round sit in a 20 um square at x 2,920 to 2,940 um, y 200 to
220 um, the south-east corner of bank 1 lane 0 where the channel south of
the ring meets the burst column. The window x 2,900 to 2,960, y 190 to
230 um holds 198 diodes, 21 scan registers and 14 buffers of size 12 and
16; the nets that short there include a clock leaf of the burst column,
two scan-enable branches, the read selects of bank 0 lane 2 and bank 1 lane
2, and the burst unit's link registers.

The trunk after routing
-----------------------

``scripts/clock_report.tcl`` on R13's final database with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ss
     - tt
     - ff
   * - insertion, min / mean / max
     - 3.977 / 4.213 / 5.225 ns
     - 2.265 / 2.423 / 2.930 ns
     - 1.528 / 1.637 / 1.931 ns
   * - skew (limit 0.6 ns)
     - 1.248 ns
     - 0.665 ns
     - 0.403 ns
   * - worst clock-pin slew
     - 211.0 ps
     - 127.2 ps (none over 150)
     - 90.9 ps

Clock-pin slew at tt is within sign-off's 150 ps for the first time. The
skew comes from 24 registers behind two clock gates (16 index registers of
queue 2 in ``u_regs`` and 8 rank registers of ranks 2 and 6 in
``u_grant_table``), about 0.7 ns later than the next: their gates sit at
x 780 to 840 um, y 540 to 590 um, and the gate feed that drives them,
``clk_gate_feed_40``, was placed at (1,103, 827) um among its five gates,
550 um away, 270 um north of the trunk inverter that drives it. The next
latest group (about 4.7 ns at ss) are the burst unit's record registers
behind four balance pads in series. R13's hold misses end at
``u_grant_table.g_rank[6].scheduled_q``, one of the late registers.

Sign-off
--------

R13 was signed off with ``signoff run signoff/athenry_bpe.toml --record``
from the second checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - R13 (repair stage, routing only changed nets)
     - R11
   * - setup, func / shift, ss
     - -4.919 ns (1,936 endpoints, TNS -827 ns) / -0.802 ns (14)
     - -1.979 / -0.825 ns
   * - hold, ss / tt / ff
     - -0.369 / -0.244 / -0.171 ns (2, 6 and 6 endpoints)
     - -0.111 / -0.108 / -0.076 ns
   * - slew / capacitance pins, ss
     - 1,192 (worst 3.799 ns) / 123; at tt 106 / 11
     - 1,725 / 135
   * - clock-pin slew, tt
     - within 150 ps (the pending row has nothing left under it)
     - 155.08 ps, 27 pins
   * - antenna nets
     - 8 (worst ratio 747.97 against 400)
     - 70
   * - routing (router rules) / LVS shorts / KLayout DRC
     - 205 rules (155 shorts, 49 spacing, 1 cut short) / 2 shorts, one joining vccd1 and vssd1 through signal wires at ``_46797_`` as in R12 / 38
     - 493 / 14 / 47

Gate-level simulation (24 of 24), ``rtl``, ``equiv``, power, IR drop,
crossings, mutants, coverage, placement, grid, macros, parasitics, corners,
exceptions, constrained and sdc pass.

Routing only the changed nets pays where it was aimed: router violations
205 (R11 493, R12 3,579), DRC 38, antenna nets 8, LVS 2 shorts, all at the
one corner of bank 1 lane 0 and the burst column's foot. Timing does not:
the repair's slew and setup results for its changed nets are placement
estimates, and those nets, routed, come out far longer. Extracted again,
R13's final route has 1,192 slew pins at ss where the repair left 243 on
its estimates, and setup -4.92 ns where it left -1.35 ns. The same gap
sits between placement and the route before any repair: after the clock
tree's repair the worst setup slack on placement estimates is -0.647 ns,
on the global route -4.10 ns, extracted from the first detailed route
-5.01 ns. Steiner estimates cross the eight SRAMs, while the route goes
round them.

R13's worst setup path (func, ss, -4.919 ns) runs from
``u_desc_cache.candidate_queue_q[1]`` through a nor2 and then a chain of
eight buffers that synthesis built for the candidate select (``_47718_`` to
``_47725_``, sized up since), each driving ten to fourteen loads and the
next buffer (77 to 565 fF, slews up to 1.51 ns, 8.7 ns in all), to
``candidate_address_q[31]``. The shift mode's worst path is the register
read of ``u_regs`` from the AHB bridge's address (-0.802 ns).

The second repair (R14)
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - R14 (build r29, flow 5a6be35)
   * - extraction of R13's route (its own process), ss
     - setup -4.92 ns, TNS -827 ns, 1,192 slew and 123 capacitance pins, as sign-off of R13 found
   * - after the second repair (estimates for changed nets)
     - -1.89 ns, TNS -4.43 ns, 354 slew and 6 capacitance pins; hold at ss +0.26 ns
   * - cells changed
     - 270 added, 1,256 resized, 424 moved; 3,937 nets routed again, and 744 whose wires the router may not read back
   * - route of the changed nets, 8 passes
     - 38,907 violations after the first pass, 290 after the eighth; the attempt with the report's nets 467
   * - antenna rounds
     - 190, 23, 2 and 4 antenna nets (441, 76 and 2 diodes); router violations 1,693 at the end
   * - stage time
     - 1 h 32 min

Sign-off of R14
---------------

From a checkout of 5a6be35 whose ``build/flow`` pointed at r29 (``make
final``, then ``signoff run signoff/athenry_bpe.toml --record``);
runs/signoff.csv holds its figures.

.. list-table::
   :header-rows: 1

   * - Check
     - R14
   * - setup, func / shift, ss
     - -3.483 ns (855 endpoints, TNS -399 ns) / -0.418 ns (10)
   * - hold, ss / tt / ff
     - met at all three
   * - slew / capacitance pins
     - 695 at ss (worst 3.701 ns), 61 at tt, none at ff / 39 at ss, 4 at tt
   * - clock-pin slew, tt
     - within 150 ps (the pending row has nothing left under it)
   * - antenna nets
     - 4 (worst ratio 560.02 against 400)
   * - routing (router rules) / LVS / KLayout DRC
     - 191 rules (165 shorts, 26 spacing) / 5 shorts, one joining vccd1 and vssd1 at ``_46797_`` as in R12 and R13 / 20

Worst paths read from sign-off's reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``), recovery paths left out:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup: slack, start, end
     - hold: slack, start, end
   * - func, ss
     - -3.483 ns, ``u_desc_cache.candidate_queue_q[1]`` to ``candidate_address_q[30]``
     - 0.255 ns, ``u_ring.g_bank[0].g_lane[2].u_sram.write_data_q[28]`` to its SRAM
   * - func, tt
     - 1.634 ns, port ``phy_sched_ready`` to ``u_burst.phy_sched_valid``
     - 0.094 ns, the same SRAM write data
   * - func, ff
     - 2.432 ns, the same
     - 0.051 ns, ``u_desc_cache.g_head[11].data_q[16]`` to ``g_head[12].data_q[16]``
   * - shift, ss
     - -0.418 ns, ``u_ahb_bridge.reg_address[4]`` to ``u_regs.reg_read_data[5]``
     - 0.255 ns, as func
   * - shift, tt
     - 5.866 ns, the same start to ``reg_read_data[10]``
     - 0.094 ns, as func
   * - shift, ff
     - 8.327 ns, the same
     - 0.051 ns, as func

Gate-level simulation (24 of 24), ``rtl``, ``equiv``, power, IR drop,
crossings, mutants, coverage, placement, grid, macros, parasitics, corners,
exceptions, constrained and sdc pass on R14 as well.

The second repair halves what the first left (setup -4.92 to -3.48 ns, slew
pins 1,192 to 695, antenna nets 8 to 4, hold met) but again times its changed
nets on placement estimates, and again they come out longer once routed
(-1.89 ns on its estimates).

Probes beside the runs
----------------------

- r30: synthesis buffers removed before placement (``remove_buffers`` after
  the netlist is linked in the floorplan stage; 3,787 buffers), placed and
  routed globally with the rest of the flow unchanged. After the clock
  tree's repair, on placement estimates: setup -2.141 ns, TNS -223 ns (r29:
  -0.647, -121). On the global route: -3.78 ns, TNS -7,707 ns, overflow
  1,344 (r29: -4.10, -4,584, 95). Not taken into the flow; the buffer chain
  on R13's worst path needs another cure.
- grr: timing repair on the global route's parasitics, before any detailed
  route, on r29's global route (``5_1_grt.odb``; script kept outside the
  flow, 6 threads). On the global route's estimates: setup -3.45 ns, TNS
  -4,246 ns, 5,970 slew and 723 capacitance pins (the extraction of r29's
  first detailed route: -5.01 ns, 6,333 slew pins, so the global route
  sees most of what the detailed route brings). ``repair_design``,
  ``repair_timing -setup`` and ``repair_design`` again, with the changed
  nets on placement estimates, took 19.5 minutes: -2.11 ns, TNS -195 ns, no
  slew pin. A new global route of every net after legalization, estimated
  again: -2.39 ns, TNS -282 ns, 280 slew and 65 capacitance pins. The
  repair's result largely survives a new global route, where a repair on
  the detailed route's extraction left -1.35 ns on its estimates and came
  out at -4.92 ns once routed (R13).

What is open
------------

- Repair before the first detailed route, on the global route's
  parasitics, then a new global route with the antenna repair, so that the
  detailed route takes a repaired design and the repair stages after it are
  small (probe grr above).
- The corner of bank 1 lane 0 at the burst column's foot (x 2,920 um,
  y 200 um) holds almost every routing, LVS and DRC finding of R13: keep
  cells and diodes out of it, or give the nets that cross it another way.
- Clock trunk: the gate feeds serve gates up to 550 um apart
  (``clk_gate_feed_40``), which makes 24 registers 0.7 ns late and causes
  R13's hold misses; routed skew at ss 1.248 ns.
- Synthesis buffer chains on high-fanout selects (R13's worst path).
