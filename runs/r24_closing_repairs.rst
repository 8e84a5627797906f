R24: two closing repairs on R23's route
=======================================

Run R24 is build r50. It keeps R23's RTL (86e4814) and every stage of R23
up to the polish, and adds two closing repairs on the polish's route
(flow/route_close.tcl, on flow/eco.tcl's machinery). Both extract the route
before them with sign-off's rules and keep the clock tree.

Cause
-----

R23's polish repaired every miss on its estimates, and sign-off then found
-0.801 ns through one ``a21oi_1`` (``_094165_``) in the burst unit's loader.
The polish had resized and moved the ``nand2`` that this cell drives, and
both nets came back from its reroute at twice their length:

.. list-table::
   :header-rows: 1

   * - Net
     - Span of pins (um)
     - Routed before the polish (um)
     - Routed after it (um)
   * - ``_043952_`` (``_094165_``'s output)
     - 97
     - 99
     - 196
   * - ``_043954_`` (the ``nand2``'s output)
     - 163
     - 180
     - 328

A repair on the extracted route sees such nets as they are. The risk is the
same one again: what it changes is timed on estimates until the next
extraction, so each closing repair should change as little as it can.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result (flow/extract.tcl and OpenSTA at ss on the final database)
   * - r46
     - round 1 on R23's polish: a ``buf_8`` at each gate pin over the antenna
       rule, ``repair_design`` and ``repair_timing``, hold repair, diodes in
       the antenna rounds
     - 7 cells added, 5 resized, 4 moved, 33 nets routed again (and 886
       whose wires the router cannot read back); setup -0.146 ns over 7
       endpoints, TNS -0.31 ns, no slew or capacitance miss; R23's two
       antenna nets buffered, three new ones on rerouted nets, which a round
       of diodes did not mend
   * - r47
     - round 1 with a 0.2 ns setup margin in ``repair_timing`` (112
       endpoints of r46 were below 0.2 ns)
     - 13 added, 37 resized, 13 moved, 154 nets routed again; setup
       -0.322 ns, TNS -5.43 ns. The margin was dropped.
   * - r48
     - round 2 on r46's route, again with ``repair_design`` and
       ``repair_timing``; antenna buffers
     - estimated TNS -0.03 ns after repair, 66 nets routed again; setup
       -0.206 ns over 33 endpoints, TNS -2.28 ns, no antenna net. A 0.37 ns
       rebuffer landed on ``load_left_q[14]``'s path, which had met by
       0.17 ns.
   * - r50 (R24)
     - round 2 on r46's route as the delay of the capture clock only
       (flow/capture_delays.tcl), antenna buffers
     - 10 cells added (7 clock delays, 3 antenna buffers), 9 nets routed
       again, 0 router violations, no antenna net; setup 0.000 ns, TNS 0,
       hold +0.16 / +0.05 ns at ss / ff

Each of r46's seven failing endpoints starts paths with 0.9 to 8.9 ns to
spare, so the second round delays its clock instead of reworking its logic.
The smallest of ``clkbuf_1``, ``clkdlybuf4s15_1`` and ``clkdlybuf4s25_1``
that brings the endpoint to +0.03 ns is taken, provided that its launch
paths and both holds keep 0.03 ns at ss, tt and ff and its clock comes at
most 0.1 ns after the latest register's. The round's own report
(reports/close_2/capture_delays.rpt, slack before and after on its
estimates):

::

    u_burst.phase_q[1]$_DFF_PN0_         -0.146    0.151 sky130_fd_sc_hd__clkdlybuf4s15_1
    u_burst.phase_q[0]$_DFF_PN0_         -0.056    0.081 sky130_fd_sc_hd__clkbuf_1
    u_burst.phase_q[2]$_DFF_PN0_         -0.057    0.082 sky130_fd_sc_hd__clkbuf_1
    u_burst.pop_data_q[126]$_SDFF_PN0_   -0.030    0.101 sky130_fd_sc_hd__clkbuf_1
    u_burst.pop_data_q[68]$_SDFF_PN0_    -0.012    0.118 sky130_fd_sc_hd__clkbuf_1
    u_burst.pop_data_q[15]$_SDFF_PN0_    -0.009    0.117 sky130_fd_sc_hd__clkbuf_1
    u_burst.done_underrun_q$_DFF_PN0_    -0.001    0.135 sky130_fd_sc_hd__clkbuf_1

The worst path of r46, from ``u_burst.offer_q[0]`` to ``u_burst.phase_q[1]``,
has about 10.7 ns of logic and meets on R24 only through this delay. It is
the first path to rework in the burst unit.

The antenna buffers of round 1 landed up to 96 um from their registers,
beyond them on the route, because the interface strip has no free sites
there. Their nets pass.

Sign-off
--------

``signoff run signoff/athenry_bpe.toml -j 8 --record`` from main at
cdbaaca, with build/flow on r50, ended ``SIGNOFF FAIL`` only because the
pending rows for setup and antennas had nothing left to fail. With those rows
removed (a917ed8) the same command ended ``SIGNOFF OPEN``: 27 checks pass,
and the two open ones, electrical (the SRAM pins) and goals (the small
SDUs), fail only under their pending rows. Both runs gave the same figures:

.. list-table::
   :header-rows: 1

   * - Item
     - R23
     - R24
   * - setup, ``func``, ss / tt / ff (ns)
     - -0.801 / +1.746 / +2.517
     - +0.000265 / +1.786 / +2.542
   * - setup, ``shift``, ss (ns)
     - +2.562
     - +2.566
   * - hold, ss / tt / ff (ns)
     - +0.160 / +0.085 / +0.050
     - +0.160 / +0.085 / +0.051
   * - data pins over slew / capacitance
     - 14 / 2
     - 0 / 0
   * - SRAM pins over 40 ps
     - 77 (worst 42.2 ps)
     - 77 (worst 42.2 ps)
   * - antenna nets
     - 2
     - 0
   * - clock skew at ss, ``make clock-report`` (ns)
     - 0.429
     - 0.503
   * - power at tt (mW), IR drop vccd1 / vssd1
     - 213.1, 0.94% / 0.98%
     - 213.1, 0.94% / 0.98%

Routing, LVS, KLayout DRC, the gate-level bench (24 of 24), ``equiv``,
``rtl``, crossings, clocks, the constraint checks, mutants (27 of 30, 18 of
20) and coverage pass. The five small-SDU goals stay open, as in R23.
``make scan-shift`` on r50's final netlist: SCAN SHIFT PASS, all twelve chains traced (15,835 scan registers) and shifted.

SRAM pins
---------

The 77 SRAM address and mask pins over 40 ps are those of R23: no repair
touches their drivers. The macro's Liberty measures transition from 10% to
90%, and the cells' from 20% to 80%. The worst pin's ``clkinv_16`` has an
edge of 31.6 ps of its own at a 95 ps input from its ``bufbuf_16``, which is
42.2 ps on the macro's scale. In OpenSTA, with the cells swapped in place on
R23's routed database, no other inverter or pre-driver of the library gave
less (``inv_16`` 47.1 ps, ``clkinv_8`` 44.8 ps, a ``buf_16`` pre-driver
43.0 ps). Their wires hold 0.6 to 3.4 fF.

Not run or not checked
----------------------

- The two rounds were not run end to end in one build: r50 took r46's
  round-1 route, made with the scripts of b5e9157, whose round 1 does the same
  as at cdbaaca. The closing repairs were not run on another base.
- The capture delays raised the all-sink skew at ss from 0.429 to 0.503 ns
  (limit 0.6). Their hold at ff rests on the round's estimates and on
  sign-off's +0.051 ns over the whole block; no path through them was read
  one by one.
