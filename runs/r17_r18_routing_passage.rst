R17 and R18: the new clock tree, and a routing passage at the strip
===================================================================

Run R17 is build r32: RTL 48ba8f7, the placement of runs R11 to R16, the
clock tree of commit 442af2f (gate feeds beside their gates on twin trunk
inverters), the route stage of 05c0fcc and the driver buffers of 665a3d9 in
both repair stages. Its first repair stage stopped on a placement check
(below); it ran again with the fix of branch r32fix's commit 73c41cc (8753679
with the change to ``flow/eco.tcl`` that main took in 48fab56), and was signed
off from a checkout of that commit with ``signoff run
signoff/athenry_bpe.toml --record``.

Run R18 is build r33: the same RTL, a floorplan of commit 1251425 (the burst
unit's output registers with the logic, and a routing passage between the
interface strip and bank 1 lane 0) and the tie fix of 48fab56, run from the
floorplan through every stage, and signed off from main at 69a502c, whose
stage scripts are those of 48fab56. Routing stages ran on 8 threads (R17 on
6), side by side.

What changed
------------

- Routing passage (``flow/floorplan.tcl``, ``strip_passage`` in
  ``flow/settings.tcl``). Every routing violation, short and DRC finding of
  R16 lay in one 50 um square at the south-east corner of bank 1 lane 0,
  where the interface strip ran up to the macro's halo and held 407 diodes of
  the long link nets. The strip now stops 20 um lower, and the seven rows
  between the strip and the halo are cut from the strip's west edge
  (x 2,902.1 um) to the column (x 3,042.4 um), with their taps: no cell, diode
  or buffer can be placed there, and nets from the channel under the ring
  reach the channel east of it over free rows.
- Output registers. Each output of the burst unit to the logic is a register
  fed by another of the unit's registers. The 48 such registers whose loads
  are all in the logic region go there, beside their loads, so that the
  crossing is a path from register to register; R16's worst path started at
  one of them (``u_burst.flush_done`` at the PHY edge, six wire buffers
  across the die into the descriptor cache's read address). The strip keeps
  483 cells (R16: 531).
- Ties. The route stage's legaliser ran without the tie padding that every
  other stage sets, and left ``u_core_reset_sync.meta_q$_DFF_PN0__22``
  (conb_1) against ``u_regs.ploam_words[108]``; the repair stage locks every
  unchanged cell around its legaliser, so it could not move either, and
  stopped on DPL-0033 (build r32, first attempt). The route stage now pads the
  ties, and the repair stages leave ties free to move.

Stage figures
-------------

Estimates are on the changed nets' placement parasitics; "extracted" is
``flow/extract.tcl`` on the routed database at the start of the next repair
stage, with sign-off's rules.

.. list-table::
   :header-rows: 1

   * - Step
     - R18 (build r33)
     - R17 (build r32)
   * - tree repair
     - -0.651 ns, TNS -86.1 ns
     - -0.413 ns, TNS -66.3 ns
   * - first global route
     - overflow 87; -2.95 ns, TNS -4,951 ns
     - overflow 47; -2.97 ns, TNS -3,979 ns
   * - after the repair on the global route, new global route
     - overflow 120; -0.99 ns, TNS -66.8 ns
     - overflow 37; -0.89 ns, TNS -17.9 ns
   * - first detailed route
     - 46 violations (all at x 900 to 1,100 um, y 500 to 600 um, in the
       logic), 328 antenna nets
     - 90 violations, 294 antenna nets
   * - first repair stage
     - extracted -1.41 ns, TNS -47.3 ns, 135 slew and 27 capacitance pins;
       estimated after repair -0.56 ns, TNS -1.24 ns; 42 added, 110
       resized, 42 moved; 26 router violations, no antenna net left
     - extracted -1.74 ns, TNS -58.5 ns, 407 and 48 pins; estimated -0.95 ns,
       TNS -1.47 ns; 39 added, 140 resized, 65 moved; 76 violations
   * - second repair stage
     - extracted -2.39 ns, TNS -206 ns, 281 and 12 pins; estimated -0.59 ns,
       TNS -1.56 ns; 75 added, 92 resized, 34 moved, 39 hold buffers;
       0 router violations, 0 antenna nets
     - extracted -1.99 ns, TNS -60.1 ns, 292 and 14 pins; estimated -0.87
       ns, TNS -1.72 ns; 161 added, 97 resized, 41 moved, 124 hold buffers;
       149 violations, 0 antenna nets

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - R18
     - R17
     - R16
   * - verdict
     - FAIL: the rows of signoff/pending for antenna, routing, LVS, DRC and
       shift setup named items that now pass ("remove the row"); every item
       that failed had its row
     - FAIL: the antenna row named an item that now passes; every item that
       failed had its row
     - OPEN
   * - setup, func, ss
     - -2.064 ns, 320 endpoints, TNS -91.4 ns
     - -1.971 ns, 71 endpoints, TNS -48.6 ns
     - -1.069 ns, 75 endpoints
   * - setup, shift, ss
     - +0.028 ns
     - -0.088 ns
     - -0.010 ns
   * - hold at ss, tt, ff (func)
     - +0.278, +0.110, +0.049 ns
     - +0.243, +0.088, +0.050 ns
     - met
   * - slew over 1.5 ns (ss / tt / ff)
     - 145 / 12 / 5 pins (worst 3.958 ns)
     - 191 / 41 / - pins (worst 2.613 ns, at a diode)
     - 239 / 10 pins
   * - capacitance (ss / tt / ff)
     - 7 / 3 / 1 pins
     - 6 pins at ss
     - 9 / 1
   * - antenna nets
     - 0
     - 0
     - 1
   * - router violations, LVS shorts
     - 0, 0
     - 41 (met1 and met2 at x 2,920 to 2,930 um, y 215 to 221 um), 5 shorts
       at the same corner
     - 118, 6
   * - KLayout DRC
     - 0
     - 3 (m2.2 at x 2,922 um, y 219 um)
     - 2
   * - clock skew (sign-off's figure), insertion at ss
     - 0.626 ns, 4.30 ns
     - 0.524 ns, 4.20 ns
     - 0.702 ns
   * - IR drop (worst rail), power at tt
     - 0.96%, 207.4 mW
     - 0.95%, 206.5 mW
     - 0.95%, 205.4 mW

The passage removed every routing, LVS and antenna finding at the strip: the
first detailed route of R18 had none there, and its repair stages ended with
no router violation and no antenna net. R17, on the old floorplan, still has
its routing, LVS and DRC findings at the same corner as R16.

Worst paths of R18
------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, ss
     - -2.064 ns, ``u_regs.g_queue[2].index_q[7]`` to
       ``u_desc_cache.pick_queue_q[3]``
     - +0.278 ns, ``u_ring.g_bank[0].g_lane[0].u_sram.write_data_q[29]`` to
       its SRAM
   * - func, tt
     - +1.543 ns, ``phy_sched_ready`` to ``u_burst.offer_q[3]``
     - +0.110 ns, ``write_data_q[20]`` of the same lane to its SRAM
   * - func, ff
     - +2.367 ns, the same path
     - +0.049 ns, ``u_desc_cache.g_buffer_slot[0].g_buffer_beat[1].beat_q[63]``
       to ``u_realign.step_beat_q[0]``
   * - shift, ss
     - +0.028 ns, ``u_ahb_bridge.reg_address[3]`` to
       ``u_regs.reg_read_data[2]``
     - as func
   * - shift, tt and ff
     - +6.130 and +8.479 ns, the same path
     - as func

The func path at ss, condensed (arrival in ns):

::

    4.737  u_regs.g_queue[2].index_q[7]/CLK   sdfrtp_1  after its clock gate
    7.736  u_regs.g_queue[2].index_q[7]/Q     255 fF, slew 3.28 ns
    9.418  _65767_/Y                          inv_2, 124 fF
   11.850  _67404_/Y                          a211oi_4
   12.911  _67405_/X                          o21a_4, 156 fF
   17.508  u_desc_cache.pick_queue_q[3]/D     required 15.444

The Q net of a size-1 register carries 255 fF, where the repairs' estimates
had it within the cell's limit (115 fF at ss): 4.7 ns of the path are its
first two stages.

What the runs show
------------------

- On R18 the repairs after detailed routing made the extracted slack worse:
  -1.41 ns on the first route, -2.39 ns after the first repair stage, -2.06
  ns at sign-off, each stage estimating -0.56 to -0.59 ns. The nets that a
  repair changes are routed again in a global route that ends with
  congestion ("Global routing finished with congestion") in the logic beside
  the descriptor cache, where the first detailed route's 46 violations also
  lay (x 900 to 1,100 um, y 500 to 600 um), and come back longer than their
  estimates. The legaliser moved no repaired cell more than 77 um, so the
  length is in the routes, not the placement.
- Probe unchain (on R18's floorplan, not a run): synthesis leaves linear
  buffer chains on high-fanout nets (ABC's ``buffer -c``; 63 trees of depth 4
  to 11 with 986 buffers, for example 19 buffers in a chain of depth 11 on a
  172-load net). With those buffers removed before placement, placement read
  -8.06 ns and TNS -11,233 ns (R18: -8.01 ns, -11,441 ns) and the tree repair
  -0.612 ns and TNS -87.0 ns (R18: -0.651 ns, -86.1 ns): no gain, so the
  chains stay.

- Probe read (after R18): each repair stage also routed again about 800
  nets that it had not changed, those whose wires hold an L that ends flush
  on one layer, because the router had once read them back wrongly
  (DRT-1010). On R18's second repair stage's database, with all 805 such
  nets kept, a fresh global route and one detailed-routing pass gave no
  DRT-1010, no DRT-0206 and 0 violations. Build r33b then took R18's
  first route through a first repair stage that kept them with their old
  guides: after each detailed route 4,599 router violations were left
  (R18's stage: 26), so the step is back in ``flow/eco.tcl``. R18's worst
  register's Q net was not among those nets: it was routed again as a
  changed net.

- Probe rd (after R18): R18's floorplan placed with the global placer's
  routability mode (``-routability_driven``, same density and padding),
  then the flow's stages to the first global route, on 14 threads. The
  placer ended with its routing estimate over 34% of its tiles and 27% of
  artificial inflation; the tree's repair read -1.633 ns, TNS -372 ns (R18:
  -0.651 ns, -86.1 ns) and the first global route overflowed by 2,640 (R18:
  87), at -25.6 ns. Rejected; stopped before the route stage's repair.

What is left
------------

- Setup at ss in func, and the slew and capacitance pins, all in the logic
  beside the descriptor cache and the register file, where routes detour.
  The placer's routability mode made the global route far worse (probe rd);
  next is a local density limit for that logic, and a repair that routes
  again only what it changes (keeping the flush-ended nets failed, build
  r33b).
- Clock skew at ss: ``make clock-report`` on R18's final database with
  sign-off's parasitics gives 0.626, 0.292 and 0.198 ns at ss, tt and ff
  (FAIL at ss by 26 ps); the latest registers sit behind the register file's
  clock gates (4.735 ns against a mean of 4.305 ns at ss).
- The five rows of signoff/pending that R18 found passing are removed; the
  next full sign-off shows whether the run is then ``SIGNOFF OPEN``.

ECO trial E3 on R17
-------------------

``make eco`` with the revision's script on R17's final database and
sign-off's parasitics of R17 (checkout of branch r32fix's commit 3cfcc8e: 73c41cc
with the hold-buffer check of 69a502c and a configuration that counts R17's 76,200 cells), on 6 threads:

- Before the ECO: hold with 60 ps met at ss, tt and ff; 4,228 pins on 632
  nets over 1.0 ns (R14 in trial E2: 14,178 pins on 2,085 nets), since the
  base now repairs data nets to 0.975 ns on the global route.
- repair_design resized 1,123 cells and put 197 buffers on 775 nets, and 76
  driver buffers went on the nets still over; no slew or capacitance miss
  was left on the estimates, setup at -6.23 ns TNS on them.
- 273 cells added (0.36% of 76,200), 1,123 resized and 432 moved (2.04%
  against the 2% budget), 3,600 nets and 789 unreadable ones routed again.
- The reroute did not converge: 281 router violations after its first
  detailed route, 871 after three antenna rounds; it was stopped, and the
  revision was not signed off. Its base still had R17's 41 violations at
  the strip's corner.

