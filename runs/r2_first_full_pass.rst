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
     - not reached
     -
     -
     - 29,651 router violations after the first pass, 28,289 after the
       second (9 minutes a pass at 14 threads); still running when the
       repository was committed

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

Not run
-------

No sign-off group, scan shift, view or clock report after routing ran on
this layout, because detailed routing had not finished.
