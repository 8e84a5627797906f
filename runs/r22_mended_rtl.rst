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
