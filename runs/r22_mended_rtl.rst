R22: the mended RTL, SRAM pins at 40 ps, rebuffer chains removed
================================================================

Run R22 is build r42: the RTL with the mends of the chained design (a fill's
late second beat, a chain larger than the ring, a chain still arriving, a flag
at the start of a rewind's execution, silencing across the burst boundary,
bursts that start between an underrun and its rewind, a read crossing the
register bridge at a core reset), the register read multiplexer split over
two cycles, and SRAM pin drivers of ``clkinv_16`` after ``buf_16``. It was
synthesized, placed and given its tree at commit 6ca4a96 and taken on from
the tree's repair at 2857ef6, whose RTL is the same and whose flow adds the
removal of rebuffer chains (below). It was started on a replaced machine, so
every stage ran from an empty build folder.

Reproduction of R20
-------------------

Build r40 took R20's commit of the flow (495dc15, RTL 48ba8f7) through the
tree's repair and the first global route on this machine. Every figure agreed
with R20's to the last digit: -5.50 ns and TNS -10,869 ns after
``repair_design`` at placement, -0.620 ns and TNS -214.86 ns after the tree's
repair, -3.05 ns and TNS -5,194.74 ns on the first global route. The stages
repeat at their pinned thread counts on the new machine.

Probes
------

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - p41
     - R20's netlist, descriptor cache SRAM moved from the north-west corner
       to the middle of the west edge, beside the logic
     - after the tree's repair -0.73 ns, TNS -194 ns (R20: -0.62, -215); first
       global route -3.26 ns, TNS -5,372 ns (R20: -3.05, -5,195); repaired
       global route -0.272 ns against -0.237 on the changed nets'
       estimates. Rejected; stopped during the global route's antenna
       rounds.
   * - p42
     - R20's netlist, pin drivers placed ahead of every other pin cell
     - SRAM address and mask pins at 44 to 46 ps at ss (inv_16 after buf_8;
       placement parasitics); with the cells swapped in the session,
       ``clkinv_16`` after ``buf_16``: 50 pins at 39 ps, 102 at 40 ps, the
       rest up to 46 ps. Taken.
   * - r41
     - the RTL with the cache, bridge and register mends and the pin drivers,
       before the burst and scheduler mends
     - after the tree's repair -0.54 ns, TNS -14.4 ns; the register bridge's
       paths now end at the split read registers with about 2 ns to spare,
       and the worst paths are inside the intake

SRAM pin transition
-------------------

The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to 40 ps of
transition, and sign-off now holds them to it (the ``[[timing.macro_pin]]``
entries that held them to 1.5 ns are gone). At ss a ``clkinv_16`` rises in
about 27 ps and falls in 28 ps into the pin's 6.9 fF with a sharp input, and
an ``inv_16`` rises in 34 ps. A ``buf_8`` gave the pin driver a 0.11 ns input
edge, a ``buf_16`` gives 0.094 ns. The pin drivers now take the free sites
next to the halo before the write data and capture registers, which had
pushed some of them 16 um from their pins (``u_desc_cache`` ``wmask0``).
On build r42's placement, timed with estimated parasitics, the pins read:

.. list-table::
   :header-rows: 1

   * - Transition at ss
     - Pins
   * - 39 ps
     - 2
   * - 40 ps
     - 132
   * - 41 ps
     - 37
   * - 42 to 44 ps
     - 25

Rebuffer chains
---------------

After the tree's repair build r42 first read -0.82 ns (TNS -39 ns). Its
worst path, ``u_burst.load_q[1]`` into ``u_burst.fifo_frame_q[4]``, passed 27
``buf_1`` cells named ``rebuffer*`` in series, 4.5 ns, each driving only the
next, and a second chain of 12 stood elsewhere::

    0.003    0.081    0.170   10.921 ^ rebuffer4449/X (sky130_fd_sc_hd__buf_1)
    0.004    0.088    0.176   11.097 ^ rebuffer4448/X (sky130_fd_sc_hd__buf_1)
    0.003    0.080    0.172   11.269 ^ rebuffer4447/X (sky130_fd_sc_hd__buf_1)

R20's and r41's trees had 94 and 102 rebuffer cells, none in a chain. Removing
every chain of three or more (42 cells) and repairing once more took the same
database to -0.02 ns, TNS -0.02 ns. The tree's repair, the repair on the
global route and the base revision's repair stages after detailed routing
now do so (``flow/buffer_chains.tcl``). Build r42 was restarted from the
tree's repair with it:

.. list-table::
   :header-rows: 1

   * - Stage, ss
     - R20 (build r35)
     - R22 (build r42)
   * - after ``repair_design`` at placement
     - -5.50 ns, TNS -10,869 ns
     - -6.66 ns, TNS -12,645 ns
   * - after the tree's repair
     - -0.62 ns, TNS -215 ns
     - -0.03 ns, TNS -0.30 ns (hold +0.326 / +0.095 / +0.021 ns at ss / tt / ff)
   * - first global route
     - -3.05 ns, TNS -5,195 ns
     - -2.47 ns, TNS -3,024 ns
   * - repaired global route
     - -1.15 ns, TNS -124 ns
     - -0.72 ns, TNS -7.41 ns, no overflow
   * - first detailed route, router violations after 7 passes
     - 94
     - 3
   * - first route extracted (first repair stage's base)
     - -1.05 ns
     - -1.01 ns; register bridge +1.85 ns
   * - first repair stage: cells added, resized, moved
     - not recorded here
     - 14, 38, 17
   * - first repair stage, extracted (second stage's base)
     - -0.81 ns
     - -0.70 ns, TNS -3.97 ns
   * - second repair stage: cells added, resized, moved; estimate
     - estimated -0.022 ns
     - 52, 31, 18; estimated +0.01 ns
   * - sign-off, ``func`` at ss
     - -0.825 ns, 56 endpoints, TNS -12.0 ns
     - -0.544 ns, 17 endpoints, TNS -2.19 ns
   * - sign-off, ``shift`` at ss
     - -0.059 ns (register bridge)
     - met

Where R22 fails
---------------

Sign-off (``signoff run signoff/athenry_bpe.toml -j 8 --record`` from main at
0fd2d75) ended ``SIGNOFF FAIL``.
Routing, LVS, KLayout DRC, the gate-level bench, equivalence, crossings,
hold, clocks and IR drop passed; ``make clock-report`` on its parasitics
gives a skew of 0.501, 0.334 and 0.232 ns at ss, tt and ff, insertion 4.07 ns
at ss, and ``make scan-shift`` traced and shifted all twelve chains (15,675
registers). What failed:

- Setup in ``func`` at ss, -0.544 ns over 17 endpoints, all from
  ``u_desc_cache.pick_queue_q[0]`` into the candidate count, block and
  address registers. The path leaves the pick register through a ``buf_16``
  and an ``inv_8`` into four buffers of the queue select (``clkbuf_4``,
  ``buf_6``, ``buf_4``, ``clkbuf_4``) with 0.6 to 0.7 ns edges, 3.3 ns in
  all, and the capture clock is 0.45 ns earlier than the launch clock.
  The second repair stage had estimated +0.01 ns.
- SRAM pins: 93 of 196 address and mask pins over 40 ps, worst 42.9 ps
  (``u_ring.g_bank[1].g_lane[2].u_sram.u_macro/addr0[0]``); 54 lie within
  1 ps of the limit.
- Slew on two link nets from the burst unit to its interface strip, 1.650
  ns on ``u_burst.link_onu_id_q[4]``'s Q net (9 pins over 1.5 ns), and
  capacitance on their drivers (113.0 and 106.2 fF against 102.5), antenna
  diodes included.
- One antenna net, ``net3695`` on met3 at ``u_burst.link_ploam_words_q[50]``,
  2% over its ratio, again a link net.
- The pending row of the register bridge's ``shift`` path, which now passes,
  had to go.

The run's summary lines::

    FAIL  antenna      0 of 1 items passed, 672 s
    OPEN  electrical   15 of 19 items passed, 821 s
    FAIL  slack        41 of 43 items passed, 822 s
    PASS  drc          3 of 3 items passed, 2311 s
    OPEN  goals        5 of 14 items passed, 0 s
    SIGNOFF FAIL athenry_bpe (not signed off): 25 passed; failed: antenna, slack; open: electrical, goals

and the worst path at ss::

    3    0.020    0.180    0.842    5.261 ^ u_desc_cache.pick_queue_q[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
    8    0.239    0.377    0.453    5.715 ^ _55329_/X (sky130_fd_sc_hd__buf_16)
   10    0.150    0.694    0.831    7.406 ^ _68172_/X (sky130_fd_sc_hd__clkbuf_4)
   11    0.200    0.621    0.829    8.235 ^ _68173_/X (sky130_fd_sc_hd__buf_6)
   10    0.141    0.615    0.912    9.147 ^ _68174_/X (sky130_fd_sc_hd__buf_4)
    6    0.094    0.443    0.801    9.948 ^ _68175_/X (sky130_fd_sc_hd__clkbuf_4)

(own STA of the first repair stage's database with its extracted ss
parasitics, -0.702 ns there).

``signoff/pending`` carries each of these with its figure. The layout
picture of the README (``runs/layout.png``, ``flow/layout_picture.py`` on
build r42's ``6_final.def``) is R22's. With the pending rows of this record,
``signoff run --only bench,slack,electrical,antenna,goals`` on the same
database reads OPEN on slack, electrical and antenna; its goals read ERROR
only because the die area comes from the size check, which ``--only`` left
out (the full run read goals OPEN). The next steps
are a register stage or a shallower select in the descriptor cache's queue
pick, and a driver buffer and diode on the link nets by ECO on this
database.

ECO trial on R22
----------------

Trial E7 ran ``make eco`` (``flow/eco.tcl`` in its ECO mode, 8 threads) on
build r42's final database with R22's sign-off parasitics, writing build
eco_r42. It added 514 cells, resized 656 and moved 223, and its own
estimate after the hold repair read -0.19 ns for ``clk`` at ss (base -0.54
ns), hold met with the revision's 60 ps, and no slew or capacitance miss. Its route of the 2,557 changed nets
ended with 2 router violations, and its last antenna check with 5 nets over
after three rounds that routed none again. The percentages against R22's
base count were not taken, the revision's configuration still counts
against R20's 76,023 cells, and the trial was not signed off.

