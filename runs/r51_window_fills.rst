r51: the RTL with the give-up and the window fills, stopped after the tree
=========================================================================

Build r51 is the RTL of c62368e: the loader mend, the give-up of a late
burst, the descriptor cache's 16-entry window with window fills and 32
outstanding AXI reads, and the two enables moved onto flops, with the flow
of e346bfc. It was stopped after the tree's repair, because it was far from
closing there.

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Instances
     - Utilization (global placement)
     - After placement (estimate)
     - After the tree's repair
   * - p51
     - b877338 (neither change)
     - 67,736
     - not measured
     - -5.55 ns
     - -0.068 ns, TNS -0.27 ns
   * - p52
     - e8ebadd (with the give-up)
     - 67,588
     - 46.8%
     - -7.23 ns
     - -1.016 ns, TNS -1,381 ns
   * - r51
     - c62368e (give-up and window fills)
     - 78,188
     - 47.8%
     - -10.31 ns
     - -2.865 ns, TNS -7,289 ns

The tree's repair started its first pass at -10.842 ns over 6,644
endpoints, ended it at -3.300 ns over 5,207, and the second pass left
-2.865 ns. Grouped by unit, the failing paths at the end of the stage
(OpenSTA on 4_cts.odb with placement parasitics, the 3,000 worst
endpoints) start in nearly every unit:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - scheduler (``current_queue``)
     - descriptor cache (``fill_q``, ``stage_index_q``, ``pick_select_q``)
     - 296
     - -2.865
   * - burst unit (``read_address``, the ring read pointer)
     - fetch issuer and realign command FIFO
     - 1,062
     - -2.658
   * - scheduler
     - AXI master (``entry_length_q``, ``entry_fill_q``)
     - 162
     - -2.681
   * - queue state (``retire_queue_q``)
     - queue state (``retired_index_q``)
     - 44
     - -2.715
   * - intake, grant table
     - grant table
     - 392
     - -2.653

At placement the worst paths were new ones: the scheduler's
``current_queue`` through the 16:1 selects of the cache's head, written and
fill indices into the window's port 1 search, the window fill's room and the
fill index rollback at a hand-over (-10.3 ns), and the give-up's tests in the
burst unit's loader (-9.7 ns). The paths of units that the change did not
touch, such as the queue state's retire, fail because repair ran out on
them: ``retire_queue_q`` drives a ``buf_2`` whose net takes 2.9 ns into an
``o22ai_1``, which a repair that works its way down from -10.8 ns never
reached. The next step is RTL: the cache's selects by the current queue on
registered one-hot copies and with the current queue's indices kept in
registers of their own, the window's port 1 search a cycle ahead of its
use, and the give-up's tests and the ring read pointer's path into the fetch
issuer split over a register stage. Judged again at the tree's repair.

Not run on r51: global and detailed routing, sign-off.
