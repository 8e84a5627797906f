R15 and R16: the main repair on the global route
================================================

Runs R15 and R16 share build r31: RTL 48ba8f7, the placement of runs R11 to
R14 and R14's clock tree (trunk of 5f4e40e, build r29's ``4_cts.odb``
unchanged), then routing and both repair stages at flow 05c0fcc (signed off
from a checkout of 8ebb028, whose stage scripts are the same). R15 ends after
the first repair stage (``FINAL_START=5_3_repair.odb``, build r31b, a copy
of r31); R16 goes on through the second repair, the flow's default. Detailed
routes ran on 14 threads, beside the ECO trial E2 on 4.

What changed
------------

R14's repairs ran only after the first detailed route, and timed the nets
that they changed on placement estimates, which miss the detours round the
SRAMs: on R14's build the worst slack was -0.647 ns after the tree's repair,
-4.10 ns on the global route and -5.01 ns extracted, and the first repair
came out at -4.92 ns where it had estimated -1.35 ns. In R15 the main repair
runs on the global route's parasitics instead (``flow/route.tcl``):
repair_design, repair_timing and repair_design again, detailed placement,
then a new global route and the antenna repair on it. Slew is repaired to
0.975 ns, 35% under the limit, because the industrial revision holds data
nets to 1.0 ns within a budget of 2% resized or moved cells, and its trial on
R14 (run E2) resized 2,897 cells for slew alone.

The route stage
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - R15 and R16 (build r31)
     - R14 (build r29)
   * - first global route
     - overflow 95; -3.65 ns, TNS -4,545 ns; 5,417 slew and 696 capacitance pins
     - the same route; no repair on it
   * - repair_design at 35% margin
     - 4,235 resized, 876 buffers on 1,040 nets; -2.49 ns
     -
   * - repair_timing, repair_design
     - 1,437 resized, 283 buffers, 20 removed, 8 cloned; -1.04 ns on the
       changed nets' placement estimates, 46 endpoints
     -
   * - new global route
     - overflow 89; -2.07 ns, TNS -56.6 ns; hold +0.03 ns
     - -4.10 ns, TNS -4,584 ns (overflow 95)
   * - antennas on the global route
     - 1,336 nets; 93 left
     - 1,917 nets; 103 left
   * - first detailed route, 8 passes
     - 74 violations, 301 antenna nets, 30 minutes
     - 99 violations, 331 antenna nets, 32 minutes
   * - stage time (route stage)
     - 69 minutes, 50 of them in the repair
     - 10 minutes

Of the first route's 74 violations, 58 lie at the foot of the burst column
(x 3,000 to 3,100 um, y 150 to 200 um), where 397 diodes fill 79% of the
cell area. They belong to long single-sink nets: buf_16 wire buffers that
placement's repair put south of bank 0 (x 1,876 to 2,191 um) drive
1,050 to 1,180 um of met3 to the burst unit's link registers, each with 12
to 27 diodes beside its sink. On the global route 633 nets longer than
600 um carry 6,323 diodes.

The repair stages
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - first repair (R15)
     - second repair (R16)
   * - extracted start, ss
     - -3.08 ns, TNS -113 ns; 378 slew and 41 capacitance pins; hold met
     - -2.44 ns, TNS -152 ns; 332 slew and 14 capacitance pins; hold met
   * - after repair (estimates for changed nets)
     - -0.94 ns, TNS -2.42 ns; 147 slew pins
     - -0.97 ns, TNS -2.32 ns; 190 slew pins; 57 hold buffers
   * - cells changed
     - 13 added, 116 resized, 53 moved
     - 95 added, 108 resized, 54 moved
   * - nets routed again
     - 439 changed and 826 whose wires the router may not read back
     - 462 and 791
   * - route of the changed nets, 8 passes
     - 27 violations
     - 111 violations
   * - antenna rounds on the detailed route
     - 322, 52, 15 and 5 antenna nets (1,204, 269 and 75 diodes); router
       violations 90, 181 and 306
     - 32, 10, 5 and 1 antenna nets (109, 30 and 15 diodes); router
       violations 231, 351 and 471
   * - stage time
     - 45 minutes
     - 43 minutes

Both repairs reach about -0.95 ns on their estimates, and the extraction
after each shows about 1.5 ns more. The worst path of R15 shows why: the
register ``u_desc_cache.g_counter[14].fill_q[15]`` (sdfrtp_1) drives a net
whose pins span 240 um, but whose route runs 1,140 um (444 um of it on met1
and 472 um on met2, west to x 689 um and north to y 1,013 um), so its output
slews 3.0 ns into 233 fF and the path loses some 4 ns in two stages.
repair_design buffers along the Steiner tree of the pins and sees nothing
to mend there. Probe drv on R15's repair stage with the second repair's
extraction: repair_design at 20% left 190 slew pins on 13 nets, and a
buf_8 beside each of the 13 drivers removed every one (on estimates for the
new nets). That step is in the repair stages from commit 665a3d9 on, not
yet in a full run.

Each antenna round on the detailed route costs about 120 router violations
in the crowded foot of the burst column and at the south-east corner of
bank 1 lane 0, so the last rounds trade a few antenna nets for many
shorts.

Sign-off
--------

Both ran ``signoff run signoff/athenry_bpe.toml --record`` from a checkout
of 8ebb028; R15 on 4 cores, R16 on 10. ``runs/signoff.csv`` holds R16.

.. list-table::
   :header-rows: 1

   * - Item
     - R15
     - R16
     - R14
   * - setup, func, ss
     - -2.445 ns, 585 endpoints, TNS -151.9 ns
     - -1.069 ns, 75 endpoints, TNS -36.9 ns
     - -3.483 ns, 855, -399 ns
   * - setup, shift, ss
     - -0.349 ns, 6 endpoints
     - -0.010 ns, 2 endpoints
     - -0.418 ns, 10
   * - hold at ss, tt, ff
     - met (+0.222, +0.081, +0.034 ns)
     - met (+0.247, +0.097, +0.048 ns)
     - met
   * - slew over 1.5 ns, ss / tt
     - 332 / 16 pins
     - 239 / 10 pins
     - 695 / 61
   * - capacitance, ss / tt
     - 13 / 2 pins
     - 9 / 1 pins
     - 39 / 4
   * - antenna nets
     - 5
     - 1
     - 4
   * - router violations
     - 122
     - 118
     - 191
   * - DRC (KLayout)
     - 12
     - 2
     - 20
   * - LVS
     - 13 shorts
     - 6 shorts
     - 5 shorts
   * - clock skew, sign-off's figure
     - 0.698 ns
     - 0.702 ns
     - 1.251 ns
   * - IR drop, vccd1 / vssd1
     - 0.90% / 0.95%
     - 0.90% / 0.95%
     - 0.90% / 0.95%
   * - power at tt, workload
     - 205.3 mW
     - 205.4 mW
     - 204.8 mW

Passing on both: lock, design, size, structure, equiv, rtl, coverage,
mutants, bench, gatesim, crossings, placement, macros, grid, parasitics,
corners, power, ir, clocks, constrained, exceptions, sdc and goals.

Worst paths of R16
------------------

From sign-off's timing reports of R16, the asynchronous (recovery and
removal) group aside:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss
     - -1.069 ns, ``u_burst.flush_done`` to ``u_desc_cache.u_sram.read_address_n_q[3]``
     - +0.247 ns, ``u_ring.g_bank[0].g_lane[2].u_sram.write_data_q[14]`` to its SRAM
   * - func, tt
     - +1.651 ns, ``phy_sched_ready`` to ``u_burst.phy_sched_valid``
     - +0.097 ns, ``write_data_q[2]`` of the same lane to its SRAM
   * - func, ff
     - +2.436 ns, the same path
     - +0.048 ns, ``u_queue_state.g_queue[14].fetch_index_q[13]`` to ``u_grant_table.g_end[1].entry_q[23]``
   * - shift, ss
     - -0.010 ns, ``u_ahb_bridge.reg_address[4]`` to ``u_regs.reg_read_data[5]``
     - as func
   * - shift, tt and ff
     - +6.049 and +8.511 ns, the same path
     - as func

The func path at ss, condensed (arrival in ns):

::

    4.602  u_burst.flush_done/CLK      sdfrtp_4   clock arrives at the PHY edge
    6.178  wire4435/X                  buf_16     594 fF across the die
    8.545  _49589_/Y                   nand2_8    255 fF
   13.317  _64063_/Y                   nand2_8    192 fF, then wire574, wire6396 (370 fF)
   15.821  _67547_/Y                   nand2_8    204 fF, then wire558
   16.654  u_desc_cache.u_sram.read_address_n_q[3]/D   required 15.585

Some 30 cells of the descriptor cache's read-address select lie behind a
signal that starts at the burst column's foot, and six wire buffers carry
it across the die to the cache at the north-west corner.

What is left
------------

- The route's remaining violations, shorts and antenna nets sit where
  diodes pile up on long single-sink nets. Repeaters on those nets ahead of
  the antenna repair were tried (probe rep on R15's global route: 809
  buf_8 on the single-sink nets over 600 um, 1,220 nets then over the rule
  before diodes, against 1,336); the diode repair after them stopped with a
  segmentation fault, so the probe gave no diode count.
- Setup misses come from routed detours that the repairs' estimates do not
  see; the driver buffers above address the slew side of it. The worst path
  crosses the die from ``u_burst.flush_done`` into the descriptor cache's
  read-address select, and needs a register on the way or the select
  rearranged.
- The clock tree of commit 442af2f (gate feeds beside their gates) is not
  in these runs. Build r32 took it with flow 665a3d9 on the same placement:
  tree repair -0.425 ns (R14's tree: -0.647 ns), first global route
  overflow 47 and -2.97 ns, the repaired global route -0.89 ns and TNS
  -17.9 ns with overflow 37, and a first detailed route with 90 violations
  and 294 antenna nets. Extracted by ``flow/extract.tcl``, that route's
  clock skew is 0.524 ns at ss, 0.260 ns at tt and 0.181 ns at ff
  (``scripts/clock_report.tcl``, insertion 4.19 ns mean at ss, every port
  register within 0.26 ns of the mean). Its first repair stage read -1.74 ns
  and TNS -58.5 ns on that extraction (r31: -3.08 ns and -113 ns), and
  stopped with the session while routing its changed nets.
