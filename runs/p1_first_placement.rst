P1: first full-size placement
=============================

The first netlist of the whole RTL (GRANT_DEPTH 32) went through the project's
floorplan, scan replacement, power grid, timing-driven global placement,
``repair_design`` and detailed placement, without ``repair_timing``.

Synthesis counted 66,467 cells with 13,154 registers and 261 clock gates;
the stock ABC script gave 47,330 on the same RTL. Both are above the
38,000-cell plan, so GRANT_DEPTH was set to 16, the nearest the plan
(Yosys on the grant table alone, area script, counted 5,447, 10,047 and 12,617 cells
for 16, 32 and 40 entries).

Placed timing was far off::

   worst slack max -9.90
   tns max -25884.33

The worst path ran from a grant-table valid flop through the head selection
into the scheduler's ``sched_finish_index``, 21 ns long, about half of it in
chains of ``buf_1`` fanout buffers that ``repair_design`` left on the
selection nets. Paths from ``scan_en`` and ``scan_mode`` also failed, because
the flow's SDC leaves them free and the placer's repair buffered their nets as
chains.

What followed: the scheduler takes its grant fields behind a busy flag, so the
selection drives one register stage (RTL of 42a87be); the
flow buffers nets of more than 200 pins in its repair stage instead of the
placer's; and the grant table went to 16 entries.
