R2: first full pass of the frozen RTL
=====================================

Run R2 took the frozen RTL (1740785) from synthesis to GDS with the flow of
3cb1624: ``make cts`` with 8 threads, then the routing, detailed routing and
fill stages started by hand with ``FLOW_THREADS=14``, which repeats only at
that count. Sign-off then ran on its database, GDS and netlists.

An attempt before it, with wires cut at 1 mm in the placement repair (621
more buffers), was stopped after 40 minutes of global routing still in its
maze passes; the same step takes 6 minutes without the cut. Legalisation
had moved the buffers off the macros into the channel mouths. The cut was
taken out again (3cb1624), and the write-data registers stay fixed at their
SRAM pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - synthesis
     -
     -
     -
     - 56,851 cells, 3.02 mm2
   * - detailed placement
     - +0.02
     - 0
     -
     - 46% utilization (report_design_area)
   * - clock tree and repair
     - -0.241
     - -0.277
     - +0.020 (ff)
     - 275 hold buffers; skew 0.426 ns (ss), 0.166 ns (ff)
   * - global route, before antennas
     - -1.01
     - -4.83
     - -0.07
     - no overflow; hold repair stopped with RSZ-0064
   * - global route, after antennas
     - -1.21
     - -17.12
     - -0.17
     - 7,921 diodes and 599 jumpers in three rounds; 165 nets left
   * - detailed route
     -
     -
     -
     - 0 router violations after 12 passes (about 40 minutes at 14
       threads), 5.66 m of wire; three antenna rounds added 953, 217 and
       86 diodes and left 3 nets
   * - sign-off, ss_100C_1v60
     - -2.198
     - -53.87
     - -0.934
     - extracted parasitics; hold -0.668 at tt and -0.371 at ff

The clock report (``scripts/clock_report.tcl`` on the tree's database,
placement parasitics) gave a mean insertion of 5.27 ns at ss and 1.94 ns at
ff, skew 0.426 and 0.166 ns, and port registers within 0.102 ns of the mean.

At global route the setup repair started from -2.07 ns (1,131 endpoints,
worst at the clock-gate enables of ``u_desc_cache.g_head``) and ended at
-0.44 ns. Hold repair started at -1.34 ns on the scan input of a
write-data register at an SRAM pin (``u_ring.g_bank[0].g_lane[0].u_sram.write_data_q[1]``)
and stopped at -0.07 ns with RSZ-0064 after 2 buffers; the cause was not
traced in this run. The diodes then cost 0.2 ns of setup and 0.1 ns of
hold.

Layout
------

The placed picture (runs/layout.png) shows the cause of most long wires.
The logic sits in one block west of the staging ring, at the placer's
density of 0.55, and the south-west third of the core is empty. The burst
unit's PHY registers are fixed at the east edge, beyond the ring, so its
FIFO and output paths cross all eight SRAMs, and the write data to the ring
runs the same way. These are the 0.7 to 2.8 mm repeater wires that took
most of the diodes. The next floorplan should put the burst unit and the
ring's read side between the ring and the PHY edge, and let the logic use
the south-west of the core.

Sign-off
--------

``signoff run signoff/athenry_bpe.toml -j 13 --out build/signoff/full
--record`` read the final database, GDS and netlists. Passed: lock, design,
size, structure (with the new ``[[allow]]`` entries and the ``scan_out``
fix), bench, equiv, coverage, mutants (27 of 30), placement, grid, macros,
parasitics, corners, crossings (with the three ``[[crossing]]`` entries),
exceptions, constrained, SDC, routing, LVS and DRC (236 KLayout rules, no
marker; SRAM interiors and density not checked). Its last line::

    SIGNOFF FAIL athenry_bpe (not signed off): 21 passed; failed: gatesim, rtl,
    antenna, power, ir, slack, clocks, electrical

The failures, each now in
signoff/pending:

::

    fail final/test=workload: ... BENCH FAIL scan_out is not zero, after:
         MISMATCH at 270.0 ns (cycle 22): scan_out is not zero
    fail nets: 3 nets break an antenna rule: net14450 on met3 at
         u_burst.pop_data_q[71]$_SDFF_PN0_/D (ratio 20483.47, at most 14076.08) ...
    fail slew/func/ss_100C_1v60: 3003 pins over; worst ANTENNA_1103/DIODE 5.432 ns
    fail setup/func/ss_100C_1v60: -2.1981 ns (at least 0), u_burst.flush_ack_q
         to u_burst.pop_data_q[20]; 103 of 31394 endpoints miss, by 53.87 ns in all
    fail hold/func/ss_100C_1v60: -0.93356 ns (at least 0), u_realign.written_count[0][16]
         to u_realign.accumulator_q[71]/SCD; 116 of 29608 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk: 1.3278 ns (at most 0.5),
         u_ring.g_bank[0].g_lane[0].u_sram.write_data_q[1]/CLK at 7.31, mean 5.982
    fail slew/func/tt_025C_1v80: 150.85 ps (at most 150); 16 of 13014 pins over
    fail registers: 505 of 13311 registers' next states differ from the RTL:
         u_grant_table.end_entry_q[1][10] ...

The gate-level runs fail because the stitched ``scan_out`` ports now carry
each chain's last register in functional mode, where the bench (from the
interface document) expects 0; the power and IR checks then have no
activity. The next stitch gates each ``scan_out`` with ``scan_mode``.
The setup, slew and antenna misses share one cause, the long wires across
the ring (above). The write-data registers at the SRAM pins got leaves of
their own, 1.3 ns late, which breaks the port-register window. The ``rtl``
check failed the same way on the exploratory layout while ``equiv`` passes,
so the naming of unpacked register arrays is suspected; it has not been
investigated.

``make scan-shift`` on the final netlist: 12 of 12 chains, 13,014
registers, 0 mismatches, 0 unknown bits (237 s of simulation).

After this run the SRAM address and mask pins (196 pins at about 0.23 ns
against their Liberty's 40 ps, which no cell meets) were listed under
``[[timing.macro_pin]]``. ``signoff run --only electrical,sdc`` on the same
layout then counted 2,807 slew misses at ss instead of 3,003, with the note
"196 listed macro pins are held to the SDC's limits in place of their own".

Not run on this layout: the views and the clock report on extracted
parasitics.
