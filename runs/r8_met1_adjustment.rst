R8: R7's layout routed with 0.45 on met1
=======================================

Run R8 rebuilt R7 from the committed files on a new machine (RTL 48ba8f7,
flow 8fc941e, build folder r20) and routed it with the global-route
adjustment on met1 raised from 0.3 to 0.45 (met2 0.25, met3 and met4 0.1),
because R7's detailed route was left with met1 shorts above all. Its
synthesis, placement and tree came out exactly as R7's: 64,066 cells,
-6.75 ns and TNS -5,810 ns at detailed placement, -0.516 ns and TNS
-60.99 ns at ss after the tree's repair, hold +0.251, +0.071 and +0.026 ns
at ss, tt and ff.

Global route
------------

Twenty congestion rounds at 0.45/0.25 left 8,449 overflow (R7 at 0.3/0.25:
2,330), 10.13 m of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            718544        303829           42.28%             5 /  1 / 2127
   met2           1008318        417839           41.44%             1 /  6 / 4318
   met3            866044        280684           32.41%            10 /  1 / 1066
   met4            589771        153040           25.95%             1 /  6 / 938

The congestion report, binned by 200 um, shows two kinds of overflow. 3,257
is overflow of routing resources that exist, at the foot of the burst
column (x 3,000 to 3,400 um, y 400 to 600 um: 848), in the interface strip
(x 2,800 um, y 0 to 200 um: 336) and in the logic block west of the ring
(x 800 to 1,200 um, y 400 to 800 um, and round the descriptor cache). The
rest is use of 4,172 gcells over the SRAMs, where the macros leave no
track: 180 nets cross a macro on layers that it blocks. Most of them run
over bank 1's lowest macro between the strip and the first row channel,
and some are nets of the column alone (``_10307_`` has both pins in the
column at x 3,055 um and is routed west over the macro). The long
detours also explain the timing on the global route, WNS -14.39 ns and TNS
-12,261 ns at ss, with 8,498 pins over the slew limit: the worst,
``_23211_``, a ``nand2_1`` output with two loads within 360 um, has guides
over about 5.8 mm.

The same tree database routed globally at R7's 0.3/0.25 (a probe of 20
rounds, build r20) gave R7's figures again, 2,330 overflow and WNS
-9.72 ns, with 1,117 gcells over the SRAMs and 943 of other overflow. At
0.45 the router found less room on met1 beside the cells and pushed four
times as many wires over the macros, so the flow went back to 0.3 (commit
610dd53). The routing stage and detailed routing of that setting on the
same tree database (build r22) repeated R7's figures exactly, 2,330
overflow and 92,694, 61,840 and 58,296 violations after the first three
passes, and were stopped there to free the machine.

Where the room runs out
-----------------------

At both settings the worst bins are the foot of the burst column. In the
tree database 615 nets cross y = 420 um with a pin east of the ring (x from
2,962 um), against about 800 vertical tracks on met2 and met4 over those
321 um. The interface strip feeds the whole column from its foot: 62 of
the nets are ``u_burst.link_ploam_words_q`` and 181 more are repair
buffers' nets.

Probes for the next run
-----------------------

Both from R8's netlist, judged after the tree's repair and a global route of
20 rounds at 0.3/0.25, against R8's tree routed the same way (2,330
overflow, 1,117 gcells over the SRAMs).

.. list-table::
   :header-rows: 1

   * - Probe
     - After the tree
     - Global route
     - Seen
   * - column channel 120 um instead of 80 (ring 40 um further west),
       build r23
     - -1.092 ns, TNS -80.0 ns (``u_burst.flush_done`` to the descriptor
       cache's read address)
     - 5,300 overflow, 2,346 gcells over SRAMs; WNS -14.79 ns
     - the column's foot fell from about 600 overflow to 46; the logic
       round the descriptor cache, 40 um narrower, overflowed (about
       1,340), and the AXI read data (``u_axi_read.r_data_q``,
       ``beat_data``) ran over the cache, whose width the AXI pins spanned
   * - as r23, with the AXI pins from the cache's east edge to the ring
       (build r24)
     - -0.563 ns, TNS -54.0 ns; hold +0.294, +0.087, +0.020 ns
     - 190 overflow, 15 gcells over SRAMs, 9.68 m; WNS -9.21 ns, TNS
       -6,544 ns, 8,196 slew misses
     - no bin over 18; the column's foot and the cache clear

Build r24's pins fail the project's floorplan check: the 175 AXI pins
between the cache's east edge and the ring stand 2.76 um apart, against the
5 um that ``scripts/check_floorplan.tcl`` asks (found by the CI run of the
commit that first took the change, which was then taken back). The flow
keeps R8's floorplan until an arrangement meets both, for example the cache
further west, which lengthens its read paths, already the worst after the
tree.

r24's global route still gives long slews: ``_23213_``, a ``nand2_1`` output with loads within
410 um, has guides from y = 172 to 814 um and x = 414 to 1,187 um, a detour
that the congestion rounds left in the logic west of the ring. Repair on
the global route, which R7's congestion made too slow, and detailed routing
of r24 ran as probes at the end of the session (below).

Variant: the strip sized with scan twins
----------------------------------------

The floorplan sized the interface strip from its cells before scan
replacement, so R7's strip held 686 cells at 57% after the tree's repair,
against the 34% planned. Build r21 sized it with scan twins, as the column
is sized: 184 um wide from x = 2,858 um, 531 cells. After the tree, setup
was -0.848 ns (TNS -187.6 ns), and global routing, 20 rounds at 0.45/0.25,
left 9,460 overflow, with 403 in the strip's bin (R8: 336). The strip is
where the nets between the logic and the unit meet, not a density problem,
so the change was not taken.

Probes on r24 at the end of the session
---------------------------------------

Both ran beside the clean-clone CI run and were stopped with the session.

- Detailed routing of r24's global route (8 threads, not the flow's 14):
  87,167 violations after the first pass (met1 shorts 40,486) and 59,428
  after the second, against R7's 92,694 and 61,840. The first passes say
  little about the tail, where R7 and R8 slowed.
- Repair on r24's global route with the incremental router (the flow's
  repair before R7): 7,224 slew and 972 capacitance misses at its start,
  and still in ``repair_design``'s first iteration after 34 minutes. Low
  overflow alone does not make that repair usable, so repair stays after
  detailed routing.

Not run in R8: the repair stage, the final stage, GDS and sign-off.
