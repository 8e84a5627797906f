R23: the lookahead window, a one-hot fill pick and bufbuf_16 pre-drivers
========================================================================

Run R23 is build r45. Its RTL adds the descriptor cache's four-entry
lookahead window, the offer of fill beats before their rows are written and
slots freed at consume (specification, Descriptor cache), and a one-hot copy
of the fill pick that selects the picked queue's fields. The flow gives the
SRAM pin drivers a ``bufbuf_16`` pre-driver in place of the ``buf_16``.
Synthesis gave 68,075 cells (R22: 65,994).

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - r43
     - RTL of 86e4814, R22's flow; to detailed placement
     - -6.88 ns, TNS -17,022 ns at detailed placement (R22's r42: -6.63,
       -12,470). The failing paths moved from the descriptor cache's
       candidate registers to the grant table, the scheduler and the
       scheduler-to-cache window paths; none of the pick-to-candidate paths
       of R22 are among the worst. Used only to judge the RTL.
   * - r44
     - r43's RTL; ``bufbuf_16`` pre-drivers and ``repair_design
       -max_wire_length 700`` in every repair (flow of 1dd7c61); stopped in
       the global route's repair
     - resize found 1,602 long wires against a best repeater spacing of
       2,965 um (RSZ-0065); 1,200 more wire buffers and 294 max_length
       buffers than r42 after the tree's repair, which ended at -0.527 ns
       over 979 endpoints (TNS -128.6 ns). On the burst unit's worst path
       four wire buffers in series cost 1.07 ns. The wire limit was taken
       out again.
   * - r45 (R23)
     - r44's synthesis, floorplan, scan, grid and global placement (the
       stages that the wire limit does not touch), then the flow of bac57b3
       from the electrical repair on
     - below

Stages of R23
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Note
   * - tree's repair
     - -0.407
     - -18.7
     - 239 endpoints, worst in the realign unit's placement counts; no
       rebuffer chain to remove (R22: -0.015 after the chains went)
   * - repaired global route
     - -0.62
     - -25.6
     - R22: -0.72, -7.41
   * - first detailed route
     - not timed
     - not timed
     - 20 router violations (R22: 3)
   * - first repair stage, extracted, before and after
     - -0.98 / -0.34
     - -20.4 / -7.05
     - 9 cells added, 17 resized; 2 antenna nets after three rounds
   * - second repair stage
     - estimated 0
     -
     - 47 cells added, 35 resized, 14 moved, 208 nets routed again and 867
       whose wires it could not read back; 2 antenna nets
   * - sign-off, ss, ``func``
     - -0.801
     - -3.43
     - 14 endpoints; ``shift`` met

Sign-off
--------

``signoff run signoff/athenry_bpe.toml -j 8 --record`` from main at
f72df55, with build/flow on r45, ended ``SIGNOFF OPEN``: every failing
item has its row in signoff/pending. Routing, LVS, KLayout DRC, placement,
grid, gate-level bench (24 of 24), ``equiv``, ``rtl``, crossings, power
(213.1 mW), IR drop (0.94% and 0.98%), clocks, corners, the constraint
checks, mutants (27 of 30, 18 of 20) and coverage pass. Hold meets at ss, tt
and ff (+0.160, +0.085, +0.050 ns). Open: setup, electrical, antenna and the
five small-SDU goals.

The five worst paths of sign-off's report all end in the burst unit: four
at ``reserved_q`` from ``load_q[1]`` (-0.801 to -0.464 ns) and one at
``phase_q[1]`` (-0.238 ns). The worst runs from
``u_burst.load_q[1]`` through an ``a21oi_1`` (``_094165_``) that drives
49.4 fF of routed wire, against its 44.9 fF limit, at 1.62 ns of slew:

::

     1  135.8395  0.1371  0.5075  11.8919 v load_slew815/X (sky130_fd_sc_hd__buf_16)
     1   49.3793  1.6221  1.3869  13.2788 ^ _094165_/Y (sky130_fd_sc_hd__a21oi_1)
     5   77.5766  0.7941  1.2079  14.4867 v _094167_/Y (sky130_fd_sc_hd__nand2_2)
                                  16.0818   data arrival time
                                  -0.8006   slack (VIOLATED)

The same cell is the worst slew pin and one of the two capacitance pins. The
second repair stage had estimated every net within its 20% margin, so this
net's final wires came from its last detailed route (the nets whose wires it
could not read back are routed again there). A larger driver on this net and
the next one, by ECO on R23's routed database, is the next step; it was not
run.

The descriptor cache's fill pick, which held all of R22's 17 failing
endpoints, no longer appears among the failing paths.

SRAM address, select and mask pins with the ``bufbuf_16`` pre-drivers, at
ss on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Transition
     - R23
     - R22 (``buf_16``)
   * - over 40 ps
     - 77 of 196
     - 93 of 196
   * - 40.0 to 41.0 ps
     - 61
     - 54
   * - worst
     - 42.2 ps
     - 42.9 ps

Two link nets of the burst unit to its interface strip break the antenna
rule on met3 (net3609, ratio 9,769 against 9,764; net3626, 11,098 against
4,026), the same class as R22's one net.

Checks of the project's own on build r45: ``make scan-shift`` passes (12
chains, 15,835 registers). ``make clock-report`` on sign-off's parasitics
passes: skew 0.429 / 0.339 / 0.211 ns at ss / tt / ff, insertion 3.97 to
4.39 ns at ss (mean 4.18), port registers within the window.
