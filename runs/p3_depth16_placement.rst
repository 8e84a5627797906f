P2 and P3: placement at GRANT_DEPTH 16
======================================

Both runs placed the netlist of commit 42a87be (60,607 cells). The floorplan
script sized the die from the synthesized area at 45%:

::

   Area: cells 652113 um2, macros 2467020 um2, core 7096869 um2 at 45%
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3285.780 2190.560 ) um
   Die 3285.78 x 2190.56 um, core 3265.54 x 2167.84 um
   Utilization 45.13% (cells, taps and macros over the core, registers as scan twins)

P2 reached WNS -0.30 ns and TNS -2.66 ns after detailed placement. P3, with
the flow of its commit, ended at WNS -0.54 ns and TNS -1.21 ns; the placer's
own figure after global placement was -0.87 ns. Both are inside the 0.6 ns
(5% of the period) that the plan allows before routing.

Worst endpoints of P3, read by ``report_checks`` on the detailed placement:

::

   max_delay/setup group clk

                                        Required  Actual
   Endpoint                               Delay   Delay   Slack
   ------------------------------------------------------------
   u_burst.phy_sched_valid$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   10.87   11.41   -0.54 (VIOLATED)
   u_scheduler.descriptor_q[45]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   10.71   10.90   -0.19 (VIOLATED)
   u_scheduler.descriptor_q[17]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   10.68   10.83   -0.15 (VIOLATED)
   u_scheduler.descriptor_q[51]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_2)   10.69   10.84   -0.15 (VIOLATED)
   u_scheduler.descriptor_q[41]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   10.65   10.72   -0.07 (VIOLATED)

The worst path is the PHY's schedule handshake. ``phy_sched_ready`` arrives
7.8 ns after the edge, and in the RTL it selected between the handshake and a
new offer, so it gated the enables of all 36 schedule data flops. With the
sdfrtp setup of 0.77 ns that leaves nothing:

::

   Startpoint: phy_sched_ready (input port clocked by clk)
   Endpoint: u_burst.phy_sched_valid$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

     Delay    Time   Description
   ---------------------------------------------------------
      0.00    0.00   clock clk (rise edge)
      0.00    0.00   clock network delay (ideal)
      7.80    7.80 ^ input external delay
      0.03    7.83 ^ phy_sched_ready (in)
      0.34    8.17 ^ input20862/X (sky130_fd_sc_hd__buf_2)
      0.17    8.34 v _84724_/Y (sky130_fd_sc_hd__nand2_4)
      0.48    8.82 v place18696/X (sky130_fd_sc_hd__buf_8)
      0.70    9.52 ^ _89639_/Y (sky130_fd_sc_hd__a21oi_4)
      0.36    9.89 ^ place17624/X (sky130_fd_sc_hd__buf_12)
      0.59   10.48 ^ place17623/X (sky130_fd_sc_hd__buf_16)
      0.93   11.41 v _89641_/Y (sky130_fd_sc_hd__nor2_1)
      0.00   11.41 v u_burst.phy_sched_valid$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
             11.41   data arrival time

     12.00   12.00   clock clk (rise edge)
      0.00   12.00   clock network delay (ideal)
     -0.36   11.64   clock uncertainty
      0.00   11.64   clock reconvergence pessimism
             11.64 ^ u_burst.phy_sched_valid$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
     -0.77   10.87   library setup time
             10.87   data required time
   ---------------------------------------------------------
             10.87   data required time
            -11.41   data arrival time
   ---------------------------------------------------------
             -0.54   slack (VIOLATED)

Fix: the offer is tested first in ``bpe_burst``. An offer needs valid low and
a handshake needs it high, so the two never meet, and the ready input now
reaches only the valid flop, the offer pointer and ``burst_committed``. The
bench passes unchanged (16 of 16 items). The scheduler's descriptor loads
(-0.19 ns) are left to ``repair_timing`` after the clock tree.

Not run: hold (before the clock tree), routing, and every later stage.
