R25: the loader mend laid out
=============================

Run R25 is build r49. It is the RTL of 88ed23a, in which an underrun holds
the burst unit's loader only while the loader is still inside the burst, put
through the whole flow from synthesis. The stages up to detailed routing ran
with the flow of b5e9157, whose scripts for those stages are the same as
main's at d9e01d1, and the route repair, polish and both closing repairs ran
with main's flow. Sign-off ran from main at d9e01d1 with
``signoff run signoff/athenry_bpe.toml -j 8 --record``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r49 (R25)
     - r45 (R23, RTL 86e4814)
   * - synthesis
     - 67,907 cells
     - 68,075 cells
   * - tree's repair (setup, TNS)
     - -0.37 ns, -20.3 ns
     - -0.41 ns, -19.2 ns
   * - repaired global route
     - -0.72 ns, -24.1 ns
     - -0.62 ns, -25.6 ns
   * - first detailed route
     - 96 router violations
     - 20
   * - route repair
     - 29 cells added, 58 resized, 12 antenna nets left to the closing repairs
     -
   * - closing repair, round 1
     - 3 added, 15 resized, 9 moved, 62 nets routed again
     -
   * - closing repair, round 2
     - 32 capture delays and one driver buffer, 21 nets routed again, 0 router
       violations, no antenna net; 6 endpoints with no delay that fits
     -

Sign-off
--------

``SIGNOFF FAIL``, 26 checks passing. Hold is met at ss, tt and ff (+0.261,
+0.093, +0.050 ns), setup in ``shift`` (+1.779 ns at ss) and in ``func`` at
tt and ff (+1.885, +2.646 ns), and no data pin is over its slew or
capacitance limit. Routing, LVS, KLayout DRC, antennas, the gate-level bench
(24 of 24), equivalence, crossings, clocks, power (214.2 mW) and IR drop
(0.99%) pass. ``electrical`` is open on 84 SRAM address and mask pins over
the kit's 40 ps (worst ``wmask0[3]`` of bank 1 lane 0, 41.9 ps), the item
that signoff/pending lists, and ``goals`` on the five small-SDU figures.

``slack`` fails: setup in ``func`` at ss is -0.310 ns over 103 endpoints,
TNS -8.786 ns. The failing paths fall into three families (OpenSTA on
sign-off's final database and ss parasitics, every path below 0 ns, grouped
by start and end register):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - ``u_burst.flag_hold_q``
     - ``u_burst.phy_sched_*`` (start, words, profile, fwi)
     - 6
     - -0.310
   * - ``u_grant_table.committed_count_q``
     - ``u_realign.fifo_q`` (write enables)
     - 58
     - -0.211
   * - ``u_grant_table.committed_count_q``
     - ``u_desc_cache.window_data_q`` and the head register gates
     - 39
     - -0.136

The first family is the schedule offer. ``flag_hold_q`` reaches the offer
decision over 4.2 ns of wire buffers, and the decision was the enable of the
41 schedule field flops. The other two share one node at 10.24 ns: the
committed mask, decoded from ``committed_count_q`` (5 ns from the clock),
feeds the rewind's continue decision, which the scheduler, the cache's fill
and window loads and the fetch issuer's read all wait for.

Fix
---

Both moved onto flops, without a change of behaviour in any cycle (commit
b877338):

* The committed mask is a register loaded from the committed count's next
  value, so the continue decision starts from flops.
* The schedule fields follow the next record in every cycle in which no
  schedule is on offer, and hold while ``phy_sched_valid`` is high, so the
  offer decision drives only the valid flop.

The bench's twelve runs pass with the same figures and the same end cycles
as before the change. Probe p51 took this RTL to the tree's repair, which
then ran its second ``repair_timing`` pass only when rebuffer chains had
been removed. p51 removed none, and its one pass left -0.342 ns, TNS
-113.5 ns over 849 endpoints. The second pass now always runs (e346bfc), and
p51's repair stage ended at -0.068 ns, TNS -0.27 ns, against r49's -0.37 ns,
TNS -20.3 ns with two passes. The layout of this RTL, with the further RTL
changes that come with it, is a new run.

Not done on R25: ``make clock-report`` and ``make scan-shift``. Sign-off's
figures were not kept in runs/signoff.csv, which keeps run R24's.
