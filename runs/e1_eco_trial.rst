E1: first trial of the ECO script on run R2
===========================================

``flow/eco.tcl`` was tried on run R2's final database (RTL 1740785), which
misses the base revision's own setup, slew and hold, so the trial measures the
script and not the revision. It ran at 4 threads on a loaded machine.

The script removes fill, reads sign-off's extraction (or extracts with the
same rules), repairs data slew to 1.0 ns, setup and hold with 60 ps at ss, tt
and ff, legalises with every unchanged cell locked, destroys the wires of the
nets whose pins changed and of every net whose stored wire has a flush L, and
routes again.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before (ns)
     - Setup after
     - Hold before, 60 ps (ns)
     - Hold after
   * - ss_100C_1v60
     - -2.20
     - -0.52
     - -0.95
     - +0.13
   * - tt_025C_1v80
     - +0.39
     - +1.77
     - -0.69
     - +0.02
   * - ff_n40C_1v95
     - +1.59
     - +2.48
     - -0.39
     - +0.02

"After" figures are the script's own estimates after repair; no extraction
of the rerouted trial exists. Slew: 15,174 pins on 1,659 nets were over
1.0 ns, 152 after repair; capacitance misses fell from 117 to 0. The script
added 1,079 cells (1.58% of the base's 68,267, within the 3% budget: 568 slew
buffers and 511 hold buffers) and resized 2,244 and moved 1,067 (4.85%,
against 2%). The resizes are mostly R2's own weak drivers on slow nets, which
a base that meets its 1.5 ns slew would not have.

Routing: the incremental global router was still in maze routing after 70
minutes and was stopped; a full global route with ``-allow_congestion
-congestion_iterations 10`` took under 3 minutes, so the script uses that.
Detailed routing ran 56 minutes, its violations falling from 46,170 to 0 in
seven passes (pin access alone took 8 to 13 minutes per call). 363 nets then
broke an antenna rule (the base has 3); after ``repair_antennas`` added 1,176
diodes, the next detailed route stopped with ``DRT-0352 Input route guides are
congested`` before the database was written. The script now builds the guides
again after the diodes; that version has not been run.

A separate routing experiment on the base without cell changes did not show
DRT-1010 with this build of OpenROAD; it stopped with DRT-1231 on
``u_queue_state.g_queue[9].fetch_index_q[9]/RESET_B`` (net17524, one of the
807 nets whose wire has a flush L), and after that net's wire was destroyed it
finished with 44 shorts. The script therefore destroys every flush-L wire at
the start and retries on DRT-1231, DRT-0206 and leftover shorts.

Sign-off on the repaired but unrouted copy (``--only
lock,design,frozen,goals,equiv,structure,placement,macros,grid,sdc``): lock,
design, structure, equiv, placement, frozen (logic, clock tree, ports, pins,
pin order, outline, met5 and via4), grid, macros and sdc passed; goals failed
on cells resized and moved (4.85% against 2%). ``scripts/hold_buffer_share.tcl``
counted 1,249 hold cells, 1.50% of the cell area, and failed as it must on a
copy padded with 8% of the cell area in delay cells (8.79%) and on a missing
database. Routing, antennas, timing, electrical, DRC, LVS and the gate-level
checks were not run on the trial.
